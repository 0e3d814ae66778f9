#!/bin/sh
# Equivalence job for a Terceira-ENC netlist
#
# [INCLUDES=folders] [BUDGET_S=seconds] [CONSTANTS='port: value, ..']
#   tools/eqcheck/job.sh LANES NETLIST HINTS FOLDER -- RTL files..
#
# Writes FOLDER/in/ref.v (the RTL as gatesyn's reference), FOLDER/in/net.v
# (the netlist), FOLDER/in/hints and FOLDER/job.yaml. eqcheck refuses paths
# through links and inputs in its own folder, so FOLDER is made real and the
# inputs go one folder below it.
set -eu

lanes=$1
netlist=$2
hints=$3
folder=$4
shift 4
[ "$1" = "--" ] && shift
[ -f "$netlist" ] || { echo "job.sh: no netlist $netlist" >&2; exit 1; }
[ -f "$hints/hints.lec" ] || { echo "job.sh: no hints in $hints" >&2; exit 1; }

# The layout's repair adds RVT and SLVT cells that synthesis never maps, so
# a placed or routed netlist needs their libraries too.
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs="$lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
$lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
$lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
$lib_dir/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
$lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
$lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
$lib_dir/fakeram_256x64.lib
$lib_dir/fakeram_256x128.lib
$lib_dir/fakeregfile_128x64.lib"

mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"

# Write the reference without the scan outputs
echo "job: reference of the RTL at LANES $lanes"
lib_words=""
for lib in $libs; do
  lib_words="$lib_words --lib $lib"
done
for folder_name in ${INCLUDES:-rtl}; do
  lib_words="$lib_words -I $folder_name"
done
gatesyn ref --top terceira_enc -G LANES=$lanes $lib_words \
  --remove-port scan_out --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" "$@"

# Copy the netlist with the scan outputs turned into inner wires
# The routed netlist names one port a line in its header.
echo "job: netlist $netlist"
sed -e '/^module terceira_enc *(/,/);/{s/, *scan_out//;/^ *scan_out,$/d;}' \
    -e 's/^\( *\)output \(\[7:0\] \)\{0,1\}scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$folder/in/net.v"
if grep -q "output.*scan_out" "$folder/in/net.v"; then
  echo "job.sh: scan_out is still a port of the netlist copy" >&2
  exit 1
fi
cp -r "$hints" "$folder/in/hints"

# Take the keys that the hints ask for
needs=$(sed -n 's/^# the job needs //p' "$hints/hints.lec")

# Let an x of the RTL match any value where the reference holds one
golden_x=free
if grep -q -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings"; then
  golden_x=dont_care
  echo "job: the RTL holds x, so golden_x is dont_care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$folder/in/ref.findings" | sed 's/^/job:   /'
fi

lib_list=$(echo $libs | sed "s/^/'/; s/\$/'/; s/ /', '/g")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'terceira_enc'
verilog_design2_top: 'terceira_enc'
liberty_files: [$lib_list]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {${CONSTANTS:-scan_en: 0}}
hints: ['in/hints']
threads: 4
budget_wall_s: ${BUDGET_S:-3600}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
if [ -n "$needs" ]; then
  echo "$needs" >> "$folder/job.yaml"
fi
echo "job: $folder/job.yaml"
