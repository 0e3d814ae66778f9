#!/bin/sh
# Equivalence job for the routed netlist of change 1
#
# [INCLUDES=folders] [PYTHON=python3] tools/eqcheck/final.sh NETLIST SPARES RELEASE_HINTS CHANGE_HINTS FOLDER \
#   REGISTER.. -- RTL files..
#
# NETLIST is release 1.2's routed netlist with spare cells wired in, SPARES
# the list of those cells, REGISTER the registers whose logic the change
# adds or alters. Only exit 0 of eqcheck passes.
set -eu

netlist=$1
spares=$2
release_hints=$3
change_hints=$4
folder=$5
shift 5
registers=""
while [ "$#" -gt 0 ] && [ "$1" != "--" ]; do
  registers="$registers --register $1"
  shift
done
[ "${1:-}" = "--" ] && shift
python=${PYTHON:-python3}
for path in "$netlist" "$spares" "$release_hints/hints.lec" "$change_hints/hints.lec"; do
  [ -f "$path" ] || { echo "final.sh: no $path" >&2; exit 1; }
done
[ -n "$registers" ] || { echo "final.sh: no changed registers named" >&2; exit 1; }

# Take the flag's spare flop from the list
flops=$(grep -c "saturated flag" "$spares" || true)
if [ "$flops" -ne 1 ]; then
  echo "final.sh: $spares names $flops saturated flag flops, not one" >&2
  exit 1
fi
flop=$(grep "saturated flag" "$spares" | awk '{print $1}')
grep -q "^ [A-Za-z0-9_]* $flop (" "$netlist" || { echo "final.sh: no instance $flop in $netlist" >&2; exit 1; }
echo "final: flag flop $flop"

# Build hints from release 1.2's stages with the changed registers put in
# The routed netlist keeps release 1.2's logic, which the stages of a new
# synthesis do not follow (their multipliers differ), so the release stages
# guide the proof. Only the three stages that hints.lec names stay on the
# ladder, since the earlier ones still lack the flag.
mkdir -p "$folder"
folder=$(realpath "$folder")
hints="$folder/hints"
$python tools/eqcheck/eco_stages.py --release "$release_hints" --change "$change_hints" $registers --out "$hints"
middles=$(awk '$1 == "middle" {print $2}' "$hints/hints.lec" | tr '\n' ' ')
awk -F '\t' -v middles=" $middles" '$1 != "stage" || index(middles, " " $2 " ")' "$hints/ladder.txt" \
  | grep -v "^u_core_regs\.saturated	" > "$hints/ladder.new"
printf 'u_core_regs.saturated\tkept\t%s\tQN\tinverted\t-\n' "$flop" >> "$hints/ladder.new"
mv "$hints/ladder.new" "$hints/ladder.txt"
echo "final: ladder stages $(echo $middles), u_core_regs.saturated on $flop QN, inverted"

# Write the job and run it
tools/eqcheck/job.sh 5 "$netlist" "$hints" "$folder/job" -- "$@"
cd "$folder/job"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" run.log | cut -c1-400 || tail -5 run.log
grep -o '"hints": *"[^"]*"' report.json 2>/dev/null | sed 's/^/final: /' || true
echo "final: eqcheck exit $status"
exit $status
