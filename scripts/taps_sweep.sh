#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/taps_sweep
lib="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
mkdir -p "$out"
export TMPDIR=/tmp

# the kit's clock gate cell as a black box behind rtl/clock_gate.sv
cat >"$out/sg13g2_slgcp_1.sv" <<'VERILOG'
// verilator lint_off UNUSEDSIGNAL
// verilator lint_off UNDRIVEN
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
// verilator lint_on UNDRIVEN
// verilator lint_on UNUSEDSIGNAL
VERILOG

for taps in 2 3 4 5 6; do
  verilator --lint-only -Wall -GTAPS=$taps --top-module correction_lane rtl/correction_lane.sv rtl/clock_gate.sv \
    "$out/sg13g2_slgcp_1.sv" \
    >"$out/lint_$taps.log" 2>&1 || { cat "$out/lint_$taps.log"; echo "TAPS $taps: lint FAIL"; exit 1; }
  yosys -q -l "$out/synth_$taps.log" -p "read_slang -G TAPS=$taps rtl/correction_lane.sv rtl/clock_gate.sv $out/sg13g2_slgcp_1.sv; \
    synth -flatten -top correction_lane; dfflibmap -liberty $lib; abc -liberty $lib; stat" >/dev/null
  cells=$(awk '/cells$/ { count = $1 } END { print count }' "$out/synth_$taps.log")
  echo "TAPS $taps: lint clean, $cells cells"
done
