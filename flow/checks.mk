# Scan shift and four-state reset checks on a gate netlist

BUILD ?= build

include tools/sim.mk

CHECK_NETLIST ?= $(BUILD)/place/place.v
SCAN_CHAINS ?= $(BUILD)/place/scan_chains.txt
SCAN_DIR = $(BUILD)/scan
XCHECK_DIR = $(BUILD)/xcheck

# Cell models of the kit, also for the clock gate that the RTL instantiates, and the SRAM models behind the wrappers
SIM_MODELS = $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v

SCAN_SHIFT = python3 scripts/scan_shift.py $(CHECK_NETLIST) --chains $(SCAN_CHAINS) --models $(SIM_MODELS) \
	--simulate '$(SIMULATE)'
RESET_DESIGN ?= design.json
RESET_RTL ?= $(RTL)
RESET_DROP ?= rtl/atrium_pm.sv:cnt
RESET_XCHECK = python3 scripts/reset_xcheck.py --design $(RESET_DESIGN) --models $(SIM_MODELS) --simulate '$(SIMULATE)'

# Chain 3 is cut in the bad run, so it alone must fail.
BROKEN_CHAIN = 3

.PHONY: scan-shift scan-shift-bad reset-xcheck reset-xcheck-bad

scan-shift: $(CHECK_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv scripts/scan_shift.py tools/sim.mk
	$(SCAN_SHIFT) --out $(SCAN_DIR)/run

scan-shift-bad: $(CHECK_NETLIST) $(SCAN_CHAINS) tests/scan/scan_shift_tb.sv scripts/scan_shift.py tools/sim.mk
	@rm -rf $(SCAN_DIR)/bad && mkdir -p $(SCAN_DIR)
	@if $(SCAN_SHIFT) --out $(SCAN_DIR)/bad --break-chain $(BROKEN_CHAIN) > $(SCAN_DIR)/bad.log 2>&1; then \
		cat $(SCAN_DIR)/bad.log; echo "the scan shift passed a broken chain"; exit 1; fi
	@cat $(SCAN_DIR)/bad.log
	@grep -q "^chain $(BROKEN_CHAIN) .*FAIL$$" $(SCAN_DIR)/bad/scan_shift.txt || { echo "chain $(BROKEN_CHAIN) not failed"; exit 1; }
	@test "$$(grep -c '^chain .*PASS$$' $(SCAN_DIR)/bad/scan_shift.txt)" = 7 || { echo "an intact chain failed"; exit 1; }
	@echo "the scan shift rejects the broken chain, as it must"

reset-xcheck: $(RESET_DESIGN) $(RESET_RTL) $(CHECK_NETLIST) tests/xcheck/reset_xcheck_tb.sv scripts/reset_xcheck.py tools/sim.mk
	$(RESET_XCHECK) --netlist $(CHECK_NETLIST) --out $(XCHECK_DIR)/run

# The bad run takes the reset from the frame counter, which then stays unknown and with it every pos_tvalid.
reset-xcheck-bad: $(RESET_DESIGN) $(RESET_RTL) tests/xcheck/reset_xcheck_tb.sv scripts/reset_xcheck.py tools/sim.mk
	@rm -rf $(XCHECK_DIR)/bad && mkdir -p $(XCHECK_DIR)
	@if $(RESET_XCHECK) --drop-reset $(RESET_DROP) --out $(XCHECK_DIR)/bad > $(XCHECK_DIR)/bad.log 2>&1; then \
		cat $(XCHECK_DIR)/bad.log; echo "the reset check passed an RTL with a flop out of reset"; exit 1; fi
	@cat $(XCHECK_DIR)/bad.log
	@test "$$(grep -c '^rtl .* pos_tvalid .*FAIL' $(XCHECK_DIR)/bad/reset_xcheck.txt)" = 3 || \
		{ echo "pos_tvalid not found unknown in every scenario"; exit 1; }
	@echo "the reset check rejects the RTL without the counter reset, as it must"
