#!/usr/bin/env bash
# The present RTL against its reference form, which has no clock gate, with the chip's two taps. The
# check from reset runs for 4 cycles, the depth of the induction that follows, because at 5 cycles it
# does not finish within 5 minutes on the multipliers (at 6, not within 20).
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/formal/gated_unit_equiv.bash

SLANG_OPTIONS=${SLANG_OPTIONS:--G TAPS=2} FROM_RESET_CYCLES=${FROM_RESET_CYCLES:-4} gated_unit_equiv correction_lane "${BASELINE:-tests/formal/reference/correction_lane.sv}" "rst_n" "" ""
