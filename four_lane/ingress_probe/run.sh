#!/bin/bash
# Sample-input hold probe at SS and FF on a tree stage's database before its hold repair
# usage: run.sh FLOW_RESULTS_FOLDER DERIVATIVE_SOURCE OUT_FOLDER
# (FLOW_RESULTS_FOLDER holds 4_1_cts.odb and 4_cts.sdc; DERIVATIVE_SOURCE is build/four_lane/source)
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
results=$(cd "$1" && pwd)
source=$(cd "$2" && pwd)
mkdir -p "$3"
out=$(cd "$3" && pwd)
test -f "$results/4_1_cts.odb" && test -f "$results/4_cts.sdc"
for corner in slow fast; do
  make --no-print-directory -C "${FLOW_HOME:-/opt/orfs/flow}" DESIGN_CONFIG="$source/flow/config.mk" \
    WORK_HOME="$out/work_$corner" NUM_CORES=2 CORNERS=$corner run \
    RUN_SCRIPT="$here/probe.tcl" RUN_LOG_NAME_STEM=probe_$corner \
    PROBE_ODB="$results/4_1_cts.odb" PROBE_SDC="$results/4_cts.sdc" PROBE_SOURCE="$source" \
    PROBE_OUT="$out/probe_$corner.txt" > "$out/probe_$corner.log" 2>&1
  test -s "$out/probe_$corner.txt"
done
grep -h "^4_1_cts\|failing\|hold repair\|after the repair" "$out"/probe_slow.txt "$out"/probe_fast.txt
