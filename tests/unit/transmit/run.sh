#!/bin/sh
# Transmit unit test: exc_frame, exc_delay and exc_mod against model/transmit.py.
# Verilator runs every case; Icarus repeats the short case in four-state logic,
# where unwritten delay-line words read as unknown.
# Usage: tests/unit/transmit/run.sh [build folder]

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/unit/transmit}
cases=$root/tests/cases/transmit
mkdir -p "$build"
cd "$root" || exit 1

sources="tests/unit/transmit/tb_transmit.sv
    rtl/exc_frame.v rtl/exc_delay.v rtl/exc_mod.v rtl/exc_cordic.v rtl/exc_halfband.v rtl/exc_multiplier.v
    rtl/exc_sram_512x32.v rtl/exc_clock_gate.v rtl/exc_reset_sync.v
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v"

failures=0

fail() {
    echo "FAIL: $1"
    failures=$((failures + 1))
}

# case name, frames, passes, simulator label, simulator command
run_case() {
    name=$1
    frames=$2
    passes=$3
    label=$4
    shift 4
    log=$build/$name.$label.log
    "$@" +stimulus="$cases/$name.stim.hex" +expected="$cases/$name.expect.hex" +frames="$frames" +passes="$passes" > "$log" 2>&1
    if grep -q "^PASS tb_transmit" "$log"; then
        grep "^PASS tb_transmit" "$log" | sed "s|$cases/||; s|^PASS tb_transmit|$label:|"
    else
        grep -E "^(ERROR|FAIL|  )" "$log" | head -20
        fail "$label $name, log in $log"
    fi
}

python3 tests/unit/transmit/generate_cases.py --check || fail "vectors out of date with the model"

if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module tb_transmit -Mdir "$build/verilator" -o tb_transmit $sources > "$build/verilator.log" 2>&1; then
    run_case random 420 1 verilator "$build/verilator/tb_transmit"
    run_case impulse16 90 2 verilator "$build/verilator/tb_transmit"
    run_case impulse1000 1085 1 verilator "$build/verilator/tb_transmit"
else
    tail -20 "$build/verilator.log"
    fail "verilator build, log in $build/verilator.log"
fi

if iverilog -g2012 -s tb_transmit -o "$build/tb_transmit.vvp" $sources > "$build/iverilog.log" 2>&1; then
    run_case impulse16 90 1 icarus vvp -n "$build/tb_transmit.vvp"
else
    cat "$build/iverilog.log"
    fail "iverilog build"
fi

# underflow count saturation, exc_frame and exc_delay alone
underflow_sources="tests/unit/transmit/tb_underflow.sv
    rtl/exc_frame.v rtl/exc_delay.v rtl/exc_sram_512x32.v rtl/exc_clock_gate.v rtl/exc_reset_sync.v
    tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_fd_sc_hd__sdlclkp_1.v"

if verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
        --top-module tb_underflow -Mdir "$build/underflow" -o tb_underflow $underflow_sources > "$build/underflow.build.log" 2>&1; then
    "$build/underflow/tb_underflow" > "$build/underflow.log" 2>&1
    if grep -q "^PASS tb_underflow" "$build/underflow.log"; then
        grep -E "^(saturation|PASS tb_underflow)" "$build/underflow.log" | sed "s|^PASS tb_underflow:|underflow:|"
    else
        grep -E "^(ERROR|FAIL|  )" "$build/underflow.log" | head -20
        fail "underflow saturation, log in $build/underflow.log"
    fi
else
    tail -20 "$build/underflow.build.log"
    fail "verilator build of tb_underflow, log in $build/underflow.build.log"
fi

# the CORDIC mutant that keeps rotating after stage 15 changes no output
"$root/tests/unit/transmit/proof/run.sh" "$build/proof" || fail "CORDIC active proof, logs in $build/proof"

if [ "$failures" -eq 0 ]; then
    echo "PASS transmit unit test"
    exit 0
fi
echo "FAIL transmit unit test: $failures failures"
exit 1
