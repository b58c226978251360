#!/bin/sh
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
NETLIST=$1
SYNTH_NETLIST=$2
STAGES=$3
FOLDER=$4
BUDGET=${EQUIV_BUDGET:-600}
cd "$ROOT" || exit 1

fail() {
  echo "FAIL equivalence: $1"
  exit "${2:-1}"
}

CELL_LEF=${CELL_LEF:-$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef}
if [ -z "$RTL_FILES" ]; then
  RTL_FILES=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || exit 1
fi
[ -s "$NETLIST" ] || fail "no netlist at $NETLIST"
[ -s "$SYNTH_NETLIST" ] || fail "no synthesized netlist at $SYNTH_NETLIST"
[ -s "$STAGES/ladder.txt" ] || fail "no synthesis stages in $STAGES"
[ -s "$CELL_LEF" ] || fail "no cell LEF at $CELL_LEF"

# eqcheck refuses paths through symbolic links, and build/ is one
mkdir -p "$FOLDER/rtl/in" "$FOLDER/layout/in" || exit 1
FOLDER=$(cd "$FOLDER" && pwd -P)
STAGES=$(cd "$STAGES" && pwd -P)
LIBS=$(readlink -f "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
for lib in $MACRO_LIBS; do
  [ -s "$lib" ] || fail "no library $lib"
  LIBS="$LIBS $(readlink -f "$lib")"
done
LIB_LIST=$(printf "'%s', " $LIBS)
rm -rf "$FOLDER/rtl/in/"* "$FOLDER/layout/in/"* "$FOLDER"/*/job.yaml "$FOLDER"/*/report.json "$FOLDER"/*/run.log "$FOLDER"/*/detail.log

# Runs the job in a folder and shows its verdict.
run_job() {
  start=$(date +%s)
  (cd "$FOLDER/$1" && timeout $((BUDGET + 120)) eqcheck --config job.yaml > run.log 2>&1)
  status=$?
  end=$(date +%s)
  grep -E 'Verdict|Found difference:|diagnosis: (points|suspect)' "$FOLDER/$1/run.log" \
    | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] /'"$1"': /' | head -12
  echo "$1: $((end - start)) s"
}

# Fails the check on a job's exit status, naming the log that holds the verdict.
judge() {
  case $2 in
    0) return ;;
    1) verdict="not equivalent" ;;
    2) verdict="no answer" ;;
    3|4) verdict="input refused" ;;
    124) verdict="out of time" ;;
    *) verdict="could not run" ;;
  esac
  fail "$1 job, $verdict, exit $2 (log $3)" "$2"
}

# scan outputs off both netlists
python3 tests/equivalence/remove_port.py "$SYNTH_NETLIST" "$FOLDER/rtl/in/synth.v" --port scan_out \
  || fail "scan_out could not be taken off $SYNTH_NETLIST"
cp "$FOLDER/rtl/in/synth.v" "$FOLDER/layout/in/synth.v"
python3 tests/equivalence/remove_port.py "$NETLIST" "$FOLDER/layout/in/layout.v" --port scan_out \
  || fail "scan_out could not be taken off $NETLIST"

# spare cells off the layout netlist
# The synthesized netlist has no spares, and registers pair by name. A spare is left out only while
# every input of it is on its cluster's tie net and no output is connected. A used spare stays, with
# its cluster's tie cell while the tie cell drives it, since a pin left undriven would read as 0.
python3 tests/equivalence/remove_spares.py "$FOLDER/layout/in/layout.v" "$FOLDER/layout/in/layout.v" --lef "$CELL_LEF" \
  || fail "spare cells of $NETLIST could not be left out"

# reference without the scan outputs
LIB_OPTIONS=$(for lib in $LIBS; do printf -- '--lib %s ' "$lib"; done)
gatesyn ref --top ric $LIB_OPTIONS --remove-port scan_out -o "$FOLDER/rtl/in/reference.v" \
  --findings "$FOLDER/rtl/findings.txt" $RTL_FILES > "$FOLDER/rtl/reference.log" 2>&1 \
  || { tail -5 "$FOLDER/rtl/reference.log"; fail "no reference (log $FOLDER/rtl/reference.log)"; }

# RTL against the synthesized netlist
# The RTL leaves some values x, such as reads past the end of the coder tables, so an x of the
# reference may take any value. That needs free registers, which mode replace gives, and the
# synthesis stages as hints.
cat > "$FOLDER/rtl/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/synth.v', 'in/reference.v.boxes']
verilog_design1_top: 'ric'
verilog_design2_top: 'ric'
liberty_files: [${LIB_LIST%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'pclk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
hints: ['$STAGES']
report_json: 'report.json'
log_file: 'detail.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: $BUDGET
JOB
run_job rtl
judge rtl $status "$FOLDER/rtl/run.log"

# synthesized against the layout netlist
# Registers pair by name and keep their clock gate, or one of its copies at the leaves.
cat > "$FOLDER/layout/job.yaml" <<JOB
input_paths:
  - ['in/synth.v']
  - ['in/layout.v']
verilog_design1_top: 'ric'
verilog_design2_top: 'ric'
liberty_files: [${LIB_LIST%, }]
registers: paired
clock: ['clk', 'pclk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
cloned_gates: allow
report_json: 'report.json'
log_file: 'detail.log'
threads: ${EQUIV_THREADS:-4}
budget_wall_s: $BUDGET
JOB
run_job layout
layout_status=$status
layout_log=$FOLDER/layout/run.log

# confirmation of a difference
# Under cloned_gates: allow eqcheck leaves a difference unverified while the layout's clock gate
# copies have no partner. The same job without that key confirms it when a trace differs whatever
# the copies power up in. eqcheck refuses relative paths with .., so the inputs are named in full.
if [ $layout_status = 2 ] && grep -q "INCONCLUSIVE: unmatched-registers" "$layout_log"; then
  mkdir -p "$FOLDER/confirm" || exit 1
  sed -e "s|'in/|'$FOLDER/layout/in/|" -e '/^cloned_gates:/d' "$FOLDER/layout/job.yaml" > "$FOLDER/confirm/job.yaml" || exit 1
  run_job confirm
  if [ $status = 1 ]; then
    layout_status=1
    layout_log=$FOLDER/confirm/run.log
  fi
fi

# clock gates read as enables
# Where the confirmation gives no answer either, the layout job runs again with each library clock
# gate read as the enable of its flip-flops, so that no flip-flop rests on a copy without a partner.
# Only its exit 1 counts. A pass under that reading says less, and the layout job's exit 2 stands.
if [ $layout_status = 2 ] && grep -q "INCONCLUSIVE: unmatched-registers" "$layout_log"; then
  mkdir -p "$FOLDER/enables" || exit 1
  sed -e "s|'in/|'$FOLDER/layout/in/|" -e '/^cloned_gates:/a\
clock_gates: as_enables' "$FOLDER/layout/job.yaml" > "$FOLDER/enables/job.yaml" || exit 1
  grep -q "^clock_gates: as_enables" "$FOLDER/enables/job.yaml" || fail "no job file for the enables job"
  run_job enables
  if [ $status = 1 ]; then
    layout_status=1
    layout_log=$FOLDER/enables/run.log
  fi
fi
judge layout $layout_status "$layout_log"

echo "PASS equivalence: $NETLIST against the RTL, through $SYNTH_NETLIST"
