#!/bin/bash
# Proves a placed netlist with stitched scan equal to the RTL
#   equiv.sh TOP NETLIST "RTL FILES" STAGES FOLDER RESET=LEVEL
# Functional mode only: scan_en is held at 0 and the scan outputs are taken
# off both designs, since the RTL ties them low.
set -euo pipefail
top=$1
netlist=$2
rtl=$3
stages=$4
folder=$5
reset_name=${6%=*}
reset_level=${6#*=}

# eqcheck refuses paths through symbolic links and inputs in its own folder.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
platform=${PLATFORM_DIR:?}

libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ_${vt}_SS_nldm_220123 INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
    libs+=($(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}.lib* | head -1))
  done
done
libs+=("$platform/lib/NLDM/fakeram_256x64.lib" "$platform/lib/NLDM/fakeram_256x128.lib")

# Reference from the RTL
lib_words=()
for lib in "${libs[@]}"; do
  lib_words+=(--lib "$lib")
done
# shellcheck disable=SC2086
$SYNTH ref --top "$top" "${lib_words[@]}" --remove-port scan_out --threads "$THREADS" \
  -o "$folder/in/ref.v" --findings "$folder/in/ref.findings" $rtl

# Netlist copy without the scan outputs
sed -e '/^module '"$top"'\b/,/);/ s/\bscan_out\b,\?//' \
    -e 's/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\?scan_out;/\1wire \2scan_out;/' \
    "$netlist" > "$folder/in/net.v"

lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$folder/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: $top
verilog_design2_top: $top
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk]
reset: {$reset_name: $reset_level}
reset_cycles: 4
constants: {scan_en: 0}
ignored_cells: [TAPCELL_ASAP7_75t_R]
hints: ['$(realpath "$stages")']
report_json: equiv.json
log_file: equiv.log
budget_wall_s: 1800
threads: $THREADS
JOB

cd "$folder"
$EQUIV --config job.yaml
