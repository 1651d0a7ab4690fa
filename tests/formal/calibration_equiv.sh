#!/usr/bin/env bash
# The present RTL against its reference form, in which the element and correction_a registers load
# on their own conditions without a gate. The gates of the window sums and the update step are in
# both forms and modelled alike, so this proof does not cover them.
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/formal/gated_unit_equiv.bash

gated_unit_equiv calibration "${BASELINE:-tests/formal/reference/calibration.sv}" "rst_n" "sram_64x64" ""
