VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: views views_revb

# Both revisions take one recipe, from the final database, layout and parasitics in the
# revision's build folder (OUT and REVB_OUT) into its views folder, ending with the check of
# every view's pins against the revision's RTL.
views: VIEW_OUT = $(OUT)
views: VIEW_RTL = $(RTL)
views: final

views_revb: VIEW_OUT = $(REVB_OUT)
views_revb: VIEW_RTL = $(REVB_RTL)
views_revb: final_revb rtl_revb

views views_revb:
	@OUT=$(VIEW_OUT) $(STAGE) views $(VIEW_OUT)/views.rpt \
		"rm -rf $(VIEW_OUT)/views && mkdir -p $(VIEW_OUT)/views && \
		cp $(VIEW_OUT)/final.gds $(VIEW_OUT)/views/effingham_eq.gds && \
		VIEW=abstract $(OPENROAD) flow/views.tcl && \
		$(foreach mode,$(MODES),VIEW=constraints VIEW_MODE=$(mode) $(OPENROAD) flow/views.tcl && ) \
		$(foreach corner,$(VIEW_CORNERS),VIEW=model VIEW_CORNER=$(corner) $(OPENROAD) flow/views.tcl && \
			cp $(VIEW_OUT)/final_$(corner).spef $(VIEW_OUT)/views/effingham_eq_$(corner).spef && ) \
		RTL='$(VIEW_RTL)' $(OPENROAD) scripts/check_views.tcl" -- \
		$(VIEW_OUT)/final.odb $(VIEW_OUT)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/final_$(corner).spef) \
		flow/views.tcl scripts/check_views.tcl $(COMMON) $(SDC) constraints/shift.sdc \
		signoff/effingham_eq.toml $(VIEW_RTL)

.PHONY: doc-pins

# outline, pin and supply tables of the integration notes, from revision A's final database;
# PIN_SOURCE names the run in the generated file
doc-pins: final
	$(OPENROAD) scripts/pin_table.tcl
