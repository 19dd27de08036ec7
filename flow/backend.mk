TIMED_CORNERS = slow_1p08V_125C fast_1p32V_m40C
MODES = func shift
# the ECO's balance of the trellis taps on the routed layout (flow/eco.tcl, balance_trellis_taps):
# 1 runs it, anything else leaves it out. On since run 030, whose ECO ran with it: its own clock
# check read 0.154 ns of trellis skew at slow (run 027 without it: 0.262 ns).
ECO_TRELLIS_BALANCE ?= 1

.PHONY: cts route eco eco_drv eco_ant final check-clocks

cts: repair
	@$(STAGE) 10_cts $(OUT)/10_cts.odb "$(OPENROAD) flow/cts.tcl" -- \
		$(OUT)/9_repair.hash flow/cts.tcl $(COMMON) $(SDC)

route: cts
	@$(STAGE) 11_route $(OUT)/11_route.odb "ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR) $(OPENROAD) flow/route.tcl" -- \
		$(OUT)/10_cts.hash flow/route.tcl flow/diodes.tcl $(COMMON) $(SDC) ROUTE_SETUP_FLOOR=$(ROUTE_SETUP_FLOOR)

# design rules, setup and hold repaired against the extracted routes, then the block routed again
eco: route
	@$(STAGE) 12_eco $(OUT)/12_eco.odb "ECO_REPAIR=$(ECO_REPAIR) ECO_TRELLIS_BALANCE=$(ECO_TRELLIS_BALANCE) $(OPENROAD) flow/eco.tcl" -- \
		$(OUT)/11_route.hash flow/eco.tcl flow/diodes.tcl scripts/check_spef_opens.py $(COMMON) $(SDC) ECO_REPAIR=$(ECO_REPAIR) ECO_TRELLIS_BALANCE=$(ECO_TRELLIS_BALANCE)

# the electrical ECO: buffers where the extracted layout leaves a net over its slew or
# capacitance limit and ahead of the trellis's earliest clock leaves, and only the nets whose
# pins changed routed again (flow/eco_drv.tcl)
eco_drv: eco
	@$(STAGE) 12_eco_drv $(OUT)/12_eco_drv.odb "$(OPENROAD) flow/eco_drv.tcl" -- \
		$(OUT)/12_eco.hash flow/eco_drv.tcl flow/eco.tcl flow/diodes.tcl scripts/check_spef_opens.py $(COMMON) $(SDC)

# the antenna ECO: a diode beside each gate that the stricter antenna count marks on the
# electrical ECO's GDS, and only those nets routed again (flow/eco_antenna.sh)
eco_ant: eco_drv
	@$(STAGE) 12_eco_ant $(OUT)/12_eco_ant.odb "bash flow/eco_antenna.sh" -- \
		$(OUT)/12_eco_drv.hash flow/eco_antenna.sh flow/eco_antenna.tcl flow/diodes.tcl flow/finish.tcl \
		scripts/check_antenna.sh scripts/antenna_report.py $(COMMON) $(SDC)

final: eco_ant
	@$(STAGE) 13_final $(OUT)/final.gds "FINISH_FROM=12_eco_ant $(OPENROAD) flow/finish.tcl" -- \
		$(OUT)/12_eco_ant.hash flow/finish.tcl $(COMMON) $(SDC) FINISH_FROM=12_eco_ant

# insertion delay and skew of each tree, at the crossing and across the pass-through
check-clocks: final
	@for corner in $(TIMED_CORNERS); do \
		CORNER=$$corner CHECK_DB=$(OUT)/final.odb CHECK_SPEF=$(OUT)/final_$$corner.spef \
			$(OPENROAD) scripts/check_clocks.tcl || exit 1; \
	done
