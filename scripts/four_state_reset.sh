#!/bin/bash
# Four-state reset test set-up
set -euo pipefail

folder=$1
slice_netlist=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$folder"

# List the RTL, with the slice as RTL or as its netlist
{
    ls "$root"/rtl/common/*.v "$root"/rtl/top/*.v
    if [ -z "$slice_netlist" ]; then
        echo "reset: slice as RTL" >&2
        ls "$root"/rtl/slice/*.v "$root"/tests/models/*.v
    else
        echo "reset: slice as the netlist $slice_netlist" >&2
        if [ ! -s "$slice_netlist" ]; then
            echo "reset: FAIL, no netlist $slice_netlist" >&2
            exit 1
        fi

        # Copy the kit's cell models once for each threshold
        # The kit models only the RVT cells. The LVT and SLVT copies get their own cell names and leave out the
        # primitives, which the RVT copy already defines.
        mkdir -p "$folder/models"
        for file in "$KIT_DIR"/verilog/stdcell/asap7sc7p5t_*.v "$KIT_DIR"/verilog/stdcell/empty.v; do
            cp "$file" "$folder/models/$(basename "$file")"
            for threshold in L SL; do
                sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$threshold/g" -e '/^primitive/,/^endprimitive/d' "$file" \
                    > "$folder/models/$(basename "$file" .v)_$threshold.v"
            done
        done
        ls "$folder"/models/*.v
        echo "$root/tests/models/fakeram_256x64.v"
        echo "$root/tests/models/fakeram7_256x32.v"
        echo "$slice_netlist"
    fi
    echo "$root/scripts/four_state_reset.sv"
} > "$folder/files.f"
echo "reset: $(wc -l < "$folder/files.f") source files listed in $folder/files.f"
