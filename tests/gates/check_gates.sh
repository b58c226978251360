#!/bin/sh
# check_gates.sh SOURCE FOLDER TEST...: the testbench with the clock gate rules, on the RTL under SOURCE
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SOURCE=$1
FOLDER=$2
shift 2
CELLS=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
cd "$ROOT" || exit 1
mkdir -p "$FOLDER"

# GATE_DESIGN names another design file, whose RTL and bench the runs then take
DESIGN=${GATE_DESIGN:-design.json}
RTL_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$DESIGN") || exit 1
BENCH_FILES=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$DESIGN") || exit 1
RTL=""
for file in $RTL_FILES; do
  RTL="$RTL $SOURCE/$file"
done

if [ -z "$BENCH_COMPILE" ]; then
  echo "FAIL gates: BENCH_COMPILE is not set"
  exit 1
fi

# $BENCH_COMPILE builds $FOLDER/obj/ric_tb, with the bench files last so that the bind statements find ric_tb
$BENCH_COMPILE "$CELLS/primitives.v" "$CELLS/sky130_fd_sc_hd.v" tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v \
  tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $RTL tests/gates/ric_gate_check.sv $BENCH_FILES \
  > "$FOLDER/build.log" 2>&1 || { tail -5 "$FOLDER/build.log"; echo "FAIL gates: the testbench did not build"; exit 1; }

status=0
for test in "$@"; do
  log="$FOLDER/$test.log"
  timeout 120 "$FOLDER/obj/ric_tb" "+test=$test" +period_ns=12.5 > "$log" 2>&1
  grep -m 3 "^ERROR" "$log"
  if grep -q "^BENCH PASS" "$log" && grep -q ": 0 rules broken$" "$log"; then
    echo "PASS gates $test: $(grep "clock gates followed" "$log")"
  else
    echo "FAIL gates $test (log $log)"
    status=1
  fi
done
exit $status
