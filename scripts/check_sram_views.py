#!/usr/bin/env python3
"""Holds the flow platform's Liberty of an SRAM to the kit's: the files may differ only in max_capacitance lines
that give the same value, the platform's as a quoted figure in farads.

Usage: check_sram_views.py KIT.lib PLATFORM.lib [KIT.lib PLATFORM.lib ...]
"""
import re
import sys

MAX_CAP = re.compile(r'^\s*max_capacitance\s*:\s*"?([-+0-9.eE]+)"?\s*;\s*$')
LOAD_UNIT = re.compile(r'capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)')
UNITS = {"ff": 1e-15, "pf": 1e-12}


def load_unit(lines, path):
    for line in lines:
        match = LOAD_UNIT.search(line)
        if match:
            return float(match.group(1)) * UNITS[match.group(2).lower()]
    raise ValueError(f"{path}: no capacitive_load_unit")


def compare(kit_path, platform_path):
    kit = open(kit_path).read().splitlines()
    platform = open(platform_path).read().splitlines()
    if len(kit) != len(platform):
        raise ValueError(f"{platform_path}: {len(platform)} lines against the kit's {len(kit)}")
    unit = load_unit(kit, kit_path)

    same_value = 0
    for number, (kit_line, platform_line) in enumerate(zip(kit, platform), start=1):
        if kit_line == platform_line:
            continue
        kit_cap = MAX_CAP.match(kit_line)
        platform_cap = MAX_CAP.match(platform_line)
        if not (kit_cap and platform_cap and '"' in platform_line):
            raise ValueError(f"{platform_path}:{number}: differs from the kit's file")
        kit_farads = float(kit_cap.group(1)) * unit
        platform_farads = float(platform_cap.group(1))
        if abs(kit_farads - platform_farads) > 1e-6 * kit_farads:
            raise ValueError(f"{platform_path}:{number}: max_capacitance {platform_farads:g} F against the kit's "
                             f"{kit_farads:g} F")
        same_value += 1
    return same_value


def main():
    paths = sys.argv[1:]
    if not paths or len(paths) % 2:
        sys.exit(__doc__)

    failed = False
    for kit_path, platform_path in zip(paths[0::2], paths[1::2]):
        try:
            lines = compare(kit_path, platform_path)
            print(f"sram views: {platform_path} equals the kit's file but for {lines} max_capacitance lines of the "
                  f"same value")
        except (OSError, ValueError) as error:
            print(f"sram views: FAIL, {error}")
            failed = True
    if failed:
        sys.exit(1)
    print("sram views: PASS")


if __name__ == "__main__":
    main()
