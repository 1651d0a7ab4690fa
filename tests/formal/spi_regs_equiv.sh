#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."
source tests/formal/gated_unit_equiv.bash

# The firing and table-reset mends changed this unit's function after its clock gates were proved,
# so the proof is of the revision that it was written for, REVISED_COMMIT. The mended revision's
# gates are simulated by the bench and not proved.
export REVISED_COMMIT=${REVISED_COMMIT-bbe18dd}

gated_unit_equiv spi_regs "${BASELINE:-41f17ee}" "rst_n" "" "rtl/synchronizer.sv"
