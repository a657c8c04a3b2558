#!/bin/bash
# Scan shift test set-up
set -euo pipefail

netlist=$1
folder=$2
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$KIT_DIR/verilog/stdcell
mkdir -p "$folder/models"
echo "scan: preparing $folder for $netlist"

# Copy the kit's cell models once for each threshold
# The kit models only the RVT cells. The LVT and SLVT copies get their own cell names and leave out the
# primitives, which the RVT copy already defines.
for file in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    cp "$file" "$folder/models/$(basename "$file")"
    for threshold in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" -e '/^primitive/,/^endprimitive/d' "$file" \
            > "$folder/models/$(basename "$file" .v)_$threshold.v"
    done
done

# Count the scan flops, split as the stitch splits them
flops=$(grep -cE '^ *SDFH' "$netlist")
if [ "$flops" -lt 2 ]; then
    echo "scan: FAIL, $flops scan flops in $netlist"
    exit 1
fi
echo "+chain0_length=$(( (flops + 1) / 2 )) +chain1_length=$(( flops / 2 ))" > "$folder/plusargs"
echo "scan: $flops scan flops, $(cat "$folder/plusargs")"

# List the sources
{
    ls "$folder"/models/*.v
    echo "$root/tests/models/fakeram_256x64.v"
    echo "$root/tests/models/fakeram7_256x32.v"
    echo "$netlist"
    echo "$root/scripts/scan_shift.sv"
} > "$folder/files.f"
