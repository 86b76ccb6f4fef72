#!/bin/sh
# Bad on purpose: three one-line faults, each on its own copy of the RTL, that the bench's runs passed
# before the sections read_ahead (receive run) and wakeup_in_ready (startup run) were written:
#   read_ahead_limit.patch    the read-ahead's word limit shifted left, so the word past the window's
#                             end is answered OKAY
#   read_ahead_write.patch    a host write to the word held read ahead is dropped
#   wakeup_state_width.patch  the decoder's WAKE_HIGH code one bit wide, so no wakeup symbol is seen
# The receive and startup runs must pass on the RTL, and each bad copy must fail its run in the
# section named, with the failing line given below; this script passes only when all of that holds.
# The simulator command is the only argument, with {threads} where its thread count goes:
#   sh tests/cases/read_ahead_wakeup_faults.sh "SIMULATOR ... {threads}"
simulator=$1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ -z "$simulator" ]; then
  echo "read_ahead_wakeup_faults: no simulator command given"; exit 1
fi

run_bench() {
  python3 scripts/long_bench.py --design "$2" --simulator "$simulator" --threads 1 \
    --cells "$cells" --macros "$macros" --out "$work/$1" --run "$3" 2>&1
}

output=$(run_bench fixed design.json "+test=receive")
if echo "$output" | grep -q "^PASS +test=receive"; then
  echo "read_ahead_wakeup_faults: receive passes the RTL"
else
  echo "read_ahead_wakeup_faults: receive does not pass the RTL: $output"; exit 1
fi
output=$(run_bench fixed design.json "+test=startup")
if echo "$output" | grep -q "^PASS +test=startup"; then
  echo "read_ahead_wakeup_faults: startup passes the RTL"
else
  echo "read_ahead_wakeup_faults: startup does not pass the RTL: $output"; exit 1
fi

# name, run, failing line (a grep pattern)
bad_copy() {
  name=$1
  run=$2
  pattern=$3
  if ! python3 scripts/patched_copy.py --patches "tests/cases/$name.patch" --out "$work/src_$name" \
    --design "$work/$name.json" > "$work/$name.patch.log" 2>&1; then
    echo "read_ahead_wakeup_faults: $name.patch does not apply: $(tail -n 1 "$work/$name.patch.log")"; exit 1
  fi
  output=$(run_bench "bad_$name" "$work/$name.json" "+test=$run")
  if echo "$output" | grep -q "^FAIL (failing line: $pattern"; then
    echo "read_ahead_wakeup_faults: $name fails $run: $(grep -c "^FAIL $run " "$work/bad_$name/test=$run.log") failing lines, first: $(grep -m 1 "^FAIL $run " "$work/bad_$name/test=$run.log")"
  else
    echo "read_ahead_wakeup_faults: $name did not fail $run as expected: $output"; exit 1
  fi
}

bad_copy read_ahead_limit receive "FAIL receive read_ahead: [0-9]* read of 080c answered OKAY, expected ERROR"
bad_copy read_ahead_write receive "FAIL receive read_ahead: [0-9]* read of 015c gave 00000000, expected 5a5a0f0f"
bad_copy wakeup_state_width startup "FAIL startup wakeup_in_ready: [0-9]* wakeup received after a wakeup symbol in ready is 0, expected 1"
