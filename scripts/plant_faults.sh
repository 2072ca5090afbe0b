#!/bin/bash
# Own checks on copies of a finished build with one planted defect each
#
# Usage: scripts/plant_faults.sh GOOD_BUILD_DIR FAULT_DIR [CHECK ...]

set -u -o pipefail

if [[ $# -lt 2 ]]; then
  echo "usage: $0 GOOD_BUILD_DIR FAULT_DIR [CHECK ...]" >&2
  exit 2
fi
repo=$(cd "$(dirname "$0")/.." && pwd)
good=$(realpath -m "$1")
faults=$(realpath -m "$2")
shift 2
all_checks="check-trunk check-reserved check-skew check-slvt check-floorplan check-floorplan-final check-reset check-scan check-idle-power check-views"
checks=${*:-$all_checks}
threads=${THREADS:-4}
design=nesol_mce
started=$(date +%s)

# The copies are deleted before each run, so the good build folder must
# not lie among them.
case "$good/" in
  "$faults/"*) echo "FAIL check_faults: $good lies inside $faults" >&2; exit 2 ;;
esac
mkdir -p "$faults"

# Each make below gets every input on its command line. Under make the
# Makefile's variables arrive exported, and a ?= default would take them.
unset MAKEFLAGS MFLAGS MAKELEVEL SCAN_CUT_CHAIN SCAN_WORK_DIR RESET_WORK_DIR RESET_CORE_EDGES RESET_CONFIG_EDGES

# Copy of good files into a folder: a hard link where the file system
# allows it, else a copy. Planted files are always written new.
link() {
  local folder=$1
  shift
  mkdir -p "$folder"
  local file
  for file in "$@"; do
    [[ -f $file ]] || { echo "missing $file"; return 1; }
    ln -f "$file" "$folder/" 2>/dev/null || cp -f "$file" "$folder/" || return 1
  done
}

views() {
  link "$1/views" "$good"/views/*
}

# One run of a check. The verdict line is looked for in the make output
# and in the check's log, since some targets print only the log's tail.
# Usage: run_check REPORT LABEL EXPECT PATTERN LOG MAKE_ARGUMENTS...
# EXPECT is pass or fail, LOG may be empty. Sets $verdict to the line that
# matched, or empty.
run_check() {
  local report=$1 label=$2 expect=$3 pattern=$4 log=$5
  shift 5
  local output=${report%.report}_$label.out
  local begin=$(date +%s)
  # The OpenROAD targets write their log into the build's log folder and
  # expect it to be there already.
  if [[ -n $log ]]; then
    mkdir -p "$(dirname "$log")"
    rm -f "$log"
  fi
  (cd "$repo" && make "$@") > "$output" 2>&1
  local status=$?
  local seconds=$(($(date +%s) - begin))
  local sources=("$output")
  [[ -n $log && -f $log ]] && sources+=("$log")
  verdict=$(cat "${sources[@]}" | grep -m 1 -E "$pattern")
  local shown=$verdict
  if [[ -z $shown ]]; then
    shown=$(cat "${sources[@]}" | grep -E "^(PASS|FAIL|RESULT FAIL) " | tail -1)
    shown="no line matching '$pattern'${shown:+; last verdict: $shown}"
  fi
  {
    echo "  $label copy: make $*"
    echo "    exit $status after $seconds s: $shown"
  } >> "$report"
  if [[ -n $verdict && ( ($expect == pass && $status -eq 0) || ($expect == fail && $status -ne 0) ) ]]; then
    return 0
  fi
  verdict=""
  return 1
}

# Result of one check, from its good and planted runs
judge() {
  local report=$1 result=$2
  echo "  $result" >> "$report"
  [[ $result == caught* ]]
}

# Database defects
database_check() {
  local target=$1 defect=$2 variable=$3 script_name=$4 pass=$5 fail=$6
  local report=$faults/$target.report
  local copy=$faults/$target
  rm -rf "$copy"
  echo "$target" > "$report"
  mkdir -p "$copy/good/final" "$copy/planted/final"
  local files=("$good/final/$design.odb")
  if [[ $target == check-skew ]]; then
    files+=("$good/final/$design.slow.spef" "$good/final/$design.fast.spef")
  fi
  if ! link "$copy/good/final" "${files[@]}" >> "$report" || ! views "$copy/good" >> "$report" \
     || ! link "$copy/planted/final" "${files[@]:1}" >> "$report" || ! views "$copy/planted" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no copy of the inputs"
    return
  fi
  if ! (cd "$repo" && make run-tcl TCL=scripts/plant_database.tcl BUILD_DIR="$copy/planted" THREADS=$threads_here \
        PLANT_DEFECT=$defect PLANT_INPUT="$good/final/$design.odb" PLANT_OUTPUT="$copy/planted/final/$design.odb") \
        > "$copy/plant.log" 2>&1; then
    judge "$report" "NOT SEEN TO FAIL: the defect could not be planted, see $copy/plant.log"
    return
  fi
  grep -m 1 "^PLANTED" "$copy/plant.log" | sed 's/^PLANTED /  planted: /' >> "$report"
  local extra=()
  [[ $target == check-skew ]] && extra=(SKEW_SPEF_DIR="$copy/good/final")
  run_check "$report" good pass "$pass" "$copy/good/logs/$script_name.log" $target BUILD_DIR="$copy/good" \
    $variable="$copy/good/final/$design.odb" "${extra[@]}" THREADS=$threads_here
  local good_status=$?
  [[ $target == check-skew ]] && extra=(SKEW_SPEF_DIR="$copy/planted/final")
  if ! run_check "$report" planted fail "$fail" "$copy/planted/logs/$script_name.log" $target BUILD_DIR="$copy/planted" \
       $variable="$copy/planted/final/$design.odb" "${extra[@]}" THREADS=$threads_here; then
    judge "$report" "NOT SEEN TO FAIL on the planted copy"
  elif [[ $good_status -eq 0 ]]; then
    judge "$report" "caught: passes on the good copy, fails on the planted one"
  else
    local good_figure=$(grep -m 1 -oE "$fail" "$copy/good/logs/$script_name.log" | grep -oE '[0-9]+\.[0-9]+' | head -1)
    local planted_figure=$(echo "$verdict" | grep -oE '[0-9]+\.[0-9]+' | head -1)
    if [[ -n $good_figure && -n $planted_figure ]] && awk "BEGIN { exit !($planted_figure > $good_figure) }"; then
      judge "$report" "caught, but the good copy fails too ($good_figure): the defect took the figure to $planted_figure"
    else
      judge "$report" "NOT SHOWN: the good copy does not pass and the planted copy is no worse"
    fi
  fi
}

trunk() {
  database_check check-trunk trunk TRUNK_ODB check_trunk \
    '^PASS trunk_layers: ' '^FAIL trunk_layers: [0-9.]+% of'
}

reserved() {
  database_check check-reserved reserved RESERVED_ODB check_reserved \
    '^PASS reserved_tracks: ' '^FAIL reserved_tracks: [0-9]+ shapes on'
}

skew() {
  database_check check-skew skew SKEW_ODB check_skew \
    '^PASS clock_skew: ' '^FAIL clock_skew: [0-9.]+ ps \(limit'
}

# Floorplan check on the placed database
floorplan() {
  local report=$faults/check-floorplan.report
  local copy=$faults/check-floorplan
  rm -rf "$copy"
  echo "check-floorplan" > "$report"
  local label
  for label in good planted; do
    if ! link "$copy/$label" "$good/2_floorplan.odb" >> "$report" || ! link "$copy/$label/scan" "$good/scan/chains.txt" >> "$report" \
       || ! views "$copy/$label" >> "$report"; then
      judge "$report" "NOT SEEN TO FAIL: the good build has no copy of the inputs"
      return
    fi
  done
  if ! link "$copy/good" "$good/4_place.odb" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no placed database"
    return
  fi
  if ! (cd "$repo" && make run-tcl TCL=scripts/plant_database.tcl BUILD_DIR="$copy/planted" THREADS=$threads_here \
        PLANT_DEFECT=floorplan PLANT_INPUT="$good/4_place.odb" PLANT_OUTPUT="$copy/planted/4_place.odb") \
        > "$copy/plant.log" 2>&1; then
    judge "$report" "NOT SEEN TO FAIL: the defect could not be planted, see $copy/plant.log"
    return
  fi
  grep -m 1 "^PLANTED" "$copy/plant.log" | sed 's/^PLANTED /  planted: /' >> "$report"

  # The checkpoints are taken as they are (-o), so that make never tries to
  # rebuild them in the copy.
  local status=0
  for label in good planted; do
    local expect=$([[ $label == good ]] && echo pass || echo fail)
    local pattern=$([[ $label == good ]] && echo '^check_floorplan: every check passed' || echo '^FAIL sram_block: ')
    run_check "$report" $label $expect "$pattern" "$copy/$label/logs/check_floorplan.log" check-floorplan \
      BUILD_DIR="$copy/$label" CHECK_ODB="$copy/$label/4_place.odb" THREADS=$threads_here \
      -o "$copy/$label/4_place.odb" -o "$copy/$label/2_floorplan.odb" || status=1
  done
  if [[ $status -eq 0 ]]; then
    judge "$report" "caught: passes on the good copy, fails on the planted one"
  else
    judge "$report" "NOT SEEN TO FAIL, or the good copy does not pass"
  fi
}

# Floorplan check on the final database. FAULT_FLOORPLAN_DEFECT picks the
# item: padding (a padded cell abuts its neighbour) or keep-out (a buffer
# in an SRAM's halo).
floorplan_final() {
  local defect=${FAULT_FLOORPLAN_DEFECT:-padding}
  local report=$faults/check-floorplan-final.report
  local copy=$faults/check-floorplan-final
  rm -rf "$copy"
  echo "check-floorplan-final ($defect)" > "$report"
  local fail
  case $defect in
    padding) fail='^FAIL padding: ' ;;
    keep-out) fail='^FAIL keep_out_cells: ' ;;
    *) judge "$report" "NOT SEEN TO FAIL: no floorplan defect $defect"; return ;;
  esac
  local label
  for label in good planted; do
    if ! link "$copy/$label" "$good/2_floorplan.odb" >> "$report" || ! link "$copy/$label/scan" "$good/scan/chains.txt" >> "$report" \
       || ! views "$copy/$label" >> "$report"; then
      judge "$report" "NOT SEEN TO FAIL: the good build has no copy of the inputs"
      return
    fi
  done
  if ! link "$copy/good/final" "$good/final/$design.odb" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no final database"
    return
  fi
  mkdir -p "$copy/planted/final"
  if ! (cd "$repo" && make run-tcl TCL=scripts/plant_database.tcl BUILD_DIR="$copy/planted" THREADS=$threads_here \
        PLANT_DEFECT=$defect PLANT_INPUT="$good/final/$design.odb" PLANT_OUTPUT="$copy/planted/final/$design.odb") \
        > "$copy/plant.log" 2>&1; then
    judge "$report" "NOT SEEN TO FAIL: the defect could not be planted, see $copy/plant.log"
    return
  fi
  grep -m 1 "^PLANTED" "$copy/plant.log" | sed 's/^PLANTED /  planted: /' >> "$report"
  local status=0
  run_check "$report" good pass '^check_floorplan: every check passed' "$copy/good/logs/check_floorplan_final.log" \
    check-floorplan-final BUILD_DIR="$copy/good" FINAL_CHECK_ODB="$copy/good/final/$design.odb" THREADS=$threads_here || status=1
  run_check "$report" planted fail "$fail" "$copy/planted/logs/check_floorplan_final.log" \
    check-floorplan-final BUILD_DIR="$copy/planted" FINAL_CHECK_ODB="$copy/planted/final/$design.odb" THREADS=$threads_here || status=1
  if [[ $status -eq 0 ]]; then
    judge "$report" "caught: passes on the good copy, fails on the planted one"
  else
    judge "$report" "NOT SEEN TO FAIL, or the good copy does not pass"
  fi
}

# Netlist defects
# Usage: netlist_check TARGET DEFECT VARIABLE LOG PASS FAIL WITH_GOOD FILES
# [MAKE_ARGUMENTS...], where FILES are other files of final/ that the check
# reads and COPY in an argument stands for the copy's folder.
netlist_check() {
  local target=$1 defect=$2 variable=$3 log_name=$4 pass=$5 fail=$6 with_good=$7 files=$8
  shift 8
  local report=$faults/$target.report
  local copy=$faults/$target
  rm -rf "$copy"
  echo "$target" > "$report"
  local extra=("$@")
  local label
  for label in good planted; do
    if ! views "$copy/$label" >> "$report" \
       || ! link "$copy/$label/final" $(for file in $files; do echo "$good/final/$file"; done) >> "$report"; then
      judge "$report" "NOT SEEN TO FAIL: the good build has no copy of the inputs"
      return
    fi
  done
  if ! link "$copy/good/final" "$good/final/$design.v" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no final netlist"
    return
  fi
  if ! python3 "$repo/scripts/plant_text.py" $defect "$good/final/$design.v" "$copy/planted/final/$design.v" > "$copy/plant.log" 2>&1; then
    judge "$report" "NOT SEEN TO FAIL: the defect could not be planted, see $copy/plant.log"
    return
  fi
  grep -m 1 "^PLANTED" "$copy/plant.log" | sed 's/^PLANTED /  planted: /' >> "$report"
  local good_status=0
  if [[ $with_good == yes ]]; then
    run_check "$report" good pass "$pass" "$copy/good/logs/$log_name.log" $target BUILD_DIR="$copy/good" \
      $variable="$copy/good/final/$design.v" THREADS=$threads_here "${extra[@]//COPY/$copy/good}"
    good_status=$?
  else
    echo "  good copy: not run here" >> "$report"
  fi
  if ! run_check "$report" planted fail "$fail" "$copy/planted/logs/$log_name.log" $target BUILD_DIR="$copy/planted" \
       $variable="$copy/planted/final/$design.v" THREADS=$threads_here "${extra[@]//COPY/$copy/planted}"; then
    judge "$report" "NOT SEEN TO FAIL on the planted copy"
  elif [[ $good_status -ne 0 ]]; then
    judge "$report" "NOT SHOWN: the good copy does not pass"
  elif [[ $with_good == yes ]]; then
    judge "$report" "caught: passes on the good copy, fails on the planted one"
  else
    judge "$report" "caught on the planted copy (good copy not run)"
  fi
}

slvt() {
  netlist_check check-slvt slvt SLVT_NETLIST check_slvt \
    '^PASS slvt_share: ' '^FAIL slvt_share: [0-9.]+% of' yes ""
}

reset() {
  netlist_check check-reset reset RESET_NETLIST check_reset \
    '^PASS reset_xcheck: ' '^FAIL reset_xcheck: .*unknown samples' yes ""
}

idle_power() {
  netlist_check check-idle-power data-gates IDLE_POWER_NETLIST check_idle_power \
    '^PASS idle_power: ' '^FAIL idle_power: idle .* mW is' no "$design.odb $design.typical.spef" \
    IDLE_POWER_ODB=COPY/final/$design.odb IDLE_POWER_SPEF=COPY/final/$design.typical.spef IDLE_POWER_DIR=COPY/idle_power
}

# Scan chains: the check cuts the chain in its own copy of the netlist
scan() {
  local report=$faults/check-scan.report
  local copy=$faults/check-scan
  rm -rf "$copy"
  echo "check-scan" > "$report"
  if ! link "$copy/planted/final" "$good/final/$design.v" >> "$report" || ! link "$copy/planted/scan" "$good/scan/chains.txt" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no netlist or chain file"
    return
  fi
  echo "  planted: SI of the middle flop of chain 5 left open (SCAN_CUT_CHAIN=5)" >> "$report"
  echo "  good copy: not run here" >> "$report"
  if run_check "$report" planted fail '^FAIL scan_flush: shift mismatch' "$copy/planted/logs/check_scan.log" check-scan \
       BUILD_DIR="$copy/planted" SCAN_NETLIST="$copy/planted/final/$design.v" \
       SCAN_CHAIN_FILE="$copy/planted/scan/chains.txt" SCAN_CUT_CHAIN=5; then
    judge "$report" "caught on the planted copy (good copy not run)"
  else
    judge "$report" "NOT SEEN TO FAIL on the planted copy"
  fi
}

# Hand-off views
# FAULT_VIEWS_DEFECT picks the view that is spoiled, one for each read-back
# script: abstract-pin (readback_views.tcl), shift-clock
# (readback_timing.tcl) or gds-layer (readback_gds.py).
views_check() {
  local report=$faults/check-views.report
  local copy=$faults/check-views
  local defect=${FAULT_VIEWS_DEFECT:-abstract-pin}
  rm -rf "$copy"
  echo "check-views ($defect)" > "$report"
  local view pattern detail_log
  case $defect in
    abstract-pin) view=$design.lef; pattern='^RESULT FAIL abstract and model read-back'; detail_log=readback_views_slow ;;
    shift-clock) view=$design.shift.sdc; pattern='^RESULT FAIL flat timing shift'; detail_log=readback_timing_shift_slow ;;
    gds-layer) view=$design.gds; pattern='^RESULT FAIL GDS read-back'; detail_log=readback_gds ;;
    *) judge "$report" "NOT SEEN TO FAIL: no views defect $defect"; return ;;
  esac
  local files=$(ls "$good"/handoff/* 2>/dev/null | grep -v "/$view$")
  if [[ ! -f $good/handoff/$view ]] || ! link "$copy/planted/handoff" $files >> "$report" || ! views "$copy/planted" >> "$report"; then
    judge "$report" "NOT SEEN TO FAIL: the good build has no hand-off views"
    return
  fi
  local source=$good/handoff/$view
  local planted=$copy/planted/handoff/$view
  local plant=(python3 "$repo/scripts/plant_text.py" $defect "$source" "$planted")
  [[ $defect == gds-layer ]] && plant=(klayout -zz -rd source="$source" -rd copy="$planted" -r "$repo/scripts/plant_gds.py")
  if ! "${plant[@]}" > "$copy/plant.log" 2>&1 || [[ ! -f $planted ]]; then
    judge "$report" "NOT SEEN TO FAIL: the defect could not be planted, see $copy/plant.log"
    return
  fi
  grep -m 1 "^PLANTED" "$copy/plant.log" | sed 's/^PLANTED /  planted: /' >> "$report"
  echo "  good copy: not run here" >> "$report"
  if run_check "$report" planted fail "$pattern" "" check-views BUILD_DIR="$copy/planted" THREADS=$threads_here; then
    grep "^RESULT FAIL" "${report%.report}_planted.out" | sed 's/^/    /' >> "$report"
    echo "    first failure in $detail_log.log: $(grep -h -m 1 "^FAIL " "$copy/planted/logs/$detail_log.log")" >> "$report"
    judge "$report" "caught on the planted copy (good copy not run)"
  else
    judge "$report" "NOT SEEN TO FAIL on the planted copy"
  fi
}

# Lanes
# The scan flush and the view read-back run for about ten minutes each on
# one thread, and the idle power's bench build wants several, so the checks
# run in two lanes of about equal length: one thread for the first lane,
# the rest for the second.
declare -A runner=([check-trunk]=trunk [check-reserved]=reserved [check-skew]=skew [check-slvt]=slvt
  [check-floorplan]=floorplan [check-floorplan-final]=floorplan_final [check-reset]=reset [check-scan]=scan [check-idle-power]=idle_power
  [check-views]=views_check)
for check in $checks; do
  if [[ -z ${runner[$check]:-} ]]; then
    echo "FAIL check_faults: no planted defect for $check (known: $all_checks)" >&2
    exit 2
  fi
  rm -f "$faults/$check.report"
done

lane() {
  threads_here=$1
  shift
  local check
  for check in "$@"; do
    if [[ " $checks " == *" $check "* ]]; then
      echo "$(date +%H:%M:%S) $check on $threads_here thread(s)"
      ${runner[$check]}
    fi
  done
}
single="check-scan check-reset check-slvt check-floorplan check-floorplan-final check-trunk check-views"
multiple="check-idle-power check-reserved check-skew"
if [[ $threads -ge 2 ]]; then
  lane 1 $single &
  lane $((threads - 1)) $multiple
  wait
else
  lane 1 $single $multiple
fi

# Summary
missed=0
for check in $checks; do
  report=$faults/$check.report
  if [[ ! -f $report ]]; then
    echo "$check"
    echo "  NOT SEEN TO FAIL: no report"
    missed=$((missed + 1))
    continue
  fi
  cat "$report"
  tail -1 "$report" | grep -q "^  caught" || missed=$((missed + 1))
done
count=$(echo $checks | wc -w)
minutes=$(( ($(date +%s) - started + 30) / 60 ))
if [[ $missed -gt 0 ]]; then
  echo "FAIL check_faults: $missed of $count planted defects not seen to fail, $minutes min"
  exit 1
fi
echo "PASS check_faults: every one of $count planted defects was caught by its check's FAIL verdict, $minutes min"
