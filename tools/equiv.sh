#!/usr/bin/env bash
# Equivalence of a level's layout netlist with its RTL:
#   tools/equiv.sh TOP NETLIST "RTL FILES" STAGES_DIR [BLACKBOX..]
# The checker refuses paths through links and inputs in its own folder, so the job runs in the real
# build folder with its inputs copied one folder below. Scan outputs leave both sides and scan_en is
# held at 0, because the chains exist only in the netlist.
set -euo pipefail

top=$1
netlist=$2
rtl=$3
stages=$4
shift 4
blackboxes=("$@")

root=$(pwd -P)
work=$(readlink -f build)/equiv/$top
rm -rf "$work"
mkdir -p "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for flavour in LVT RVT SLVT; do
    for group in AO_${flavour}_SS_nldm_211120 INVBUF_${flavour}_SS_nldm_220122 OA_${flavour}_SS_nldm_211120 SIMPLE_${flavour}_SS_nldm_211120; do
        gzip -dc $kit/asap7sc7p5t_${group}.lib.gz > "$work/in/$group.lib"
        libs+=("in/$group.lib")
    done
    cp $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib "$work/in/"
    libs+=("in/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib")
done
for macro in fakeram_256x128 fakeregfile_128x64; do
    cp $kit/$macro.lib "$work/in/"
    libs+=("in/$macro.lib")
done

# Reference without the scan outputs
ref_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/ref.findings" --remove-port scan_out)
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$work/$lib")
done
for box in "${blackboxes[@]}"; do
    ref_options+=(--blackbox "$box")
done
(cd "$root" && gatesyn ref "${ref_options[@]}" $rtl) > "$work/ref.log" 2>&1

# Netlist copy without the scan outputs
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r'\bmodule\s+' + re.escape(top) + r'\b', text)
if not start:
    sys.exit(f"equiv: module {top} not found in {source}")
end = text.index('endmodule', start.start())
body = text[start.start():end]
header_end = body.index(';')
header = re.sub(r',\s*scan_out\b', '', body[:header_end])
header = re.sub(r'\bscan_out\s*,', '', header)
rest = re.sub(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', r'wire \1scan_out;', body[header_end:])
open(target, 'w').write(text[:start.start()] + header + rest + text[end:])
PY

cp -r "$stages" "$work/in/stages"
lib_list=$(printf "'%s', " "${libs[@]}")
clocks="['clk', 'ring_clk']"
if [ "$top" = dpu_cluster ]; then
    clocks="['clk', 'ring_clk', 'tck']"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: $clocks
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
budget_wall_s: 1800
threads: 8
report_json: report.json
log_file: equiv.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: $top not proved equal (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: $top netlist equals its RTL"
