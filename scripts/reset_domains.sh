#!/usr/bin/env bash
# reset-domain test: every flip-flop of the RTL, or of a copy patched by the argument, watched through the bench's reset_domains run
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${BUILD_DIR:-$root/build/sukhothai}/reset_domains
patch_file=${1:+$(realpath -m "$1")}
lib=$PDK_ROOT/ihp-sg13g2/libs.ref
sram=$lib/sg13g2_sram

fail() {
  echo "reset_domains: FAIL, $*"
  exit 1
}

for tool in yosys verilator python3 make patch timeout; do
  command -v $tool >/dev/null || fail "$tool not found"
done
rm -rf "$work"
mkdir -p "$work"
cd "$root"

mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
[ ${#files[@]} -gt 0 ] && [ ${#bench[@]} -gt 0 ] || fail "design.json lists no RTL or bench files"

# RTL copy, patched if asked
cp -r rtl "$work/rtl"
if [ -n "$patch_file" ]; then
  patch -s -d "$work" -p1 <"$patch_file" || fail "patch $1 does not apply"
fi
files=("${files[@]/#/$work/}")

# every flip-flop with its clock, from the flattened RTL
libs=("$lib/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in 2P_512x32 2P_256x32 1P_256x32; do
  libs+=("$sram/lib/RM_IHPSG13_${macro}_c2_bm_bist_typ_1p20V_25C.lib")
done
timeout 300 yosys -q -l "$work/yosys.log" -p "read_liberty -lib ${libs[*]}; read_slang ${files[*]} --top sukhothai; hierarchy -top sukhothai; proc; flatten; memory_map; opt_clean; write_json $work/flat.json" \
  >/dev/null || fail "yosys could not read the RTL, see $work/yosys.log"
python3 scripts/reset_domains.py "$work/flat.json" "$work/reset_domain_check.sv" "${files[@]}"

# bench with the watch bound into it
timeout 600 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --Mdir "$work/obj" --cc --main --exe --prefix Vbench \
  --top-module sukhothai_tb -o bench --x-initial unique --x-assign unique --output-groups 3 --output-split-cfuncs 1000 \
  -I"$work/rtl" -Itb -Imodel \
  "$sram"/verilog/RM_IHPSG13_{2P_512x32,2P_256x32,1P_256x32}_c2_bm_bist.v \
  "$sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  scripts/reset_domains_cells.sv "${files[@]}" "${bench[@]}" "$work/reset_domain_check.sv" \
  >"$work/verilator.log" 2>&1 || fail "verilator stopped, see $work/verilator.log"
timeout 900 make -s -C "$work/obj" -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1 >"$work/compile.log" 2>&1 \
  || fail "the bench did not compile, see $work/compile.log"

# run, then the bench's verdict and the watch's
# The errors come first, even from a stopped run, because an assertion of the design may stop it
# just after the change that the watch reported.
status=0
timeout 600 "$work/obj/bench" +verilator+seed+1 +test=reset_domains +max_errors=1000 +period_ns=8 >"$work/run.log" 2>&1 \
  || status=$?
grep -E '^BENCH ERROR' "$work/run.log" | head -40 || true
[ $status -eq 0 ] || fail "the run stopped, see $work/run.log"
grep -E '^BENCH (PASS|FAIL)' "$work/run.log" || fail "no bench verdict in $work/run.log"
grep '^reset_domains:' "$work/run.log" || fail "no verdict of the watch in $work/run.log"
grep -q '^BENCH PASS' "$work/run.log" && grep -q '^reset_domains: pass' "$work/run.log"
