# Tool commands of the flow. flow/flow.mk names only these variables.

# Each synthesis writes a record of its run beside its netlist, with the sha256 sum of every file that it read.
SYNTHESIZE = gatesyn --run-record $(@D)/synth.run.json tools/synth.tcl
LAYOUT = laypnr -exit
PICTURE = QT_QPA_PLATFORM=offscreen openroad -exit
RC_TCL ?= $(PLATFORM_DIR)/setRC.tcl

# Equivalence of a gate netlist with RTL
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real build folder
# with its inputs one folder below. scan_en is held at 0, which also holds the gated scan outputs at 0. Where the RTL
# leaves an x (an index past the end of an array), the netlist may take any value there. The stages of a synthesis
# guide the search.
EQUIV_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_2P_256x16_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib

# $(1): working folder, $(2): netlist, $(3): RTL files, $(4): stages folder
define equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top atrium_pm -G AXES=3 $(addprefix --lib ,$(EQUIV_LIBS)) \
		--findings $(1)/in/findings.txt -o $(1)/in/ref.v $(3)
	cp $(2) $(1)/in/net.v
	cp -r $(4) $(1)/in/stages
	golden_x=$$(grep -q '^x ' $(1)/in/findings.txt && echo dont_care || echo free); \
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: 'atrium_pm'" \
		"verilog_design2_top: 'atrium_pm'" \
		"liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: $$golden_x" \
		"coarse_cells: true" \
		"clock: ['core_clk', 'fab_clk']" \
		"control_rule: off" \
		"constants: {scan_en: 0}" \
		"reset: {core_rst_n: 0, fab_rst_n: 0}" \
		"reset_cycles: 3" \
		"hints: ['in/stages']" \
		"threads: $(FLOW_THREADS)" \
		"budget_wall_s: 900" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

# The last netlist of the CI flow against the RTL
$(BUILD)/equiv/pass: $(BUILD)/place/place.v $(BUILD)/synth/atrium_pm.v $(RTL) tools/tools.mk
	$(call equivalence,$(BUILD)/equiv,$(BUILD)/place/place.v,$(RTL),$(BUILD)/synth/stages)
	touch $@

