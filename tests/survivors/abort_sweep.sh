#!/usr/bin/env bash
# Abort pauses on the RTL and on one mutant of a sign-off draw
# Usage: abort_sweep.sh MUTANT [DRAW_FOLDER]; the draw folder holds sign-off's
# mutated bench (default build/signoff/mutants).
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
mutant=$1
draw=${2:-$root/build/signoff/mutants}
bench=$draw/mutants/bench0/obj/bench
out=$root/build/survivors/sweep_m$mutant
mkdir -p "$out"
[ -x "$bench" ] || { echo "sweep: no mutated bench in $draw"; exit 1; }

# Run one pause on one design
run() {
  local hold=$1 design=$2 extra=""
  [ "$design" = mutant ] && extra="+signoff_mutant=$mutant"
  (cd "$root" && "$bench" +verilator+seed+1 +verilator+rand+reset+1 +test=aborts +abort_hold=$hold \
    +trace_words=100000 +period_ns=0.867 $extra) > "$out/$design.$hold.log" 2>&1
}
export -f run
export root bench out mutant

# Pause 3 to 597 cycles, every 11th value, two runs at a time
holds=$(seq 3 11 597)
for hold in $holds; do echo "$hold rtl"; echo "$hold mutant"; done | xargs -P 2 -n 2 bash -c 'run "$0" "$1"'

# Compare pass lines and word lists
status=0
moved=0
for hold in $holds; do
  for design in rtl mutant; do
    grep -q "^BENCH PASS" "$out/$design.$hold.log" || { echo "sweep: hold $hold $design FAIL"; status=1; }
  done
  if ! diff -q <(grep " word " "$out/rtl.$hold.log") <(grep " word " "$out/mutant.$hold.log") > /dev/null; then
    moved=$((moved + 1))
    echo "sweep: hold $hold, words differ ($(diff <(grep -o 'addr [0-9a-f]*' "$out/rtl.$hold.log") <(grep -o 'addr [0-9a-f]*' "$out/mutant.$hold.log") | grep -c '^[<>]') word lines apart by address, $(diff <(grep ' word ' "$out/rtl.$hold.log") <(grep ' word ' "$out/mutant.$hold.log") | grep -c '^[<>]') with times)"
  fi
done
echo "sweep: mutant $mutant, $(echo $holds | wc -w) pauses, words differ at $moved"
exit $status
