#!/bin/bash
# Four-state power-up of the final netlist with sch_rst_n released around cfg_clk's first rising edge
# (interface, Resets). Each point is a simulation of its own from power-up (tests/power_up_netlist_tb.sv).
#
#   check: points where sch_rst_n ends more than two sch_clk cycles after cfg_clk's first edge must end
#          with every output known, ready raised and commands issued; so must points inside that window
#          when the register block's four crossing levels take each of their 16 power-up values. Points
#          inside the window with those levels left unknown are listed and not judged.
#   case:  one point inside the window with the levels left unknown is judged like the others, and
#          must fail.
set -euo pipefail

if [ $# -ne 3 ] || [ -z "${XCHECK_SIMULATOR:-}" ] || { [ "$1" != check ] && [ "$1" != case ]; }; then
    echo "usage: XCHECK_SIMULATOR='...' [JOBS=N] scripts/power_up_netlist.sh check|case OUT_DIR NETLIST"
    exit 2
fi
mode=$1
out=$2
netlist=$3
jobs=${JOBS:-4}
here=$(cd "$(dirname "$0")/.." && pwd)
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for path in "$netlist" "$here/tests/power_up_netlist_tb.sv"; do
    [ -r "$path" ] || { echo "power_up_netlist: cannot read $path"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out/logs"

# FOUR-STATE CELL MODELS
# The kit models only the RVT cells; the LVT and SLVT cells get renamed copies (as scripts/reset_xcheck.sh).
models=$(ls "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models > "$out/cells_$flavour.v"
done
for cell in $(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$netlist" | awk '{print $NF}' | sort -u); do
    grep -q "^module $cell\b" "$out"/cells_*.v || { echo "power_up_netlist: no model for $cell"; exit 1; }
done

# CROSSING LEVELS
# Each level is one scan flip-flop of the register block, which gives only QN. Any other match, or none,
# stops the run.
forces=""
releases=""
bit=0
for level in cfg_running restart_ack commit_req snapshot_ack; do
    lines=$(grep -E "^ *[A-Za-z0-9_]+ +\\\\u_registers\\.$level\\\$[^ ]* +\\(" "$netlist" || true)
    count=$(printf '%s' "$lines" | grep -c . || true)
    if [ "$count" != 1 ]; then
        echo "power_up_netlist: $count flip-flops for u_registers.$level in $netlist"
        exit 1
    fi
    cell=$(awk '{print $1}' <<< "$lines")
    instance=$(awk '{print $2}' <<< "$lines")
    case $cell in
        SDFH*_ASAP7_75t_*) ;;
        *) echo "power_up_netlist: u_registers.$level is a $cell, not a scan flip-flop with QN alone"; exit 1 ;;
    esac
    forces="$forces    force power_up_netlist_tb.dut.$instance .QN = !power_up_netlist_tb.levels[$bit];
"
    releases="$releases    release power_up_netlist_tb.dut.$instance .QN;
"
    bit=$((bit + 1))
done

cat > "$out/levels_forced.sv" <<END
// Written by scripts/power_up_netlist.sh for $netlist.
module power_up_levels;
  localparam bit FORCED = 1'b1;
  initial begin
    @(power_up_netlist_tb.point_read);
$forces    #(power_up_netlist_tb.first_cfg_ns + 0.1);
$releases  end
endmodule
END
cat > "$out/levels_free.sv" <<END
// Written by scripts/power_up_netlist.sh: the crossing levels start unknown.
module power_up_levels;
  localparam bit FORCED = 1'b0;
endmodule
END
for form in forced free; do
    {
        echo "$out/cells_L.v"
        echo "$out/cells_SL.v"
        echo "$here/models/fakeregfile_fault_pkg.sv"
        echo "$here/models/fakeregfile_64x64.sv"
        echo "$netlist"
        echo "$out/levels_$form.sv"
        echo "$here/tests/power_up_netlist_tb.sv"
    } > "$out/files_$form.f"
done

# POINTS
# Fields: judged or listed, form, sch_clk period, cfg_clk's first rising edge, sch_rst_n's and cfg_rst_n's
# releases (ns), and the levels' power-up value when forced.
points=$out/points.txt
: > "$points"
if [ "$mode" = check ]; then
    for period in 0.9375 1.25; do
        for first in 5 9; do
            late=$(awk -v f=$first -v p=$period 'BEGIN { printf "%.4f", f + 2 * p + 0.2 }')
            for release in $late 14 20 60 150; do
                for cfg in 44 100; do
                    echo "judged free $period $first $release $cfg 0" >> "$points"
                done
            done
        done
        for release in 2.5 3 5; do
            for levels in $(seq 0 15); do
                echo "judged forced $period 9 $release 44 $levels" >> "$points"
            done
        done
        for first in 5 7 9; do
            for release in 2.5 3.5 5; do
                echo "listed free $period $first $release 44 0" >> "$points"
            done
        done
    done
else
    echo "judged free 0.9375 9 3 44 0" >> "$points"
fi

# SIMULATIONS
run_point() {
    local out=$1 judge=$2 form=$3 period=$4 first=$5 release=$6 cfg=$7 levels=$8
    local log=$out/logs/${judge}_${form}_${period}_${first}_${release}_${cfg}_${levels}.log
    local status=0
    timeout 300 $XCHECK_SIMULATOR -f "$out/files_$form.f" +period_ns=$period +first_cfg_ns=$first \
        +sch_release_ns=$release +cfg_release_ns=$cfg +levels=$levels > "$log" 2>&1 || status=$?
    local result=incomplete
    local closing
    closing=$(grep -Ec '^POINT (KNOWN|UNKNOWN)$' "$log" || true)
    if [ $status = 0 ] && [ "$closing" = 1 ] && grep -q '^point sch_clk ' "$log"; then
        if grep -q '^POINT KNOWN$' "$log"; then result=known; else result=unknown; fi
    fi
    echo "$judge $result $(grep -h '^point sch_clk ' "$log" || echo "exit $status, $log")"
}
export -f run_point
export XCHECK_SIMULATOR
xargs -P "$jobs" -L 1 bash -c 'run_point "$0" "$@"' "$out" < "$points" | sort -k3 > "$out/summary.txt"

# SUMMARY
total=$(wc -l < "$points")
[ "$(wc -l < "$out/summary.txt")" = "$total" ] || { echo "power_up_netlist: $(wc -l < "$out/summary.txt") of $total points ran"; exit 1; }
judged=$(grep -c '^judged ' "$out/summary.txt" || true)
judged_known=$(grep -c '^judged known ' "$out/summary.txt" || true)
listed_unknown=$(grep -c '^listed unknown ' "$out/summary.txt" || true)
listed=$(grep -c '^listed ' "$out/summary.txt" || true)
incomplete=$(grep -c '^[a-z]* incomplete ' "$out/summary.txt" || true)
grep -v '^judged known ' "$out/summary.txt" || true
echo "power_up_netlist: $judged judged points, $judged_known with every output known;" \
     "$listed listed points inside the window with the levels unknown, $listed_unknown of them with outputs unknown;" \
     "$incomplete incomplete"
if [ "$judged_known" != "$judged" ] || [ "$incomplete" != 0 ]; then
    echo "POWER-UP FAIL"
    exit 1
fi
echo "POWER-UP PASS"
