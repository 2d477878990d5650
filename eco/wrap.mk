# Position wrap: one layout patch on the routed database of every revision (the base, ECO 1 to ECO 3 and the compact
# derivative), with the wrap patches on a copy of that revision's RTL, model and testbench. Included after
# eco/eco.mk, eco/layout.mk and flow/compact.mk, which name the revisions' folders.

# The sign-off configurations name these folders, so they do not follow BUILD.
WRAP_BASE_DIR = build/wrap_base
WRAP_ECO1_DIR = build/wrap_eco1
WRAP_ECO2_DIR = build/wrap_eco2
WRAP_ECO3_DIR = build/wrap_eco3
WRAP_COMPACT_DIR = build/wrap_compact
WRAP_PATCHES = $(sort $(wildcard eco/wrap/*.patch))
WRAP_LAYOUT = $(ECO_LAYOUT_COMMON) eco/wrap/layout.tcl

.PHONY: wrap wrap-src wrap-views wrap-signoff-full wrap-signoff-release wrap-checks wrap-bench

# $(1): the wrapped revision's folder, $(2): the source tree of the revision before the wrap, $(3): the patch of the
# filter's settling comment, which the third late change rewrote
# The copy takes the wrap patches in file order and a design file that names its own sources.
# Its cases, written again by its own model, must equal the revision's, since no case passes an end of the range.
wrap_src = rm -rf $(1)/src && mkdir -p $(1)/src && (cd $(2) && cp -r rtl tb model tests design.json $(CURDIR)/$(1)/src/) \
	&& $(call eco_patch,$(WRAP_PATCHES) $(3),$(1)) \
	&& python3 eco/wrap_design.py $(2)/design.json $(1)/src > $(1)/src/design.json \
	&& $(call eco_cases,$(1)) && diff -r -q $(2)/tests/cases $(1)/src/tests/cases && $(call eco_list,$(1))

$(WRAP_BASE_DIR)/src.files: $(ECO_SOURCES) $(WRAP_PATCHES) eco/wrap/comment/before_eco3.patch eco/wrap_design.py
	@mkdir -p $(@D)
	@$(unchanged) || { $(call wrap_src,$(WRAP_BASE_DIR),.,eco/wrap/comment/before_eco3.patch) && $(stamp) || $(failed); }
	@cat $(WRAP_BASE_DIR)/cases.log

$(WRAP_ECO1_DIR)/src.files: $(ECO1_DIR)/src.files $(WRAP_PATCHES) eco/wrap/comment/before_eco3.patch eco/wrap_design.py
	@mkdir -p $(@D)
	@$(unchanged) || { $(call wrap_src,$(WRAP_ECO1_DIR),$(ECO1_DIR)/src,eco/wrap/comment/before_eco3.patch) && $(stamp) || $(failed); }
	@cat $(WRAP_ECO1_DIR)/cases.log

$(WRAP_ECO2_DIR)/src.files: $(ECO2_DIR)/src.files $(WRAP_PATCHES) eco/wrap/comment/before_eco3.patch eco/wrap_design.py
	@mkdir -p $(@D)
	@$(unchanged) || { $(call wrap_src,$(WRAP_ECO2_DIR),$(ECO2_DIR)/src,eco/wrap/comment/before_eco3.patch) && $(stamp) || $(failed); }
	@cat $(WRAP_ECO2_DIR)/cases.log

$(WRAP_ECO3_DIR)/src.files: $(ECO3_DIR)/src.files $(WRAP_PATCHES) eco/wrap/comment/eco3.patch eco/wrap_design.py
	@mkdir -p $(@D)
	@$(unchanged) || { $(call wrap_src,$(WRAP_ECO3_DIR),$(ECO3_DIR)/src,eco/wrap/comment/eco3.patch) && $(stamp) || $(failed); }
	@cat $(WRAP_ECO3_DIR)/cases.log

wrap-src: $(WRAP_BASE_DIR)/src.files $(WRAP_ECO1_DIR)/src.files $(WRAP_ECO2_DIR)/src.files $(WRAP_ECO3_DIR)/src.files

# Synthesis of each wrapped RTL with the base's script, the reference of the sign-off's equivalence
define wrap_synth
$(1)/synth/atrium_pm.v: $(1)/src.files $(wildcard $(1)/src/rtl/*.sv) $(WRAP_PATCHES) $(SDC_FUNC) $(SIGNOFF_SDC_HELPER) \
		tools/synth.tcl tools/tools.mk
	@mkdir -p $$(@D)
	@$$(unchanged) || { rm -rf $$(@D)/stages; $$(SYNTHESIZE) $$(@D) $$(SDC_FUNC) flat $$$$(ls $(1)/src/rtl/*.sv | sort) \
		> $$(@D)/synth.log 2>&1 && $$(stamp) || $$(failed); }
endef
$(eval $(call wrap_synth,$(WRAP_BASE_DIR)))
$(eval $(call wrap_synth,$(WRAP_ECO1_DIR)))
$(eval $(call wrap_synth,$(WRAP_ECO2_DIR)))
$(eval $(call wrap_synth,$(WRAP_ECO3_DIR)))

# The derivative's wrapped RTL, ECO 3's, with the derivative's own synthesis script, in a folder of its own, since the
# flow's rules of a build folder would meet those of the wrapped layout's
WRAP_COMPACT_SYNTH_DIR = build/wrap_compact_rtl
.PHONY: wrap-compact-synth
wrap-compact-synth: $(WRAP_ECO3_DIR)/src.files
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) BUILD=$(WRAP_COMPACT_SYNTH_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
		LEVEL_TOOLS=tools/compact.mk RTL="$$(ls $(WRAP_ECO3_DIR)/src/rtl/*.sv | LC_ALL=C sort | xargs)" synth

# The patch on each routed database. It adds no flop, so each revision keeps its scan chains.
# $(1): the wrapped revision's folder, $(2): the routed database before the wrap, $(3): its chains, $(4): its
# settings
define wrap_layout
$(1)/final/atrium_pm.def: $(2) $$(WRAP_LAYOUT) $(4)
	@mkdir -p $$(@D)
	@$$(unchanged) || { STAGE_DIR=$$(@D) START_DB=$$< FLOW_SETTINGS=$(4) $$(ECO_ENV) $$(LAYOUT) eco/wrap/layout.tcl \
		> $$(@D)/layout.log 2>&1 && $$(stamp) || $$(failed); }
	@grep -E "^(patch|routed layout):" $$(@D)/layout.log
$(1)/final/atrium_pm.odb $(1)/final/atrium_pm.v: $(1)/final/atrium_pm.def ;

$(1)/final/scan_chains.txt: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call wrap_layout,$(WRAP_BASE_DIR),$(FINAL_DIR)/atrium_pm.odb,$(PLACE_DIR)/scan_chains.txt,flow/settings.tcl))
$(eval $(call wrap_layout,$(WRAP_ECO1_DIR),$(ECO1_DIR)/final/atrium_pm.odb,$(ECO1_DIR)/final/scan_chains.txt,flow/settings.tcl))
$(eval $(call wrap_layout,$(WRAP_ECO2_DIR),$(ECO2_DIR)/final/atrium_pm.odb,$(ECO2_DIR)/final/scan_chains.txt,flow/settings.tcl))
$(eval $(call wrap_layout,$(WRAP_ECO3_DIR),$(ECO3_DIR)/final/atrium_pm.odb,$(ECO3_DIR)/final/scan_chains.txt,flow/settings.tcl))
$(eval $(call wrap_layout,$(WRAP_COMPACT_DIR),$(COMPACT_DIR)/final/atrium_pm.odb,$(COMPACT_DIR)/place/scan_chains.txt,$(COMPACT_SETTINGS)))

# GDS, routed timing with its parasitics, and hand-off views
WRAP_DIRS = $(WRAP_BASE_DIR) $(WRAP_ECO1_DIR) $(WRAP_ECO2_DIR) $(WRAP_ECO3_DIR) $(WRAP_COMPACT_DIR)
$(foreach dir,$(WRAP_DIRS),$(eval $(call eco_views,$(dir))))
$(foreach dir,$(WRAP_DIRS),$(eval $(call revision_views,$(dir)/final,$(dir)/views)))

wrap: $(foreach dir,$(WRAP_DIRS),$(dir)/final/atrium_pm.gds $(dir)/final/timing.rpt $(dir)/final/scan_chains.txt)
wrap-views: $(foreach dir,$(WRAP_DIRS),$(call view_files,$(dir)/views))

# The testbench on each wrapped RTL, as the sign-off runs it
WRAP_CONFIGS = atrium_pm_wrap atrium_pm_eco1_wrap atrium_pm_eco2_wrap atrium_pm_eco3_wrap atrium_pm_compact_wrap
wrap-bench: wrap-src
	signoff run signoff/atrium_pm_wrap.toml --only lock,design,bench -j $(ECO_JOBS) --out $(WRAP_BASE_DIR)/signoff_bench
	signoff run signoff/atrium_pm_eco1_wrap.toml --only lock,design,bench -j $(ECO_JOBS) --out $(WRAP_ECO1_DIR)/signoff_bench
	signoff run signoff/atrium_pm_eco2_wrap.toml --only lock,design,bench -j $(ECO_JOBS) --out $(WRAP_ECO2_DIR)/signoff_bench
	signoff run signoff/atrium_pm_eco3_wrap.toml --only lock,design,bench -j $(ECO_JOBS) --out $(WRAP_ECO3_DIR)/signoff_bench

# The testbench's wrap run alone: on the base's own RTL it must fail at a crossing, and on the wrapped base pass
WRAP_BENCH = python3 scripts/wrap_bench.py --bench $(WRAP_BASE_DIR)/src/tb --simulate '$(SIMULATE)' \
	--models $(filter-out %/sg13g2_udp.v %/sg13g2_stdcell.v,$(SIM_MODELS))
.PHONY: wrap-bench-old wrap-bench-new
wrap-bench-old: $(WRAP_BASE_DIR)/src.files scripts/wrap_bench.py
	$(WRAP_BENCH) --design design.json --out $(WRAP_BASE_DIR)/bench_old --expect fail
wrap-bench-new: $(WRAP_BASE_DIR)/src.files scripts/wrap_bench.py
	$(WRAP_BENCH) --design $(WRAP_BASE_DIR)/src/design.json --out $(WRAP_BASE_DIR)/bench_new --expect pass

# Sign-off of each wrapped revision, in the schedule of the release runs: two jobs each, four at a time
WRAP_INPUTS = wrap-src $(WRAP_BASE_DIR)/synth/atrium_pm.v $(WRAP_ECO1_DIR)/synth/atrium_pm.v \
	$(WRAP_ECO2_DIR)/synth/atrium_pm.v $(WRAP_ECO3_DIR)/synth/atrium_pm.v wrap-compact-synth \
	$(foreach dir,$(WRAP_DIRS),$(dir)/final/atrium_pm.def $(dir)/final/atrium_pm.gds)
.PHONY: $(addprefix signoff-full-,$(WRAP_CONFIGS)) $(addprefix signoff-release-,$(WRAP_CONFIGS))
$(addprefix signoff-full-,$(WRAP_CONFIGS)): signoff-full-%: $(WRAP_INPUTS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --out build/signoff_full_$*
$(addprefix signoff-release-,$(WRAP_CONFIGS)): signoff-release-%: $(WRAP_INPUTS)
	signoff run signoff/$*.toml -j $(SIGNOFF_JOBS) --release --out build/signoff_release_$*
wrap-signoff-full: $(WRAP_INPUTS)
	$(MAKE) -j4 $(addprefix signoff-full-,$(WRAP_CONFIGS))
wrap-signoff-release: $(WRAP_INPUTS)
	$(MAKE) -j4 $(addprefix signoff-release-,$(WRAP_CONFIGS))

# The own checks on each wrapped layout: no flop is added, so no clock leaf gains a sink
wrap-checks: wrap
	$(call eco_checks,$(WRAP_BASE_DIR),0)
	$(call eco_checks,$(WRAP_ECO1_DIR),0)
	$(call eco_checks,$(WRAP_ECO2_DIR),1)
	$(call eco_checks,$(WRAP_ECO3_DIR),1)
	$(compact_flow) CLOCK_DB=$(WRAP_COMPACT_DIR)/final/atrium_pm.odb CLOCK_SPEF=$(WRAP_COMPACT_DIR)/final/atrium_pm.spef \
		check-clocks check-clocks-bad
	$(compact_flow) UTILIZATION_DEF=$(WRAP_COMPACT_DIR)/final/atrium_pm.def check-utilization check-utilization-bad \
		check-spare-sites check-spare-sites-bad
	$(compact_flow) RESET_DESIGN=$(WRAP_ECO3_DIR)/src/design.json RESET_RTL=$(WRAP_ECO3_DIR)/src.files \
		RESET_DROP=$(WRAP_ECO3_DIR)/src/rtl/atrium_pm.sv:cnt CHECK_DEF=$(WRAP_COMPACT_DIR)/final/atrium_pm.def \
		CHECK_NETLIST=$(WRAP_COMPACT_DIR)/final/atrium_pm.v SCAN_CHAINS=$(WRAP_COMPACT_DIR)/final/scan_chains.txt \
		SCAN_DIR=$(WRAP_COMPACT_DIR)/scan XCHECK_DIR=$(WRAP_COMPACT_DIR)/xcheck \
		check-floorplan check-floorplan-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

# Picture of the wrap's cells among the units, for its run record
$(WRAP_BASE_DIR)/final/atrium_pm_patch.png: $(WRAP_BASE_DIR)/final/atrium_pm.def scripts/placement_picture.py
	@$(unchanged) || { python3 scripts/placement_picture.py $< $@ --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(addprefix --lef ,$(SRAM_LEFS)) --mark-added $(WRAP_BASE_DIR)/final/patch.txt && $(stamp) || $(failed); }
