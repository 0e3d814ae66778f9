#!/usr/bin/env bash
# Four-state reset simulation in Poppy

set -u

work=build/checks/reset_x
seed=1
limit=600
replacements=()
poppy=${POPPY:-poppy}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
cell_models=$flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
bench=tb/reset_x_tb.sv

fail() {
  echo "reset_x: FAIL: $*"
  exit 1
}

# Read the options
# --replace FILE=COPY simulates COPY in place of the design file FILE.
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --timeout) limit=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    *) fail "unknown argument $1" ;;
  esac
done

# Tools and files, from the checkout's root
cd "$(dirname "$0")/.." || fail "no checkout around $0"
command -v "$poppy" >/dev/null || fail "$poppy not found"
command -v jq >/dev/null || fail "jq not found"
[ -f design.json ] || fail "no design.json in $(pwd)"
mapfile -t sources < <(jq -r '.files[]' design.json) || fail "design.json unreadable"
mapfile -t includes < <(jq -r '(.inc // [])[]' design.json)
[ ${#sources[@]} -gt 0 ] || fail "design.json names no files"
for replacement in "${replacements[@]}"; do
  original=${replacement%%=*}
  copy=${replacement#*=}
  [ -f "$copy" ] || fail "no file $copy"
  found=0
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = "$original" ]; then
      sources[$index]=$copy
      found=1
    fi
  done
  [ $found = 1 ] || fail "$original is not a design file"
  echo "reset_x: $copy stands in for $original"
done
mapfile -t macro_models < <(jq -r '.macros[]' design.json | sed 's|^|tb/macros/|; s|$|.v|')
for file in "${sources[@]}" "${macro_models[@]}" "$bench" "$cell_models"; do
  [ -f "$file" ] || fail "no file $file"
done

# Core period from CORE_PERIOD_PS (ps), as the constraints take it
period_ps=${CORE_PERIOD_PS:-769}
case $period_ps in
  "" | *[!0-9]*) fail "CORE_PERIOD_PS '$period_ps' is not a whole number of ps" ;;
esac
[ "$period_ps" -ge 200 ] && [ "$period_ps" -le 100000 ] || fail "CORE_PERIOD_PS $period_ps is out of range"
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')

# File list
mkdir -p "$work" || fail "cannot make $work"

# Set the bench's clock period
# Poppy's -G sets a parameter of the top but refuses a localparam, and the
# bench declares CLK_NS as one. The bench is then simulated from a copy with
# that single declaration changed.
period_option=()
clock_line=$(grep -E '^ *(local)?param(eter)? +real +CLK_NS *=' "$bench")
[ "$(printf '%s\n' "$clock_line" | grep -c .)" = 1 ] || fail "$bench declares CLK_NS other than once"
case $clock_line in
  *localparam*)
    copy=$work/$(basename "$bench")
    sed -E "s/^( *localparam +real +CLK_NS *=).*;/\1 $period_ns;/" "$bench" > "$copy" || fail "cannot write $copy"
    case $(diff "$bench" "$copy" | grep -c '^[<>]') in
      0 | 2) ;;
      *) fail "the copy of $bench differs in more than CLK_NS" ;;
    esac
    grep -q -E "^ *localparam +real +CLK_NS *= *$period_ns;" "$copy" || fail "CLK_NS not set in $copy"
    bench=$copy
    ;;
  *)
    period_option=(-GCLK_NS="$period_ns")
    ;;
esac
echo "reset_x: clk period $period_ns ns (CORE_PERIOD_PS $period_ps)"
list=$work/files.f
log=$work/sim.log
{
  for folder in "${includes[@]}"; do
    echo "+incdir+$folder"
  done
  printf '%s\n' "${sources[@]}" "${macro_models[@]}" "$bench"
  echo "-v $cell_models"
} > "$list"

# Simulate
echo "reset_x: simulating ${#sources[@]} design files with $bench, seed $seed"
timeout "$limit" "$poppy" sim -f "$list" --top reset_x_tb "${period_option[@]}" --seed "$seed" --timescale 1ns/1ps \
  --threads 1 --build-threads 2 > "$log" 2>&1
status=$?
[ $status = 124 ] && fail "time-out after $limit s (log $log)"

# Read the log
# Every line must be the bench's own or a warning of the simulator.
verdict=""
while IFS= read -r line; do
  case $line in
    "reset_x: "*) echo "$line" ;;
    "BENCH PASS" | "BENCH FAIL") verdict=$line ;;
    *": warning: "*) echo "reset_x: simulator $line" ;;
    "") ;;
    *) echo "$line"; fail "unparsed line in $log" ;;
  esac
done < "$log"
[ $status = 0 ] || fail "simulator exited with $status (log $log)"
[ -n "$verdict" ] || fail "no verdict in $log"
[ "$(tail -n 1 "$log")" = "$verdict" ] || fail "output after the verdict in $log"
[ "$verdict" = "BENCH PASS" ] || fail "control outputs unknown after reset (log $log)"
echo "reset_x: PASS"
