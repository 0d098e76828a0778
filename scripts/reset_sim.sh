#!/usr/bin/env bash
# ============================================================================
# reset_sim.sh - four-state reset simulation of one level's netlist
# ============================================================================
# Usage: reset_sim.sh LEVEL WORK NETLIST [SLICE_NETLIST]
set -uo pipefail

level=${1:-}
work=${2:-}
netlist=${3:-}
slice_netlist=${4:-}
compile_limit=${GATESIM_COMPILE_LIMIT:-1200}
run_limit=${GATESIM_RUN_LIMIT:-600}
here=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$here")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "reset-sim $level: FAIL $*"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
[ -n "$level" ] && [ -n "$work" ] && [ -n "$netlist" ] || fail "usage: reset_sim.sh LEVEL WORK NETLIST [SLICE_NETLIST]"
[ -f "$here/gatesim/reset_dut_$level.svh" ] || fail "no bench for level $level"
[ -s "$netlist" ] || fail "no netlist $netlist"
netlists=("$netlist")
if [ "$level" = leie_llc ]; then
  [ -n "$slice_netlist" ] && [ -s "$slice_netlist" ] || fail "no slice netlist '$slice_netlist'"
  netlists+=("$slice_netlist")
fi
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null || fail "no $tool"
done
libraries=()
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020; do
  [ -s "$cells/asap7sc7p5t_$group.v" ] || fail "no cell models $cells/asap7sc7p5t_$group.v"
  libraries+=(-l "$cells/asap7sc7p5t_$group.v")
done
mkdir -p "$work" || fail "cannot create $work"
start=$SECONDS

# ----------------------------------------------------------------------------
# Simulation netlists
# ----------------------------------------------------------------------------
# The kit's Verilog models only the RVT flavour, so every cell is mapped onto
# its RVT twin, which has the same function. Flops go onto the delayed
# wrappers of flop_delay.v.
# Each copy is numbered, since both levels' final netlists have the same
# file name in folders of the same name.
sources=()
index=0
for file in "${netlists[@]}"; do
  index=$((index + 1))
  copy="$work/netlist_${index}_$(basename "$file")"
  sed -E -e 's/\b(SDFHx[1-4])_ASAP7_75t_(R|L|SL)\b/\1_delayed/g' \
         -e 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' "$file" > "$copy" || fail "cannot write $copy"
  sources+=("$copy")
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------
timeout "$compile_limit" iverilog -g2012 -s reset_sim_tb -o "$work/reset_sim.vvp" \
  -DRESET_DUT="\"$here/gatesim/reset_dut_$level.svh\"" \
  "$here/gatesim/reset_sim_tb.sv" "$here/gatesim/flop_delay.v" "${sources[@]}" \
  "$root/tb/leie_sram_fault_pkg.sv" "$root"/tb/models/*.sv "${libraries[@]}" \
  > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "compile timed out after $compile_limit s, see $work/compile.log"
[ $status -eq 0 ] || fail "compile failed, see $work/compile.log"
compiled=$((SECONDS - start))

timeout "$run_limit" vvp -n "$work/reset_sim.vvp" > "$work/run.log" 2>&1
status=$?
grep -E '  (PASS|FAIL)$|^reset_sim:' "$work/run.log"
[ $status -eq 124 ] && fail "simulation timed out after $run_limit s, see $work/run.log"
[ $status -eq 0 ] || fail "simulation exited with $status, see $work/run.log"

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------
summary=$(grep -E '^reset_sim: (PASS|FAIL)' "$work/run.log")
case "$summary" in
  "reset_sim: PASS"*) ;;
  "reset_sim: FAIL"*) fail "${summary#reset_sim: FAIL }, see $work/run.log" ;;
  *)                  fail "no result line, see $work/run.log" ;;
esac
echo "reset-sim $level: PASS ${summary#reset_sim: PASS }, compile ${compiled} s, total $((SECONDS - start)) s"
