# The compact derivative, atrium_pm_compact: the RTL of the third late change's copy, built by the whole flow with
# its own settings in its own build folder

# The sign-off configuration names this folder, so it does not follow BUILD.
COMPACT_DIR = build/compact
COMPACT_SETTINGS = flow/settings_compact.tcl
compact_flow = $(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(COMPACT_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	LEVEL_TOOLS=tools/compact.mk SIGNOFF_CONFIG=signoff/atrium_pm_compact.toml \
	RTL="$$(ls $(ECO3_DIR)/src/rtl/*.sv | LC_ALL=C sort | xargs)"

# The reset check reads the copy's design file and RTL.
COMPACT_RESET = RESET_DESIGN=$(ECO3_DIR)/src/design.json RESET_RTL=$(ECO3_DIR)/src.files \
	RESET_DROP=$(ECO3_DIR)/src/rtl/atrium_pm.sv:cnt

.PHONY: compact-synth compact-place compact-groute compact-final compact-timing compact-views compact-pictures \
	compact-lock compact-ci-flow compact-checks compact-signoff-full compact-signoff-release compact-extra-rules compact \
	compact-power-parts

compact-synth: eco3-src
	$(compact_flow) synth

compact-place: eco3-src
	$(compact_flow) place place-timing place-picture

# The trial's end: global route with its repair, congestion report and timing
compact-groute: compact-place
	$(compact_flow) groute

compact-final: eco3-src
	$(compact_flow) final gds route-timing

compact-views: compact-final
	$(compact_flow) views

compact-pictures: compact-final
	$(compact_flow) route-pictures

compact: compact-final compact-views compact-pictures

# The derivative's lock and design file, as CI runs them
compact-lock: eco3-src
	signoff run signoff/atrium_pm_compact.toml --only lock,design --out $(COMPACT_DIR)/signoff_lock

# CI: the flow through placement with its checks, equivalence with the copy's RTL and the early sign-off run
compact-ci-flow: eco3-src
	$(compact_flow) ci-flow

compact-checks: compact-final
	$(compact_flow) check-clocks check-clocks-bad
	$(compact_flow) check-utilization check-utilization-bad check-spare-sites check-spare-sites-bad
	$(compact_flow) $(COMPACT_RESET) CHECK_DEF=$(COMPACT_DIR)/final/atrium_pm.def CHECK_NETLIST=$(COMPACT_DIR)/final/atrium_pm.v \
		check-floorplan check-floorplan-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

compact-signoff-full: compact-final eco3-src
	$(compact_flow) signoff-full

compact-signoff-release: compact-final eco3-src
	$(compact_flow) signoff-release

# The kit's extra DRC rules, which the release bars leave out at this size, on a copy of the final layout
compact-extra-rules: compact-final eco3-src
	rm -rf $(COMPACT_DIR)/extra_rules && mkdir -p $(COMPACT_DIR)/extra_rules
	cp $(COMPACT_DIR)/final/atrium_pm.def $(COMPACT_DIR)/final/atrium_pm.gds $(COMPACT_DIR)/extra_rules/
	sha256sum $(COMPACT_DIR)/extra_rules/atrium_pm.gds
	signoff run signoff/atrium_pm_compact_extra_rules.toml --only drc -j 2 --out $(COMPACT_DIR)/signoff_extra_rules

# The derivative's power on the workload by part, from a sign-off run's per-instance report (the release run's by
# default)
COMPACT_POWER_RUN ?= $(COMPACT_DIR)/signoff_release
compact-power-parts:
	python3 scripts/power_by_part.py $(COMPACT_POWER_RUN) --netlist $(COMPACT_DIR)/synth/atrium_pm.v \
		--clocks $(COMPACT_DIR)/final/clocks_typ.txt --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS))
