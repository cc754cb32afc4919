#!/bin/bash
# Port-register arrivals by interface at SS and FF, mode func, on a sign-off run's layout,
# parasitics and Liberty (as its timing session lists them)
# usage: run.sh SIGNOFF_OUT SDC OUT_FOLDER
set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
signoff_out=$(cd "$1" && pwd)
sdc=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
mkdir -p "$3"
out=$(cd "$3" && pwd)
for corner in SS FF; do
  grep '^set ::so::libs' "$signoff_out/timing/func/$corner/sta.tcl" \
    | grep -o '"[^"]*"' | tr -d '"' > "$out/libs_$corner.txt"
  test -s "$out/libs_$corner.txt"
  SKEW_CORNER=$corner SKEW_MODE=func SKEW_ODB=$signoff_out/layout/final.odb \
    SKEW_SPEF=$signoff_out/parasitics/$corner.spef SKEW_LIBS=$out/libs_$corner.txt SKEW_SDC=$sdc \
    SKEW_OUT=$out/arrivals_$corner.txt \
    openroad -no_init -exit "$here/arrivals.tcl" > "$out/arrivals_$corner.log" 2>&1
done
python3 "$here/spread_table.py" "SS:$out/arrivals_SS.txt" "FF:$out/arrivals_FF.txt" | tee "$out/spread.txt"
