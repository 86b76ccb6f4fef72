#!/bin/sh
# Runs scripts/check_handoff.py on the small hand-off set in handoff_small, which must pass, and on each bad
# case, which must fail with the line in its own expected file. A case folder holds the views it replaces and
# may list views to delete in remove. Run from the top of the repository:
#   sh tests/cases/handoff_cases.sh [work folder]
cases=tests/cases
work=${1:-$(mktemp -d)}
mkdir -p "$work"
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
status=0

check() {
  python3 scripts/check_handoff.py --dir "$1" --design frcc --corners $corners --def "$1/layout/9_final.def" \
    --pins "$1/layout/pins.csv" --cell-lefs "$1/cells.lef"
}

echo "== handoff_small"
if ! check $cases/handoff_small; then
  echo "handoff_small: the check fails the good set"
  status=1
fi

for case in $cases/handoff_*/; do
  name=$(basename "$case")
  [ "$name" = handoff_small ] && continue
  rm -rf "$work/$name"
  cp -r $cases/handoff_small "$work/$name"
  cp -r "$case". "$work/$name"
  if [ -f "$case/remove" ]; then
    (cd "$work/$name" && rm -f $(cat remove))
  fi
  echo "== $name"
  output=$(check "$work/$name" 2>&1)
  result=$?
  echo "$output"
  if [ $result -eq 0 ] || ! echo "$output" | grep -qF -- "$(cat "$case/expected")"; then
    echo "$name: the check did not fail with: $(cat "$case/expected")"
    status=1
  fi
done
exit $status
