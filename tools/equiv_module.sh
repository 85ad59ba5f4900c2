#!/usr/bin/env bash
# Equivalence of one module's changed RTL with its frozen RTL:
#   tools/equiv_module.sh MODULE FROZEN_COMMIT "RTL FILES" CLOCK..
# The changed RTL is synthesized with its stages kept as hints and proved against a reference built
# from the same files at the frozen commit.
set -euo pipefail

module=$1
frozen=$2
rtl=$3
shift 3
clocks=("$@")

root=$(pwd -P)
work=$(readlink -f build)/equiv/module_$module
rm -rf "$work"
mkdir -p "$work/in" "$work/frozen"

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

# Frozen sources and their reference
frozen_files=()
for file in $rtl; do
    git -C "$root" show "$frozen:$file" > "$work/frozen/$(basename $file)"
    frozen_files+=("$work/frozen/$(basename $file)")
done
ref_options=(--top "$module" -o "$work/in/ref.v" --findings "$work/ref.findings")
for lib in "${libs[@]}"; do
    ref_options+=(--lib "$work/$lib")
done
gatesyn ref "${ref_options[@]}" "${frozen_files[@]}" > "$work/ref.log" 2>&1 \
    || { echo "equiv: no reference from $frozen, see $work/ref.log"; exit 1; }

# Changed sources, synthesized as the flow does
period_sdc=$work/clocks.sdc
: > "$period_sdc"
for clock in "${clocks[@]}"; do
    echo "create_clock -name $clock -period 1250 [get_ports $clock]" >> "$period_sdc"
done
(cd "$root" && gatesyn tools/synth.tcl top=$module out=$work/synth sdc=$period_sdc files="$rtl" threads=4) \
    > "$work/synth.log" 2>&1 || { echo "equiv: synthesis failed, see $work/synth.log"; exit 1; }
cp "$work/synth/$module.v" "$work/in/net.v"
cp -r "$work/synth/stages" "$work/in/stages"

lib_list=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$module'
verilog_design2_top: '$module'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [${clock_list%, }]
hints: ['in/stages']
budget_wall_s: 600
threads: 4
report_json: report.json
log_file: equiv.log
YAML

cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
if [ $status -ne 0 ]; then
    echo "equiv: $module at the working tree not proved equal to $frozen (exit $status), see $work/run.log"
    exit 1
fi
echo "equiv: $module at the working tree equals its RTL at $frozen"
