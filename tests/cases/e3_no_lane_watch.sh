#!/bin/sh
# Bad on purpose: the age sweep without its watch of the write lane (e3_no_lane_watch.patch on a copy
# of the RTL). The duplicates run must pass on the RTL and fail on the bad copy in section
# host_write_in_sweep, where the sweep writes back the value from before the host's write, and this
# script passes only when both hold. The simulator command is the only argument, with {threads}
# where its thread count goes:
#   sh tests/cases/e3_no_lane_watch.sh "SIMULATOR ... {threads}"
simulator=$1
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if [ -z "$simulator" ]; then
  echo "e3_no_lane_watch: no simulator command given"; exit 1
fi

run_duplicates() {
  python3 scripts/long_bench.py --design "$2" --simulator "$simulator" --threads 1 \
    --cells "$cells" --macros "$macros" --out "$work/$1" --run "+test=duplicates" 2>&1
}

output=$(run_duplicates fixed design.json)
if echo "$output" | grep -q "^PASS +test=duplicates"; then
  echo "e3_no_lane_watch: passes the RTL: $(echo "$output" | head -n 1 | sed "s/, log .*//")"
else
  echo "e3_no_lane_watch: the RTL does not pass: $output"; exit 1
fi

if ! python3 scripts/patched_copy.py --patches tests/cases/e3_no_lane_watch.patch --out "$work/src" \
  --design "$work/design.json" > "$work/patch.log" 2>&1; then
  echo "e3_no_lane_watch: the patch does not apply: $(tail -n 1 "$work/patch.log")"; exit 1
fi
output=$(run_duplicates bad "$work/design.json")
if echo "$output" | grep -q "^FAIL (failing line: FAIL duplicates host_write_in_sweep: .* its value before the host wrote"; then
  offsets=$(sed -n 's/^FAIL duplicates host_write_in_sweep: .* its value before the host wrote .* at offset \(-*[0-9]*\) .*/\1/p' \
    "$work/bad/test=duplicates.log" | tr '\n' ' ')
  echo "e3_no_lane_watch: fails the bad copy at offsets ${offsets% }: $(grep -m 1 "^FAIL duplicates host_write_in_sweep" "$work/bad/test=duplicates.log")"
else
  echo "e3_no_lane_watch: did not fail the bad copy: $output"; exit 1
fi
