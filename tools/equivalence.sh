#!/bin/bash
# usage: equivalence.sh FOLDER NETLIST STAGES SOURCES...
set -euo pipefail

folder=$(realpath -m "$1")
netlist=$2
stages=$3
shift 3
platform=$FLOW_HOME/platforms/ihp-sg13g2
macros="RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist"

# The checker refuses inputs in its working folder and paths through links, so
# the inputs go one folder below the real path of the working folder.
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp "$netlist" "$folder/in/placed.v"
cp -r "$(realpath "$stages")" "$folder/in/stages"

libs="--lib $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
for macro in $macros; do
  libs="$libs --lib $platform/lib/${macro}_slow_1p08V_125C.lib"
done

# Scan outputs are off both sides, unless EQUIVALENCE_REMOVE says otherwise
# (a synthesized netlist has no chains, so its scan outputs are compared);
# scan_en is held at 0, and both resets are held for four cycles, which
# clears their two-stage synchronizers.
remove=${EQUIVALENCE_REMOVE---remove-port scan_out --remove-port scan_aon_out}
top=${EQUIVALENCE_TOP-cangw}
gatesyn ref --top $top $libs $remove \
  --findings "$folder/in/findings.txt" -o "$folder/in/ref.v" "$@"

# An x, an undriven net or a full or parallel case in the RTL may take any
# value in the netlist, so the proof then lets such points go.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$folder/in/findings.txt"; then
  golden_x=dont_care
fi

# a unit alone is proved with its own clocks and resets
clocks="['clk', 'ring_clk']"
clocks=${EQUIVALENCE_CLOCKS:-$clocks}
resets="{core_rst_n: 0, ring_rst_n: 0}"
resets=${EQUIVALENCE_RESETS:-$resets}
liberty=$(for lib in $libs; do [ "$lib" = --lib ] || printf "'%s', " "$lib"; done)
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${liberty%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: $clocks
reset: $resets
reset_cycles: 4
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: ${EQUIVALENCE_BUDGET-3600}
threads: 8
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

# A netlist whose clock gates differ from the reference's, such as a later
# release's tighter gates against released RTL, is proved with library clock
# gates taken as enables (EQUIVALENCE_CLOCK_GATES=as_enables).
if [ -n "${EQUIVALENCE_CLOCK_GATES-}" ]; then
  echo "clock_gates: $EQUIVALENCE_CLOCK_GATES" >> "$folder/job.yaml"
fi

cd "$folder"
eqcheck --config job.yaml
