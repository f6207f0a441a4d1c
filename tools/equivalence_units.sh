#!/bin/bash
# usage: equivalence_units.sh FOLDER RELEASED_RTL NEW_RTL
# Proves the new RTL equal to the released RTL unit by unit. Each file that
# differs is one unit, synthesized alone on both sides, and proved in three
# steps, each from a reset of 4 clk cycles with scan_en held at 0:
#   1 released RTL     = released netlist
#   2 released netlist = new netlist, clock gates taken as enables
#   3 new RTL          = new netlist
# can_engine is proved for engine 0 and, through a wrapper, engine 1. Only
# exit 0 passes.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd -P)
out=$(realpath -m "$1")
released=$(realpath "$2")
new=$(realpath "$3")
cases=$root/tests/cases/equivalence
platform=$FLOW_HOME/platforms/ihp-sg13g2
libs="--lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist; do
  libs="$libs --lib $platform/lib/${macro}_slow_1p08V_125C.lib"
done
liberty=$(for lib in $libs; do [ "$lib" = --lib ] || printf "'%s', " "$lib"; done)
liberty=${liberty%, }
mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"

sources_of() {
  local sources
  sources=$(ls "$1"/*.sv | sort)
  [ "$2" = can_engine_e1 ] && sources="$sources $cases/can_engine_e1.sv"
  echo $sources
}

synthesize() {
  rm -rf "$1" && mkdir -p "$1"
  (cd "$root" && SYNTH_TOP=$2 gatesyn tools/synth.tcl "$1" "$cases/unit.sdc" $(sources_of "$3" "$2") > "$1/synth.log" 2>&1)
}

# The checker refuses inputs in its working folder and paths through links,
# so the inputs go one folder below the real path of the working folder. A
# golden synthesis folder gives its netlist, a golden RTL folder its
# reference.
prove() {
  local folder=$1 top=$2 golden=$3 candidate=$4 gates=$5 first second coarse golden_x=free
  rm -rf "$folder" && mkdir -p "$folder/in"
  cp "$candidate/cangw.v" "$folder/in/net.v"
  cp -r "$candidate/stages" "$folder/in/stages"
  if [ -f "$golden/cangw.v" ]; then
    cp "$golden/cangw.v" "$folder/in/golden.v"
    first="['in/golden.v']"; second="['in/net.v']"; coarse=false
  else
    gatesyn ref --top "$top" $libs --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" \
      $(sources_of "$golden" "$top") > "$folder/ref.log" 2>&1 || return 4
    grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt" && golden_x=dont_care
    first="['in/ref.v', 'in/ref.v.boxes']"; second="['in/net.v', 'in/ref.v.boxes']"; coarse=true
  fi
  cat > "$folder/job.yaml" <<JOB
input_paths:
  - $first
  - $second
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$liberty]
mode: reset
golden_x: $golden_x
coarse_cells: $coarse
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIVALENCE_BUDGET-3600}
threads: ${EQUIVALENCE_THREADS-4}
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
  [ -n "$gates" ] && echo "clock_gates: $gates" >> "$folder/job.yaml"
  (cd "$folder" && eqcheck --config job.yaml > run.log 2>&1)
}

tops=""
for file in $(cd "$new" && ls *.sv); do
  if [ ! -f "$released/$file" ]; then
    echo "added: $file, not covered" | tee -a "$summary"
    echo "equivalence of the units: FAIL" | tee -a "$summary"
    exit 1
  fi
  if cmp -s "$released/$file" "$new/$file"; then
    echo "same: $file" >> "$summary"
  else
    echo "changed: $file" | tee -a "$summary"
    tops="$tops ${file%.sv}"
    [ "$file" = can_engine.sv ] && tops="$tops can_engine_e1"
  fi
done

status=0
for top in $tops; do
  synthesize "$out/$top/released_synth" "$top" "$released" || { echo "$top: synthesis of the released RTL stopped" | tee -a "$summary"; status=1; continue; }
  synthesize "$out/$top/new_synth" "$top" "$new" || { echo "$top: synthesis of the new RTL stopped" | tee -a "$summary"; status=1; continue; }
  for step in 1 2 3; do
    case $step in
      1) prove "$out/$top/step1" "$top" "$released" "$out/$top/released_synth" "" ;;
      2) prove "$out/$top/step2" "$top" "$out/$top/released_synth" "$out/$top/new_synth" as_enables ;;
      3) prove "$out/$top/step3" "$top" "$new" "$out/$top/new_synth" "" ;;
    esac
    result=$?
    verdict=$(grep -m1 -o 'Verdict: [A-Z-]* (exit [0-9])' "$out/$top/step$step/eqcheck.log" "$out/$top/step$step/run.log" 2>/dev/null | head -1 | cut -d: -f2-)
    echo "$top step $step: exit $result,$verdict" | tee -a "$summary"
    [ $result -eq 0 ] || status=1
  done
done
[ -n "$tops" ] || { echo "no unit differs" | tee -a "$summary"; status=1; }
if [ $status -eq 0 ]; then
  echo "equivalence of the units: PASS" | tee -a "$summary"
else
  echo "equivalence of the units: FAIL" | tee -a "$summary"
fi
exit $status
