#!/usr/bin/env bash
# sign-off of the final layout: the signoff command, then the project's own checks
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${THREADS:-8}
db=build/effingham_eq/final.odb
db_gds=build/effingham_eq/final.gds
log=build/signoff-own
mkdir -p "$log"
failed=()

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

# the run of record writes its figures to runs/signoff.csv, which is committed with the run
run signoff signoff run signoff/effingham_eq.toml -j "$jobs" --record --out build/signoff/effingham_eq
run scan_shift bash scripts/scan_shift.sh "$db"
run xcheck bash scripts/xcheck.sh
run targets env DB="$db" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_targets.tcl
for corner in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do
  spef=build/signoff/effingham_eq/parasitics/$corner.spef
  run "clocks_$corner" env CHECK_DB="$db" CORNER="$corner" CHECK_SPEF="$spef" \
    openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_clocks.tcl
  for mode in func shift; do
    run "clock_slew_${mode}_$corner" env CHECK_DB="$db" MODE="$mode" CORNER="$corner" CHECK_SPEF="$spef" \
      openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_clock_slew.tcl
  done
done

# revision B: its own sign-off, the XOR against A and spare coverage on both revisions
run signoff_revb signoff run signoff/effingham_eq_revb.toml -j "$jobs" --record --out build/signoff/effingham_eq_revb
run xor_revb "$PYTHON_EXE" scripts/xor_gds.py "$db_gds" build/revb/final.gds build/revb/xor.rpt
run spares env DB="$db" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_spares.tcl
run spares_revb env DB=build/revb/final.odb BASE_DB="$db" openroad -no_init -no_splash -exit -threads "$jobs" scripts/check_spares.tcl

if [ ${#failed[@]} -gt 0 ]; then
  echo "own checks or sign-off failed: ${failed[*]}"
  exit 1
fi
echo "sign-off and own checks passed"
