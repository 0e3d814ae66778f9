#!/usr/bin/env bash
# Output FIFO bound: a raised stall threshold overflows, the design does not
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/tb/fifo_bound}
threads=${THREADS:-4}
raised_tests=${RAISED_TESTS:-"stalls"}
design_tests=${DESIGN_TESTS:-"stalls workload"}
limit=${TIME_LIMIT:-600}
port_file=rtl/enc_out_port.v
message="output FIFO overflow"

fail() {
  echo "run_fifo_bound: FAIL: $*"
  exit 1
}

# Core period from CORE_PERIOD_PS (ps), 769 as the Makefile exports
period_ps=${CORE_PERIOD_PS:-769}
case $period_ps in
  "" | *[!0-9]*) fail "CORE_PERIOD_PS '$period_ps' is not a whole number of ps" ;;
esac
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
echo "run_fifo_bound: clk period $period_ns ns"

rm -rf "$build"
mkdir -p "$build" || fail "cannot make $build"

# Take the RTL files and include folders from the design description
files=$(python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json") \
  || fail "design.json unreadable"
includes=$(python3 -c 'import json,sys; print(" ".join("-I" + d for d in json.load(open(sys.argv[1])).get("inc") or []))' "$root/design.json") \
  || fail "design.json unreadable"
case " $files " in
  *" $port_file "*) ;;
  *) fail "$port_file is not a design file" ;;
esac
grep -q -F "$message" "$root/$port_file" || fail "$port_file has no '$message' assertion"

# The kit's clock-gate model relies on timing checks, so a plain latch stands in for it here
cat > "$build/clock_gate_cell.v" <<'EOF'
`timescale 1ns/1ps
module ICGx2_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF

# Raise the stall threshold by one in a copy of the output port.
# The level and its next values gain a bit and every almost-full copy waits for
# level four, while the queue keeps three entries. Each edit must match exactly
# one line, or the copy proves nothing.
raised=$build/enc_out_port_raised.v
cp "$root/$port_file" "$raised"

edit() {
  local before=$1
  local after=$2
  local count
  count=$(grep -c -F -- "$before" "$raised")
  [ "$count" = 1 ] || fail "'$before' found $count times in $port_file, expected once"
  local pattern
  pattern=$(printf '%s' "$before" | sed 's/[][\.*^$/&]/\\&/g')
  local replacement
  replacement=$(printf '%s' "$after" | sed 's/[\/&]/\\&/g')
  sed -i "s/$pattern/$replacement/" "$raised"
  grep -q -F -- "$after" "$raised" || fail "edit to '$after' did not apply"
  grep -q -F -- "$before" "$raised" && fail "'$before' still in the copy"
  echo "run_fifo_bound: copy: $after"
}

edit "reg  [1:0]  level;" "reg  [2:0]  level;"
edit "wire [1:0]  level_kept;" "wire [2:0]  level_kept;"
edit "wire [1:0]  level_waiting;" "wire [2:0]  level_waiting;"
edit "wire [1:0]  level_ready;" "wire [2:0]  level_ready;"
edit "almost_full_copy <= {STALL_REGIONS{level_kept == 2'd3}};" "almost_full_copy <= {STALL_REGIONS{level_kept >= 3'd4}};"
grep -q -F "reg  [53:0] entry [0:2];" "$raised" || fail "the copy no longer has three entries"

# Build the bench once on the copy and once on the design
build_bench() {
  local name=$1
  shift
  local dir=$build/$name
  mkdir -p "$dir"
  echo "run_fifo_bound: $name: building"
  (cd "$root" && verilator --binary --timing -j "$threads" --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     -Wno-ZERODLY -Wno-TIMESCALEMOD -Wno-UNOPTFLAT --top-module tb_terceira_enc --Mdir "$dir/obj" -o bench \
     $includes \
     "$build/clock_gate_cell.v" tb/macros/fakeram_256x64.v tb/macros/fakeram_256x128.v tb/macros/fakeregfile_128x64.v \
     "$@" tb/tb_terceira_enc.sv) > "$dir/build.log" 2>&1 \
    || fail "$name: build failed, see $dir/build.log"
}

raised_files=""
for file in $files; do
  if [ "$file" = "$port_file" ]; then
    raised_files="$raised_files $raised"
  else
    raised_files="$raised_files $file"
  fi
done

build_bench raised $raised_files
build_bench design $files

# Run one case from the project root, where the vectors are
run_case() {
  local name=$1
  local test_name=$2
  local log=$build/$name/test=$test_name.log
  echo "run_fifo_bound: $name: running +test=$test_name" >&2
  (cd "$root" && timeout "$limit" "$build/$name/obj/bench" "+test=$test_name" +period_ns="$period_ns") > "$log" 2>&1
  echo "$? $log"
}

# The copy must fail on the check itself
for test_name in $raised_tests; do
  read -r status log < <(run_case raised "$test_name")
  [ "$status" = 124 ] && fail "raised: +test=$test_name timed out (log $log)"
  hit=$(grep -m 1 -F "$message" "$log")
  [ -n "$hit" ] || fail "raised: +test=$test_name gave no '$message' (exit $status, log $log)"
  case "$hit" in
    *u_out_port*) ;;
    *) fail "raised: +test=$test_name: '$message' does not come from the output port (log $log)" ;;
  esac
  [ "$status" != 0 ] || fail "raised: +test=$test_name exited 0 despite the check (log $log)"
  grep -q "^BENCH PASS" "$log" && fail "raised: +test=$test_name printed BENCH PASS (log $log)"
  echo "run_fifo_bound: raised: +test=$test_name failed as expected, exit $status"
  echo "run_fifo_bound:   $hit"
done

# The design must pass with the check in place
for test_name in $design_tests; do
  read -r status log < <(run_case design "$test_name")
  [ "$status" = 124 ] && fail "design: +test=$test_name timed out (log $log)"
  grep -q -F "$message" "$log" && fail "design: +test=$test_name: $(grep -m 1 -F "$message" "$log")"
  grep -q "%Error" "$log" && fail "design: +test=$test_name: $(grep -m 1 "%Error" "$log")"
  verdict=$(grep -v -E '^(- |FIGURE |SIGNOFF |$)' "$log" | tail -n 1)
  [ "$status" = 0 ] || fail "design: +test=$test_name exited $status (log $log)"
  [ "$verdict" = "BENCH PASS" ] || fail "design: +test=$test_name ended with '$verdict' (log $log)"
  echo "run_fifo_bound: design: +test=$test_name passed"
done

echo "run_fifo_bound: PASS"
