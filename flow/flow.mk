# Physical flow of atrium_pm through placement, and its CI checks

BUILD ?= build
# Installed kit and platform
# The kit is read from PDK_ROOT and the platform's LEF and extraction values from FLOW_HOME; the scripts take both
# from the environment that make exports here.
PDK_ROOT ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
export KIT_DIR = $(KIT)
export PLATFORM_DIR
FLOW_THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC = constraints/atrium_pm.func.sdc
SDC_SHIFT = constraints/atrium_pm.shift.sdc
SIGNOFF_CONFIG ?= signoff/atrium_pm.toml

comma := ,
space := $(subst ,, )

include tools/tools.mk
# The derivative's synthesis names its own script (flow/compact.mk).
SYNTH_SCRIPT_FILES = tools/synth.tcl tools/tools.mk
ifdef LEVEL_TOOLS
include $(LEVEL_TOOLS)
endif

SYNTH_DIR = $(BUILD)/synth
COUNTS_DIR = $(BUILD)/synth_counts
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
CTS_DIR = $(BUILD)/cts
ROUTE_DIR = $(BUILD)/route
FINAL_DIR = $(BUILD)/final
PLATFORM_LEF = $(PLATFORM_DIR)/lef
SRAM_LEFS = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
FLOW_COMMON = $(FLOW_SETTINGS) flow/read_kit.tcl
SCENES_COMMON = $(FLOW_SETTINGS) flow/read_scenes.tcl $(SDC_FUNC) $(SDC_SHIFT)
SCENES_ENV = SDC_FUNC=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) RC_TCL=$(RC_TCL)
KIT_GDS = $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
	$(KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds
export FLOW_DIR = flow
export FLOW_THREADS
# The settings of the level that the flow builds: the base's, or the derivative's from flow/compact.mk
FLOW_SETTINGS ?= flow/settings.tcl
export FLOW_SETTINGS

# A stage runs again only when the content of its inputs changed. A newer date alone just touches its result, so
# that the stages behind it check their own inputs in turn.
unchanged = hash=$$(cat $^ | sha256sum | cut -c1-64); test -f $@ && test "$$hash" = "$$(cat $@.hash 2>/dev/null)" && touch $@ && echo "$@: inputs unchanged"
stamp = echo "$$hash" > $@.hash
failed = { rm -f $@ $@.hash; echo "$@ failed, see $(@D)"; exit 1; }

.PHONY: synth synth-counts floorplan gplace place place-timing place-picture check-floorplan check-floorplan-bad \
	ci-flow ci-flow-checks ci-flow-checks-bad ci-equiv ci-early cts groute droute final gds route-timing route-pictures \
	check-clocks check-clocks-bad check-utilization check-utilization-bad check-spare-sites check-spare-sites-bad signoff-full

synth: $(SYNTH_DIR)/atrium_pm.v
synth-counts: $(COUNTS_DIR)/cell_counts.txt
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
gplace: $(PLACE_DIR)/gplace.odb
place: $(PLACE_DIR)/place.odb
place-timing: $(PLACE_DIR)/timing.rpt
place-picture: $(PLACE_DIR)/atrium_pm_placed.png
cts: $(CTS_DIR)/cts.odb
groute: $(ROUTE_DIR)/groute.odb
droute: $(ROUTE_DIR)/droute.odb
final: $(FINAL_DIR)/atrium_pm.def
gds: $(FINAL_DIR)/atrium_pm.gds
route-timing: $(FINAL_DIR)/timing.rpt
route-pictures: $(FINAL_DIR)/atrium_pm.png $(FINAL_DIR)/atrium_pm_small.png

# Synthesis
# The constraints source the sign-off's helper for the mean clock arrival, so its content is an input too.
SIGNOFF_SDC_HELPER = /opt/signoff/sdc.tcl
$(SYNTH_DIR)/atrium_pm.v: $(RTL) $(SDC_FUNC) $(SIGNOFF_SDC_HELPER) $(SYNTH_SCRIPT_FILES)
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(@D)/stages; $(SYNTHESIZE) $(@D) $(SDC_FUNC) flat $(RTL) > $(@D)/synth.log 2>&1 && $(stamp) || $(failed); }

$(COUNTS_DIR)/cell_counts.txt: $(RTL) $(SDC_FUNC) tools/synth.tcl flow/cell_counts.py $(SYNTH_DIR)/atrium_pm.v
	@mkdir -p $(@D)
	@$(unchanged) || { $(SYNTHESIZE) $(@D) $(SDC_FUNC) hierarchical $(RTL) > $(@D)/synth.log 2>&1 \
		&& python3 flow/cell_counts.py $(@D)/atrium_pm.v > $@ && echo "flat netlist" >> $@ && python3 flow/cell_counts.py $(SYNTH_DIR)/atrium_pm.v --depth 0 >> $@ \
		&& $(stamp) || $(failed); }
	@cat $@

# Floorplan
$(FLOORPLAN_DIR)/outline.tcl: $(SYNTH_DIR)/atrium_pm.v flow/size_outline.py $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	@$(unchanged) || { python3 flow/size_outline.py $< --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(addprefix --lef ,$(SRAM_LEFS)) --settings $(FLOW_SETTINGS) --tcl $@ --report $(@D)/outline.txt && $(stamp) || $(failed); }

$(FLOORPLAN_DIR)/floorplan.odb: $(SYNTH_DIR)/atrium_pm.v $(FLOORPLAN_DIR)/outline.tcl $(SDC_FUNC) $(FLOW_COMMON) \
		flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl flow/copy_regions.tcl flow/register_file_region.tcl \
		flow/readback_regions.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) NETLIST=$< OUTLINE_TCL=$(FLOORPLAN_DIR)/outline.tcl SDC_FUNC=$(SDC_FUNC) \
		$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 && $(stamp) || $(failed); }

# Placement
$(PLACE_DIR)/gplace.odb: $(FLOORPLAN_DIR)/floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/gplace.tcl flow/scan_stitch.tcl \
		flow/copy_regions.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) FLOORPLAN_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/gplace.tcl > $(@D)/gplace.log 2>&1 && $(stamp) || $(failed); }
$(PLACE_DIR)/gplace.def $(PLACE_DIR)/gplace.v: $(PLACE_DIR)/gplace.odb ;

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/gplace.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) GPLACE_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 && $(stamp) || $(failed); }
$(PLACE_DIR)/place.def $(PLACE_DIR)/place.v: $(PLACE_DIR)/place.odb ;

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/place.odb $(SDC_FUNC) flow/read_kit.tcl flow/report_timing.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) PLACE_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/report_timing.tcl > $(@D)/timing.log 2>&1 && $(stamp) || $(failed); }
	@sed -n '1,/^$$/p;/^channel/,/^$$/p' $@

$(PLACE_DIR)/atrium_pm_placed.png: $(PLACE_DIR)/place.def flow/picture.tcl
	@$(unchanged) || { PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 && $(stamp) || $(failed); }

# Clock trees, then repair behind them
$(CTS_DIR)/trees.odb: $(PLACE_DIR)/place.odb $(SCENES_COMMON) flow/cts.tcl flow/sram_ties.tcl flow/clock_bands.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) PLACE_DB=$< $(SCENES_ENV) $(LAYOUT) flow/cts.tcl > $(@D)/trees.log 2>&1 && $(stamp) || $(failed); }

$(CTS_DIR)/cts.odb: $(CTS_DIR)/trees.odb $(SCENES_COMMON) flow/cts_repair.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) TREES_DB=$< $(SCENES_ENV) $(LAYOUT) flow/cts_repair.tcl > $(@D)/cts.log 2>&1 && $(stamp) || $(failed); }
	@grep "^after repair" $(@D)/cts.log

# Routing
$(ROUTE_DIR)/groute.odb: $(CTS_DIR)/cts.odb $(SCENES_COMMON) flow/groute.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) CTS_DB=$< $(SCENES_ENV) $(LAYOUT) flow/groute.tcl > $(@D)/groute.log 2>&1 && $(stamp) || $(failed); }
	@grep -E "^(global route|after repair)" $(@D)/groute.log
$(ROUTE_DIR)/groute.guide: $(ROUTE_DIR)/groute.odb ;

# Detailed routing runs on ROUTE_THREADS, which may exceed FLOW_THREADS when nothing else runs.
ROUTE_THREADS ?= $(FLOW_THREADS)
$(ROUTE_DIR)/droute.odb: $(ROUTE_DIR)/groute.odb $(ROUTE_DIR)/groute.guide $(SCENES_COMMON) flow/droute.tcl flow/extraction.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) GROUTE_DB=$< GUIDES=$(ROUTE_DIR)/groute.guide FLOW_THREADS=$(ROUTE_THREADS) $(SCENES_ENV) \
		$(LAYOUT) flow/droute.tcl > $(@D)/droute.log 2>&1 && $(stamp) || $(failed); }

# Fill, checks and final views
$(FINAL_DIR)/atrium_pm.def: $(ROUTE_DIR)/droute.odb $(SCENES_COMMON) flow/final.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) DROUTE_DB=$< $(SCENES_ENV) $(LAYOUT) flow/final.tcl > $(@D)/final.log 2>&1 && $(stamp) || $(failed); }
	@grep "^routed layout" $(@D)/final.log
$(FINAL_DIR)/atrium_pm.odb $(FINAL_DIR)/atrium_pm.v: $(FINAL_DIR)/atrium_pm.def ;

# GDS: the final DEF with the kit's cell and SRAM layouts, merged by KLayout
$(FINAL_DIR)/atrium_pm.gds: $(FINAL_DIR)/atrium_pm.def flow/gds.py $(KIT_GDS)
	@$(unchanged) || { klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS)" -rd cell_gds="$(KIT_GDS)" \
		> $(@D)/gds.log 2>&1 && $(stamp) || $(failed); }
	@tail -1 $(@D)/gds.log

# Routed timing, and its parasitics for the clock check
$(FINAL_DIR)/timing.rpt: $(FINAL_DIR)/atrium_pm.odb $(SCENES_COMMON) flow/report_routed.tcl flow/extraction.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) FINAL_DB=$< $(SCENES_ENV) $(LAYOUT) flow/report_routed.tcl > $(@D)/timing.log 2>&1 && $(stamp) || $(failed); }
	@sed -n '1,/^$$/p;/^channel/,/^$$/p' $@
$(FINAL_DIR)/atrium_pm.spef: $(FINAL_DIR)/timing.rpt ;

# Pictures of the routed layout, for the README and a larger one
$(FINAL_DIR)/atrium_pm.png: $(FINAL_DIR)/atrium_pm.def flow/picture.tcl
	@$(unchanged) || { PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=2400 $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 && $(stamp) || $(failed); }
$(FINAL_DIR)/atrium_pm_small.png: $(FINAL_DIR)/atrium_pm.def flow/picture.tcl
	@$(unchanged) || { PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=640 $(PICTURE) flow/picture.tcl > $(@D)/picture_small.log 2>&1 && $(stamp) || $(failed); }

# Picture of the routed layout's cells by unit, for the plan and the run records
$(FINAL_DIR)/atrium_pm_units.png: $(FINAL_DIR)/atrium_pm.def scripts/placement_picture.py
	@$(unchanged) || { python3 scripts/placement_picture.py $< $@ --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(addprefix --lef ,$(SRAM_LEFS)) --legend $(@:.png=.txt) && $(stamp) || $(failed); }
route-pictures: $(FINAL_DIR)/atrium_pm_units.png

# Clock trees held to their leaf limits, at three corners
# On the routed design they are timed on its extracted parasitics; give CLOCK_SPEF= for a placed one.
CLOCK_DB ?= $(FINAL_DIR)/atrium_pm.odb
CLOCK_SPEF ?= $(FINAL_DIR)/atrium_pm.spef
CLOCK_REPORTS = $(foreach corner,slow typ fast,$(dir $(CLOCK_DB))clocks_$(corner).txt)
$(dir $(CLOCK_DB))clocks_%.txt: $(CLOCK_DB) $(CLOCK_SPEF) $(SDC_FUNC) $(FLOW_SETTINGS) flow/report_clocks.tcl
	@$(unchanged) || { CORNER=$* CLOCK_DB=$< CLOCK_REPORT=$@ SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(if $(CLOCK_SPEF),SPEF=$(CLOCK_SPEF)) $(LAYOUT) flow/report_clocks.tcl > $(@:.txt=.log) 2>&1 && $(stamp) || $(failed); }

# A late change's revision may add CLOCK_ADDED_SINKS flops to each reserved leaf.
CLOCK_ADDED_SINKS ?= 0
check-clocks: $(CLOCK_REPORTS)
	python3 scripts/check_clocks.py --settings $(FLOW_SETTINGS) --added-sinks $(CLOCK_ADDED_SINKS) $(CLOCK_REPORTS)

# The check must fail on trees that break its limits: a reserved leaf with seven sinks, a clock net with nine.
check-clocks-bad: $(CLOCK_REPORTS)
	python3 scripts/make_bad_clock_report.py $(dir $(CLOCK_DB))clocks_typ.txt $(BUILD)/bad_clocks_typ.txt
	@if python3 scripts/check_clocks.py --settings $(FLOW_SETTINGS) --added-sinks $(CLOCK_ADDED_SINKS) $(dir $(CLOCK_DB))clocks_slow.txt $(BUILD)/bad_clocks_typ.txt \
		$(dir $(CLOCK_DB))clocks_fast.txt > $(BUILD)/bad_clocks.log; then echo "check_clocks passed trees that break its limits"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/bad_clocks.log; echo "check_clocks rejects the bad trees, as it must"; fi

# Utilization of the routed design as the plan defines it
UTILIZATION_CHECK = python3 scripts/check_utilization.py --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
	$(addprefix --lef ,$(SRAM_LEFS))
UTILIZATION_DEF ?= $(FINAL_DIR)/atrium_pm.def
check-utilization: $(UTILIZATION_DEF)
	$(UTILIZATION_CHECK) $<

# The check must fail on a layout whose core has grown by a tenth in each direction.
check-utilization-bad: $(UTILIZATION_DEF)
	python3 scripts/make_bad_utilization.py $< $(BUILD)/bad_utilization.def
	@if $(UTILIZATION_CHECK) $(BUILD)/bad_utilization.def > $(BUILD)/bad_utilization.log; then \
		echo "check_utilization passed a core that is too large"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/bad_utilization.log; echo "check_utilization rejects the bad layout, as it must"; fi

# Spare sites beside every loop and unwrap of the routed design. A late change takes about 90 cells an axis, 1,580 um2
# of sites beside the step path of ECO 3, so each unit must keep 2,000 um2 of fill within 40 um of its registers.
SPARE_CHECK = python3 scripts/spare_sites.py --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS)) \
	--margin 40 --least 2000
check-spare-sites: $(UTILIZATION_DEF)
	$(SPARE_CHECK) $<

# The check must fail on a layout without the fill around the reference loop.
check-spare-sites-bad: $(UTILIZATION_DEF)
	python3 scripts/make_bad_spare_sites.py $< $(BUILD)/bad_spare_sites.def
	@if $(SPARE_CHECK) $(BUILD)/bad_spare_sites.def > $(BUILD)/bad_spare_sites.log; then \
		echo "spare_sites passed a layout without spare sites"; exit 1; fi
	@grep -q "^FAIL loop u_ref " $(BUILD)/bad_spare_sites.log || { echo "the reference loop not failed"; exit 1; }
	@test "$$(grep -c '^PASS' $(BUILD)/bad_spare_sites.log)" = 6 || { echo "another unit failed"; exit 1; }
	@grep "^FAIL" $(BUILD)/bad_spare_sites.log; echo "spare_sites rejects the layout without spare sites, as it must"

# The whole sign-off on the final layout; three of them go side by side in make signoff.
SIGNOFF_JOBS ?= 5
signoff-full: $(FINAL_DIR)/atrium_pm.def $(FINAL_DIR)/atrium_pm.gds $(SYNTH_DIR)/atrium_pm.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_full

# Floorplan and scan targets held on a placed DEF
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings $(FLOW_SETTINGS) --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
	--lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(addprefix --lef ,$(SRAM_LEFS))
CHECK_DEF ?= $(PLACE_DIR)/place.def

check-floorplan: $(CHECK_DEF)
	$(FLOORPLAN_CHECK) $(CHECK_DEF)

# The check must fail on a layout that breaks its rules: one macro turned and moved, one pin moved to the wrong edge.
check-floorplan-bad: $(CHECK_DEF)
	python3 flow/make_bad_def.py $(CHECK_DEF) $(BUILD)/bad_floorplan.def
	@if $(FLOORPLAN_CHECK) $(BUILD)/bad_floorplan.def > $(BUILD)/bad_floorplan.log; then \
		echo "check_floorplan passed a layout that breaks the floorplan"; exit 1; \
	else grep -E "^FAIL" $(BUILD)/bad_floorplan.log; echo "check_floorplan rejects the bad layout, as it must"; fi

# CI: the flow through placement, its checks, equivalence and the early sign-off run
# Detailed placement takes seconds beyond global placement, so CI judges the legal placement.
ci-flow: ci-flow-checks ci-equiv ci-early
	@echo "ci-flow: passed"

ci-flow-checks: $(PLACE_DIR)/place.odb $(PLACE_DIR)/place.def flow/ci_checks.tcl
	CHECK_STAGE=detailed CHECK_DB=$(PLACE_DIR)/place.odb CHECK_SDC=$(SDC_FUNC) $(LAYOUT) flow/ci_checks.tcl \
		> $(PLACE_DIR)/ci_checks_func.log 2>&1 || { tail -30 $(PLACE_DIR)/ci_checks_func.log; exit 1; }
	CHECK_STAGE=detailed CHECK_DB=$(PLACE_DIR)/place.odb CHECK_SDC=$(SDC_SHIFT) $(LAYOUT) flow/ci_checks.tcl \
		> $(PLACE_DIR)/ci_checks_shift.log 2>&1 || { tail -30 $(PLACE_DIR)/ci_checks_shift.log; exit 1; }
	@grep -h "^flow checks" $(PLACE_DIR)/ci_checks_func.log $(PLACE_DIR)/ci_checks_shift.log
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan CHECK_DEF=$(PLACE_DIR)/place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan-bad CHECK_DEF=$(PLACE_DIR)/place.def
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) ci-flow-checks-bad

# The flow checks must fail on constraints that leave the streams open and name a port that does not exist.
ci-flow-checks-bad: $(PLACE_DIR)/place.odb flow/ci_checks.tcl
	grep -v "pos_tvalid" $(SDC_FUNC) > $(BUILD)/bad_constraints.sdc
	echo "set_input_delay 1.0 -clock core_clk [get_ports no_such_port]" >> $(BUILD)/bad_constraints.sdc
	@if CHECK_STAGE=detailed CHECK_DB=$(PLACE_DIR)/place.odb CHECK_SDC=$(BUILD)/bad_constraints.sdc $(LAYOUT) flow/ci_checks.tcl \
		> $(BUILD)/bad_constraints.log 2>&1; then echo "the flow checks passed bad constraints"; exit 1; fi
	@grep -q "matches nothing: get_ports no_such_port" $(BUILD)/bad_constraints.log || { echo "unmatched port not found"; exit 1; }
	@grep -q "pos_tvalid" $(BUILD)/bad_constraints.log || { echo "open stream outputs not found"; exit 1; }
	@echo "the flow checks reject the bad constraints, as they must"

ci-equiv: $(BUILD)/equiv/pass

ci-early: $(PLACE_DIR)/place.def $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --early $(PLACE_DIR)/place.def --out $(BUILD)/signoff_early
