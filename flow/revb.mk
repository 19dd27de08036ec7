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
