#!/bin/bash
# The clock report's listed-miss check (scripts/clock_misses.py) on the hand-written cases of tests/cases/clock_misses:
# items.tsv is a report's item list at the slow corner with four failing items and one passing; pass_listed.tsv lists
# the four at their figures (one with the report's 0.1 ps rounding), and one more at another corner. The check must
# pass on that listing and fail on each of these:
#   fail_unlisted        a failing item left out of the listing
#   fail_listed_passes   a passing item listed as a miss
#   fail_worse           a listed figure better than the measured one
#   fail_other_side      a macro listed above its window that measures below it
#   fail_listed_within   a listed figure within the item's limits
#   fail_no_row          a listing that names no row of the pending list
#   fail_not_judged      a listed item that the report did not judge
#   fail_unparsed        a line that is not four tab-separated fields
#   fail_twice           an item listed twice at one corner
#   fail_other_corner    a failing item listed at another corner only
#   items_cut            an item list without its end line (with the good listing)
#   items_inconsistent   an item marked PASS outside its limits (with the good listing)
set -uo pipefail
cases=tests/cases/clock_misses
failures=0
run() {
  python3 scripts/clock_misses.py --items $cases/$1 --listing $cases/$2 --pending $cases/pending
}
if out=$(run items.tsv pass_listed.tsv); then
  echo "PASS  pass_listed: the check passes on the good listing"
else
  echo "FAIL  pass_listed: the check failed on the good listing:"; echo "$out"
  failures=$((failures + 1))
fi
# Each bad case must fail, and with the reason it was made for
expect_fail() {
  local name=$1 reason=$2; shift 2
  if out=$(run "$@"); then
    echo "FAIL  $name: the check passed on a bad input"
    failures=$((failures + 1))
  elif ! echo "$out" | grep -q -- "$reason"; then
    echo "FAIL  $name: the check failed, but not with '$reason':"; echo "$out"
    failures=$((failures + 1))
  else
    echo "PASS  $name: the check fails, as it must ($(echo "$out" | grep -m1 -- "$reason" | cut -c1-110))"
  fi
}
expect_fail fail_unlisted "u_c/u_mem/clk: fails at slow (7.10) and is not a listed miss" items.tsv fail_unlisted.tsv
expect_fail fail_listed_passes "u_b/u_mem/clk: passes at slow" items.tsv fail_listed_passes.tsv
expect_fail fail_worse "gate outputs: 207.34 at slow, worse than its listed miss at 150" items.tsv fail_worse.tsv
expect_fail fail_other_side "u_c/u_mem/clk: 7.10 at slow is below its limits (20 to 60), but its listed miss at 70 is above" \
  items.tsv fail_other_side.tsv
expect_fail fail_listed_within "u_c/u_mem/clk: its listed figure 30 lies within" items.tsv fail_listed_within.tsv
expect_fail fail_no_row "row 'port_register_skew', which signoff/pending does not hold" items.tsv fail_no_row.tsv
expect_fail fail_not_judged "u_d/u_mem/clk: listed as a miss at slow at 10 but not judged" items.tsv fail_not_judged.tsv
expect_fail fail_unparsed "line 5: not four tab-separated fields" items.tsv fail_unparsed.tsv
expect_fail fail_twice "'port-path registers' listed twice at slow" items.tsv fail_twice.tsv
expect_fail fail_other_corner "u_c/u_mem/clk: fails at slow (7.10) and is not a listed miss" items.tsv fail_other_corner.tsv
expect_fail items_cut "no end line" items_cut.tsv pass_listed.tsv
expect_fail items_inconsistent "verdict PASS does not follow" items_inconsistent.tsv pass_listed.tsv
if [ $failures -gt 0 ]; then
  echo "clock misses test: $failures cases wrong"
  exit 1
fi
echo "clock misses test: the good listing passes and every bad input fails"
