#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
out=build/reset-x
mkdir -p "$out"

# RTL IN DESIGN ORDER
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')

# KIT MODELS
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
)

# BUILD
# The kit SRAM models contain a memory only when FUNCTIONAL is defined, otherwise they are timing shells.
# The cell files are read as libraries, so only the clock gate cell and its primitives are elaborated.
iverilog -g2012 -DFUNCTIONAL -s reset_x_tb -o "$out/reset_x.vvp" \
  -l "$cells/sg13g2_udp.v" -l "$cells/sg13g2_stdcell.v" \
  "${rtl[@]}" "${models[@]}" tb/reset_x_tb.sv 2> "$out/build.log" || {
  grep -v 'sorry: ifnone' "$out/build.log" | tail -n 40
  echo "FAIL: testbench did not build"
  exit 1
}

# RUN
# Plusargs given to this script pass through to the simulation (+skip_reset, +float_core_reset).
status=0
vvp -n "$out/reset_x.vvp" "$@" | tee "$out/sim.log" || status=$?

if [ "$status" -ne 0 ] || ! grep -q '^PASS' "$out/sim.log"; then
  grep -q '^FAIL' "$out/sim.log" || echo "FAIL: simulation ended without a verdict"
  exit 1
fi
