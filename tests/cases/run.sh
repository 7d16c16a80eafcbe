#!/bin/bash
set -u
cd "$(dirname "$0")/../.."
dir=${CASE_DIR:-build/cases}
db=${CASE_DB:-build/gmm/3_3_place.odb}
threads=${THREADS:-4}
mkdir -p "$dir"
if [ ! -f "$db" ]; then
  echo "check_cases: no database $db"
  exit 1
fi

caught=()
missed=()

# expect CHECK LOG EVIDENCE...: the command behind LOG exited nonzero and every
# piece of evidence is in the FAIL block of CHECK (its FAIL line and the
# indented lines below it). expect_line looks through the whole log instead,
# for the simulations.
verdict() {
  local check=$1 log=$2 found=$3
  shift 3
  if [ "$(cat "$log.rc")" != 0 ] && [ "$found" = 1 ]; then
    caught+=("$check")
    printf 'failed as expected: %s (%s)\n' "$check" "$(printf '"%s" ' "$@")"
  else
    missed+=("$check")
    printf 'NOT CAUGHT: %s, exit %s, not all of %s in %s\n' "$check" "$(cat "$log.rc")" "$(printf '"%s" ' "$@")" "$log"
  fi
}

expect() {
  local check=$1 log=$2 found=1 evidence block
  shift 2
  block=$(awk -v check="$check" '$0 ~ "^FAIL " check ": " { on = 1; print; next } on && /^     / { print; next } { on = 0 }' "$log")
  for evidence in "$@"; do
    grep -qF -- "$evidence" <<< "$block" || found=0
  done
  verdict "$check" "$log" $found "$@"
}

expect_line() {
  local check=$1 log=$2 found=1 evidence
  shift 2
  for evidence in "$@"; do
    grep -qF -- "$evidence" "$log" || found=0
  done
  verdict "$check" "$log" $found "$@"
}

# run LOG COMMAND...: the command's output goes to LOG and its status to LOG.rc
run() {
  local log=$1
  shift
  "$@" > "$log" 2>&1
  echo $? > "$log.rc"
}

floorplan() {
  env "$@" openroad -no_init -no_splash -threads "$threads" -exit scripts/check_floorplan.tcl
}

# LAYOUT
run "$dir/bad_layout.log" env CASE_DB="$db" CASE_DIR="$dir" \
  openroad -no_init -no_splash -threads "$threads" -exit tests/cases/bad_layout.tcl
grep "^case" "$dir/bad_layout.log"
notch_cell=$(sed -n 's/^case notch: \([^ ]*\) .*/\1/p' "$dir/bad_layout.log")
halo_cell=$(sed -n 's/^case keep_out: \([^ ]*\) .*/\1/p' "$dir/bad_layout.log")
strip_cell=$(sed -n 's/^case notch_keep_out: .* removed, \([^ ]*\) in the west strip/\1/p' "$dir/bad_layout.log")

run "$dir/floorplan_layout.log" floorplan CHECK_DB="$dir/bad_layout.odb" CHECK_ROUTED=1 FP_UTILIZATION=0.55
expect utilization "$dir/floorplan_layout.log" "FP_UTILIZATION = 0.55"
expect notch "$dir/floorplan_layout.log" "instance $notch_cell ("
expect orientation "$dir/floorplan_layout.log" "is turned to R90"
expect pin_sides "$dir/floorplan_layout.log" "sen_tvalid at (150.000, 0.000) is not on the west edge"
expect routing_layers "$dir/floorplan_layout.log" "has special wiring above M7"
expect signal_layers "$dir/floorplan_layout.log" "has a via VIA78 at" "has a M8 wire at"
expect notch_wiring "$dir/floorplan_layout.log" "has a M2 wire at" "has a via VIA23 at"
expect slvt_share "$dir/floorplan_layout.log" "36.00% is over 35%"
expect scan_chains "$dir/floorplan_layout.log" "forks or breaks after"

# A database without wires, judged as a routed one, cannot give the wire
# checks their figures.
run "$dir/floorplan_keep_out.log" floorplan CHECK_DB="$dir/bad_keep_out.odb" CHECK_ROUTED=1
expect keep_out "$dir/floorplan_keep_out.log" "$halo_cell is within 2.0 um of"
expect notch_keep_out "$dir/floorplan_keep_out.log" "no hard placement blockage covers the west keep-out" \
  "no hard placement blockage covers the south keep-out" "instance $strip_cell ("
expect signal_layers "$dir/floorplan_keep_out.log" "so no shape can be judged"
expect notch_wiring "$dir/floorplan_keep_out.log" "so no shape can be judged"

# SCAN SHIFT
run "$dir/netlist.log" env INPUT_DB="$db" OUTPUT_NETLIST="$dir/place.v" \
  openroad -no_init -no_splash -exit flow/write_netlist.tcl
run "$dir/bad_netlist.log" python3 tests/cases/bad_netlist.py "$dir/place.v" "$dir/bad_scan.v"
cat "$dir/bad_netlist.log"
run "$dir/scan_shift.log" tclsh scripts/scan_shift.tcl "$dir/bad_scan.v" "$dir/scan_shift"
expect_line scan_shift "$dir/scan_shift.log" "SCAN SHIFT FAIL"

# FOUR-STATE
run "$dir/bad_rtl.log" tests/cases/bad_rtl.sh "$dir"
cat "$dir/bad_rtl.log"
run "$dir/fourstate.log" env OUT="$dir/fourstate" RTL_FILES="$(cat "$dir/rtl_files" 2>/dev/null)" tests/fourstate/run.sh
expect_line fourstate "$dir/fourstate.log" "FOURSTATE s_axil_awready is" "FOURSTATE FAIL"

# BENCH FIGURES
tests/cases/bad_bench.sh "$dir"
run "$dir/bench_good.log" python3 scripts/check_bench.py "$dir/bench_good"
if [ "$(cat "$dir/bench_good.log.rc")" = 0 ]; then
  echo "passes as expected: check_bench on bench_good"
else
  missed+=("check_bench on bench_good")
  echo "NOT PASSED: check_bench on bench_good"
  cat "$dir/bench_good.log"
fi
for case in slow_hit no_hit slow_sustained no_sustained; do
  run "$dir/bench_$case.log" python3 scripts/check_bench.py "$dir/bench_$case"
done
expect cache_hit_latency "$dir/bench_slow_hit.log" "8 cycles, at most 7"
expect cache_hit_latency "$dir/bench_no_hit.log" "has no line"
expect sustained "$dir/bench_slow_sustained.log" "40001 lane cycles per Gaussian x1000, at most 40000"
expect sustained "$dir/bench_no_sustained.log" "has no line"

# ABSTRACT
# bad_lef.lef is written by hand with an obstruction over a pin, one too near
# a pin, a pin away from the outline, a covered supply pin and a line the check
# cannot read. The abstract of the case database is written too, and its copy
# before the pins are cleared must fail where the abstract itself passes.
run "$dir/check_lef_case.log" python3 scripts/check_lef.py tests/cases/bad_lef.lef
expect parse "$dir/check_lef_case.log" "line 65: cannot parse 'POLYGON"
expect clearance "$dir/check_lef_case.log" "pin in_a M5 (2.000 0.000 2.024 0.200) overlaps obstruction (1.000 0.000 9.000 4.000)" \
  "pin in_b M4 (0.000 5.000 0.200 5.024) is 0.012 um, under the spacing of 0.072 um"
expect signal_access "$dir/check_lef_case.log" "pin out_d has no shape on the outline"
expect supply_access "$dir/check_lef_case.log" "pin VDD M9 (2.000 0.500 3.600 19.500) is covered by obstruction"

mkdir -p "$dir/views"
run "$dir/views_lef.log" env VIEW=lef VIEW_DIR="$dir/views" TOP=gmm_top INPUT_DB="$db" \
  openroad -no_init -no_splash -threads "$threads" -exit flow/views.tcl
run "$dir/check_lef_uncut.log" python3 scripts/check_lef.py "$dir/views/gmm_top_uncut.lef"
expect clearance "$dir/check_lef_uncut.log" "pin clk M5 (103.296 0.000 103.320 0.200) overlaps obstruction (0.000 0.000 212.652 171.720)"
expect supply_access "$dir/check_lef_uncut.log" "pin VDD M9 (7.800 1.071 9.400 342.369) is covered by obstruction"
run "$dir/check_lef_cut.log" python3 scripts/check_lef.py "$dir/views/gmm_top.lef"
if [ "$(cat "$dir/check_lef_cut.log.rc")" = 0 ]; then
  echo "passes as expected: check_lef on the abstract"
else
  missed+=("check_lef on the abstract")
  echo "NOT PASSED: check_lef on the abstract"
  grep -v "^     " "$dir/check_lef_cut.log"
fi

# DRC COVERAGE
# A die of nine windows: four drawn fall short of 90%, a file on the line
# between two windows is counted for neither, and all nine with a stray filler
# pass.
run "$dir/drc_windows.log" "$PYTHON_EXE" tests/cases/bad_drc_windows.py "$dir/drc_windows"
run "$dir/drc_partial.log" "$PYTHON_EXE" scripts/drc_coverage.py --jobs 2 "$dir/drc_windows/die.gds" "$dir/drc_windows/partial"
expect_line drc_coverage "$dir/drc_partial.log" "covered 4 of 9 occupied windows (44.4%)" "FAIL coverage 44.4% is under 90%"
run "$dir/drc_ambiguous.log" "$PYTHON_EXE" scripts/drc_coverage.py --jobs 2 "$dir/drc_windows/die.gds" "$dir/drc_windows/ambiguous"
expect_line drc_coverage "$dir/drc_ambiguous.log" "fit the windows (0, 0), (1, 0) alike, not counted" "FAIL coverage 0.0% is under 90%"
run "$dir/drc_full.log" "$PYTHON_EXE" scripts/drc_coverage.py --jobs 2 "$dir/drc_windows/die.gds" "$dir/drc_windows/full"
if [ "$(cat "$dir/drc_full.log.rc")" = 0 ] && grep -qF "1 holding only a stray filler" "$dir/drc_full.log"; then
  echo "passes as expected: drc_coverage on nine windows"
else
  missed+=("drc_coverage on nine windows")
  echo "NOT PASSED: drc_coverage on nine windows"
  cat "$dir/drc_full.log"
fi

echo "${#caught[@]} failed as expected, ${#missed[@]} not caught"
for check in "${missed[@]}"; do
  echo "not caught: $check"
done
[ "${#missed[@]}" -eq 0 ]
