#!/usr/bin/env bash
# sign-off of both revisions: the signoff command, then the project's own checks on each
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}
db=build/effingham_eq/final.odb
db_gds=build/effingham_eq/final.gds
db_revb=build/revb/final.odb
log=build/signoff-own
mkdir -p "$log"
failed=()
verdicts=()

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" >"$log/$name.log" 2>&1; then
    tail -n 3 "$log/$name.log"
  else
    tail -n 15 "$log/$name.log"
    failed+=("$name")
  fi
}

# SIGNOFF OPEN exits 0 like PASS, so the verdict is read from the report and the run's log.
# With SIGNOFF_REUSE=1 the reports and logs of an earlier run are read instead, and the
# driver fails in any case, because nothing was signed off.
signoff_run() {
  local label=$1
  local name=$2
  local report=build/signoff/$name/report.json
  if [ "${SIGNOFF_REUSE:-0}" = 1 ]; then
    echo "== $label (not run: SIGNOFF_REUSE=1 reads $report of an earlier run)"
    failed+=("$label(reused)")
  else
    run "$label" signoff run "signoff/$name.toml" -j "$jobs" --record --out "build/signoff/$name"
  fi
  echo "== verdict_$name"
  python3 scripts/signoff_verdict.py "$name" "$report" "$log/$label.log" | tee "$log/verdict_$name.log"
  if [ "${PIPESTATUS[0]}" -ne 0 ]; then
    failed+=("verdict_$name")
  fi
  verdicts+=("$log/verdict_$name.log")
}

# scan shift, X check, targets, clock trees and clock-tree slew, with each revision's
# database, parasitics and RTL
own_checks() {
  local suffix=$1
  local database=$2
  local design=$3
  local parasitics=$4
  run "scan_shift$suffix" bash scripts/scan_shift.sh "$database" "build/scan$suffix"
  run "xcheck$suffix" bash scripts/xcheck.sh "$design" "build/xcheck$suffix"
  run "targets$suffix" env DB="$database" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_targets.tcl
  local corner mode spef
  for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
    spef=$parasitics/$corner.spef
    run "clocks${suffix}_$corner" env CHECK_DB="$database" CORNER="$corner" CHECK_SPEF="$spef" \
      openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_clocks.tcl
    for mode in func shift; do
      run "clock_slew${suffix}_${mode}_$corner" env CHECK_DB="$database" MODE="$mode" CORNER="$corner" CHECK_SPEF="$spef" \
        openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_clock_slew.tcl
    done
  done
}

# revision A
# the run of record writes its figures to runs/signoff.csv, which is committed with the run
signoff_run signoff effingham_eq
own_checks "" "$db" design.json build/signoff/effingham_eq/parasitics

# revision B: its own sign-off and own checks, the XOR against A and spare coverage on both
signoff_run signoff_revb effingham_eq_revb
own_checks _revb "$db_revb" design_revb.json build/signoff/effingham_eq_revb/parasitics
run xor_revb "$PYTHON_EXE" scripts/xor_gds.py "$db_gds" build/revb/final.gds build/revb/xor.rpt
# the stricter antenna count on each revision's GDS (scripts/check_antenna.sh), both revisions
# side by side, each on one core
echo "== antenna, antenna_revb"
bash scripts/check_antenna.sh "$db_gds" build/antenna/effingham_eq >"$log/antenna.log" 2>&1 &
antenna_a=$!
bash scripts/check_antenna.sh build/revb/final.gds build/antenna/effingham_eq_revb >"$log/antenna_revb.log" 2>&1 &
antenna_b=$!
wait "$antenna_a" || failed+=("antenna")
tail -n 8 "$log/antenna.log"
wait "$antenna_b" || failed+=("antenna_revb")
tail -n 8 "$log/antenna_revb.log"
run spares env DB="$db" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_spares.tcl
run spares_revb env DB="$db_revb" BASE_DB="$db" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_spares.tcl

echo "== summary"
cat "${verdicts[@]}"
if [ ${#failed[@]} -gt 0 ]; then
  echo "NOT SIGNED OFF: ${failed[*]}"
  exit 1
fi
echo "SIGNED OFF: both revisions SIGNOFF PASS, every own check passed"
