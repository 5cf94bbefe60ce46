#!/bin/bash
# Each of the project's own layout checks must fail on a bad input
set -uo pipefail
build=build/flow
work=$build/selftest
mkdir -p $work
failures=0
# The reset check's listed misses, from RESET_LISTED_MISSES in flow/flow.mk, which make selftest passes
listed_misses=${RESET_LISTED_MISSES?RESET_LISTED_MISSES is not set: run make selftest}

expect_fail() {
  local name=$1; shift
  if "$@" > $work/$name.log 2>&1; then
    echo "FAIL  $name: the check passed on a bad input (log $work/$name.log)"
    failures=$((failures + 1))
  else
    echo "PASS  $name: the check failed on a bad input, as it must ($(grep -m1 -E '^FAIL|Error|error' $work/$name.log | cut -c1-120))"
  fi
}

# Floorplan check: a macro turned by 90 degrees (unlocked to turn it, locked again)
rm -f $work/bad_floorplan.odb
cat > $work/bad_floorplan.tcl <<TCL
read_db $build/3_4_scan.odb
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    \$inst setPlacementStatus PLACED
    \$inst setOrient R90
    \$inst setPlacementStatus LOCKED
    break
  }
}
write_db $work/bad_floorplan.odb
TCL
openroad -no_init -exit $work/bad_floorplan.tcl > $work/bad_floorplan_make.log 2>&1
if [ ! -f $work/bad_floorplan.odb ]; then
  echo "FAIL  floorplan: the bad database was not made (log $work/bad_floorplan_make.log)"
  failures=$((failures + 1))
else
  expect_fail floorplan env CHECK_ODB=$work/bad_floorplan.odb openroad -no_init -exit scripts/check_floorplan.tcl
fi

# Layer check: the final DEF with one signal wire moved from M7 to M8
awk 'BEGIN{n=0} /^NETS /{f=1} f && n==0 && / M7 \(/ {sub(/ M7 \(/," M8 ("); n=1} {print}' \
  $build/results/asap7/moissanite_hpd/base/6_final.def > $work/bad_m8.def
expect_fail layers env CHECK_DEF=$work/bad_m8.def CHECK_ODB=$build/6_final.odb CHECK_STAGE=final \
  openroad -no_init -exit scripts/check_floorplan.tcl

# Scan check: the final netlist with one chain cut, its first scan input tied low
netlist=$build/scan_check_final/netlist.v
if [ ! -f $netlist ]; then
  echo "FAIL  scan: no final netlist at $netlist (run make check-scan-final first)"
  failures=$((failures + 1))
else
  python3 - $netlist $work/cut_chain.v <<'PY'
import re, sys
text = open(sys.argv[1]).read()
cut, count = re.subn(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", ".SI(1'b0)", text, count=1)
assert count == 1
open(sys.argv[2], "w").write(cut)
PY
  expect_fail scan python3 scripts/check_scan.py --netlist $work/cut_chain.v --work $work/scan
fi

# Reset check, with the listed misses: the register that drives m_lat_last loses its data input, so the
# failure must come from the cut (m_lat_valid leaves through a gate, so it has no register to cut)
expect_fail reset python3 scripts/check_reset_x.py --netlist ${netlist} --work $work/reset --break m_lat_last \
  $listed_misses
# Reset check: a listed miss that is not unknown must fail too
expect_fail reset_listed python3 scripts/check_reset_x.py --netlist ${netlist} --work $work/reset_listed \
  $listed_misses --listed-miss stat_busy

# Clock report: the scan-inserted database, which has no tree
expect_fail clock env CLOCK_ODB=$build/3_4_scan.odb CLOCK_PARASITICS=placement CLOCK_REPORT=$work/clock.txt \
  openroad -no_init -exit scripts/clock_report.tcl

# Clock report's listed misses, on the item list of the final layout at SS that make clock-reports wrote: the
# listing with its first miss at SS left out, with the gate outputs' listed spread lowered to 21 ps, and with a
# passing item listed as a miss must each fail; the listing itself must pass on it, or the three show nothing
items=$build/reports/clock_slow.items.tsv
if [ ! -f $items ]; then
  echo "FAIL  clock listing: no item list at $items (run make clock-reports first)"
  failures=$((failures + 1))
elif ! python3 scripts/clock_misses.py --items $items > $work/clock_listing_good.log 2>&1; then
  echo "FAIL  clock listing: flow/clock_misses.tsv does not pass on $items (log $work/clock_listing_good.log)"
  failures=$((failures + 1))
else
  awk -F'\t' 'BEGIN{OFS=FS} $1=="slow" && !done {done=1; next} {print}' flow/clock_misses.tsv > $work/misses_left_out.tsv
  awk -F'\t' 'BEGIN{OFS=FS} $1=="slow" && $2=="clk_core gate outputs" {$3="21.0"} {print}' flow/clock_misses.tsv \
    > $work/misses_lowered.tsv
  { cat flow/clock_misses.tsv
    awk -F'\t' 'BEGIN{OFS=FS} $1=="item" && $2=="PASS" && $4!="-" {print "slow", $3, $6 + 1, "clock_gate_outputs"; exit}' $items
  } > $work/misses_passing.tsv
  for listing in left_out lowered passing; do
    if cmp -s flow/clock_misses.tsv $work/misses_$listing.tsv; then
      echo "FAIL  clock listing $listing: the bad listing could not be made from flow/clock_misses.tsv"
      failures=$((failures + 1))
    else
      expect_fail clock_listing_$listing python3 scripts/clock_misses.py --items $items --listing $work/misses_$listing.tsv
    fi
  done
fi

# Power sources: a database without the power grid
expect_fail sources env SOURCES_ODB=$build/2_4_tapcell.odb SOURCES_OUT=$work/sources.toml \
  openroad -no_init -exit scripts/power_sources.tcl

if [ $failures -gt 0 ]; then
  echo "selftest: $failures checks passed a bad input"
  exit 1
fi
echo "selftest: every check failed on its bad input"
