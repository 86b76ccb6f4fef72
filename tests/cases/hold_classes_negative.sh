#!/bin/sh
# Bad on purpose: the timer's tables of one corner, written by hand, in which the receiver's hold at
# dma_out_data[5] is missed by 0.012 ns on the routed layout. scripts/hold_classes.py must fail the register to
# output port class on them, and this script passes only when it does.
output=$(make --no-print-directory check-hold-classes HOLD_CLASSES_TABLES=tests/cases/hold_classes_negative \
  CORNERS=tt_025C_1v80 CHECKS_DIR=build/checks/cases 2>&1)
status=$?
echo "$output"
if [ $status -ne 0 ] && echo "$output" | grep -q "^FAIL  register to output port at tt_025C_1v80 in func"; then
  echo "hold_classes_negative: the check fails as it must"
  exit 0
fi
echo "hold_classes_negative: the check did not fail on the missed output hold"
exit 1
