#!/usr/bin/env bash
# Macro model test
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/macro_models}
models="$root/tb/macros/fakeram_256x64.v $root/tb/macros/fakeram_256x128.v $root/tb/macros/fakeregfile_128x64.v"
bench=$root/tb/macro_models_tb.sv
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
failed=0

mkdir -p "$build"

# Build and run in the two-state simulator; the result is PASS or FAIL
run_verilator() {
  local name=$1
  shift
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --top-module macro_models_tb --Mdir "$dir/obj" "$@" "$bench" > "$dir/build.log" 2>&1; then
    echo "ERROR"
    return
  fi
  if "$dir/obj/Vmacro_models_tb" > "$dir/run.log" 2>&1 && grep -q "^PASS macro models" "$dir/run.log"; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

# Same in the four-state simulator
run_iverilog() {
  local name=$1
  shift
  local dir=$build/$name
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! iverilog -g2012 -o "$dir/sim.vvp" "$@" "$bench" > "$dir/build.log" 2>&1; then
    echo "ERROR"
    return
  fi
  if vvp -n "$dir/sim.vvp" +four_state > "$dir/run.log" 2>&1 && grep -q "^PASS macro models" "$dir/run.log"; then
    echo "PASS"
  else
    echo "FAIL"
  fi
}

# Compare a run with what it must give
expect() {
  local want=$1
  local got=$2
  local what=$3
  if [ "$got" = "$want" ]; then
    echo "ok     $what: $got"
  else
    echo "WRONG  $what: $got, expected $want"
    failed=$((failed + 1))
  fi
}

for tool in verilator iverilog vvp; do
  if ! command -v $tool > /dev/null; then
    echo "FAIL: $tool not found"
    exit 1
  fi
done

echo "Project models"
expect PASS "$(run_verilator own $models)" "own models, two-state"
expect PASS "$(run_iverilog own_four_state $models)" "own models, four-state"

echo "Faulty models, each must fail"
for fault in 1 2 3 4; do
  expect FAIL "$(run_verilator broken_$fault $models -DBROKEN_REGFILE=$fault)" "regfile fault $fault, two-state"
done
expect FAIL "$(run_iverilog broken_3_four_state $models -DBROKEN_REGFILE=3)" "regfile fault 3, four-state"
if [ -f "$kit/fakeram_256x64.v" ]; then
  expect FAIL "$(run_verilator kit $kit/fakeram_256x64.v $kit/fakeram_256x128.v $root/tb/macros/fakeregfile_128x64.v)" "kit SRAM models"
else
  echo "WRONG  kit SRAM models not found in $kit"
  failed=$((failed + 1))
fi

echo "Logs in $build"
if [ $failed -ne 0 ]; then
  echo "FAIL macro model test: $failed results wrong"
  exit 1
fi
echo "PASS macro model test"
