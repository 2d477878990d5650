# Physical flow of atrium_pm through placement, and its CI checks

BUILD ?= build
KIT ?= /opt/pdk/ihp-sg13g2/libs.ref
FLOW_THREADS ?= 8
RTL ?= $(sort $(wildcard rtl/*.sv))
SDC_FUNC = constraints/atrium_pm.func.sdc
SDC_SHIFT = constraints/atrium_pm.shift.sdc
SIGNOFF_CONFIG ?= signoff/atrium_pm.toml

comma := ,
space := $(subst ,, )

include tools/tools.mk

SYNTH_DIR = $(BUILD)/synth
COUNTS_DIR = $(BUILD)/synth_counts
FLOORPLAN_DIR = $(BUILD)/floorplan
PLACE_DIR = $(BUILD)/place
PLATFORM_LEF = $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/ihp-sg13g2/lef
SRAM_LEFS = $(KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $(KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef
FLOW_COMMON = flow/settings.tcl flow/read_kit.tcl
export FLOW_DIR = flow
export FLOW_THREADS

# A stage runs again only when the content of its inputs changed. A newer date alone just touches its result, so
# that the stages behind it check their own inputs in turn.
unchanged = hash=$$(cat $^ | sha256sum | cut -c1-64); test -f $@ && test "$$hash" = "$$(cat $@.hash 2>/dev/null)" && touch $@ && echo "$@: inputs unchanged"
stamp = echo "$$hash" > $@.hash
failed = { rm -f $@ $@.hash; echo "$@ failed, see $(@D)"; exit 1; }

.PHONY: synth synth-counts floorplan gplace place place-timing place-picture check-floorplan check-floorplan-bad \
	ci-flow ci-flow-checks ci-flow-checks-bad ci-equiv ci-early

synth: $(SYNTH_DIR)/atrium_pm.v
synth-counts: $(COUNTS_DIR)/cell_counts.txt
floorplan: $(FLOORPLAN_DIR)/floorplan.odb
gplace: $(PLACE_DIR)/gplace.odb
place: $(PLACE_DIR)/place.odb
place-timing: $(PLACE_DIR)/timing.rpt
place-picture: $(PLACE_DIR)/atrium_pm_placed.png

# Synthesis
$(SYNTH_DIR)/atrium_pm.v: $(RTL) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(@D)/stages; $(SYNTHESIZE) $(@D) $(SDC_FUNC) flat $(RTL) > $(@D)/synth.log 2>&1 && $(stamp) || $(failed); }

$(COUNTS_DIR)/cell_counts.txt: $(RTL) $(SDC_FUNC) tools/synth.tcl flow/cell_counts.py $(SYNTH_DIR)/atrium_pm.v
	@mkdir -p $(@D)
	@$(unchanged) || { $(SYNTHESIZE) $(@D) $(SDC_FUNC) hierarchical $(RTL) > $(@D)/synth.log 2>&1 \
		&& python3 flow/cell_counts.py $(@D)/atrium_pm.v > $@ && echo "flat netlist" >> $@ && python3 flow/cell_counts.py $(SYNTH_DIR)/atrium_pm.v --depth 0 >> $@ \
		&& $(stamp) || $(failed); }
	@cat $@

# Floorplan
$(FLOORPLAN_DIR)/outline.tcl: $(SYNTH_DIR)/atrium_pm.v flow/size_outline.py flow/settings.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { python3 flow/size_outline.py $< --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(addprefix --lef ,$(SRAM_LEFS)) --settings flow/settings.tcl --tcl $@ --report $(@D)/outline.txt && $(stamp) || $(failed); }

$(FLOORPLAN_DIR)/floorplan.odb: $(SYNTH_DIR)/atrium_pm.v $(FLOORPLAN_DIR)/outline.tcl $(SDC_FUNC) $(FLOW_COMMON) \
		flow/floorplan.tcl flow/scan_swap.tcl flow/pdn.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) NETLIST=$< OUTLINE_TCL=$(FLOORPLAN_DIR)/outline.tcl SDC_FUNC=$(SDC_FUNC) \
		$(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 && $(stamp) || $(failed); }

# Placement
$(PLACE_DIR)/gplace.odb: $(FLOORPLAN_DIR)/floorplan.odb $(SDC_FUNC) $(FLOW_COMMON) flow/gplace.tcl flow/scan_stitch.tcl \
		flow/copy_regions.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) FLOORPLAN_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/gplace.tcl > $(@D)/gplace.log 2>&1 && $(stamp) || $(failed); }
$(PLACE_DIR)/gplace.def $(PLACE_DIR)/gplace.v: $(PLACE_DIR)/gplace.odb

$(PLACE_DIR)/place.odb: $(PLACE_DIR)/gplace.odb $(SDC_FUNC) $(FLOW_COMMON) flow/place.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) GPLACE_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 && $(stamp) || $(failed); }
$(PLACE_DIR)/place.def $(PLACE_DIR)/place.v: $(PLACE_DIR)/place.odb

$(PLACE_DIR)/timing.rpt: $(PLACE_DIR)/place.odb $(SDC_FUNC) flow/read_kit.tcl flow/report_timing.tcl
	@$(unchanged) || { STAGE_DIR=$(@D) PLACE_DB=$< SDC_FUNC=$(SDC_FUNC) RC_TCL=$(RC_TCL) \
		$(LAYOUT) flow/report_timing.tcl > $(@D)/timing.log 2>&1 && $(stamp) || $(failed); }
	@sed -n '1,/^$$/p;/^channel/,/^$$/p' $@

$(PLACE_DIR)/atrium_pm_placed.png: $(PLACE_DIR)/place.def flow/picture.tcl
	@$(unchanged) || { PICTURE_DEF=$< PICTURE_PNG=$@ $(PICTURE) flow/picture.tcl > $(@D)/picture.log 2>&1 && $(stamp) || $(failed); }

# Floorplan and scan targets held on a placed DEF
FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --settings flow/settings.tcl --lef $(PLATFORM_LEF)/sg13g2_tech.lef \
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
