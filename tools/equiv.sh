#!/usr/bin/env bash
# Proves a placed DEF equal to the RTL with scan held off
# equiv.sh THREADS OUT_DIR DEF STAGES WINDOW_DEPTH RTL_FILES..
set -euo pipefail

threads=$1
out=$2
def=$(realpath "$3")
stages=$(realpath "$4")
window_depth=$5
shift 5
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
tools=$(realpath "$(dirname "$0")")
platform=$FLOW_HOME/platforms/asap7
libs=$platform/lib/NLDM
macros=(fakeram7_2048x39 fakeram_256x128 fakeram_256x64 fakeram7_128x64)

# eqcheck refuses paths through links and inputs beside its job, so it runs in the real folder with inputs below
mkdir -p "$out"
cd "$(realpath "$out")"
rm -rf in job.yaml report.json eqcheck.log
mkdir in

# Slow-corner libraries, as in synthesis
liberty=()
for vt in LVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  liberty+=("$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in "${macros[@]}"; do
  liberty+=("$libs/$macro.lib")
done

# Placed netlist, without the scan outputs that the RTL ties low
EQUIV_DEF=$def EQUIV_NETLIST=in/placed.v laypnr -threads "$threads" -no_splash -exit "$tools/def_netlist.tcl" > netlist.log 2>&1 \
  || { tail -20 netlist.log; exit 1; }
python3 "$tools/equiv_netlist.py" in/placed.v in/net.v cetus_urpf scan_out

# Inputs that the proof holds at 0
held_low=scan_en

# Copies of registers and clock gates that a timing ECO adds (EQUIV_COPIES, a pattern of their names) are merged
# into the cells they copy, since eqcheck finds no partner for them. The merge ignores the scan inputs of flops whose
# scan enable comes from a held net, because the copies may sit elsewhere in the chains.
if [[ -n ${EQUIV_COPIES:-} ]]; then
  python3 "$tools/merge_copies.py" in/net.v in/merged.v "$EQUIV_COPIES" "$held_low"
  mv in/merged.v in/net.v
fi

# Reference from the RTL, and the synthesis stages as hints
lib_args=()
for file in "${liberty[@]}"; do
  lib_args+=(--lib "$file")
done
parameters=()
if [[ $window_depth =~ ^[0-9]+$ ]]; then
  parameters=(-G "WINDOW_DEPTH=$window_depth")
fi
gatesyn ref --top cetus_urpf "${parameters[@]}" "${lib_args[@]}" --remove-port scan_out \
  --threads "$threads" --findings in/findings.txt -o in/ref.v "${rtl[@]}" > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }
cp -r "$stages" in/stages

# Places where the reference holds x, which the proof lets take any value
grep '^x ' in/findings.txt || true

# Job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: 'cetus_urpf'"
  echo "verilog_design2_top: 'cetus_urpf'"
  printf "liberty_files: ["
  separator=""
  for file in "${liberty[@]}"; do
    printf "%s'%s'" "$separator" "$file"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  # An x of the RTL, such as a read past the window's last entry, may take any value in the netlist. Under free the
  # netlist had to match every value of it, also where a window counter holds an unreached count of WINDOW_DEPTH or
  # more, and the proof stayed undecided.
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'apb_clk']"
  echo "control_rule: off"
  echo "constants: {$held_low: 0}"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# Only exit 0 is a proof
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
exit $status
