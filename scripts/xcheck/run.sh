#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=$(cd "${1:-$root/rtl}" && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "XCHECK FAIL: $*"
  exit 1
}

command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"

# package first, then every other unit
[ -f "$rtl/merlot_pkg.sv" ] || fail "no $rtl/merlot_pkg.sv"
sources=("$rtl/merlot_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/merlot_pkg.sv" ] || sources+=("$file")
done

models=(
  "$srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$cells/sg13g2_udp.v"
  "$cells/sg13g2_stdcell.v"
)
for file in "${models[@]}"; do
  [ -f "$file" ] || fail "no model $file"
done

mkdir -p "$out"
echo "xcheck: ${#sources[@]} files from $rtl"

if ! iverilog -g2012 -o "$out/xcheck.vvp" -s xcheck_tb \
    "${sources[@]}" "${models[@]}" "$root/scripts/xcheck/xcheck_tb.sv" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone with an edge-sensitive path" "$out/compile.log" | head -20
  fail "compilation failed, see $out/compile.log"
fi

status=0
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/sim.log" 2>&1 || status=$?
grep -v "^VCD" "$out/sim.log" | tail -15
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $out/sim.log"
grep -q "^XCHECK FAIL" "$out/sim.log" && fail "X or Z on an output, see $out/sim.log"
grep -q "^XCHECK PASS" "$out/sim.log" || fail "no verdict in $out/sim.log"
echo "XCHECK PASS"
