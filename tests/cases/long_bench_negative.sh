#!/bin/sh
# Bad on purpose: a run that the bench fails, a run past its time limit, a design.json that names a
# missing file, a simulator that prints nothing and one that does not exist. scripts/long_bench.py
# must fail each with its own message, and this script passes only when it does. The simulator
# command is the first argument, with {threads} where its thread count goes, and the second is the
# design.json whose bench has the runs named below:
#   sh tests/cases/long_bench_negative.sh "SIMULATOR ... {threads}" design.json
simulator=$1
design=${2:-design.json}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
macros=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

expect_failure() {
  what=$1
  pattern=$2
  shift 2
  output=$(python3 scripts/long_bench.py --cells "$cells" --macros "$macros" --threads 1 --out "$work/$(echo "$what" | tr " " _)" "$@" 2>&1)
  if [ $? -ne 0 ] && echo "$output" | grep -q -- "$pattern"; then
    echo "long_bench: fails $what"
  else
    echo "long_bench: did not fail $what: $output"; failed=1
  fi
}

if [ -z "$simulator" ] || [ ! -f "$design" ]; then
  echo "long_bench_negative: no simulator command given, or no design $design"; exit 1
fi

expect_failure "a failing run" "^FAIL (failing line: FAIL duplicates" \
  --design "$design" --simulator "$simulator" --run "+test=duplicates +watchdog_us=200"
expect_failure "a run past its time limit" "^FAIL (ran past 5 s)" \
  --design "$design" --simulator "$simulator" --timeout 5 --run "+test=epoch_alias +gap=2048"

sed 's#rtl/frcc.sv"#rtl/no_such_file.sv"#' "$design" > "$work/design.json"
expect_failure "a missing source" "missing .*rtl/no_such_file.sv" \
  --design "$work/design.json" --simulator "$simulator" --run "+test=duplicates"
expect_failure "a run with no verdict" "^FAIL (no output)" \
  --design "$design" --simulator "true {threads}" --run "+test=duplicates"
expect_failure "a missing simulator" "cannot run no_such_simulator" \
  --design "$design" --simulator "no_such_simulator {threads}" --run "+test=duplicates"
exit $failed
