#!/usr/bin/env bash
# Mutant equivalence proofs
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/formal
build=${BUILD_DIR:-$root/build/formal}
failed=0

# Make the mutant copy from the RTL and the draw's patch
mutant() {
  local tag=$1 file=$2 module=$3
  local dir=$build/mutants/$tag
  mkdir -p "$dir"
  patch -s -o "$dir/$file" "$root/rtl/$file" "$here/$tag.patch" || exit 1
  sed -i "s/^module $module\b/module ${module}_$tag/" "$dir/$file"
}

# Drop the message of each immediate assertion, which the formal reader lacks
formal_copy() {
  local file=$1 copy=$2/src/$3
  mkdir -p "$copy"
  perl -0pe 's/\)\s*else\s+\$error\((?:[^;"]|"[^"]*")*\);/);/g' "$file" > "$copy/$(basename "$file")"
  echo "$copy/$(basename "$file")"
}

# Product, then SymbiYosys; a proof must pass and its control must fail
prove() {
  local task=$1 expect=$2 sby=$3
  shift 3
  local dir=$build/$task
  rm -rf "$dir"
  mkdir -p "$dir"
  {
    local index=0
    for file in "$@"; do
      echo "read_verilog -sv -formal -I $root/rtl $(formal_copy "$file" "$dir" $index)"
      index=$((index + 1))
    done
    echo "hierarchy -top miter ${CHPARAM:-}"
    echo "setattr -mod -set keep_hierarchy 1 ICGx2_ASAP7_75t_R"
    echo "proc"
    echo "flatten"
    echo "opt_clean"
  } > "$dir/read.ys"
  echo "run: $task, product"
  if ! PAIR_ASSERT=${PAIR_ASSERT:-} PAIR_LOOSE=${PAIR_LOOSE:-} PAIR_SCRIPT=$dir/read.ys PAIR_OUT=$dir/miter.il yosys -q -l "$dir/pair.log" -y "$here/pair.py" > "$dir/pair.out" 2>&1; then
    echo "run: $task ERROR in the product, see $dir/pair.log"
    failed=1
    return
  fi
  grep "^pair:" "$dir/pair.out" | sed "s/^/run: $task /"
  cp "$here/$sby" "$dir/proof.sby"
  echo "run: $task, sby"
  (cd "$dir" && timeout ${LIMIT:-900} sby -f proof.sby > sby.log 2>&1)
  local status
  status=$(grep -o "DONE ([A-Z]*" "$dir/sby.log" | tail -1 | cut -c7-)
  echo "run: $task ${status:-NO ANSWER}, expected $expect ($(grep -o 'summary: Elapsed clock time.*' "$dir/sby.log" | tail -1))"
  grep -E "failed assertion|counterexample trace" "$dir/sby.log" | head -4 | sed "s/^/run: $task   /"
  [ "$status" = "$expect" ] || failed=1
}

mutant r97 enc_param_store.v enc_param_store
mutant m98 enc_psum.v enc_psum
mutant m100 enc_stream_in.v enc_stream_in

store="$here/models.v $root/rtl/enc_param_store.v $root/rtl/enc_sram_256x128.v $root/rtl/enc_clock_gate.v $build/mutants/r97/enc_param_store.v $here/r97.sv"
readers="$here/models.v $root/rtl/enc_clock_gate.v $root/rtl/enc_mac_array.v $root/rtl/enc_core_regs.v $root/rtl/enc_sync.v $here/r97_readers.sv"
attention="$here/models.v $root/rtl/enc_clock_gate.v $root/rtl/enc_attention.v $here/r97_attention.sv"
psum="$here/models.v $root/rtl/enc_psum.v $root/rtl/enc_regfile_128x64.v $root/rtl/enc_clock_gate.v $build/mutants/m98/enc_psum.v $here/m98.sv"
stream="$here/models.v $root/rtl/enc_stream_in.v $build/mutants/m100/enc_stream_in.v $here/m100.sv"
beats="$here/models.v $root/rtl/enc_sequencer.v $root/rtl/enc_act_store.v $root/rtl/enc_sram_256x64.v $root/rtl/enc_mac_array.v $root/rtl/enc_psum.v $root/rtl/enc_regfile_128x64.v $root/rtl/enc_clock_gate.v $here/m98_env.sv"
order="$root/rtl/enc_stream_in.v $root/rtl/enc_sequencer.v $here/m100_env.sv"

for task in "$@"; do
  CHPARAM=""
  PAIR_ASSERT=""
  PAIR_LOOSE=""
  case $task in
    r97)               prove $task PASS prove.sby $store ;;
    r97_every)         CHPARAM="-chparam EVERY_CYCLE 1" prove $task FAIL bmc.sby $store ;;
    r97_mac)           PAIR_ASSERT=1 CHPARAM="-chparam CHECK_REGS 0" prove $task PASS induct.sby $readers ;;
    r97_mac_any)       CHPARAM="-chparam SAME_UNDER_TAG 0 -chparam CHECK_REGS 0" prove $task FAIL bmc.sby $readers ;;
    r97_regs)          CHPARAM="-chparam CHECK_MAC 0" prove $task PASS prove.sby $readers ;;
    r97_regs_any)      CHPARAM="-chparam SAME_UNDER_TAG 0 -chparam CHECK_MAC 0" prove $task FAIL bmc.sby $readers ;;
    r97_attention)     PAIR_ASSERT=1 PAIR_LOOSE='\.(term|pair)$' prove $task PASS induct.sby $attention ;;
    r97_attention_any) CHPARAM="-chparam SAME_UNDER_TAG 0" prove $task FAIL bmc.sby $attention ;;
    m98)               PAIR_ASSERT=1 PAIR_LOOSE='^(u_hi\.u_ram\.(word|rdata_out)|p1_acc)$' prove $task PASS induct.sby $psum ;;
    m98_order)         CHPARAM="-chparam WRITE_BEFORE_READ 0 -chparam RELATION 0" prove $task FAIL bmc.sby $psum ;;
    m98_free)          CHPARAM="-chparam NO_CONFLICT 0 -chparam RELATION 0" prove $task FAIL bmc.sby $psum ;;
    m98_beats)         prove $task PASS induct.sby $beats ;;
    m98_beats_few)     CHPARAM="-chparam BEAMS_MIN 2 -chparam HELPERS 0" prove $task FAIL bmc_mid.sby $beats ;;
    m98_conflict_few)  CHPARAM="-chparam BEAMS_MIN 2 -chparam HELPERS 0 -chparam WRITE_BEFORE_READ 0" prove $task FAIL bmc_mid.sby $beats ;;
    m100)              PAIR_ASSERT=1 PAIR_LOOSE='^slot_ready$' prove $task PASS induct.sby $stream ;;
    m100_free)         CHPARAM="-chparam FLUSH_ORDER 0 -chparam RELATION 0" prove $task FAIL bmc_abc.sby $stream ;;
    m100_order)        prove $task PASS induct.sby $order ;;
    m100_order_busy)   CHPARAM="-chparam HELPERS 0 -chparam BUSY_RELOAD 1" prove $task FAIL bmc_deep.sby $order ;;
    *) echo "run: unknown task $task"; failed=1 ;;
  esac
done

if [ $failed -eq 0 ]; then
  echo "run: PASS"
else
  echo "run: FAIL"
fi
exit $failed
