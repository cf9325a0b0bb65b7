#!/usr/bin/env bash
# Equivalence of a layout netlist with the RTL

set -euo pipefail
if [ $# -lt 6 ]; then
  echo "usage: prove_equivalent.sh TOP NETLIST STAGES FOLDER 'CLOCKS' SOURCES..." >&2
  exit 2
fi
top=$1 netlist=$2 stages=$3 folder=$4 clocks=$5
shift 5

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real folder with its inputs one folder below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in INVBUF SIMPLE AO OA SEQ; do
    libs+=("$(ls $kit/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)")
  done
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equivalence: reference of $top"
gatesyn ref --top "$top" $(printf -- '--lib %s ' "${libs[@]}") -o "$folder/in/ref.v" \
  --findings "$folder/in/ref.found" --remove-port scan_out "$@" > "$folder/ref.log" 2>&1
cp -r "$stages" "$folder/in/stages"

# Copy the netlist with its scan outputs turned into wires
sed -e '0,/^ *scan_out,$/{/^ *scan_out,$/d}' -e 's/^ *output \(\[[0-9]*:0\]\) scan_out;/ wire \1 scan_out;/' \
  "$netlist" > "$folder/in/net.v"

# Write the job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: [$(printf "'%s', " $clocks | sed 's/, $//')]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "report_json: 'report.json'"
} > "$folder/job.yaml"

# Prove; only exit 0 is a pass
echo "equivalence: proving $netlist"
cd "$folder"
set +e
eqcheck --config job.yaml > lec.log 2>&1
status=$?
set -e
grep -h "Verdict" lec.log || tail -5 lec.log
exit $status
