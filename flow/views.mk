VIEWS = $(OUT)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

.PHONY: views

# Each corner's timing model comes from a session of its own, since with several corners
# loaded every model takes the slow corner's clock-to-output.
views: final
	@$(STAGE) views $(VIEWS)/effingham_eq.lef \
		"mkdir -p $(VIEWS) && \
		cp $(OUT)/final.gds $(VIEWS)/effingham_eq.gds && \
		cp $(OUT)/final.v $(VIEWS)/effingham_eq.v && \
		$(foreach corner,$(VIEW_CORNERS),VIEW_CORNER=$(corner) $(OPENROAD) flow/finish.tcl && ) \
		$(foreach mode,$(MODES),VIEW_MODE=$(mode) $(OPENROAD) flow/finish.tcl && ) \
		cp $(OUT)/final.lef $(VIEWS)/effingham_eq.lef" -- \
		$(OUT)/13_final.hash flow/finish.tcl $(COMMON) $(SDC) constraints/shift.sdc

