#!/usr/bin/env bash
# exc_core in Icarus: PPS_TIME at the ring port across resets of clk_smp alone
set -euo pipefail
cd "$(dirname "$0")/../.."
out=${1:-build/pps_reset}
mkdir -p "$out"
iverilog -g2012 -o "$out/sim.vvp" -s exc_core_pps_reset_tb \
    tests/pps_reset/exc_core_pps_reset_tb.v rtl/*.v tb/models/*.v
vvp -n "$out/sim.vvp" | tee "$out/sim.log"
grep -qx "PPS RESET PASS" "$out/sim.log"
