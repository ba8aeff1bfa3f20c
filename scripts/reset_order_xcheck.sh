#!/bin/bash
set -euo pipefail

if [ $# -lt 2 ] || [ -z "${XCHECK_SIMULATOR:-}" ]; then
    echo "usage: XCHECK_SIMULATOR='...' scripts/reset_order_xcheck.sh OUT_DIR SOURCE..."
    exit 2
fi
out=$1
shift
here=$(cd "$(dirname "$0")/.." && pwd)
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for path in "$@" "$here/tb/sch_model_pkg.sv" "$here/tests/reset_order_xcheck_tb.sv"; do
    [ -r "$path" ] || { echo "reset_order_xcheck: cannot read $path"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# FOUR-STATE CELL MODELS
# The RTL instantiates LVT cells, which the kit models only under their RVT names.
models=$(ls "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
sed "s/_ASAP7_75t_R\b/_ASAP7_75t_L/g" $models > "$out/cells_L.v"

# FILE LIST
{
    echo "$out/cells_L.v"
    echo "$here/models/fakeregfile_fault_pkg.sv"
    echo "$here/models/fakeregfile_64x64.sv"
    printf '%s\n' "$@"
    echo "$here/tb/sch_model_pkg.sv"
    echo "$here/tests/reset_order_xcheck_tb.sv"
} > "$out/files.f"

# POINTS
# sch_clk period, delay of cfg_clk and of both releases, and cfg_clk edges from the release of cfg_rst_n
# to that of sch_rst_n (negative where sch_rst_n ends first). cfg_rst_n is released at 40 ns plus the
# delay, so the first point releases the two resets at 40 ns and 140 ns.
# Points whose last field starts with @ release sch_rst_n at that time instead, before or just after
# cfg_clk's first rising edge (at 5 ns plus the delay).
points=""
for period in 0.9375 1.25; do
    for phase in 0.0 0.5; do
        for gap in 10 6 7 20 40 -3 -1 0 1 3; do
            points="$points $period:$phase:$gap"
        done
    done
    for phase in 0.0 0.5 2.0 4.0; do
        for release in 2.5 3.5 5.0 6.0 7.0; do
            points="$points $period:$phase:@$release"
        done
    done
done

# SIMULATIONS
# One simulation a point, so that each starts from power-up with every register unknown. A point fails
# when the testbench ran to its summary and reported a fault. A crash, a time-out or a run without its
# summary is incomplete.
passed=0
failed=0
incomplete=0
: > "$out/summary.txt"
for point in $points; do
    IFS=: read -r period phase gap <<< "$point"
    log=$out/point_${period}_${phase}_${gap}.log
    status=0
    case $gap in
        @*) order="+sch_release_ns=${gap#@}" ;;
        *) order="+gap=$gap" ;;
    esac
    timeout 120 $XCHECK_SIMULATOR -f "$out/files.f" +period_ns=$period +phase_ns=$phase $order \
        > "$log" 2>&1 || status=$?
    closing=$(grep -Ec '^XCHECK (PASS|FAIL)$' "$log" || true)
    if [ $status = 0 ] && [ "$closing" = 1 ] && grep -q '^XCHECK PASS$' "$log" && grep -q '^point sch_clk ' "$log"; then
        result=pass
        passed=$((passed + 1))
    elif [ $status = 1 ] && [ "$closing" = 1 ] && grep -q '^XCHECK FAIL$' "$log" && grep -q '^point sch_clk ' "$log"; then
        result=fail
        failed=$((failed + 1))
    else
        result=incomplete
        incomplete=$((incomplete + 1))
    fi
    echo "$result $period $phase $gap $log" >> "$out/summary.txt"
    echo "$result  sch_clk $period ns, cfg_clk phase $phase ns, sch_rst_n $gap (exit $status, $log)"
    grep -E '^point (counts|unknowns): ' "$log" || tail -5 "$log"
    grep -E '^ *[0-9.]+ ns: ' "$log" | grep -v ' is unknown$' || true
    grep -E '^ *[0-9.]+ ns: [a-z_0-9]+ is unknown$' "$log" | head -6 || true
done

total=$((passed + failed + incomplete))
echo "reset_order_xcheck: $total points, $passed passed, $failed failed, $incomplete incomplete"
if [ $passed != $total ]; then
    echo "XCHECK FAIL"
    exit 1
fi
echo "XCHECK PASS"
