#!/usr/bin/env bash
# The bench's runs with a chip reset, with tb/table_pins_check.sv bound to the three 64x64 table
# macros. The sign-off bench may not bind into the design, so this build is the project's own.
set -uo pipefail
cd "$(dirname "$0")/.."

out=${TABLE_PINS_OUT:-build/table_pins}
rtl_dir=${RTL_DIR:-rtl}
platform="$FLOW_HOME/platforms/ihp-sg13g2/verilog"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"
export TMPDIR=/tmp

files=$(python3 -c "import json, sys; print(' '.join(f.replace('rtl/', sys.argv[2] + '/', 1) for f in json.load(open(sys.argv[1]))['files']))" \
  design.json "$rtl_dir")
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --cc --main --exe --build -j 4 --Mdir "$out/obj" --prefix Vbench --top-module pteropod_fes_tb -o bench \
  "$platform/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$platform/RM_IHPSG13_1P_64x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" scripts/table_pins_cells.sv \
  $files tb/pteropod_fes_tb.sv tb/table_pins_check.sv >"$out/build.log" 2>&1 || {
  grep -m 10 "%Error" "$out/build.log"
  echo "TABLE PINS FAIL: Verilator could not build the bench"
  exit 1
}

failed=0
for run in "+test=reset_rst_n" "+test=spi_reset +then=reset_in_write" "+test=reset_clocks +then=firing_gap"; do
  log="$out/$(echo "$run" | tr -d '+' | tr ' =' '_.').log"
  timeout 300 "$out/obj/bench" $run >"$log" 2>&1
  status=$?
  errors=$(grep -c "%Error\|input pins changed" "$log")
  if [ "$status" -ne 0 ] || [ "$errors" -gt 0 ] || ! grep -q "BENCH PASS" "$log"; then
    grep -m 3 "%Error\|input pins changed\|BENCH FAIL\|BENCH ERROR" "$log"
    echo "$run: FAIL (exit $status, $errors pin errors; $log)"
    failed=1
  else
    echo "$run: pass"
  fi
done

if [ "$failed" -ne 0 ]; then
  echo "TABLE PINS FAIL"
  exit 1
fi
echo "TABLE PINS PASS: the table macros' inputs changed only at rising clk edges in every run"
