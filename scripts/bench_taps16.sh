#!/bin/bash
# Workload at TAPS = 16 on a copy of the RTL: outputs exactly 28 cycles apart and equal to the model.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_folder=${1:-$root/rtl}
work=$root/build/bench/taps16
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

rm -rf "$work"
mkdir -p "$work/rtl"
cp "$source_folder"/*.sv "$work/rtl/"
sed -i -E 's/(localparam int TAPS = )[0-9]+;/\116;/' "$work/rtl/merlot_pkg.sv"
if ! grep -q "localparam int TAPS = 16;" "$work/rtl/merlot_pkg.sv"; then
  echo "TAPS not found in merlot_pkg.sv"
  exit 1
fi

sources=("$work/rtl/merlot_pkg.sv")
for file in "$work"/rtl/*.sv; do
  if [ "$file" != "$work/rtl/merlot_pkg.sv" ]; then
    sources+=("$file")
  fi
done

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -O1 -j 4 --Mdir "$work/obj" --top-module merlot_tb -o bench \
  "${sources[@]}" -v "$cells/sg13g2_stdcell.v" -v "$cells/sg13g2_udp.v" \
  "$memories/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/merlot_model.sv" "$root/tb/merlot_stimulus.sv" "$root/tb/merlot_tb.sv" > "$work/build.log" 2>&1 || {
  grep -m 10 "%Error" "$work/build.log"
  exit 1
}

cd "$root"
"$work/obj/bench" +test=workload +seed=16 +period_ns=7.1428 > "$work/workload.log" 2>&1 || true
grep -E "^(ERROR|FIGURE|output spacing|workload:)" "$work/workload.log" | head -40

# Verilator adds its own report after the bench's verdict
verdict=$(grep -v -E "^- |^FIGURE " "$work/workload.log" | grep -v "^\s*$" | tail -1)
figure=$(grep -E "^FIGURE cycles_per_output " "$work/workload.log" | awk '{print $3}')
if [ "$verdict" != "BENCH PASS" ] || [ "$figure" != "28" ]; then
  echo "TAPS = 16 workload FAILED: verdict '$verdict', cycles per output '${figure:-none}'"
  exit 1
fi
echo "TAPS = 16 workload passed: outputs 28 cycles apart and equal to the model"
