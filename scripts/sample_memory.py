#!/usr/bin/env python3
"""Runs a command and samples memory while it runs: the resident set of its process tree and the machine's memory in
use (total less available), with swap. Prints the peaks and the wall time, and exits with the command's status."""
import argparse
import os
import subprocess
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as info:
        for line in info:
            key, value = line.split(":")
            values[key] = int(value.split()[0]) * 1024
    return values


def tree_rss(root):
    children = {}
    rss = {}
    for pid in os.listdir("/proc"):
        if not pid.isdigit():
            continue
        try:
            with open(f"/proc/{pid}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            children.setdefault(int(fields[1]), []).append(int(pid))
            rss[int(pid)] = int(fields[21]) * os.sysconf("SC_PAGE_SIZE")
        except (OSError, IndexError, ValueError):
            continue
    total, stack = 0, [root]
    while stack:
        pid = stack.pop()
        total += rss.get(pid, 0)
        stack.extend(children.get(pid, []))
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--interval", type=float, default=10.0)
    parser.add_argument("--log", required=True, help="a line per sample")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("no command given")

    start = time.time()
    process = subprocess.Popen(command)
    peak_tree = peak_used = peak_swap = 0
    with open(args.log, "w") as log:
        log.write("seconds tree_gb used_gb swap_gb\n")
        while process.poll() is None:
            info = meminfo()
            used = info["MemTotal"] - info["MemAvailable"]
            swap = info["SwapTotal"] - info["SwapFree"]
            tree = tree_rss(process.pid)
            peak_tree, peak_used, peak_swap = max(peak_tree, tree), max(peak_used, used), max(peak_swap, swap)
            log.write(f"{time.time() - start:.0f} {tree / 2**30:.2f} {used / 2**30:.2f} {swap / 2**30:.2f}\n")
            log.flush()
            time.sleep(args.interval)
    wall = time.time() - start
    print(f"memory: peak of the command's processes {peak_tree / 2**30:.1f} GiB, machine in use {peak_used / 2**30:.1f} "
          f"GiB of {meminfo()['MemTotal'] / 2**30:.1f}, swap {peak_swap / 2**30:.1f} GiB; wall {wall / 60:.1f} min; "
          f"exit {process.returncode}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
