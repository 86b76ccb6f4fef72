#!/bin/sh
# Bad on purpose: the age sweep without its watch of the write lane (e3_no_lane_watch.patch on the
# patched copy). The duplicates run must pass on the patched copy and fail on the bad one in section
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
  python3 scripts/long_bench.py --design "$work/design.json" --simulator "$simulator" --threads 1 \
    --cells "$cells" --macros "$macros" --out "$work/$1" --run "+test=duplicates" 2>&1
}

if ! python3 scripts/eco_source.py --patches eco/*.patch --out "$work/src" --design "$work/design.json" > "$work/source.log" 2>&1; then
  echo "e3_no_lane_watch: no patched copy: $(tail -n 1 "$work/source.log")"; exit 1
fi
output=$(run_duplicates fixed)
if echo "$output" | grep -q "^PASS +test=duplicates"; then
  echo "e3_no_lane_watch: passes the patched copy: $(echo "$output" | head -n 1 | sed "s/, log .*//")"
else
  echo "e3_no_lane_watch: the patched copy does not pass: $output"; exit 1
fi

if ! patch -p1 --fuzz=0 --no-backup-if-mismatch -d "$work/src" -i "$PWD/tests/cases/e3_no_lane_watch.patch" > "$work/patch.log" 2>&1; then
  echo "e3_no_lane_watch: the patch does not apply: $(cat "$work/patch.log")"; exit 1
fi
output=$(run_duplicates bad)
if echo "$output" | grep -q "^FAIL (failing line: FAIL duplicates host_write_in_sweep: .* its value before the host wrote"; then
  offsets=$(sed -n 's/^FAIL duplicates host_write_in_sweep: .* its value before the host wrote .* at offset \(-*[0-9]*\) .*/\1/p' \
    "$work/bad/test=duplicates.log" | tr '\n' ' ')
  echo "e3_no_lane_watch: fails the bad copy at offsets ${offsets% }: $(grep -m 1 "^FAIL duplicates host_write_in_sweep" "$work/bad/test=duplicates.log")"
else
  echo "e3_no_lane_watch: did not fail the bad copy: $output"; exit 1
fi
