#!/bin/sh
# Equivalence check of the synthesized netlist against the RTL
#
# tools/equiv.sh OUT_DIR SYNTH_DIR RTL_FILE...
set -e
out=$1
synth=$2
shift 2
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM

# Collect the libraries the netlist uses
libs=""
for flavour in LVT RVT SLVT; do
  for group in INVBUF_${flavour}_SS_nldm_220122.lib.gz SIMPLE_${flavour}_SS_nldm_211120.lib.gz \
               AO_${flavour}_SS_nldm_211120.lib.gz OA_${flavour}_SS_nldm_211120.lib.gz SEQ_${flavour}_SS_nldm_220123.lib; do
    libs="$libs $lib_dir/asap7sc7p5t_$group"
  done
done
for macro in $RATID_MACROS; do
  libs="$libs $lib_dir/$macro.lib"
done

# Lay out the inputs one folder below the real working folder
mkdir -p "$out/inputs"
out=$(realpath "$out")
echo "equiv: reference of $# RTL files"
gatesyn ref --top ratid $(for lib in $libs; do printf -- '--lib %s ' "$lib"; done) \
  -o "$out/inputs/reference.v" --findings "$out/inputs/findings.txt" "$@"
cp "$synth/ratid.v" "$out/inputs/netlist.v"
rm -rf "$out/inputs/stages"
cp -r "$synth/stages" "$out/inputs/stages"

# Write the job
{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: 'ratid'"
  echo "verilog_design2_top: 'ratid'"
  printf "liberty_files: ["
  first=1
  for lib in $libs; do
    [ $first -eq 1 ] || printf ", "
    printf "'%s'" "$lib"
    first=0
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'cap_clk', 'ring_clk', 'scan_clk']"
  echo "control_rule: off"
  echo "hints: ['inputs/stages']"
  echo "report_json: 'report.json'"
  echo "log_file: 'equiv.log'"
  echo "threads: ${THREADS:-6}"
  echo "budget_wall_s: 1800"
} > "$out/job.yaml"

# Prove
echo "equiv: proving the netlist against the reference"
cd "$out"
eqcheck --config job.yaml
