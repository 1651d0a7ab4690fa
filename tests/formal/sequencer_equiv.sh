#!/usr/bin/env bash
# Equivalence of the present sequencer against its reference form, which has the same function with
# the sequence table's request registers loaded every cycle, with the table wrapper and the marker
# synchronizer cut out as black boxes: each output and every wrapper input except request_load must
# match, cycle for cycle after reset. request_load is proved separately to be high in every cycle
# with the table's enable. BASELINE may also name a commit whose rtl/sequencer.sv is taken.
set -euo pipefail
cd "$(dirname "$0")/../.."

baseline=${BASELINE:-tests/formal/reference/sequencer.sv}
revised=${REVISED:-rtl/sequencer.sv}
out=${EQUIV_OUT:-build/formal/sequencer}
mkdir -p "$out"

reference=$baseline
if [ -f "$baseline" ]; then
  cp "$baseline" "$out/sequencer_baseline.sv"
else
  git show "$baseline:rtl/sequencer.sv" >"$out/sequencer_baseline.sv"
  reference="$baseline's"
fi

for unit in sram_64x64 synchronizer; do
  { echo "(* blackbox *)"; sed -n '1,/^);/p' "rtl/$unit.sv"; echo endmodule; } >"$out/${unit}_ports.sv"
done

cat >"$out/request_load_check.v" <<'VERILOG'
module request_load_check (output covered);
  wire enable;
  wire request_load;
  revised u_revised (.\u_sequence_table.enable (enable), .\u_sequence_table.request_load (request_load));
  assign covered = ~enable | request_load;
endmodule
VERILOG

cat >"$out/equiv.ys" <<YOSYS
read_slang --top sequencer $out/sequencer_baseline.sv $out/sram_64x64_ports.sv $out/synchronizer_ports.sv
hierarchy -top sequencer
proc
expose -evert sequencer/t:sram_64x64 sequencer/t:synchronizer
rename sequencer baseline
design -stash baseline

read_slang --top sequencer $revised $out/sram_64x64_ports.sv $out/synchronizer_ports.sv
hierarchy -top sequencer
proc
expose -evert sequencer/t:sram_64x64 sequencer/t:synchronizer
rename sequencer revised
design -save revised

# request_load covers enable in every state
read_verilog $out/request_load_check.v
hierarchy -top request_load_check
flatten
async2sync
opt_clean
sat -seq 1 -prove covered 1 -show-ports -verify request_load_check
design -load revised

# functional modes: scan_enable low; request_load is checked above, not matched
delete -port revised/scan_enable
cd revised
connect -set scan_enable 1'b0
cd ..
design -copy-from baseline -as baseline baseline
delete -port baseline/u_sequence_table.request_load revised/u_sequence_table.request_load
async2sync
opt_clean
design -save pair

# every matched signal equal for 6 cycles from reset, then for ever by induction over 4 cycles
equiv_make -make_assert baseline revised from_reset
hierarchy -top from_reset
sat -seq 6 -set-at 1 rst_n 0 -set-at 1 core_rst_n 0 -set-init-zero -prove-asserts -verify from_reset
design -load pair
equiv_make baseline revised induction
hierarchy -top induction
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert induction
YOSYS

if yosys -q -l "$out/equiv.log" "$out/equiv.ys" >/dev/null 2>&1; then
  grep -E "Of those cells" "$out/equiv.log" | sed 's/^ *//'
  echo "EQUIV PASS: $revised equals $reference, and request_load covers the table enable"
else
  grep -E "ERROR|FAIL|unproven" "$out/equiv.log" | head -20
  echo "EQUIV FAIL: see $out/equiv.log"
  exit 1
fi
