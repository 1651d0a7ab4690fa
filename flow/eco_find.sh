#!/bin/bash
# The ECO query: the edit list of one round from the routed database's own reports.
#   flow/eco_find.sh SOURCE_RESULTS QUERY_DIR LIST
# The database is extracted once for each corner. Every mode is timed at the slow and the fast corner,
# one session each (flow/eco_find.tcl), and flow/eco_list.tcl makes a first list from the findings;
# the sessions run again with that list applied, and the misses left add to the list. A third pass
# times the final list as the forecast of the round. A session of the functional mode at the typical
# corner reads slew alone, since sign-off checks slew at that corner too. Environment: NUM_CORES
# sessions at a time, HOLD_MARGIN, SETUP_MARGIN, SLEW_MARGIN, TIE_FANOUT, TIE_SPAN, TIE_REACH,
# FLOW_HOME, PDK_ROOT.
set -euo pipefail
source=$1
query=$2
list=$3
root=$(cd "$(dirname "$0")/.." && pwd)
platform=$FLOW_HOME/platforms/ihp-sg13g2
export HOLD_MARGIN SETUP_MARGIN SLEW_MARGIN TIE_FANOUT TIE_SPAN TIE_REACH FLOW_HOME PDK_ROOT

# The cells that the flow may not use, which no resize may take: the design's list and the
# platform's additions, as ORFS joins them.
DONT_USE_CELLS=$(awk '/^export DONT_USE_CELLS/ { take = 1; sub(/^export DONT_USE_CELLS *\+?= */, "") }
  take { line = $0; sub(/\\$/, "", line); printf "%s ", line; if ($0 !~ /\\$/) take = 0 }' \
  "$root/flow/config.mk" "$platform/config.mk")
if [ -z "${DONT_USE_CELLS// /}" ]; then
  echo "eco_find: FAIL no DONT_USE_CELLS in flow/config.mk or $platform/config.mk"
  exit 1
fi
export DONT_USE_CELLS
export ODB=$source/6_final.odb SOURCE=$source/6_final.odb
modes="func mbist shift capture"
corners="slow fast"

rm -rf "$query"
mkdir -p "$query"

# Sign-off's paths at the slow corner read about 12% more capacitance than the flow's extraction,
# at the same resistance (on base_eco, a scan head's hold path and its clock tree to 7 ps); the fast
# corner takes 12% less. The typical corner takes the extraction as it is: with these factors the
# slews of the twelve pins over their limit on the whole run of commit 8487d8d came out as sign-off
# read them, at each of the three corners, to 1 ps.
for corner in $corners typ; do
  case $corner in
    slow) factor=1.12 lib=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib ;;
    fast) factor=0.88 lib=$platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib ;;
    typ) factor=1.0 lib=$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib ;;
  esac
  echo "read_liberty $lib
read_db $ODB
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
write_spef $query/$corner.spef" | openroad -no_init -no_splash -threads 1 -exit >"$query/extract_$corner.log" 2>&1 &
done
status=0
for job in $(jobs -p); do
  wait "$job" || status=1
done
if [ $status != 0 ]; then
  tail -5 "$query"/extract_*.log
  echo "eco_find: FAIL extraction"
  exit 1
fi

# one pass of every mode and corner, NUM_CORES sessions at a time
run_pass() {
  local pass=$1 edits=$2
  mkdir -p "$query/$pass"
  {
    for mode in $modes; do
      for corner in $corners; do
        echo "$mode $corner"
      done
    done
    echo "func typ"
  } | xargs -P "${NUM_CORES:-4}" -L 1 bash -c '
    mode=$0 corner=$1
    CORNER=$corner MODE=$mode SPEF='"$query"'/$corner.spef FINDINGS='"$query/$pass"'/${mode}_$corner.txt \
      EDITS='"$edits"' openroad -no_init -no_splash -threads 1 -exit '"$root"'/flow/eco_find.tcl \
      >'"$query/$pass"'/${mode}_$corner.log 2>&1 \
      || { tail -5 '"$query/$pass"'/${mode}_$corner.log; echo "eco_find: FAIL $mode $corner"; exit 255; }
    grep "^eco_find:" '"$query/$pass"'/${mode}_$corner.log'
}

run_pass found ""
tclsh "$root/flow/eco_list.tcl" "$query/found" >"$query/list_first.tcl"
if grep -q '^eco::' "$query/list_first.tcl"; then
  run_pass checked "$query/list_first.tcl"
  tclsh "$root/flow/eco_list.tcl" "$query/found" "$query/checked" >"$query/list.tcl"
  run_pass forecast "$query/list.tcl"
  {
    echo
    echo "# forecast with the edits, worst hold and setup slack (ns), and as routed"
    for mode in $modes; do
      for corner in $corners; do
        awk -v session="$mode $corner" '$1 == "worst" { figures[FILENAME] = $2 " " $3 }
          END { split(figures[ARGV[1]], after, " "); split(figures[ARGV[2]], before, " ")
                print "# " session ": hold " after[1] ", setup " after[2] " (as routed " before[1] ", " before[2] ")" }' \
          "$query/forecast/${mode}_$corner.txt" "$query/found/${mode}_$corner.txt"
      done
    done
  } >>"$query/list.tcl"
else
  cp "$query/list_first.tcl" "$query/list.tcl"
fi
# tie cells that one tie cell can drive, joined (flow/eco_ties.tcl); they change no timed path
ODB=$source/6_final.odb EDITS="$query/ties.tcl" openroad -no_init -no_splash -threads 1 -exit \
  "$root/flow/eco_ties.tcl" >"$query/ties.log" 2>&1 || { tail -5 "$query/ties.log"; echo "eco_find: FAIL ties"; exit 1; }
grep "^eco_ties:" "$query/ties.log"
{ echo; cat "$query/ties.tcl"; } >>"$query/list.tcl"
cp "$query/list.tcl" "$list"
echo "eco_find: $(grep -c '^eco::' "$list" || true) edits in $list"
