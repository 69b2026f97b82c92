#!/bin/sh
# Usage: scripts/power_counts.sh BUILD_DIR FROM_NS TO_NS
# Runs the locked bench's workload with tb/power_monitor.sv bound in and
# leaves the enable counts of the 18 register files in BUILD_DIR/workload.log.
set -e
[ $# -eq 3 ] || { echo "usage: $0 BUILD_DIR FROM_NS TO_NS" >&2; exit 2; }
build=$(realpath -m "$1")
from_ns=$2
to_ns=$3
mkdir -p "$build"

# BUILD
rtl=$(grep -o 'rtl/[a-z_]*\.sv' design.json)
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --x-initial unique --x-assign unique --binary -j 4 \
    --Mdir "$build/obj" --top-module jet_finder_tb -o bench \
    -Irtl -Itb \
    rtl/models/fakeregfile_32x46.v rtl/models/fakeregfile_64x64.v \
    $rtl tb/models/*.v tb/jet_finder_tb.sv tb/power_monitor.sv > "$build/build.log" 2>&1

# RUN
"$build/obj/bench" +verilator+seed+1 +test=workload +cases=tests/cases/ +period_ns=0.998 \
    +window_from_ns="$from_ns" +window_to_ns="$to_ns" > "$build/workload.log"
grep -q '^BENCH PASS' "$build/workload.log"
! grep -e '%Error' -e '%Fatal' "$build/workload.log"
grep -e '^FIGURE steady' -e '^POWER' -e '^BENCH' "$build/workload.log"
[ "$(grep -c '^POWER' "$build/workload.log")" -eq 18 ]
