#!/usr/bin/env bash
# Testbench workload run at three and four lanes
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/lanes}
test_name=${TEST:-workload}
lane_counts=${LANE_COUNTS:-"3 4"}
failed=0

mkdir -p "$build"

# Take the RTL files and include folders from the design description
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") || exit 1
includes=$(python3 -c 'import json,sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1])).get("inc") or []))' "$root/design.json") || exit 1

# The kit's clock-gate model relies on timing checks, so a plain latch stands in for it here
cat > "$build/clock_gate_cell.v" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

for lanes in $lane_counts; do
  dir=$build/lanes$lanes
  rm -rf "$dir"
  mkdir -p "$dir"

  # Build the bench with the design at this lane count
  echo "LANES $lanes: building"
  if ! (cd "$root" && verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module tb_terceira_enc --Mdir "$dir/obj" -o bench \
        -GLANES="$lanes" -DBENCH_SETS_LANES $includes \
        "$build/clock_gate_cell.v" tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v \
        $files tb/tb_terceira_enc.sv) > "$dir/build.log" 2>&1; then
    echo "LANES $lanes: FAIL (build, see $dir/build.log)"
    failed=1
    continue
  fi

  # Run from the project root, where the vectors are
  echo "LANES $lanes: running +test=$test_name"
  (cd "$root" && "$dir/obj/bench" "+test=$test_name" +period_ns=0.867) > "$dir/run.log" 2>&1
  verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$dir/run.log" | tail -n 1)
  figure=$(grep '^FIGURE ' "$dir/run.log" | tail -n 1)
  if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$dir/run.log"; then
    echo "LANES $lanes: PASS ${figure}"
  else
    echo "LANES $lanes: FAIL ($(grep -m 1 ' ERROR ' "$dir/run.log" || echo "$verdict"); see $dir/run.log)"
    failed=1
  fi
done

if [ $failed -ne 0 ]; then
  echo "run_lanes: FAIL"
  exit 1
fi
echo "run_lanes: PASS"
