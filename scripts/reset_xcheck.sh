#!/bin/bash
set -euo pipefail

if [ $# -lt 3 ] || [ -z "${XCHECK_SIMULATOR:-}" ] || { [ "$1" != rtl ] && [ "$1" != netlist ]; }; then
    echo "usage: XCHECK_SIMULATOR='...' scripts/reset_xcheck.sh rtl|netlist OUT_DIR SOURCE..."
    exit 2
fi
design=$1
out=$2
shift 2
here=$(cd "$(dirname "$0")/.." && pwd)
cell_models=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell

for path in "$@"; do
    [ -r "$path" ] || { echo "reset_xcheck: cannot read $path"; exit 1; }
done
rm -rf "$out"
mkdir -p "$out"

# FOUR-STATE CELL MODELS
# The kit ships its models for the RVT cells only. The LVT and SLVT cells have the same functions, so
# each flavour gets a renamed copy. The primitives are guarded, so the second copy leaves them out.
models=$(ls "$cell_models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v)
for flavour in L SL; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" $models > "$out/cells_$flavour.v"
done

if [ "$design" = netlist ]; then
    for cell in $(grep -oE '^ *[A-Za-z0-9_]+_ASAP7_75t_[A-Z]+ ' "$@" | awk '{print $NF}' | sort -u); do
        grep -q "^module $cell\b" "$out"/cells_*.v || { echo "reset_xcheck: no model for $cell"; exit 1; }
    done
fi

# FILE LIST
{
    echo "$out/cells_L.v"
    echo "$out/cells_SL.v"
    echo "$here/models/fakeregfile_fault_pkg.sv"
    echo "$here/models/fakeregfile_64x64.sv"
    printf '%s\n' "$@"
    echo "$here/tb/reset_xcheck_tb.sv"
} > "$out/files.f"

# SIMULATION
status=0
timeout 900 $XCHECK_SIMULATOR -f "$out/files.f" > "$out/xcheck.log" 2>&1 || status=$?
grep -E 'unknown|acknowledged|ready did not|commands issued|XCHECK' "$out/xcheck.log" || tail -20 "$out/xcheck.log"
if [ $status != 0 ] || [ "$(grep -c '^XCHECK PASS$' "$out/xcheck.log")" != 1 ] || grep -q '^XCHECK FAIL' "$out/xcheck.log"; then
    echo "reset_xcheck: $design FAIL (exit $status, log in $out/xcheck.log)"
    exit 1
fi
echo "reset_xcheck: $design PASS"
