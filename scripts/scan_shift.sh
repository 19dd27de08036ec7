#!/usr/bin/env bash
# scan shift through every chain of a layout database, or of a netlist written from one
# usage: scripts/scan_shift.sh [build/effingham_eq/final.odb | STAGE.odb | NETLIST.v] [OUTPUT_DIRECTORY]
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

input=${1:-build/effingham_eq/final.odb}
out=${2:-build/scan}
case $out in
  build/?*) ;;
  *) fail "the output directory $out is emptied first, so it must lie inside build/" ;;
esac
threads=4
chain_clocks=(clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ctrl clk_radio)

# tools and files
for tool in openroad yosys verilator iverilog vvp python3 timeout; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
liberty=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
bench=tests/scan/scan_shift_tb.sv
models=tests/scan/models.sv
tracer=tests/scan/trace_chains.py
for file in "$liberty" "$bench" "$models" "$tracer"; do
  [ -f "$file" ] || fail "missing $file"
done

# A stage database is taken only when it is named, so that a run never passes on an older
# layout than the one asked for.
if [ ! -f "$input" ]; then
  newest=$(ls -t "$(dirname "$input")"/*.odb 2>/dev/null | head -n 1)
  fail "missing $input${newest:+ (the newest stage database, $newest, is used only when named)}"
fi

echo "scan shift of $input"
rm -rf "$out"
mkdir -p "$out"

# netlist without supplies
case $input in
  *.odb)
    printf 'read_db {%s}\nwrite_verilog {%s}\n' "$input" "$out/netlist.v" >"$out/netlist.tcl"
    if ! timeout 300 openroad -no_init -no_splash -exit -threads "$threads" "$out/netlist.tcl" >"$out/netlist.log" 2>&1; then
      fail "openroad cannot write the netlist of $input ($out/netlist.log)"
    fi
    ;;
  *.v)
    cp "$input" "$out/netlist.v"
    ;;
  *)
    fail "$input is neither a database (.odb) nor a netlist (.v)"
    ;;
esac
[ -s "$out/netlist.v" ] || fail "no netlist written from $input"

# cell models from the kit's Liberty; the clock gate and the SRAMs have their own
if ! yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" >/dev/null 2>&1; then
  fail "yosys cannot read $liberty ($out/cells.log)"
fi
for module in $(grep -o '^module [A-Za-z0-9_]*' "$models" | cut -d' ' -f2); do
  grep -q "^module $module(" "$out/cells.v" && fail "$module has a model both in Liberty and in $models"
done

# chains, traced from scan_out back to scan_in
clocks=$(IFS=,; echo "${chain_clocks[*]}")
timeout 120 python3 "$tracer" "$out/netlist.v" "$out/cells.v,$models" "$clocks" >"$out/chains.txt" 2>&1
trace_status=$?
declare -A length result
reasons=()
plusargs=()
while read -r line; do
  if [[ $line =~ ^chain\ ([0-9]+)\ ([a-z_]+)\ ([0-9]+)\ ([01])\ OK\  ]]; then
    chain=${BASH_REMATCH[1]}
    length[$chain]=${BASH_REMATCH[3]}
    plusargs+=("+length$chain=${BASH_REMATCH[3]}" "+invert$chain=${BASH_REMATCH[4]}")
  elif [[ $line =~ ^chain\ ([0-9]+)\ ([a-z_]+)\ ([0-9]+|-)\ [01-]\ FAIL\ (.*)$ ]]; then
    chain=${BASH_REMATCH[1]}
    length[$chain]=${BASH_REMATCH[3]}
    result[$chain]="FAIL ${BASH_REMATCH[4]}"
    reasons+=("chain $chain ${BASH_REMATCH[4]}")
  elif [[ $line =~ ^error:\ (.*)$ ]]; then
    reasons+=("${BASH_REMATCH[1]}")
  else
    cat "$out/chains.txt"
    fail "the chain trace stopped or printed an unknown line ($out/chains.txt)"
  fi
done <"$out/chains.txt"
if [ "$trace_status" -ne 0 ] && [ ${#reasons[@]} -eq 0 ]; then
  fail "the chain trace exited with status $trace_status ($out/chains.txt)"
fi
for chain in "${!chain_clocks[@]}"; do
  if [ -z "${length[$chain]:-}" ]; then
    [ ${#reasons[@]} -gt 0 ] && fail "${reasons[0]}"
    fail "the chain trace gave no line for chain $chain ($out/chains.txt)"
  fi
done

# shift simulation of every chain that traced
if [ ${#plusargs[@]} -gt 0 ]; then
  # Icarus runs four-state beside the Verilator build, so that a bit that a flop's unknown
  # start value reaches shows as X. It takes one of the threads.
  timeout 600 sh -c "iverilog -g2012 -s scan_shift_tb -o $out/shift.vvp $bench $models $out/cells.v $out/netlist.v \
    >$out/icarus_build.log 2>&1 && exec vvp -n $out/shift.vvp ${plusargs[*]} +seed=1 >$out/shift_x.log 2>&1" &
  icarus=$!
  trap 'kill "$icarus" 2>/dev/null' EXIT

  # Verilator's own optimization and the C compiler's take most of the build for little gain
  # in a run of a thousand cycles, so both are turned down.
  if ! timeout 900 verilator --binary --timing -j $((threads - 1)) --x-initial unique --x-assign unique \
      -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -fno-dfg \
      -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
      --top-module scan_shift_tb --Mdir "$out/obj" -o shift \
      "$bench" "$models" "$out/cells.v" "$out/netlist.v" >"$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "verilator cannot build the shift bench ($out/build.log)"
  fi

  # Verilator has no X, so there every flop starts at zero, at one and at random in turn
  for start in zeros ones random; do
    case $start in
      zeros) init=(+verilator+rand+reset+0) ;;
      ones) init=(+verilator+rand+reset+1) ;;
      random) init=(+verilator+rand+reset+2 +verilator+seed+1) ;;
    esac
    if ! timeout 120 "$out/obj/shift" "${plusargs[@]}" "${init[@]}" +seed=1 >"$out/shift_$start.log" 2>&1; then
      tail -n 20 "$out/shift_$start.log"
      fail "the Verilator run with flops starting at $start stopped ($out/shift_$start.log)"
    fi
  done
  wait "$icarus"
  status=$?
  trap - EXIT
  if [ "$status" -ne 0 ]; then
    tail -n 20 "$out/icarus_build.log" "$out/shift_x.log" 2>/dev/null
    fail "the Icarus build or run stopped with status $status ($out/icarus_build.log, $out/shift_x.log)"
  fi
  if grep -q -e 'sorry:' -e 'error:' -e 'will not be driven' "$out/icarus_build.log"; then
    fail "Icarus cannot model the netlist as written ($out/icarus_build.log)"
  fi

  for start in zeros ones random x; do
    log=$out/shift_$start.log
    case $start in
      x) run="Icarus, flops starting at X" ;;
      *) run="Verilator, flops starting at $start" ;;
    esac
    shifts=$(sed -n 's/^SHIFT DONE \([0-9]*\)$/\1/p' "$log")
    [ -n "$shifts" ] || fail "the $run run ended early ($log)"
    unknown=$(grep -v -E -e '^chain [0-9]+ checked [0-9]+ errors [0-9]+ first -?[0-9]+$' -e '^SHIFT DONE [0-9]+$' \
      -e '^- ' -e ': \$finish called at ' "$log" | head -n 1)
    [ -z "$unknown" ] || fail "unexpected output '$unknown' of the $run run ($log)"
    for chain in "${!length[@]}"; do
      [ -n "${result[$chain]:-}" ] && continue
      line=$(grep "^chain $chain checked " "$log")
      [ -n "$line" ] || fail "the $run run gave no result for chain $chain ($log)"
      read -r _ _ _ checked _ errors _ first <<<"$line"
      if [ "$checked" -ne $((shifts - length[$chain])) ] || [ "$checked" -le "${length[$chain]}" ]; then
        fail "the $run run checked chain $chain on $checked bits only ($log)"
      fi
      if [ "$errors" -ne 0 ]; then
        result[$chain]="FAIL $errors of $checked bits wrong or X, the first at shift $first ($run)"
        reasons+=("chain $chain has ${result[$chain]#FAIL }")
      fi
    done
  done
fi

# one line per chain, then the verdict
for chain in "${!chain_clocks[@]}"; do
  printf 'chain %d  %-9s  %4s  %s\n' "$chain" "${chain_clocks[$chain]}" "${length[$chain]:--}" "${result[$chain]:-PASS}"
done
if [ ${#reasons[@]} -gt 0 ]; then
  fail "${reasons[0]}$([ ${#reasons[@]} -gt 1 ] && echo " (and $((${#reasons[@]} - 1)) more)")"
fi
echo "SCAN PASS"
