# Late changes: the RTL, model and testbench of each ECO as a patched copy of the base

# The sign-off configurations of the ECOs name these folders, so they do not follow BUILD.
ECO1_DIR = build/eco1
ECO2_DIR = build/eco2
ECO3_DIR = build/eco3
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.svh tb/models/* model/*.py tests/cases/* tests/scan/* tests/xcheck/*)) design.json
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO3_PATCHES = $(sort $(wildcard eco/eco3/*.patch))

# Cases that each change must leave bit for bit as the base has them
ECO1_SAME_CASES = workload speed_neg speed_zero speed_pos ref_offset cyclic
ECO2_SAME_CASES = $(ECO1_SAME_CASES) full_scale clamp_motion signal_loss
ECO3_SAME_CASES = $(ECO2_SAME_CASES) freq_apply phase_jumps

# Patches in file order, then the cases from the patched model, then the comparison with the cases before the change
eco_patch = (for patch in $(1); do patch -s -p1 -d $(2)/src < $$patch || exit 1; done)
eco_cases = (cd $(1)/src && python3 model/gen_cases.py) > $(1)/cases.log
eco_same = (for name in $(2); do for kind in stim beats info; do \
	cmp $(1)/src/tests/cases/$$name.$$kind.hex $(3)/$$name.$$kind.hex || exit 1; done; done)
eco_list = (cd $(1)/src && find . -type f -not -path '*/__pycache__/*' | sort) > $@

.PHONY: eco1-src eco2-src eco3-src eco1-bench eco2-bench eco3-bench

eco1-src: $(ECO1_DIR)/src.files
eco2-src: $(ECO2_DIR)/src.files
eco3-src: $(ECO3_DIR)/src.files

$(ECO1_DIR)/src.files: $(ECO_SOURCES) $(ECO1_PATCHES) eco/eco.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(ECO1_DIR)/src && mkdir -p $(ECO1_DIR)/src && cp -r rtl tb model tests design.json $(ECO1_DIR)/src/ \
		&& $(call eco_patch,$(ECO1_PATCHES),$(ECO1_DIR)) && $(call eco_cases,$(ECO1_DIR)) \
		&& $(call eco_same,$(ECO1_DIR),$(ECO1_SAME_CASES),tests/cases) && $(call eco_list,$(ECO1_DIR)) \
		&& $(stamp) || $(failed); }
	@cat $(ECO1_DIR)/cases.log

$(ECO2_DIR)/src.files: $(ECO1_DIR)/src.files $(ECO2_PATCHES) eco/eco.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(ECO2_DIR)/src && mkdir -p $(ECO2_DIR)/src \
		&& (cd $(ECO1_DIR)/src && cp -r rtl tb model tests design.json $(CURDIR)/$(ECO2_DIR)/src/) \
		&& $(call eco_patch,$(ECO2_PATCHES),$(ECO2_DIR)) && $(call eco_cases,$(ECO2_DIR)) \
		&& $(call eco_same,$(ECO2_DIR),$(ECO2_SAME_CASES),$(ECO1_DIR)/src/tests/cases) && $(call eco_list,$(ECO2_DIR)) \
		&& $(stamp) || $(failed); }
	@cat $(ECO2_DIR)/cases.log

$(ECO3_DIR)/src.files: $(ECO2_DIR)/src.files $(ECO3_PATCHES) eco/eco.mk
	@mkdir -p $(@D)
	@$(unchanged) || { rm -rf $(ECO3_DIR)/src && mkdir -p $(ECO3_DIR)/src \
		&& (cd $(ECO2_DIR)/src && cp -r rtl tb model tests design.json $(CURDIR)/$(ECO3_DIR)/src/) \
		&& $(call eco_patch,$(ECO3_PATCHES),$(ECO3_DIR)) && $(call eco_cases,$(ECO3_DIR)) \
		&& $(call eco_same,$(ECO3_DIR),$(ECO3_SAME_CASES),$(ECO2_DIR)/src/tests/cases) && $(call eco_list,$(ECO3_DIR)) \
		&& $(stamp) || $(failed); }
	@cat $(ECO3_DIR)/cases.log

# The testbench on each ECO's RTL, as the sign-off runs it
ECO_JOBS ?= 4

eco1-bench: eco1-src
	signoff run signoff/atrium_pm_eco1.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO1_DIR)/signoff_bench

eco2-bench: eco2-src
	signoff run signoff/atrium_pm_eco2.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO2_DIR)/signoff_bench

eco3-bench: eco3-src
	signoff run signoff/atrium_pm_eco3.toml --only lock,design,bench -j $(ECO_JOBS) --out $(ECO3_DIR)/signoff_bench
