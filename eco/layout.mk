# Late changes on the layout: each is a scripted stage on the routed database of the revision before it, with its
# synthesized RTL for equivalence, its GDS, routed timing and clock reports.

ECO_LAYOUT_COMMON = $(SCENES_COMMON) eco/eco_lib.tcl
ECO_ENV = ECO_DIR=eco $(SCENES_ENV)

.PHONY: eco1 eco2 eco3 eco1-synth eco2-synth eco3-synth eco1-timing eco2-timing eco3-timing

eco1: $(ECO1_DIR)/final/atrium_pm.gds $(ECO1_DIR)/final/timing.rpt
eco2: $(ECO2_DIR)/final/atrium_pm.gds $(ECO2_DIR)/final/timing.rpt
eco3: $(ECO3_DIR)/final/atrium_pm.gds $(ECO3_DIR)/final/timing.rpt
eco1-synth: $(ECO1_DIR)/synth/atrium_pm.v
eco2-synth: $(ECO2_DIR)/synth/atrium_pm.v
eco3-synth: $(ECO3_DIR)/synth/atrium_pm.v

# Synthesis of each revision's RTL, the reference of its equivalence
$(ECO1_DIR)/synth/atrium_pm.v: $(ECO1_DIR)/src.files $(RTL) $(ECO1_PATCHES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(@D)/stages; $(SYNTHESIZE) $(@D) $(SDC_FUNC) flat $$(ls $(ECO1_DIR)/src/rtl/*.sv | sort) \
		> $(@D)/synth.log 2>&1 && $(stamp) || $(failed); }

$(ECO2_DIR)/synth/atrium_pm.v: $(ECO2_DIR)/src.files $(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) $(SDC_FUNC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(@D)/stages; $(SYNTHESIZE) $(@D) $(SDC_FUNC) flat $$(ls $(ECO2_DIR)/src/rtl/*.sv | sort) \
		> $(@D)/synth.log 2>&1 && $(stamp) || $(failed); }

$(ECO3_DIR)/synth/atrium_pm.v: $(ECO3_DIR)/src.files $(RTL) $(ECO1_PATCHES) $(ECO2_PATCHES) $(ECO3_PATCHES) $(SDC_FUNC) \
		tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(@D)/stages; $(SYNTHESIZE) $(@D) $(SDC_FUNC) flat $$(ls $(ECO3_DIR)/src/rtl/*.sv | sort) \
		> $(@D)/synth.log 2>&1 && $(stamp) || $(failed); }

# The patches: loop clamp on the base, lost-fringe flag on the loop clamp, step path checks on the lost-fringe flag
$(ECO1_DIR)/final/atrium_pm.def: $(FINAL_DIR)/atrium_pm.odb $(ECO_LAYOUT_COMMON) eco/eco1/layout.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) START_DB=$< $(ECO_ENV) $(LAYOUT) eco/eco1/layout.tcl > $(@D)/layout.log 2>&1 \
		&& $(stamp) || $(failed); }
	@grep -E "^(patch|routed layout):" $(@D)/layout.log
$(ECO1_DIR)/final/atrium_pm.odb $(ECO1_DIR)/final/atrium_pm.v: $(ECO1_DIR)/final/atrium_pm.def ;

# The loop clamp adds no flop, so its chains are the base's.
$(ECO1_DIR)/final/scan_chains.txt: $(PLACE_DIR)/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(ECO2_DIR)/final/atrium_pm.def: $(ECO1_DIR)/final/atrium_pm.odb $(ECO1_DIR)/final/scan_chains.txt $(ECO_LAYOUT_COMMON) \
		eco/eco2/layout.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) START_DB=$< START_CHAINS=$(ECO1_DIR)/final/scan_chains.txt $(ECO_ENV) $(LAYOUT) eco/eco2/layout.tcl > $(@D)/layout.log 2>&1 \
		&& $(stamp) || $(failed); }
	@grep -E "^(patch|routed layout):" $(@D)/layout.log
$(ECO2_DIR)/final/atrium_pm.odb $(ECO2_DIR)/final/atrium_pm.v $(ECO2_DIR)/final/scan_chains.txt: $(ECO2_DIR)/final/atrium_pm.def ;

$(ECO3_DIR)/final/atrium_pm.def: $(ECO2_DIR)/final/atrium_pm.odb $(ECO2_DIR)/final/scan_chains.txt $(ECO_LAYOUT_COMMON) \
		eco/eco3/layout.tcl
	@mkdir -p $(@D)
	@$(unchanged) || { STAGE_DIR=$(@D) START_DB=$< START_CHAINS=$(ECO2_DIR)/final/scan_chains.txt $(ECO_ENV) $(LAYOUT) eco/eco3/layout.tcl > $(@D)/layout.log 2>&1 \
		&& $(stamp) || $(failed); }
	@grep -E "^(patch|routed layout):" $(@D)/layout.log
$(ECO3_DIR)/final/atrium_pm.odb $(ECO3_DIR)/final/atrium_pm.v $(ECO3_DIR)/final/scan_chains.txt: $(ECO3_DIR)/final/atrium_pm.def ;

# GDS, routed timing with its parasitics, and the clock reports of each revision
define eco_views
$(1)/final/atrium_pm.gds: $(1)/final/atrium_pm.def flow/gds.py $$(KIT_GDS)
	@$$(unchanged) || { klayout -zz -r flow/gds.py -rd def_file=$$< -rd gds_file=$$@ -rd layer_map=$$(PLATFORM_DIR)/sg13g2.map \
		-rd lef_files="$$(PLATFORM_LEF)/sg13g2_tech.lef $$(PLATFORM_LEF)/sg13g2_stdcell.lef $$(SRAM_LEFS)" -rd cell_gds="$$(KIT_GDS)" \
		> $$(@D)/gds.log 2>&1 && $$(stamp) || $$(failed); }
	@tail -1 $$(@D)/gds.log

$(1)/final/timing.rpt: $(1)/final/atrium_pm.odb $$(SCENES_COMMON) flow/report_routed.tcl flow/extraction.tcl
	@$$(unchanged) || { STAGE_DIR=$$(@D) FINAL_DB=$$< $$(SCENES_ENV) $$(LAYOUT) flow/report_routed.tcl > $$(@D)/timing.log 2>&1 \
		&& $$(stamp) || $$(failed); }
	@sed -n '1,/^$$$$/p;/^channel/,/^$$$$/p' $$@
$(1)/final/atrium_pm.spef: $(1)/final/timing.rpt ;
endef
$(eval $(call eco_views,$(ECO1_DIR)))
$(eval $(call eco_views,$(ECO2_DIR)))
$(eval $(call eco_views,$(ECO3_DIR)))

eco1-timing: $(ECO1_DIR)/final/timing.rpt
eco2-timing: $(ECO2_DIR)/final/timing.rpt
eco3-timing: $(ECO3_DIR)/final/timing.rpt

# Hand-off views of each revision
$(eval $(call revision_views,$(ECO1_DIR)/final,$(ECO1_DIR)/views))
$(eval $(call revision_views,$(ECO2_DIR)/final,$(ECO2_DIR)/views))
$(eval $(call revision_views,$(ECO3_DIR)/final,$(ECO3_DIR)/views))
.PHONY: eco1-views eco2-views eco3-views
eco1-views: $(call view_files,$(ECO1_DIR)/views)
eco2-views: $(call view_files,$(ECO2_DIR)/views)
eco3-views: $(call view_files,$(ECO3_DIR)/views)

# Sign-off of each revision: the sign-off command, then the own checks on its final layout and netlist
.PHONY: eco1-signoff-full eco2-signoff-full eco3-signoff-full
eco1-signoff-full: $(ECO1_DIR)/final/atrium_pm.def $(ECO1_DIR)/final/atrium_pm.gds $(ECO1_DIR)/synth/atrium_pm.v eco1-src
	signoff run signoff/atrium_pm_eco1.toml -j $(SIGNOFF_JOBS) --out $(ECO1_DIR)/signoff_full
eco2-signoff-full: $(ECO2_DIR)/final/atrium_pm.def $(ECO2_DIR)/final/atrium_pm.gds $(ECO2_DIR)/synth/atrium_pm.v eco2-src
	signoff run signoff/atrium_pm_eco2.toml -j $(SIGNOFF_JOBS) --out $(ECO2_DIR)/signoff_full
eco3-signoff-full: $(ECO3_DIR)/final/atrium_pm.def $(ECO3_DIR)/final/atrium_pm.gds $(ECO3_DIR)/synth/atrium_pm.v eco3-src
	signoff run signoff/atrium_pm_eco3.toml -j $(SIGNOFF_JOBS) --out $(ECO3_DIR)/signoff_full

# $(1): the revision's folder, $(2): flops that it added to each reserved clock leaf
eco_checks = \
	$(MAKE) CLOCK_DB=$(1)/final/atrium_pm.odb CLOCK_SPEF=$(1)/final/atrium_pm.spef CLOCK_ADDED_SINKS=$(2) check-clocks check-clocks-bad && \
	$(MAKE) UTILIZATION_DEF=$(1)/final/atrium_pm.def check-utilization check-utilization-bad check-spare-sites \
		check-spare-sites-bad && \
	$(MAKE) CHECK_DEF=$(1)/final/atrium_pm.def CHECK_NETLIST=$(1)/final/atrium_pm.v SCAN_CHAINS=$(1)/final/scan_chains.txt \
		SCAN_DIR=$(1)/scan XCHECK_DIR=$(1)/xcheck RESET_DESIGN=$(1)/src/design.json RESET_RTL=$(1)/src.files \
		RESET_DROP=$(1)/src/rtl/atrium_pm.sv:cnt check-floorplan check-floorplan-bad scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

.PHONY: eco1-checks eco2-checks eco3-checks eco1-signoff-release eco2-signoff-release eco3-signoff-release
eco1-checks: eco1 $(ECO1_DIR)/final/scan_chains.txt eco1-src
	$(call eco_checks,$(ECO1_DIR),0)
eco2-checks: eco2 eco2-src
	$(call eco_checks,$(ECO2_DIR),1)
eco3-checks: eco3 eco3-src
	$(call eco_checks,$(ECO3_DIR),1)

eco1-signoff-release: $(ECO1_DIR)/final/atrium_pm.def $(ECO1_DIR)/final/atrium_pm.gds $(ECO1_DIR)/synth/atrium_pm.v eco1-src
	signoff run signoff/atrium_pm_eco1.toml -j $(SIGNOFF_JOBS) --release --out $(ECO1_DIR)/signoff_release
eco2-signoff-release: $(ECO2_DIR)/final/atrium_pm.def $(ECO2_DIR)/final/atrium_pm.gds $(ECO2_DIR)/synth/atrium_pm.v eco2-src
	signoff run signoff/atrium_pm_eco2.toml -j $(SIGNOFF_JOBS) --release --out $(ECO2_DIR)/signoff_release
eco3-signoff-release: $(ECO3_DIR)/final/atrium_pm.def $(ECO3_DIR)/final/atrium_pm.gds $(ECO3_DIR)/synth/atrium_pm.v eco3-src
	signoff run signoff/atrium_pm_eco3.toml -j $(SIGNOFF_JOBS) --release --out $(ECO3_DIR)/signoff_release

# Picture of ECO 3's cells among the units, for its run record
$(ECO3_DIR)/final/atrium_pm_patch.png: $(ECO3_DIR)/final/atrium_pm.def scripts/placement_picture.py
	@$(unchanged) || { python3 scripts/placement_picture.py $< $@ --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
		$(addprefix --lef ,$(SRAM_LEFS)) --mark-added $(ECO3_DIR)/final/patch.txt && $(stamp) || $(failed); }

# The kit's extra DRC rules, which the release bars leave out at this size, once on the newest revision's GDS
.PHONY: eco3-extra-rules
eco3-extra-rules: $(ECO3_DIR)/final/atrium_pm.def $(ECO3_DIR)/final/atrium_pm.gds $(ECO3_DIR)/synth/atrium_pm.v eco3-src
	rm -rf $(ECO3_DIR)/extra_rules && mkdir -p $(ECO3_DIR)/extra_rules
	cp $(ECO3_DIR)/final/atrium_pm.def $(ECO3_DIR)/final/atrium_pm.gds $(ECO3_DIR)/extra_rules/
	sha256sum $(ECO3_DIR)/extra_rules/atrium_pm.gds
	signoff run signoff/atrium_pm_eco3_extra_rules.toml --only drc -j 2 --out $(ECO3_DIR)/signoff_extra_rules
