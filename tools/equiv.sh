#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

level=$1
netlist=$2
work=$(realpath -m "$3")
echo "equiv: $level, $netlist against the RTL in $work"

# Gather the inputs one folder below the work folder, since the checker refuses links and its own folder
rm -rf "$work"
mkdir -p "$work/in"
lib_dir=$PLATFORM_DIR/lib/NLDM
libs=()
for vt in RVT LVT; do
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
    for group in INVBUF_${vt}_SS_nldm_220122 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
        gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/in/$group.lib"
        libs+=("$work/in/$group.lib")
    done
done
while read -r name words bits lef lib; do
    [[ $name == \#* || -z $lib ]] && continue
    grep -qw "$name" $(grep -v '^+incdir+' "$RTL_LIST") && libs+=("$lib")
done < "$MEMORY_LIST"

# Write the reference without the scan outputs, which the RTL ties low
sources=$(grep -v '^+incdir+' "$RTL_LIST")
lib_flags=()
for lib in "${libs[@]}"; do lib_flags+=(--lib "$lib"); done
gatesyn ref --top "$TOP" "${lib_flags[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
    -o "$work/in/ref.v" $sources

# Copy the netlist without its scan outputs
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", text)
text = re.sub(r"(module\s+\S+\s*\()([^;]*?)\)\s*;", lambda m: m[1] + re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", m[2]) + ");", text, count=0)
open(sys.argv[2], "w").write(text)
PY

# Use the stages of synthesis as hints where they lie beside the netlist
hints=""
if [ -d "$(dirname "$netlist")/stages" ]; then
    cp -r "$(dirname "$netlist")/stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# Prove in functional mode, scan shift off
constants=""
grep -qw scan_en "$work/in/ref.v" && constants="constants: {scan_en: 0}"
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$TOP'
verilog_design2_top: '$TOP'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk_core']
$constants
budget_wall_s: 1500
threads: ${THREADS:-8}
report_json: 'report.json'
log_file: 'equiv.log'
$hints
YAML
cd "$work"
if eqcheck --config job.yaml; then
    echo "equiv: PASS, $level netlist equals the RTL"
else
    status=$?
    echo "equiv: FAIL (checker exit $status), see $work/equiv.log"
    exit 1
fi
