#!/bin/sh
# Equivalence proof of each tap of change 1
#
# [INCLUDES=folders] [PYTHON=python3] tools/eqcheck/taps.sh TABLE NETLIST HINTS FOLDER -- RTL files..
#
# For each tap of TABLE, the RTL top gets the term and a copy of NETLIST the
# tapped net as one more output, and eqcheck proves the two designs equal.
# Only exit 0 counts as proved.
set -u

table=$1
netlist=$2
hints=$3
folder=$4
shift 4
[ "$1" = "--" ] && shift
python=${PYTHON:-python3}
[ -f "$table" ] || { echo "taps.sh: no tap table $table" >&2; exit 1; }
[ -f "$netlist" ] || { echo "taps.sh: no netlist $netlist" >&2; exit 1; }

mkdir -p "$folder"
summary="$folder/proofs.txt"
echo "# term net result seconds" > "$summary"
status=0

# Check that the table names every term once
for term in $($python scripts/eco_taps.py terms); do
  count=$(awk -v term="$term" '$1 == term' "$table" | wc -l)
  if [ "$count" -ne 1 ]; then
    echo "taps: $term appears $count times in $table"
    status=1
  fi
done

# Split the RTL into the top and the rest
top=""
rest=""
for file in "$@"; do
  case "$file" in
    */terceira_enc.v) top=$file ;;
    *) rest="$rest $file" ;;
  esac
done
[ -n "$top" ] || { echo "taps.sh: no terceira_enc.v among the RTL files" >&2; exit 1; }

grep -v '^#' "$table" | while read -r term net driver; do
  [ -n "$term" ] || continue
  if [ "$net" = "none" ]; then
    echo "taps: $term none: no single net, left to the spare cells"
    echo "$term none untapped 0" >> "$summary"
    continue
  fi
  work="$folder/$term"
  rm -rf "$work"
  mkdir -p "$work"
  $python scripts/eco_taps.py rtl --top "$top" --term "$term" --out "$work/rtl/terceira_enc.v" > "$work/copy.log" 2>&1 &&
    $python scripts/eco_taps.py netlist --netlist "$netlist" --taps "$table" --term "$term" \
      --out "$work/net.v" >> "$work/copy.log" 2>&1 &&
    tools/eqcheck/job.sh 5 "$work/net.v" "$hints" "$work/eq" -- $rest "$work/rtl/terceira_enc.v" \
      > "$work/job.log" 2>&1
  if [ $? -ne 0 ]; then
    tail -3 "$work/copy.log" "$work/job.log"
    echo "taps: $term $net NOT proved: the job could not be written"
    echo "$term $net job-failed 0" >> "$summary"
    continue
  fi
  start=$(date +%s)
  (cd "$(realpath "$work/eq")" && eqcheck --config job.yaml > run.log 2>&1)
  result=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep -o "Verdict: [A-Z]* (exit [0-9]*)" "$work/eq/run.log" | tail -1)
  if [ $result -eq 0 ]; then
    echo "taps: $term $net ($driver) proved: ${verdict:-no verdict line}, $seconds s"
    echo "$term $net proved $seconds" >> "$summary"
  else
    grep "Verdict" "$work/eq/run.log" | cut -c1-300
    echo "taps: $term $net ($driver) NOT proved: eqcheck exit $result, $seconds s"
    echo "$term $net exit-$result $seconds" >> "$summary"
  fi
done

# Pass only where every tap is proved
proved=$(awk '$3 == "proved"' "$summary" | wc -l)
others=$(grep -v '^#' "$summary" | awk '$3 != "proved" && $3 != "untapped"' | wc -l)
untapped=$(awk '$3 == "untapped"' "$summary" | wc -l)
echo "taps: $proved proved, $others not proved, $untapped left to the spare cells ($summary)"
[ "$others" -eq 0 ] && [ "$proved" -gt 0 ] || status=1
exit $status
