#!/bin/bash
# Block against its write_timing_model view, at SS and FF, with 5 fF on the outputs; writes
# results.txt beside this script, from a scratch folder under build/
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${1:-$here/../../build/view_writer_case}
mkdir -p "$work"
cp "$here"/block.tcl "$here"/model.tcl "$here"/port_wire.v "$here"/port_wire.spef "$work"/
cd "$work"
{
  echo "# written by four_lane/view_writer_case/run.sh"
  for corner in SS FF; do
    CORNER=$corner LOAD=0 sta -no_init -no_splash -exit block.tcl 2>&1 | grep -v Warning > block_${corner}_0.log
    CORNER=$corner LOAD=5 sta -no_init -no_splash -exit block.tcl 2>&1 | grep -v Warning > block_${corner}_5.log
    CORNER=$corner LOAD=5 sta -no_init -no_splash -exit model.tcl 2>&1 | grep -v Warning > model_${corner}_5.log
    echo "== $corner"
    cat block_${corner}_0.log
    paste block_${corner}_5.log model_${corner}_5.log | \
      awk '{printf "%s  model-block %7.2f ps  slew model-block %7.2f ps\n", $0, $18-$7, $20-$11}'
  done
} > "$here"/results.txt
