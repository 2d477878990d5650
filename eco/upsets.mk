# Upsets of the step path of axis 0, on the revision before the step-path checks and on the one with them

UPSET_JOBS ?= 3
UPSET_MODELS = $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
UPSET_INJECTION = python3 scripts/upset_injection.py --models $(UPSET_MODELS) --simulate '$(UPSET_SIM)' -j $(UPSET_JOBS)

.PHONY: eco2-upsets eco3-upsets

# ECO 2 has no checks on the step that both copies add, so this run is expected to fail with lasting undetected
# offsets.
eco2-upsets: eco2-src
	$(UPSET_INJECTION) --source $(ECO2_DIR)/src --out $(ECO2_DIR)/upsets

eco3-upsets: eco3-src
	$(UPSET_INJECTION) --source $(ECO3_DIR)/src --out $(ECO3_DIR)/upsets --checkers
