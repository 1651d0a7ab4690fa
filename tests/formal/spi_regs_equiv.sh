#!/usr/bin/env bash
# The present RTL against its reference form, in which the held command and write words load on
# their toggle's change without a gate. The gates of the read data, the calibration registers and the
# counters are in both forms and modelled alike, so this proof does not cover them.
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/formal/gated_unit_equiv.bash

gated_unit_equiv spi_regs "${BASELINE:-tests/formal/reference/spi_regs.sv}" "rst_n" "" "rtl/synchronizer.sv"
