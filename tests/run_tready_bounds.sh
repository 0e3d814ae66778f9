#!/usr/bin/env bash
# Bounds on s_axis_tready low, each run beside its tightened control
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/tready_bounds}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-300}
stall_seed=${STALL_SEED:-7}

fail() {
  echo "run_tready_bounds: FAIL: $*"
  exit 1
}

# Core period from CORE_PERIOD_PS (ps), 769 as the Makefile exports
period_ps=${CORE_PERIOD_PS:-769}
case $period_ps in
  "" | *[!0-9]*) fail "CORE_PERIOD_PS '$period_ps' is not a whole number of ps" ;;
esac
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
echo "run_tready_bounds: clk period $period_ns ns"

rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# Take the RTL files and include folders from the design description
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "design.json unreadable"
includes=$(python3 -c 'import json,sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1])).get("inc") or []))' "$root/design.json") \
  || fail "design.json unreadable"

# Words of the runs with several revolutions, from the model
for plan in ahead abort; do
  python3 "$root/model/gen_paced.py" --plan $plan --words "$build/${plan}_l5.hex" > "$build/$plan.words.log" 2>&1 \
    || fail "model: plan $plan failed, see $build/$plan.words.log"
  echo "run_tready_bounds: $(tail -n 1 "$build/$plan.words.log")"
done

# The kit's clock-gate model relies on timing checks, so a plain latch stands in for it here
cat > "$build/clock_gate_cell.v" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Build the paced bench with the sequencer probe
echo "run_tready_bounds: building the paced bench"
(cd "$root" && verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
   -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module tb_paced --Mdir "$build/obj" -o bench \
   $includes "$build/clock_gate_cell.v" tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v \
   tb/macros/fakeregfile_128x64.v $files bench/paced/tb_paced.sv bench/paced/tready_probe.sv) > "$build/build.log" 2>&1 \
  || fail "build failed, see $build/build.log"

# Run the bench from the project root, where the vectors are; echo the log's name
run_bench() {
  local name=$1
  shift
  local log=$build/$name.log
  (cd "$root" && timeout "$limit" "$build/obj/bench" +period_ns="$period_ns" "$@") > "$log" 2>&1
  local status=$?
  [ $status = 124 ] && fail "$name timed out (log $log)"
  echo "$log"
}

# Each run and the causes it drives; the other causes it meets are judged too
runs=(
  "paced|bank|+test=paced"
  "stall|stall|+test=stall +seed=$stall_seed"
  "ahead|slot seam|+test=ahead +words=$build/ahead_l5.hex"
  "abort|abort|+test=abort +abort_left=5 +words=$build/abort_l5.hex"
  "abort_most|abort|+test=abort +abort_left=6 +words=$build/abort_l5.hex"
  "reset|reset|+test=reset"
)

summary=""
for entry in "${runs[@]}"; do
  IFS='|' read -r name causes args <<< "$entry"

  # The run must pass with every stretch inside its bound
  echo "run_tready_bounds: $name: running $args"
  log=$(run_bench "$name" $args)
  grep -q "^BENCH PASS" "$log" || fail "$name: $(grep -m 1 ' ERROR ' "$log" || tail -n 1 "$log") (log $log)"
  grep -E "s_axis_tready [a-z]+: " "$log" | sed "s/^ *[0-9.]* ns  /run_tready_bounds: $name:   /"

  # Its control, each driven cause's bound one cycle under the longest stretch, must fail on that cause
  for cause in $causes; do
    line=$(grep -E "s_axis_tready $cause: [0-9]+ stretches" "$log")
    margin=$(echo "$line" | sed -n 's/.*least margin \(-\?[0-9]*\) cycles.*/\1/p')
    longest=$(echo "$line" | sed -n 's/.*longest \([0-9]*\) cycles.*/\1/p')
    [ -n "$margin" ] && [ -n "$longest" ] || fail "$name: no $cause stretches in $log"
    tighten=$((margin + 1))
    control=$(run_bench "${name}_${cause}_tightened" $args +tighten_$cause=$tighten)
    hit=$(grep -m 1 -F " ERROR s_axis_tready low for" "$control")
    case "$hit" in
      *"over the $cause bound"*) ;;
      *) fail "$name: the control tightened by $tighten did not fail on the $cause bound ($(grep -m 1 -E ' ERROR |BENCH' "$control"), log $control)" ;;
    esac
    grep -q "^BENCH PASS" "$control" && fail "$name: the control tightened by $tighten printed BENCH PASS (log $control)"
    echo "run_tready_bounds: $name: $cause tightened by $tighten fails as expected:"
    echo "run_tready_bounds:   ${hit#*ERROR }"
    summary="$summary$(printf '\n  %-10s %-6s longest %6d cycles, margin %4d cycles' "$name" "$cause" "$longest" "$margin")"
  done
done

echo "run_tready_bounds: bounds met, each control failed:$summary"
echo "run_tready_bounds: PASS"
