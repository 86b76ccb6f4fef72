#!/bin/sh
# Bad on purpose: the pin dma_in_valid is cut from a copy of the abstract, and the other views are linked
# unchanged. scripts/check_handoff.py must fail the folder this writes, since the LEF lacks a port:
#   sh tests/cases/handoff_lef_missing_pin.sh build/frcc/handoff build/frcc/handoff/cases/lef_missing_pin
#   python3 scripts/check_handoff.py --dir build/frcc/handoff/cases/lef_missing_pin --design frcc \
#     --corners ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95 --def build/frcc/layout/9_final.def \
#     --pins build/frcc/layout/pins.csv --cell-lefs $SC_LEF build/kit/sky130_sram_*.lef
set -e
mkdir -p "$2"
for view in "$1"/frcc.gds "$1"/frcc.v "$1"/frcc_*.sdc "$1"/frcc_*.spef "$1"/frcc_*.lib "$1"/pin_order.csv; do
  ln -sf "$(realpath "$view")" "$2"/
done
sed '/^  PIN dma_in_valid$/,/^  END dma_in_valid$/d' "$1"/frcc.lef > "$2"/frcc.lef
