# atrium_pm

.DEFAULT_GOAL := place
BUILD ?= build

include flow/flow.mk
include flow/checks.mk
include flow/views.mk
include eco/eco.mk
include eco/upsets.mk
include eco/layout.mk
include flow/compact.mk
include eco/wrap.mk
include tools/eco_equiv.mk
include flow/feed.mk

.PHONY: cases cases-check bench signoff-function ci signoff release signoff-release signoff-base-checks routed-slack \
	routed-slack-bad sram-views sram-views-bad gds-records gds-records-bad gds-repeat

# Test cases from the reference model
cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf $(BUILD)/ci/cases && mkdir -p $(BUILD)/ci/cases
	python3 model/gen_cases.py --out $(BUILD)/ci/cases > $(BUILD)/ci/cases.log
	diff -r -q tests/cases $(BUILD)/ci/cases

# The testbench on the RTL, as the sign-off runs it
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff_bench

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/ci/function

# Continuous integration: the function checks run beside the flow, then the gate-level checks of the placed netlist
ci:
	@mkdir -p $(BUILD)/ci
	@scripts/ci_steps.sh $(BUILD)/ci

# Sign-off: the whole flow to GDS, the three late changes and the compact derivative, the position wrap patched into
# each of those five layouts with its hand-off views and equivalence, the sign-off command and the project's own
# checks of the targets that the command does not measure on each wrapped layout, and last the static drop of ECO 3
# and the derivative fed as the chip feeds them
FINAL_CHECKS = CHECK_DEF=$(BUILD)/final/atrium_pm.def CHECK_NETLIST=$(BUILD)/final/atrium_pm.v

# The five sign-off runs take two jobs each, and at most four run at once, with the fifth starting when one ends.
# Four runs of release 1.1 at two jobs each peaked at about 37 GB, within the machine's 47 GB with no swap, where four
# at four jobs had needed 55 GB; the peak of one run at two jobs and of the whole release run are recorded in
# runs/release_1_2.rst.
SIGNOFF_JOBS = 2
signoff: final gds eco1 eco2 eco3 compact wrap wrap-views wrap-equiv
	$(MAKE) wrap-signoff-full
	$(MAKE) wrap-checks
	$(MAKE) feed-points
	$(MAKE) routed-slack routed-slack-bad
	$(MAKE) sram-views sram-views-bad

# The release bars, on the same builds and in the same schedule: nothing may be open.
release:
	$(MAKE) wrap-signoff-release

# Release 1.4's five layouts, without the position wrap, as they were signed off
.PHONY: signoff-1-4 release-1-4
signoff-1-4: final gds route-timing views eco1 eco2 eco3 eco1-views eco2-views eco3-views eco1-equiv eco2-equiv eco3-equiv \
		compact
	$(MAKE) -j4 compact-signoff-full signoff-full eco1-signoff-full eco2-signoff-full eco3-signoff-full
	$(MAKE) signoff-base-checks eco1-checks eco2-checks eco3-checks compact-checks
release-1-4:
	$(MAKE) -j4 compact-signoff-release signoff-release eco1-signoff-release eco2-signoff-release eco3-signoff-release

signoff-release: $(FINAL_DIR)/atrium_pm.def $(FINAL_DIR)/atrium_pm.gds $(SYNTH_DIR)/atrium_pm.v
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(BUILD)/signoff_release

signoff-base-checks:
	$(MAKE) check-clocks check-clocks-bad
	$(MAKE) check-utilization check-utilization-bad check-spare-sites check-spare-sites-bad
	$(MAKE) $(FINAL_CHECKS) check-floorplan check-floorplan-bad
	$(MAKE) $(FINAL_CHECKS) scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

# Routed timing in the flow's reports
# The flow's routed reports time the kit's cell views, as the sign-off does, and must show no negative slack in any
# scene of the five layouts.
ROUTED_REPORTS = $(foreach dir,$(WRAP_DIRS),$(dir)/final/timing.rpt)
routed-slack:
	python3 scripts/check_routed_slack.py $(ROUTED_REPORTS)

# The check must fail on a report whose setup slack is negative and on one cut short.
routed-slack-bad:
	sed '2s/^func_slow \( *\)0\./func_slow \1-0./' $(WRAP_COMPACT_DIR)/final/timing.rpt > $(BUILD)/bad_timing_negative.rpt
	head -3 $(WRAP_COMPACT_DIR)/final/timing.rpt > $(BUILD)/bad_timing_short.rpt
	@for report in $(BUILD)/bad_timing_negative.rpt $(BUILD)/bad_timing_short.rpt; do \
		if python3 scripts/check_routed_slack.py $$report; then echo "the slack check passed $$report"; exit 1; fi; done
	@echo "the slack check rejects both bad reports, as it must"

# The single-port SRAM's Liberty, which the sign-off takes from the flow platform's copy, against the kit's own
SRAM_VIEW_PAIRS = $(foreach corner,slow_1p08V_125C typ_1p20V_25C fast_1p32V_m55C, \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib $(PLATFORM_DIR)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(corner).lib)
sram-views:
	python3 scripts/check_sram_views.py $(SRAM_VIEW_PAIRS)

# The check must fail on a copy whose max_capacitance is ten times the kit's and on one with a line taken out.
SRAM_VIEW_SLOW = RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
sram-views-bad:
	@mkdir -p $(BUILD)
	sed 's/"6.4e-14"/"6.4e-13"/' $(PLATFORM_DIR)/lib/$(SRAM_VIEW_SLOW) > $(BUILD)/bad_sram_cap.lib
	sed '100d' $(PLATFORM_DIR)/lib/$(SRAM_VIEW_SLOW) > $(BUILD)/bad_sram_short.lib
	@for view in $(BUILD)/bad_sram_cap.lib $(BUILD)/bad_sram_short.lib; do \
		if python3 scripts/check_sram_views.py $(KIT)/sg13g2_sram/lib/$(SRAM_VIEW_SLOW) $$view; then \
			echo "the view check passed $$view"; exit 1; fi; done
	@echo "the view check rejects both bad copies, as it must"

# GDS of the five layouts against an earlier build's, record by record: only the time stamps may differ
# (make gds-records OLD_GDS_BUILD=FOLDER, the build folder of the earlier release)
GDS_FILES = $(foreach dir,$(BUILD) $(ECO1_DIR) $(ECO2_DIR) $(ECO3_DIR) $(COMPACT_DIR),$(dir)/final/atrium_pm.gds)
gds-records:
	@test -n "$(OLD_GDS_BUILD)" || { echo "gds-records: OLD_GDS_BUILD names no folder"; exit 1; }
	@for gds in $(GDS_FILES); do echo "$$gds"; \
		python3 scripts/gds_records.py $(OLD_GDS_BUILD)/$${gds#$(BUILD)/} $$gds || exit 1; done

# The comparison must fail on a GDS with one byte changed in the middle and on one cut short.
gds-records-bad:
	cp $(BUILD)/final/atrium_pm.gds $(BUILD)/bad_byte.gds
	size=$$(stat -c %s $(BUILD)/bad_byte.gds); printf '\377' | dd of=$(BUILD)/bad_byte.gds bs=1 seek=$$((size / 2)) conv=notrunc 2>/dev/null
	head -c 1000000 $(BUILD)/final/atrium_pm.gds > $(BUILD)/bad_short.gds
	@for gds in $(BUILD)/bad_byte.gds $(BUILD)/bad_short.gds; do \
		if python3 scripts/gds_records.py $(BUILD)/final/atrium_pm.gds $$gds; then echo "the comparison passed $$gds"; exit 1; fi; done
	@echo "the GDS comparison rejects both bad files, as it must"

# The base's GDS written a second time from the same DEF must equal the first byte for byte.
gds-repeat: $(FINAL_DIR)/atrium_pm.gds
	@mkdir -p $(BUILD)/gds_repeat
	klayout -zz -r flow/gds.py -rd def_file=$(FINAL_DIR)/atrium_pm.def -rd gds_file=$(BUILD)/gds_repeat/atrium_pm.gds \
		-rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd cell_gds="$(KIT_GDS)" \
		-rd lef_files="$(PLATFORM_LEF)/sg13g2_tech.lef $(PLATFORM_LEF)/sg13g2_stdcell.lef $(SRAM_LEFS)"
	sha256sum $(FINAL_DIR)/atrium_pm.gds $(BUILD)/gds_repeat/atrium_pm.gds
	cmp $(FINAL_DIR)/atrium_pm.gds $(BUILD)/gds_repeat/atrium_pm.gds
