.PHONY: eco_revb rtl_revb synth_revb

REVB_OUT = build/revb
REVB_RTL = $(addprefix $(REVB_OUT)/,$(RTL))

# revision B's RTL: a copy of A's with eco/revb.patch applied, redone when either changes
rtl_revb:
	@OUT=$(REVB_OUT) $(STAGE) rtl_revb $(REVB_OUT)/rtl/effingham_eq.sv \
		"rm -rf $(REVB_OUT)/rtl && mkdir -p $(REVB_OUT)/rtl && cp $(RTL) $(REVB_OUT)/rtl/ && \
		patch -p1 -F0 --no-backup-if-mismatch -r - -d $(REVB_OUT) < eco/revb.patch" -- \
		eco/revb.patch $(RTL)

synth_revb: rtl_revb
	@OUT=$(REVB_OUT) $(STAGE) 1_synth $(REVB_OUT)/1_synth.v "RTL='$(REVB_RTL)' yosys -c flow/synth.tcl" -- \
		flow/synth.tcl flow/abc.script flow/abc_area.script flow/config.tcl $(REVB_RTL) CORR_MULTS=$(CORR_MULTS) "RTL=$(REVB_RTL)"

.PHONY: final_revb check-xor-revb check-spares check-spares-revb check-revb-bad-inputs check-eco-bad-inputs

# Revision B in metal on A's final database, written where the finishing stage reads it, so
# that B's GDS, netlist, LEF and parasitics come from the same script as A's.
eco_revb: final
	@OUT=$(REVB_OUT) $(STAGE) eco_revb $(REVB_OUT)/12_eco.odb \
		"BASE=$(OUT) $(OPENROAD) flow/eco_revb.tcl && ECO_MEND_ONLY=1 $(OPENROAD) flow/eco.tcl" -- \
		$(OUT)/13_final.hash flow/eco_revb.tcl flow/eco.tcl scripts/check_spef_opens.py $(COMMON) $(SDC)

final_revb: eco_revb
	@OUT=$(REVB_OUT) $(STAGE) 13_final $(REVB_OUT)/final.gds "FINISH_FROM=12_eco $(OPENROAD) flow/finish.tcl" -- \
		$(REVB_OUT)/eco_revb.hash flow/finish.tcl $(COMMON) $(SDC) FINISH_FROM=12_eco

# B against A: every layer through Contact identical, metal differences listed
check-xor-revb: final_revb
	$(PYTHON_EXE) scripts/xor_gds.py $(OUT)/final.gds $(REVB_OUT)/final.gds $(REVB_OUT)/xor.rpt

# spare-cell coverage of each revision, and the groups that B took
check-spares: final
	DB=$(OUT)/final.odb $(OPENROAD) scripts/check_spares.tcl

check-spares-revb: final_revb
	DB=$(REVB_OUT)/final.odb BASE_DB=$(OUT)/final.odb ECO_REPORT=$(REVB_OUT)/eco_revb.rpt $(OPENROAD) scripts/check_spares.tcl

# Both checks seen to fail. The XOR on B's GDS with a box added on Activ, on TopMetal1 and on a
# layer that the kit's table does not name; the spares check on B's database without the
# spare groups around the core's centre, with a spare moved and another resized against A,
# and against a report of B's that leaves out one of B's spare uses.
check-revb-bad-inputs: final_revb
	mkdir -p $(REVB_OUT)/bad
	$(PYTHON_EXE) tests/revb/add_box.py 1/0 $(REVB_OUT)/final.gds $(REVB_OUT)/bad/activ.gds
	! $(PYTHON_EXE) scripts/xor_gds.py $(OUT)/final.gds $(REVB_OUT)/bad/activ.gds > $(REVB_OUT)/bad/xor_activ.log
	grep "XOR FAIL: 1 fixed layers differ: Activ.drawing" $(REVB_OUT)/bad/xor_activ.log
	$(PYTHON_EXE) tests/revb/add_box.py 126/0 $(REVB_OUT)/final.gds $(REVB_OUT)/bad/topmetal1.gds
	! $(PYTHON_EXE) scripts/xor_gds.py $(OUT)/final.gds $(REVB_OUT)/bad/topmetal1.gds > $(REVB_OUT)/bad/xor_topmetal1.log
	grep "XOR FAIL: 1 fixed layers differ: TopMetal1.drawing" $(REVB_OUT)/bad/xor_topmetal1.log
	$(PYTHON_EXE) tests/revb/add_box.py 250/0 $(REVB_OUT)/final.gds $(REVB_OUT)/bad/unnamed.gds
	! $(PYTHON_EXE) scripts/xor_gds.py $(OUT)/final.gds $(REVB_OUT)/bad/unnamed.gds > $(REVB_OUT)/bad/xor_unnamed.log
	grep "XOR FAIL: 1 drawn layers are not in the kit's layer table: 250/0" $(REVB_OUT)/bad/xor_unnamed.log
	DB=$(REVB_OUT)/final.odb BAD_OUT=$(REVB_OUT)/bad/spares.odb $(OPENROAD) tests/revb/remove_spares.tcl
	! DB=$(REVB_OUT)/bad/spares.odb $(OPENROAD) scripts/check_spares.tcl > $(REVB_OUT)/bad/spares.log
	grep "^FAIL reach" $(REVB_OUT)/bad/spares.log
	DB=$(REVB_OUT)/final.odb BAD_OUT=$(REVB_OUT)/bad/spares_altered.odb $(OPENROAD) tests/revb/alter_spares.tcl
	! DB=$(REVB_OUT)/bad/spares_altered.odb BASE_DB=$(OUT)/final.odb ECO_REPORT=$(REVB_OUT)/eco_revb.rpt \
		$(OPENROAD) scripts/check_spares.tcl > $(REVB_OUT)/bad/spares_altered.log
	grep "^FAIL base: 2 spare groups" $(REVB_OUT)/bad/spares_altered.log
	grep -E "^  spare_[0-9]+: nor0 moved from" $(REVB_OUT)/bad/spares_altered.log
	grep -E "^  spare_[0-9]+: inverter0 resized from sg13g2_inv_1 to sg13g2_inv_2" $(REVB_OUT)/bad/spares_altered.log
	grep -v "^tail_tie_high " $(REVB_OUT)/eco_revb.rpt > $(REVB_OUT)/bad/eco_revb_unnamed.rpt
	! DB=$(REVB_OUT)/final.odb BASE_DB=$(OUT)/final.odb ECO_REPORT=$(REVB_OUT)/bad/eco_revb_unnamed.rpt \
		$(OPENROAD) scripts/check_spares.tcl > $(REVB_OUT)/bad/spares_unnamed.log
	grep -E "^  spare_[0-9]+: tie_high also ties .*, a use that the report does not name" $(REVB_OUT)/bad/spares_unnamed.log

# The ECOs' route acceptance on the routing stage's own reports and on a marker report and an
# antenna report with one entry each, and the timing ECO's keep rule on the figures of the
# routed database and of the ECO's result as they stand in the build folder, and on results
# made worse by one figure. It reads the stages' outputs and does not rerun them.
check-eco-bad-inputs:
	mkdir -p $(OUT)/keep_check
	tclsh tests/eco/check_route.tcl $(OUT)
	ECO_FIGURES="11_route 12_eco_before $(OUT)/keep_check/before.figures" $(OPENROAD) flow/eco.tcl > $(OUT)/keep_check/before.log
	ECO_FIGURES="12_eco 12_eco_after $(OUT)/keep_check/after.figures" $(OPENROAD) flow/eco.tcl > $(OUT)/keep_check/after.log
	tclsh tests/eco/keep_rule.tcl $(OUT)/keep_check/before.figures $(OUT)/keep_check/after.figures
