# Hand-off views of each revision: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC, gathered in its views folder

VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
view_files = $(addprefix $(1)/,atrium_pm.gds atrium_pm.lef atrium_pm.v atrium_pm.spef atrium_pm.func.sdc atrium_pm.shift.sdc \
	$(foreach corner,$(VIEW_CORNERS),atrium_pm_$(corner).lib))

# $(1): the revision's final folder, $(2): its views folder
define revision_views
# The stand-alone constraints tie the port budgets to the clock pins that carry the layout's mean clock arrival.
$(2)/atrium_pm.func.sdc: $(1)/atrium_pm.odb $(1)/atrium_pm.spef $$(SCENES_COMMON) flow/handoff_sdc.tcl
	@mkdir -p $$(@D)
	FINAL_DB=$(1)/atrium_pm.odb FINAL_SPEF=$(1)/atrium_pm.spef HANDOFF_FUNC=$(2)/atrium_pm.func.sdc \
		HANDOFF_SHIFT=$(2)/atrium_pm.shift.sdc $$(SCENES_ENV) $$(LAYOUT) flow/handoff_sdc.tcl > $(2)/handoff_sdc.log 2>&1 \
		|| { tail -20 $(2)/handoff_sdc.log; exit 1; }
$(2)/atrium_pm.shift.sdc: $(2)/atrium_pm.func.sdc

# The Liberty views are timed from the stand-alone functional constraints without the input drivers, since a view
# would count the clock port's driver into every arc.
$(2)/view.sdc: $(2)/atrium_pm.func.sdc
	grep -v "^set_driving_cell" $$< > $$@

$(2)/atrium_pm_%.lib: $(1)/atrium_pm.odb $(1)/atrium_pm.spef $(2)/view.sdc flow/views.tcl $$(FLOW_SETTINGS)
	STAGE_DIR=$$(@D) VIEW_CORNER=$$(word 1,$$(subst _, ,$$*)) FINAL_DB=$$< FINAL_SPEF=$(1)/atrium_pm.spef \
		VIEW_SDC=$(2)/view.sdc $$(LAYOUT) flow/views.tcl > $$(@D)/views_$$*.log 2>&1 || { tail -20 $$(@D)/views_$$*.log; exit 1; }

$(2)/atrium_pm.lef: $(2)/atrium_pm_typ_1p20V_25C.lib

$(2)/atrium_pm.gds $(2)/atrium_pm.v $(2)/atrium_pm.spef: $(2)/%: $(1)/%
	@mkdir -p $$(@D)
	cp $$< $$@
endef

VIEWS_DIR = $(BUILD)/views
$(eval $(call revision_views,$(FINAL_DIR),$(VIEWS_DIR)))

.PHONY: views
views: $(call view_files,$(VIEWS_DIR))
