#!/bin/sh
# usage: tests/unit/transmit/proof/run.sh [build directory]

root=$(cd "$(dirname "$0")/../../../.." && pwd)
proof=$root/tests/unit/transmit/proof
build=${1:-$root/build/unit/transmit/proof}
rm -rf "$build"
mkdir -p "$build"
cd "$root" || exit 1

failures=0

# the mutant as the mutants check forms it: the condition active inverted in the logic of active alone
python3 - "$root/rtl/exc_cordic.v" "$build/exc_cordic_mutant.v" <<'PYTHON' || failures=$((failures + 1))
import sys
text = open(sys.argv[1]).read()
rotation = """            stage <= stage + 4'd1;
            active <= stage != 4'd15;
        end
"""
held = """            stage <= stage + 4'd1;
        end else begin
            active <= stage != 4'd15;
        end
"""
if text.count(rotation) != 1 or text.count("module exc_cordic (") != 1:
    sys.exit("exc_cordic.v no longer has the statement that the mutant changes")
text = text.replace(rotation, held).replace("module exc_cordic (", "module exc_cordic_mutant (")
open(sys.argv[2], "w").write(text)
PYTHON

# A: the mutant beside the real CORDIC gives the same carrier whenever insert is high
cat > "$build/carrier_pair.sby" <<SBY
[options]
mode prove
depth 4

[engines]
smtbmc yices

[script]
read_verilog -sv exc_frame.v exc_mod.v exc_cordic.v exc_halfband.v exc_multiplier.v exc_clock_gate.v
read_verilog -sv sky130_fd_sc_hd__sdlclkp_1.v exc_cordic_mutant.v
read_verilog -sv -formal carrier_pair.v
hierarchy -top carrier_pair
proc -norom
flatten
cutpoint w:u_mod.phase
cutpoint w:u_frame.adc_toggle
connect -nomap -nounset -set cordic_start \\u_mod.cordic_start
connect -nomap -nounset -set phase \\u_mod.phase
connect -nomap -nounset -set insert \\u_mod.insert
connect -nomap -nounset -set cosine \\u_mod.cosine
connect -nomap -nounset -set sine \\u_mod.sine
connect -nomap -nounset -set stage \\u_mod.u_cordic.stage
connect -nomap -nounset -set active \\u_mod.u_cordic.active
connect -nomap -nounset -set angle \\u_mod.u_cordic.angle
connect -nomap -nounset -set mutant_stage \\u_mutant.stage
connect -nomap -nounset -set mutant_active \\u_mutant.active
connect -nomap -nounset -set mutant_angle \\u_mutant.angle
prep -top carrier_pair
check -assert
select -assert-none t:\$dlatch t:\$adlatch
select -assert-none t:*dff* %x:+[CLK] w:* %i w:clk_smp %d
setundef -zero -init

[files]
$root/rtl/exc_frame.v
$root/rtl/exc_mod.v
$root/rtl/exc_cordic.v
$root/rtl/exc_halfband.v
$root/rtl/exc_multiplier.v
$root/rtl/exc_clock_gate.v
$root/tb/models/sky130_fd_sc_hd__sdlclkp_1.v
$build/exc_cordic_mutant.v
$proof/carrier_pair.v
SBY

if [ "$failures" -eq 0 ] && (cd "$build" && sby -f carrier_pair.sby > carrier_pair.log 2>&1) \
        && grep -q "DONE (PASS" "$build/carrier_pair.log"; then
    grep "successful proof" "$build/carrier_pair.log" | sed 's/^.*summary: /carrier_pair: /'
else
    grep "summary\|ERROR" "$build/carrier_pair.log" 2>/dev/null | tail -5
    echo "carrier_pair: no completed proof, log in $build/carrier_pair.log"
    failures=$((failures + 1))
fi

# B: exc_mod reads the CORDIC outputs in no cycle with insert low
if yosys -q -l "$build/carrier_reads.log" -p "script $proof/carrier_reads.ys; write_aiger -zinit $build/carrier_reads.aig" > /dev/null 2>&1 \
        && (cd "$build" && yosys-abc -c "read_aiger carrier_reads.aig; strash; print_stats; dprove" > carrier_reads_abc.log 2>&1) \
        && grep -q "Networks are equivalent" "$build/carrier_reads_abc.log"; then
    echo "carrier_reads: $(grep 'Networks are equivalent' "$build/carrier_reads_abc.log")"
else
    tail -5 "$build/carrier_reads.log" "$build/carrier_reads_abc.log" 2>/dev/null
    echo "carrier_reads: no completed proof, logs in $build"
    failures=$((failures + 1))
fi

if [ "$failures" -eq 0 ]; then
    echo "PASS CORDIC active proof"
    exit 0
fi
echo "FAIL CORDIC active proof"
exit 1
