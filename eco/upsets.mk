# Upsets of the step path of axis 0, on the revision before the step-path checks and on the one with them

UPSET_JOBS ?= 3
UPSET_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UPSET_INJECTION = python3 scripts/upset_injection.py --models $(UPSET_MODELS) --simulate '$(UPSET_SIM)' -j $(UPSET_JOBS)

.PHONY: eco2-upsets eco3-upsets eco2-upsets-preset eco3-upsets-preset

# ECO 2 has no checks on the step that both copies add, so this run is expected to fail with lasting undetected
# offsets.
eco2-upsets: eco2-src
	$(UPSET_INJECTION) --source $(ECO2_DIR)/src --out $(ECO2_DIR)/upsets

eco3-upsets: eco3-src
	$(UPSET_INJECTION) --source $(ECO3_DIR)/src --out $(ECO3_DIR)/upsets --checkers

# Upsets from four cycles before the load of a preset up to its load cycle. The lower bits of rel, pm and pr give
# two steps that cancel, and no check sees them, so a preset that loads between the two keeps the second, up to a
# quarter fringe. Those bits are listed as the known gap, and any other lasting offset fails. ECO 2 is expected to
# fail on the registers that ECO 3 checks.
UPSET_GAP = rel:0-14 pm:0-30 pr:0-30

eco2-upsets-preset: eco2-src
	$(UPSET_INJECTION) --source $(ECO2_DIR)/src --out $(ECO2_DIR)/upsets_preset --preset --expected-gap $(UPSET_GAP)

eco3-upsets-preset: eco3-src
	$(UPSET_INJECTION) --source $(ECO3_DIR)/src --out $(ECO3_DIR)/upsets_preset --checkers --preset \
		--expected-gap $(UPSET_GAP)
