# Equivalence of the late changes. Included after eco/eco.mk, which names their folders.

# Each late change's routed netlist against its changed RTL, guided by the base's synthesis, which the patched
# netlist keeps outside the patch
.PHONY: eco1-equiv eco2-equiv eco3-equiv wrap-equiv
eco1-equiv: $(ECO1_DIR)/equiv/pass
eco2-equiv: $(ECO2_DIR)/equiv/pass
eco3-equiv: $(ECO3_DIR)/equiv/pass
$(ECO1_DIR)/equiv/pass: $(ECO1_DIR)/final/atrium_pm.v $(ECO1_DIR)/src.files $(BUILD)/synth/atrium_pm.v tools/tools.mk tools/eco_equiv.mk
	$(call equivalence,$(ECO1_DIR)/equiv,$(ECO1_DIR)/final/atrium_pm.v,$$(ls $(ECO1_DIR)/src/rtl/*.sv | sort),$(BUILD)/synth/stages)
	touch $@
$(ECO2_DIR)/equiv/pass: $(ECO2_DIR)/final/atrium_pm.v $(ECO2_DIR)/src.files $(BUILD)/synth/atrium_pm.v tools/tools.mk tools/eco_equiv.mk
	$(call equivalence,$(ECO2_DIR)/equiv,$(ECO2_DIR)/final/atrium_pm.v,$$(ls $(ECO2_DIR)/src/rtl/*.sv | sort),$(BUILD)/synth/stages)
	touch $@
$(ECO3_DIR)/equiv/pass: $(ECO3_DIR)/final/atrium_pm.v $(ECO3_DIR)/src.files $(BUILD)/synth/atrium_pm.v tools/tools.mk tools/eco_equiv.mk
	$(call equivalence,$(ECO3_DIR)/equiv,$(ECO3_DIR)/final/atrium_pm.v,$$(ls $(ECO3_DIR)/src/rtl/*.sv | sort),$(BUILD)/synth/stages)
	touch $@

# Each revision with the position wrap against its wrapped RTL, guided by the synthesis that its layout came from
# $(1): the wrapped revision's folder, $(2): the folder of its wrapped RTL, $(3): the stages of its synthesis
define wrap_equivalence
$(1)/equiv/pass: $(1)/final/atrium_pm.v $(2)/src.files tools/tools.mk
	$$(call equivalence,$(1)/equiv,$$<,$$$$(ls $(2)/src/rtl/*.sv | sort),$(3))
	touch $$@
endef
$(eval $(call wrap_equivalence,$(WRAP_BASE_DIR),$(WRAP_BASE_DIR),$(BUILD)/synth/stages))
$(eval $(call wrap_equivalence,$(WRAP_ECO1_DIR),$(WRAP_ECO1_DIR),$(BUILD)/synth/stages))
$(eval $(call wrap_equivalence,$(WRAP_ECO2_DIR),$(WRAP_ECO2_DIR),$(BUILD)/synth/stages))
$(eval $(call wrap_equivalence,$(WRAP_ECO3_DIR),$(WRAP_ECO3_DIR),$(BUILD)/synth/stages))
$(eval $(call wrap_equivalence,$(WRAP_COMPACT_DIR),$(WRAP_ECO3_DIR),$(COMPACT_DIR)/synth/stages))
wrap-equiv: $(foreach dir,$(WRAP_DIRS),$(dir)/equiv/pass)
