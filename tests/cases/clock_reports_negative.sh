#!/bin/sh
# Bad on purpose: a candidate tree without its DEF, a clock budget without one of its stages, and a DEF
# with a cell that no LEF describes. flow/tree_choice.py, scripts/clock_budget.py and scripts/cell_area.py
# must each stop with its own message, and this script passes only when all three do.
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failed=0

mkdir -p "$work/trees/40_200_0.20"
output=$(python3 flow/tree_choice.py --trees "$work/trees" --candidates 40:200:0.20 --lef none --slow-lib none \
  --typical-lib none --macro-libs none --sdc none --rc none --aims clk_sys 3.35 --slew-limit 0.135 \
  --skew-limit 0.55 --sta openroad --out "$work/choice.csv" 2>&1)
if [ $? -ne 0 ] && echo "$output" | grep -q "^tree_choice: missing .*6_clock_tree.def"; then
  echo "tree_choice: stops on a candidate without its DEF"
else
  echo "tree_choice: did not stop on a candidate without its DEF: $output"; failed=1
fi

grep -v "^clk_smp,leaf wire," doc/clock_budget.csv > "$work/budget.csv"
output=$(python3 scripts/clock_budget.py --def none --sdc none --lef none --lib none --rc none \
  --budget "$work/budget.csv" --arrivals none --sta openroad --out "$work/budget" 2>&1)
if [ $? -ne 0 ] && echo "$output" | grep -q "no budget for clk_smp leaf wire"; then
  echo "clock_budget: stops on a budget without a stage"
else
  echo "clock_budget: did not stop on a budget without a stage: $output"; failed=1
fi

printf 'COMPONENTS 1 ;\n- u1 sky130_fd_sc_hd__no_such_cell + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n' > "$work/bad.def"
output=$(python3 scripts/cell_area.py --lef "$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef" \
  --def "bad=$work/bad.def" 2>&1)
if [ $? -ne 0 ] && echo "$output" | grep -q "no size for sky130_fd_sc_hd__no_such_cell"; then
  echo "cell_area: stops on a cell without a size"
else
  echo "cell_area: did not stop on a cell without a size: $output"; failed=1
fi
exit $failed
