VIEWS = $(OUT)/views
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
TIMED_CORNERS = slow_1p08V_125C fast_1p32V_m40C
MODES = func shift

.PHONY: cts route eco final views check-clocks

cts: repair
	@$(STAGE) 10_cts $(OUT)/10_cts.odb "$(OPENROAD) flow/cts.tcl" -- \
		$(OUT)/9_repair.hash flow/cts.tcl $(COMMON) $(SDC)

route: cts
	@$(STAGE) 11_route $(OUT)/11_route.odb "$(OPENROAD) flow/route.tcl" -- \
		$(OUT)/10_cts.hash flow/route.tcl $(COMMON) $(SDC)

# setup and hold repaired against the extracted routes, and only the touched nets routed again
eco: route
	@$(STAGE) 12_eco $(OUT)/12_eco.odb "$(OPENROAD) flow/eco.tcl" -- \
		$(OUT)/11_route.hash flow/eco.tcl $(COMMON) $(SDC)

final: eco
	@$(STAGE) 13_final $(OUT)/final.gds "$(OPENROAD) flow/finish.tcl" -- \
		$(OUT)/12_eco.hash flow/finish.tcl $(COMMON) $(SDC)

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

# insertion delay and skew of each tree, at the crossing and across the pass-through
check-clocks: final
	@for corner in $(TIMED_CORNERS); do \
		CORNER=$$corner CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final_$$corner.spef \
			$(OPENROAD) scripts/check_clocks.tcl || exit 1; \
	done
