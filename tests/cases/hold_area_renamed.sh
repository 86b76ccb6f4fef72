#!/bin/sh
# Bad on purpose: the placement repair's buffers and inverters (rebuffer*) are renamed as hold repair cells,
# 9.6 % of the standard-cell area of the placed design. scripts/hold_area.py must fail the DEF this writes:
#   sh tests/cases/hold_area_renamed.sh build/frcc/layout/5_placed.def build/checks/cases/hold_area_renamed.def
set -e
sed -E 's/(^|[ (])rebuffer([0-9])/\1hold\2/g' "$1" > "$2"
