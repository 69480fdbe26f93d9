#!/usr/bin/env bash
# Proves a placed or routed netlist equal to the RTL with eqcheck, in functional mode (scan_en held at 0).
# Usage: tools/eqcheck.sh TOP NETLIST STAGES WORKDIR [--fault] [--blackbox MODULE --blackbox-lib LIB]... -- RTL...
# With --fault the first NAND2x2 of the netlist copy becomes a NOR2x2, and the run passes only if eqcheck
# then reports a difference (exit 1).
set -euo pipefail

top=$1
netlist=$(realpath "$2")
stages=$(realpath "$3")
workdir=$4
shift 4
fault=0
boxes=()
box_libs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  case $1 in
    --fault) fault=1; shift ;;
    --blackbox) boxes+=("$2"); shift 2 ;;
    --blackbox-lib) box_libs+=("$(realpath "$2")"); shift 2 ;;
    *) echo "eqcheck.sh: unknown option $1"; exit 2 ;;
  esac
done
shift
rtl=()
for file in "$@"; do
  rtl+=("$(realpath "$file")")
done
project=$(pwd)

# LIBRARIES
cell_libs=$(tclsh <<TCL
set vt_list {R L SL}
source $project/flow/common/platform.tcl
puts [join \$lib_files(slow) " "]
TCL
)
macro_lib=$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
libs=($cell_libs "${box_libs[@]}" "$macro_lib")

# FOLDER
# eqcheck refuses paths through links and inputs in its working folder.
mkdir -p "$workdir"
workdir=$(realpath "$workdir")
rm -rf "$workdir/in"
mkdir -p "$workdir/in"
cd "$workdir"

# REFERENCE
ref_options=(--top "$top" --remove-port scan_out -o in/ref.v --findings in/findings.txt)
for lib in "${libs[@]}"; do
  ref_options+=(--lib "$lib")
done
for box in "${boxes[@]}"; do
  ref_options+=(--blackbox "$box")
done
gatesyn ref "${ref_options[@]}" "${rtl[@]}" > ref.log 2>&1 || { tail -20 ref.log; exit 2; }

# CANDIDATE
# The chains drive scan_out only in the netlist, so the port becomes a wire there.
sed -e '0,/^    scan_out,$/{/^    scan_out,$/d}' -e 's/^ output \[\([0-9]*\):0\] scan_out;/ wire [\1:0] scan_out;/' \
  "$netlist" > in/net.v
grep -q "^ wire \[[0-9]*:0\] scan_out;" in/net.v || { echo "eqcheck.sh: no scan_out port in $netlist"; exit 2; }
if [ $fault -eq 1 ]; then
  line=$(grep -n -m 1 "^ NAND2x2_ASAP7_75t_[RLS]* " in/net.v | cut -d: -f1)
  [ -n "$line" ] || { echo "eqcheck.sh: no NAND2x2 to change"; exit 2; }
  sed -i "${line}s/NAND2x2/NOR2x2/" in/net.v
fi
cp -r "$stages" in/stages

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  printf "liberty_files: ["
  printf "'%s', " "${libs[@]}" | sed 's/, $//'
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > job.yaml

# PROOF
set +e
eqcheck --config job.yaml > run.log 2>&1
code=$?
set -e
grep "Verdict" run.log | tail -1
if [ $fault -eq 1 ]; then
  if [ $code -eq 1 ]; then
    echo "eqcheck.sh: the planted fault was found, as it must be"
    exit 0
  fi
  echo "eqcheck.sh: the planted fault was not found (exit $code)"
  exit 1
fi
exit $code
