#!/usr/bin/env bash
# four-state simulation of the whole block: no control output may be X or Z after reset
# usage: scripts/xcheck.sh [design.json | design_revb.json] [OUTPUT_DIRECTORY]
set -euo pipefail
cd "$(dirname "$0")/.."

design=${1:-design.json}
out=${2:-build/xcheck}

for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || { echo "XCHECK FAIL: $tool not found"; exit 1; }
done
if [ -z "${PDK_ROOT:-}" ]; then
  echo "XCHECK FAIL: PDK_ROOT is not set"
  exit 1
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
bench=tests/xcheck/effingham_eq_xcheck.sv
models=(
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$cells/sg13g2_stdcell.v"
  "$cells/sg13g2_udp.v"
)
if ! files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design" 2>&1); then
  echo "XCHECK FAIL: cannot read the source list of $design: ${files##*$'\n'}"
  exit 1
fi
rtl=($files)
[ ${#rtl[@]} -gt 0 ] || { echo "XCHECK FAIL: $design lists no sources"; exit 1; }
for file in "$bench" "${rtl[@]}" "${models[@]}"; do
  [ -f "$file" ] || { echo "XCHECK FAIL: missing $file"; exit 1; }
done
echo "xcheck of the sources in $design"

mkdir -p "$out"

# elaborate
# Icarus cannot read some SystemVerilog forms of the RTL (packed array parameters, whole-array
# assignments), so Yosys elaborates the sources first, with processes turned into plain Verilog
# and no optimization that could remove an unknown
libs=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
cat >"$out/elaborate.ys" <<EOS
read_liberty -lib $libs
read_verilog -lib -DFUNCTIONAL ${models[1]} ${models[2]} ${models[3]}
read_slang ${rtl[*]} --top effingham_eq
hierarchy -top effingham_eq
proc
opt_clean
write_verilog -noattr $out/effingham_eq_elab.v
EOS
if ! yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" >/dev/null 2>&1; then
  tail -n 20 "$out/elaborate.log"
  echo "XCHECK FAIL: Yosys cannot elaborate the RTL"
  exit 1
fi
rtl=("$out/effingham_eq_elab.v")

# build
# the bench comes first, so that its timescale also covers the RTL
status=0
iverilog -g2012 -DFUNCTIONAL -s effingham_eq_xcheck -o "$out/xcheck.vvp" \
  "$bench" "${rtl[@]}" "${models[@]}" >"$out/build.log" 2>&1 || status=$?

# two known complaints do not change what is simulated: the kit cell models' specify paths, and
# always_* processes made sensitive to a whole vector; anything else that Icarus cannot model (an
# older Icarus, for one, leaves the clock gate's delayed clock undriven) makes the run meaningless
grep -v -e "^$cells/.*sorry: ifnone with an edge-sensitive path is not supported" \
  -e "sorry: constant selects in always_\* processes are not fully supported (the process will be sensitive to all bits" \
  "$out/build.log" >"$out/build_notes.log" || true
cat "$out/build_notes.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: the simulation does not build"
  exit 1
fi
if grep -q -e "sorry:" -e "error:" -e "will not be driven" "$out/build_notes.log"; then
  echo "XCHECK FAIL: Icarus cannot model the sources as written"
  exit 1
fi

# run
status=0
timeout 600 vvp -n "$out/xcheck.vvp" >"$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: the simulation exited with status $status"
  exit 1
fi

# every line of the run must be one that the bench or vvp is known to print
unknown=$(grep -v -E -e '^xcheck: ' -e '^XCHECK (PASS|FAIL): ' -e ': \$finish called at ' "$out/run.log" || true)
if [ -n "$unknown" ]; then
  echo "XCHECK FAIL: unexpected simulator output"
  exit 1
fi
if grep -q '^XCHECK FAIL: ' "$out/run.log"; then
  exit 1
fi
if [ "$(grep -c '^XCHECK PASS: ' "$out/run.log" || true)" -ne 1 ]; then
  echo "XCHECK FAIL: the bench gave no verdict"
  exit 1
fi
