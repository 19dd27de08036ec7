THREADS ?= 8
CORR_MULTS ?= 8
OUT ?= build/effingham_eq
RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
export THREADS CORR_MULTS OUT RTL

STAGE = flow/stage.sh
OPENROAD = openroad -no_init -no_splash -exit -threads $(THREADS)
COMMON = flow/config.tcl flow/util.tcl
SDC = constraints/func.sdc constraints/common.sdc

.PHONY: formal formal-fails check-antenna check-antenna-inputs check-antenna-gds-inputs check-opens-inputs slew-margin check-slew-margin-inputs signoff synth floorplan scan pdn global_place stitch spares detail_place repair place \
	image routed-image picture ci-flow check-floorplan check-floorplan-inputs ci clean

synth:
	@$(STAGE) 1_synth $(OUT)/1_synth.v "yosys -c flow/synth.tcl" -- \
		flow/synth.tcl flow/abc.script flow/abc_area.script flow/config.tcl $(RTL) CORR_MULTS=$(CORR_MULTS) "RTL=$(RTL)"

floorplan: synth
	@$(STAGE) 2_floorplan $(OUT)/2_floorplan.odb "$(OPENROAD) flow/floorplan.tcl" -- \
		$(OUT)/1_synth.hash flow/floorplan.tcl $(COMMON) $(SDC)

scan: floorplan
	@$(STAGE) 3_scan $(OUT)/3_scan.odb "$(OPENROAD) flow/scan.tcl" -- \
		$(OUT)/2_floorplan.hash flow/scan.tcl $(COMMON) $(SDC)

pdn: scan
	@$(STAGE) 4_pdn $(OUT)/4_pdn.odb "$(OPENROAD) flow/pdn.tcl" -- \
		$(OUT)/3_scan.hash flow/pdn.tcl $(COMMON) $(SDC)

global_place: pdn
	@$(STAGE) 5_global_place $(OUT)/5_global_place.odb "$(OPENROAD) flow/global_place.tcl" -- \
		$(OUT)/4_pdn.hash flow/global_place.tcl $(COMMON) $(SDC)

stitch: global_place
	@$(STAGE) 6_stitch $(OUT)/6_stitch.odb "$(OPENROAD) flow/stitch.tcl" -- \
		$(OUT)/5_global_place.hash flow/stitch.tcl $(COMMON) $(SDC)

spares: stitch
	@$(STAGE) 7_spares $(OUT)/7_spares.odb "$(OPENROAD) flow/spares.tcl" -- \
		$(OUT)/6_stitch.hash flow/spares.tcl $(COMMON) $(SDC)

detail_place: spares
	@$(STAGE) 8_detail_place $(OUT)/8_detail_place.odb "$(OPENROAD) flow/detail_place.tcl" -- \
		$(OUT)/7_spares.hash flow/detail_place.tcl $(COMMON) $(SDC)

repair: detail_place
	@$(STAGE) 9_repair $(OUT)/9_repair.odb "$(OPENROAD) flow/repair.tcl" -- \
		$(OUT)/8_detail_place.hash flow/repair.tcl $(COMMON) $(SDC)

place: repair

image: place
	@$(STAGE) placed_image $(OUT)/placed.png \
		"$(OPENROAD) flow/image.tcl && klayout -zz -r flow/image.py -rd def_file=$(OUT)/placed.def -rd png_file=$(OUT)/placed.png" -- \
		$(OUT)/9_repair.hash flow/image.tcl flow/image.py $(COMMON)

# the routed layout's picture, which the README shows (doc/images/routed.png is a copy)
routed-image: final
	IMAGE_STAGE=final IMAGE_DEF=$(OUT)/final.def $(OPENROAD) flow/image.tcl
	klayout -zz -r flow/image.py -rd def_file=$(OUT)/final.def -rd png_file=$(OUT)/routed.png

# the landing checks: sign-off's constraints in both modes, the macros and the supplies
ci-flow: detail_place
	@$(STAGE) ci_flow $(OUT)/ci_flow.rpt \
		"STAGE=8_detail_place MODE=func $(OPENROAD) flow/ci_checks.tcl && STAGE=8_detail_place MODE=shift $(OPENROAD) flow/ci_checks.tcl" -- \
		$(OUT)/8_detail_place.hash flow/ci_checks.tcl $(COMMON) $(SDC) constraints/shift.sdc

check-floorplan: detail_place
	$(OPENROAD) scripts/check_floorplan.tcl

# the floorplan check on two faulty copies of a placed database: IB1 turned so that its pins
# face away from IB0, and llr_valid moved from the north edge to the east edge
FLOORPLAN_DB ?= $(OUT)/8_detail_place.odb
FLOORPLAN_BAD = $(OUT)/floorplan_inputs
check-floorplan-inputs:
	mkdir -p $(FLOORPLAN_BAD)
	DB=$(FLOORPLAN_DB) ALTERATION=turn BAD_OUT=$(FLOORPLAN_BAD)/turn.odb $(OPENROAD) tests/floorplan/alter_floorplan.tcl
	DB=$(FLOORPLAN_DB) ALTERATION=port BAD_OUT=$(FLOORPLAN_BAD)/port.odb $(OPENROAD) tests/floorplan/alter_floorplan.tcl
	CHECK_DB=$(FLOORPLAN_BAD)/turn.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/turn.log; test $$? -eq 1
	grep -E '^MISS  IB1 \(.+\) R(90|270), pins face east \(want west\)$$' $(FLOORPLAN_BAD)/turn.log
	CHECK_DB=$(FLOORPLAN_BAD)/port.odb $(OPENROAD) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/port.log; test $$? -eq 1
	grep -E "^MISS  ports on the plan's sides: .*wrong: \{?llr_valid on east\}?$$" $(FLOORPLAN_BAD)/port.log

ci:
	bash scripts/ci.sh

# the opens check of the ECO and revision B, on hand-written inputs: one joined net passes, the
# same net with a pin cut off fails, and a file that ends early cannot be read
check-opens-inputs:
	python3 scripts/check_spef_opens.py tests/spef/joined.spef
	python3 scripts/check_spef_opens.py tests/spef/open.spef | grep -x "open trunk_net: 2 pieces: trunk_a:X trunk_b:A | trunk_c:A"
	! python3 scripts/check_spef_opens.py tests/spef/open.spef > /dev/null
	python3 scripts/check_spef_opens.py tests/spef/truncated.spef; test $$? -eq 2

# The stricter antenna count on each revision's final GDS, with the metal and gates inside the
# memories (scripts/check_antenna.sh, KLayout with the kit's antenna deck changed at run time so
# that a diode or driver counts only from the metal that joins it). Takes over half an hour a
# revision; any marker fails.
check-antenna:
	bash scripts/check_antenna.sh $(OUT)/final.gds build/antenna/effingham_eq
	bash scripts/check_antenna.sh build/revb/final.gds build/antenna/effingham_eq_revb

# the antenna report reader on hand-written reports: a clear one passes, a marker fails with its
# rule, and a marker of an undeclared rule, a report cut off at 400 bytes (truncated.lyrdb, the
# first 400 bytes of marker.lyrdb) or a missing report cannot be read
check-antenna-inputs:
	python3 scripts/antenna_report.py tests/cases/antenna/clear.lyrdb
	python3 scripts/antenna_report.py tests/cases/antenna/marker.lyrdb | grep -x '  Ant.b_Metal4: 1'
	python3 scripts/antenna_report.py tests/cases/antenna/marker.lyrdb > /dev/null; test $$? -eq 1
	python3 scripts/antenna_report.py tests/cases/antenna/undeclared.lyrdb; test $$? -eq 2
	python3 scripts/antenna_report.py tests/cases/antenna/truncated.lyrdb; test $$? -eq 2
	python3 scripts/antenna_report.py tests/cases/antenna/missing.lyrdb; test $$? -eq 2

# the whole antenna check on two small layouts (tests/antenna/memory_wire.py): the kit's 256x48
# memory alone passes, and the same with a 200 um Metal2 wire on A_ADDR[0] and no diode fails on
# Metal2
ANTENNA_CASES = build/antenna/cases
check-antenna-gds-inputs:
	"$(PYTHON_EXE)" tests/antenna/memory_wire.py $(ANTENNA_CASES)
	bash scripts/check_antenna.sh $(ANTENNA_CASES)/memory.gds $(ANTENNA_CASES)/memory
	bash scripts/check_antenna.sh $(ANTENNA_CASES)/memory_wire.gds $(ANTENNA_CASES)/memory_wire > $(ANTENNA_CASES)/memory_wire.log; test $$? -eq 1
	grep -E '^  Ant.b_Metal2: [0-9]+$$' $(ANTENNA_CASES)/memory_wire.log

# pins within 5% of the data slew limit, from the max_slew reports of a sign-off run
SLEW_SIGNOFF ?= build/signoff/effingham_eq
slew-margin:
	python3 scripts/slew_margin.py $(SLEW_SIGNOFF)

# the slew margin listing on hand-written reports: a clear one passes, pins near or over the limit
# fail with their names, and a missing report, a cut row or no timing folder cannot be read
check-slew-margin-inputs:
	python3 scripts/slew_margin.py tests/cases/slew/clear
	python3 scripts/slew_margin.py tests/cases/slew/near; test $$? -eq 1
	python3 scripts/slew_margin.py tests/cases/slew/over | grep -E '^  correlator.cell1153/A +0.9510 ns +limit 0.9375 +101.4% +over$$'
	python3 scripts/slew_margin.py tests/cases/slew/over > /dev/null; test $$? -eq 1
	python3 scripts/slew_margin.py tests/cases/slew/unparsed; test $$? -eq 2
	python3 scripts/slew_margin.py tests/cases/slew/missing; test $$? -eq 2
	python3 scripts/slew_margin.py tests/cases/slew; test $$? -eq 2

# Proofs on the RTL with smtbmc z3: the memory enable, IB read and idle clock rules, and that
# acs_free held at 1 in acs_waiting changes nothing. sby exits non-zero unless every task ends as
# expected, so an undecided proof or a time-out fails as well.
FORMAL = build/formal

formal:
	mkdir -p $(FORMAL)
	cd tests/formal && sby -f --prefix ../../$(FORMAL)/rules rules.sby rules
	cd tests/formal && sby -f --prefix ../../$(FORMAL)/acs_waiting acs_waiting.sby proof
	grep -q '^PASS ' $(FORMAL)/rules_rules/status
	grep -q '^PASS ' $(FORMAL)/acs_waiting_proof/status

# the same proofs on bad inputs, each of which must fail: the three mutants that the rules answer,
# written here by sed, and the acs_waiting harness without its reset at the start
formal-fails:
	mkdir -p $(FORMAL)/bad
	sed "s/assign enable = en & ~scan_en;/assign enable = en;/" rtl/eq_sram_256x48.sv > $(FORMAL)/bad/eq_sram_256x48.sv
	sed "s/assign ib_read\[3\]  = corr_ib_en & corr_half;/assign ib_read[3]  = 1'b1;/" rtl/effingham_eq.sv \
		> $(FORMAL)/bad/effingham_eq_ib_read.sv
	sed "s/\.enable   (corr_start | corr_busy),/.enable   (1'b1 | corr_busy),/" rtl/effingham_eq.sv \
		> $(FORMAL)/bad/effingham_eq_idle_gate.sv
	! cmp -s rtl/eq_sram_256x48.sv $(FORMAL)/bad/eq_sram_256x48.sv
	! cmp -s rtl/effingham_eq.sv $(FORMAL)/bad/effingham_eq_ib_read.sv
	! cmp -s rtl/effingham_eq.sv $(FORMAL)/bad/effingham_eq_idle_gate.sv
	cd tests/formal && sby -f --prefix ../../$(FORMAL)/rules rules.sby scan_bad ib_read_bad idle_gate_bad
	cd tests/formal && sby -f --prefix ../../$(FORMAL)/acs_waiting acs_waiting.sby any_start
	for task in rules_scan_bad rules_ib_read_bad rules_idle_gate_bad acs_waiting_any_start; do \
		grep -q '^FAIL ' $(FORMAL)/$$task/status || exit 1; \
	done

clean:
	rm -rf $(OUT)

# the whole sign-off from a clean checkout: both revisions to GDS, then the signoff command and
# the own checks on each; it fails unless both verdicts are SIGNOFF PASS and every own check passes
signoff: final final_revb synth_revb rtl_revb
	bash scripts/signoff.sh

# the sign-off driver's verdict reader on hand-written reports: a pass passes, and an open
# verdict, a missing report, a truncated one and a report older than the run's log fail
.PHONY: check-verdict-inputs
check-verdict-inputs:
	mkdir -p build/verdict
	python3 scripts/signoff_verdict.py effingham_eq tests/cases/verdict/pass.json tests/cases/verdict/pass.log
	! python3 scripts/signoff_verdict.py effingham_eq tests/cases/verdict/open.json > build/verdict/open.log
	grep -x "  open effingham_eq:slack:setup/func/slow_1p08V_125C: -0.477 ns (at least 0)" build/verdict/open.log
	! python3 scripts/signoff_verdict.py effingham_eq tests/cases/verdict/missing.json > build/verdict/missing.log
	grep -x "effingham_eq: verdict unreadable: tests/cases/verdict/missing.json is missing" build/verdict/missing.log
	! python3 scripts/signoff_verdict.py effingham_eq tests/cases/verdict/truncated.json > build/verdict/truncated.log
	grep "^effingham_eq: verdict unreadable: tests/cases/verdict/truncated.json cannot be parsed" build/verdict/truncated.log
	! python3 scripts/signoff_verdict.py effingham_eq tests/cases/verdict/pass.json tests/cases/verdict/stale.log \
		> build/verdict/stale.log
	grep "ends in SIGNOFF ERROR, the report in SIGNOFF PASS" build/verdict/stale.log

include flow/backend.mk
include flow/views.mk
include flow/revb.mk

# a cell picture of any stage's database, the trellis loop in red
picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_CELLS=$(PICTURE_DB:.odb=.cells) $(OPENROAD) scripts/placement_picture.tcl
	python3 scripts/placement_picture.py $(PICTURE_DB:.odb=.cells) $(PICTURE_PNG)
