# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC, gathered in build/views

VIEWS_DIR = $(BUILD)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_FILES = $(addprefix $(VIEWS_DIR)/,atrium_pm.gds atrium_pm.lef atrium_pm.v atrium_pm.spef atrium_pm.func.sdc atrium_pm.shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),atrium_pm_$(corner).lib))

.PHONY: views
views: $(VIEW_FILES)

# The views are timed from the functional constraints without the input drivers, since a Liberty view would count the
# clock port's driver into every arc.
$(VIEWS_DIR)/view.sdc: $(SDC_FUNC)
	@mkdir -p $(@D)
	grep -v "^set_driving_cell" $< > $@

$(VIEWS_DIR)/atrium_pm_%.lib: $(FINAL_DIR)/atrium_pm.odb $(FINAL_DIR)/atrium_pm.spef $(VIEWS_DIR)/view.sdc flow/views.tcl flow/settings.tcl
	STAGE_DIR=$(@D) VIEW_CORNER=$(word 1,$(subst _, ,$*)) FINAL_DB=$< FINAL_SPEF=$(FINAL_DIR)/atrium_pm.spef \
		VIEW_SDC=$(VIEWS_DIR)/view.sdc $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 || { tail -20 $(@D)/views_$*.log; exit 1; }

$(VIEWS_DIR)/atrium_pm.lef: $(VIEWS_DIR)/atrium_pm_typ_1p20V_25C.lib

$(VIEWS_DIR)/atrium_pm.gds $(VIEWS_DIR)/atrium_pm.v $(VIEWS_DIR)/atrium_pm.spef: $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/atrium_pm.%.sdc: constraints/atrium_pm.%.sdc
	@mkdir -p $(@D)
	cp $< $@
