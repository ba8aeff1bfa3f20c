#!/bin/bash
set -euo pipefail

if [ $# != 3 ] || [ -z "${SCAN_LEFS:-}" ] || [ -z "${SCAN_LIBS:-}" ]; then
    echo "usage: SCAN_LEFS='...' SCAN_LIBS='...' scripts/scan_flush.sh DEF NETLIST OUT_DIR"
    exit 2
fi
def=$1
netlist=$2
out=$3
threads=${SCAN_THREADS:-4}
here=$(cd "$(dirname "$0")/.." && pwd)

for tool in openroad yosys verilator; do
    command -v $tool > /dev/null || { echo "scan_flush: $tool not found"; exit 1; }
done
for path in $def $netlist $SCAN_LEFS $SCAN_LIBS; do
    [ -r "$path" ] || { echo "scan_flush: cannot read $path"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# CHAINS FROM THE LAYOUT
SCAN_DEF=$def SCAN_OUT=$out openroad -no_init -exit -threads $threads "$here/scripts/scan_flush.tcl" \
    > "$out/chains.log" 2>&1 || { tail -20 "$out/chains.log"; exit 1; }
grep -E '^(chain|scan_flush)' "$out/chains.log"

# CELL MODELS
# Liberty gives every cell but the clock gates, which are written from their clock_gate_* pin roles.
yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $SCAN_LIBS; write_verilog -noattr $out/cells.v" \
    > "$out/cells.log" 2>&1 || { tail -20 "$out/cells.log"; exit 1; }
zcat -f $SCAN_LIBS | awk '
    function write_gate() {
        if (!gate || !("clock_gate_out_pin" in role) || (cell in written)) return
        clk = role["clock_gate_clock_pin"]; ena = role["clock_gate_enable_pin"]; gclk = role["clock_gate_out_pin"]
        test = ("clock_gate_test_pin" in role) ? role["clock_gate_test_pin"] : ""
        printf "module %s (input %s, input %s,%s output %s);\n", cell, clk, ena, test == "" ? "" : " input " test ",", gclk
        printf "  reg open;\n  always_latch if (!%s) open = %s%s;\n", clk, ena, test == "" ? "" : " | " test
        printf "  assign %s = %s & open;\nendmodule\n", gclk, clk
        written[cell] = 1
    }
    /^ *cell *\(/ { write_gate(); gsub(/[ ()"{]/, "", $2); cell = $2; gate = 0; delete role }
    /clock_gating_integrated_cell *: *latch_posedge/ { gate = 1 }
    /^ *pin *\(/ { gsub(/[ ()"{]/, "", $2); pin = $2 }
    /clock_gate_(clock|enable|test|out)_pin *: *true/ { match($0, /clock_gate_[a-z]+_pin/); role[substr($0, RSTART, RLENGTH)] = pin }
    END { write_gate() }' > "$out/clock_gates.v"
for cell in $(grep -o '^ *ICG[A-Za-z0-9_]*' "$netlist" | sort -u); do
    grep -q "^module $cell " "$out/clock_gates.v" || { echo "scan_flush: no clock gate model for $cell"; exit 1; }
done

# SHIFT SIMULATION
# The C++ is built without optimisation. The shift takes microseconds to run, and the compile of the
# whole netlist took twice as long with it.
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $threads --x-initial unique \
    --timescale 1ns/1ps -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --top-module scan_flush_tb -Mdir "$out/verilator" -I"$out" \
    "$out/scan_chains_pkg.sv" "$out/cells.v" "$out/clock_gates.v" \
    "$here/models/fakeregfile_fault_pkg.sv" "$here/models/fakeregfile_64x64.sv" \
    "$netlist" "$here/tests/scan_flush_tb.sv" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
status=0
timeout 300 "$out/verilator/Vscan_flush_tb" +verilator+rand+reset+2 +verilator+seed+1 > "$out/flush.log" 2>&1 || status=$?
grep -E '^(chain|SCAN FLUSH)' "$out/flush.log" || tail -20 "$out/flush.log"
if [ $status != 0 ] || [ "$(grep -v '^- ' "$out/flush.log" | tail -1)" != "SCAN FLUSH PASS" ]; then
    echo "scan_flush: FAIL (exit $status, log in $out/flush.log)"
    exit 1
fi
echo "scan_flush: PASS"
