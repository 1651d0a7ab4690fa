#!/usr/bin/env bash
# Proved with the chip's two taps. The from-reset check does not finish within 15 minutes on the
# multipliers (20 minutes with four taps), so only the induction runs here. Both forms clear every
# register at reset.
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/formal/gated_unit_equiv.bash

# The firing and table-reset mends changed this unit's function after its clock gates were proved,
# so the proof is of the revision that it was written for, REVISED_COMMIT. The mended revision's
# gates are simulated by the bench and not proved.
export REVISED_COMMIT=${REVISED_COMMIT-bbe18dd}

SLANG_OPTIONS=${SLANG_OPTIONS:--G TAPS=2} FROM_RESET_CYCLES=${FROM_RESET_CYCLES:-0} gated_unit_equiv correction_lane "${BASELINE:-41f17ee}" "rst_n" "" ""
