#!/usr/bin/env bash
# Testbench runs at three and four lanes
set -u

root=${ROOT:-$(cd "$(dirname "$0")/.." && pwd)}
design=${DESIGN:-$root/design.json}
build=${BUILD_DIR:-$root/build/tb/lanes}
tests=${TESTS:-${TEST:-workload}}
lane_counts=${LANE_COUNTS:-"3 4"}
failed=0

# Core period from CORE_PERIOD_PS (ps), 769 as the Makefile exports
period_ps=${CORE_PERIOD_PS:-769}
case $period_ps in
  "" | *[!0-9]*) echo "run_lanes: FAIL: CORE_PERIOD_PS '$period_ps' is not a whole number of ps"; exit 1 ;;
esac
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
echo "run_lanes: clk period $period_ns ns"

mkdir -p "$build"

# Take the RTL and bench files, include folders and bench defines from the design description,
# whose paths start at the root
read_design() {
  python3 -c "import json,sys; d=json.load(open(sys.argv[1])); $1" "$design"
}
files=$(read_design 'print(" ".join(d["files"]))') || exit 1
includes=$(read_design 'print(" ".join("-I" + p for p in d.get("inc") or []))') || exit 1
bench_files=$(read_design 'print(" ".join(d["bench"]["files"]))') || exit 1
defines=$(read_design 'print(" ".join("-D%s=%s" % item for item in (d["bench"].get("defines") or {}).items()))') || exit 1
macros=$(dirname "${bench_files%% *}")/macros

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
        -GLANES="$lanes" -DBENCH_SETS_LANES $defines $includes \
        "$build/clock_gate_cell.v" $macros/fakeram_256x64.v $macros/fakeram_256x128.v $macros/fakeregfile_128x64.v \
        $files $bench_files) > "$dir/build.log" 2>&1; then
    echo "LANES $lanes: FAIL (build, see $dir/build.log)"
    failed=1
    continue
  fi

  # Run from the root, where the vectors are
  for test_name in $tests; do
    log=$dir/run_$test_name.log
    echo "LANES $lanes: running +test=$test_name"
    (cd "$root" && "$dir/obj/bench" "+test=$test_name" +period_ns="$period_ns") > "$log" 2>&1
    verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$log" | tail -n 1)
    figure=$(grep '^FIGURE ' "$log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
      echo "LANES $lanes: $test_name PASS ${figure}"
    else
      echo "LANES $lanes: $test_name FAIL ($(grep -m 1 ' ERROR ' "$log" || echo "$verdict"); see $log)"
      failed=1
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "run_lanes: FAIL"
  exit 1
fi
echo "run_lanes: PASS"
