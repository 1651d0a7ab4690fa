# Sourced by the unit proofs: equivalence of one unit against a baseline form, in the functional modes
# (scan_enable low), with the registers behind clock gates modelled by clock_gate_model.tcl in both
# forms. BASELINE is a file holding the unit's reference form, or a commit whose rtl/UNIT.sv is taken.
# Cycle for cycle after reset, for FROM_RESET_CYCLES (6) cycles from reset and then by induction over
# 4 cycles. Every clock steps together, so a unit on two clocks is proved with its clocks in phase only.
#   gated_unit_equiv UNIT BASELINE "RESETS" "BLACK_BOXES" "EXTRA_FILES"
gated_unit_equiv() {
  local unit=$1 baseline=$2 resets=$3 black_boxes=$4 extra_files=$5
  local revised=${REVISED:-rtl/$unit.sv}
  local out=${EQUIV_OUT:-build/formal/$unit}
  local reference=$baseline
  mkdir -p "$out"

  if [ -f "$baseline" ]; then
    cp "$baseline" "$out/${unit}_baseline.sv"
  else
    git show "$baseline:rtl/$unit.sv" >"$out/${unit}_baseline.sv"
    reference="$baseline's"
  fi

  cat >"$out/sg13g2_slgcp_1.sv" <<'VERILOG'
(* blackbox *)
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
endmodule
VERILOG

  local box_files="" box_select="" reset_set=""
  for box in $black_boxes; do
    { echo "(* blackbox *)"; sed -n '1,/^);/p' "rtl/$box.sv"; echo endmodule; } >"$out/${box}_ports.sv"
    box_files="$box_files $out/${box}_ports.sv"
    box_select="$box_select $unit/t:$box"
  done
  for reset in $resets; do
    reset_set="$reset_set -set-at 1 $reset 0"
  done

  local expose=""
  [ -n "$box_select" ] && expose="yosys expose -evert$box_select"

  cat >"$out/equiv.tcl" <<TCL
source tests/formal/clock_gate_model.tcl

foreach {form file} {baseline $out/${unit}_baseline.sv revised $revised} {
  yosys read_slang --top $unit ${SLANG_OPTIONS:-} rtl/clock_gate.sv $out/sg13g2_slgcp_1.sv $extra_files $box_files \$file
  yosys hierarchy -top $unit
  yosys proc
  $expose
  yosys opt_dff
  yosys opt_clean
  yosys delete -port $unit/scan_enable
  yosys cd $unit
  yosys connect -set scan_enable 1'b0
  set registers [model_clock_gates $out]
  yosys log "\$form: \$registers register cells behind clock gates"
  yosys cd ..
  yosys rename $unit \$form
  if {\$form eq "baseline"} { yosys design -stash baseline }
}
yosys design -copy-from baseline -as baseline baseline
yosys async2sync
yosys opt_clean
yosys design -save pair

if {${FROM_RESET_CYCLES:-6} > 0} {
  yosys equiv_make -make_assert baseline revised from_reset
  yosys hierarchy -top from_reset
  yosys sat -seq ${FROM_RESET_CYCLES:-6}$reset_set -set-init-zero -prove-asserts -verify from_reset
  yosys design -load pair
} else {
  yosys log "from-reset check not run"
}
yosys equiv_make baseline revised induction
yosys hierarchy -top induction
yosys equiv_simple -seq 4
yosys equiv_induct -seq 4
yosys equiv_status -assert induction
TCL

  if timeout 1200 yosys -q -l "$out/equiv.log" -c "$out/equiv.tcl" >/dev/null 2>&1; then
    grep -E "register cells behind clock gates|from-reset check|Of those cells" "$out/equiv.log" | sed 's/^ *//'
    if [ "${FROM_RESET_CYCLES:-6}" -gt 0 ]; then
      echo "EQUIV PASS: $revised equals $reference"
    else
      echo "EQUIV PASS (induction only, no bounded check from reset): $revised equals $reference"
    fi
  else
    grep -E "ERROR|FAIL|unproven|failed" "$out/equiv.log" | head -20 || true
    echo "EQUIV FAIL: see $out/equiv.log"
    return 1
  fi
}
