#!/bin/bash
# Scan shift test set-up
set -euo pipefail

slice_netlist=$1
folder=$2
indexer_netlist=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$KIT_DIR/verilog/stdcell
mkdir -p "$folder/models"

# Refuse a missing netlist
for netlist in "$slice_netlist" $indexer_netlist; do
    if [ ! -s "$netlist" ]; then
        echo "scan: FAIL, no netlist $netlist"
        exit 1
    fi
done
if [ -n "$indexer_netlist" ]; then
    echo "scan: preparing $folder for $indexer_netlist with the slice $slice_netlist"
else
    echo "scan: preparing $folder for $slice_netlist"
fi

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

# Trace every chain in the netlists and write its length and inversion
# A chain's expected length is counted apart from its trace: half of the slice's scan flops for each slice
# chain, with chain 0 taking the odd one, and the top's scan flops of each clock for chains 16 and 17. The
# trace walks back from each scan output through buffers, inverters, scan flops and slices to the scan input.
python3 -u - "$folder" "$slice_netlist" "$indexer_netlist" "$folder"/models/*.v "$root"/tests/models/fakeram*.v \
    <<'EOF'
import re
import sys

folder, slice_path, indexer_path = sys.argv[1:4]
model_paths = sys.argv[4:]
spare_flop_pattern = re.compile(r'(^|[./\\])spare_\d+_dff\d+$')
token_pattern = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


def fail(message):
    print(f"scan: FAIL, {message}")
    sys.exit(1)


# Read the output pins of each model
def model_outputs(paths):
    outputs = {}
    for path in paths:
        module = None
        for line in open(path):
            match = re.match(r'\s*module\s+(\w+)', line)
            if match:
                module = match.group(1)
                outputs.setdefault(module, set())
                continue
            match = re.match(r'\s*output\s+(?:reg\s+|wire\s+|logic\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+)', line)
            if module and match:
                outputs[module].update(name.strip() for name in match.group(1).split(',') if name.strip())
    return outputs


class Netlist:

    def __init__(self, path, outputs):
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.alias = {}

        # Split the module into statements
        statement = []
        for token in token_pattern.findall(open(path).read()):
            statement.append(token)
            if token in (';', 'endmodule'):
                self.read_statement(statement)
                statement = []

        # Find the pin that drives each net
        self.drivers = {}
        for name, (cell, pins) in self.instances.items():
            if cell not in outputs:
                fail(f"no model gives the pins of {cell} ({name})")
            for pin, nets in pins.items():
                if pin not in outputs[cell]:
                    continue
                for bit, net in enumerate(reversed(nets)):
                    self.drivers[self.root(net)] = (name, pin if len(nets) == 1 else f"{pin}[{bit}]")

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def read_statement(self, words):
        kind = words[0]
        if kind in ('module', 'endmodule'):
            return

        # Declarations
        if kind in ('input', 'output', 'inout', 'wire', 'reg', 'tri', 'supply0', 'supply1'):
            names = words[1:-1]
            low = high = 0
            if names and names[0] == '[':
                high, low = int(names[1]), int(names[3])
                names = names[5:]
            for name in names:
                if name == ',':
                    continue
                self.widths[name] = (min(low, high), max(low, high))
                if kind in ('input', 'output', 'inout'):
                    self.ports[name] = kind
            return

        # Assignments join nets
        if kind == 'assign':
            targets, position = self.read_expression(words, 1)
            sources, position = self.read_expression(words, position + 1)
            for target, source in zip(targets, sources):
                self.alias[target] = source
            return

        # Instances, with connections by name
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while words[position] == '.':
            pin = words[position + 1]
            nets, position = self.read_expression(words, position + 3)
            pins[pin] = nets
            position += 1
            if words[position] == ',':
                position += 1
        self.instances[name] = (cell, pins)

    # Return the nets of an expression, most significant first, and the position after it
    def read_expression(self, words, position):
        word = words[position]
        if word == ')':
            return [], position
        if word == '{':
            nets = []
            position += 1
            while words[position] != '}':
                part, position = self.read_expression(words, position)
                nets += part
                if words[position] == ',':
                    position += 1
            return nets, position + 1
        if "'" in word:
            return [f"constant {word}"], position + 1
        if words[position + 1] == '[':
            return [f"{word}[{words[position + 2]}]"], position + 4
        if self.widths.get(word, (0, 0)) != (0, 0):
            low, high = self.widths[word]
            return [f"{word}[{bit}]" for bit in range(high, low - 1, -1)], position + 1
        return [word], position + 1

    def pin_net(self, instance, pin):
        pins = self.instances[instance][1]
        match = re.fullmatch(r'(\w+)\[(\d+)\]', pin)
        if match and len(pins.get(match.group(1), [])) > 1:
            nets = pins[match.group(1)]
            return self.root(nets[len(nets) - 1 - int(match.group(2))])
        return self.root(pins[pin][0]) if pin in pins else None

    def is_input(self, net):
        return self.ports.get(re.sub(r'\[\d+\]$', '', net)) == 'input'

    # Spare flops (spare_<module>_dff<k>, from the spare pool) stay off the chains, so they are no chain's flops
    def scan_flops(self):
        return [name for name, (cell, pins) in self.instances.items()
                if cell.startswith('SDFH') and not spare_flop_pattern.search(name)]

    def spare_flops(self):
        return [name for name, (cell, pins) in self.instances.items()
                if cell.startswith('SDFH') and spare_flop_pattern.search(name)]


# Walk a chain back from its scan output to its scan input
# Returns the flops passed, the inversion parity, the slice chains passed and where the walk stopped short, if
# it did.
def trace(netlist, chain, boxes):
    net = netlist.root(f"scan_out[{chain}]")
    start = netlist.root(f"scan_in[{chain}]")
    flops = 0
    parity = 0
    passed = []
    seen = set()
    while net != start:
        if net is None:
            return flops, parity, passed, "at an unconnected input pin"
        if net in seen:
            return flops, parity, passed, f"in a loop at {net}"
        seen.add(net)
        if net.startswith('constant'):
            return flops, parity, passed, f"at the {net}"
        if netlist.is_input(net):
            return flops, parity, passed, f"at the input {net}"
        if net not in netlist.drivers:
            return flops, parity, passed, f"at {net}, which has no driver"
        instance, pin = netlist.drivers[net]
        cell = netlist.instances[instance][0]
        if cell.startswith('SDFH') and pin == 'QN':
            flops += 1
            parity ^= 1
            net = netlist.pin_net(instance, 'SI')
        elif re.match(r'(BUF|HB)', cell):
            net = netlist.pin_net(instance, 'A')
        elif re.match(r'(INV|CKINV)', cell):
            parity ^= 1
            net = netlist.pin_net(instance, 'A')
        elif cell in boxes and re.fullmatch(r'scan_out\[\d+\]', pin):
            inner = int(pin[9:-1])
            inner_flops, inner_parity, inner_passed, inner_fault = boxes[cell][inner]
            if inner_fault:
                return flops, parity, passed, f"in chain {inner} of {instance} ({cell})"
            flops += inner_flops
            parity ^= inner_parity
            passed.append(f"chain {inner} of {instance}")
            net = netlist.pin_net(instance, f"scan_in[{inner}]")
        else:
            return flops, parity, passed, f"at {pin} of {instance} ({cell})"
    return flops, parity, passed, None


# Name the clock port behind a flop
def clock_port(netlist, instance):
    net = netlist.pin_net(instance, 'CLK')
    seen = set()
    while net is None or not netlist.is_input(net):
        if net not in netlist.drivers or net in seen:
            return None
        seen.add(net)
        driver, pin = netlist.drivers[net]
        cell = netlist.instances[driver][0]
        if re.match(r'(BUF|HB|INV|CKINV)', cell):
            net = netlist.pin_net(driver, 'A')
        elif cell.startswith('ICG') and pin == 'GCLK':
            net = netlist.pin_net(driver, 'CLK')
        else:
            return None
    return net


# Slice chains
outputs = model_outputs(model_paths)
slice_netlist = Netlist(slice_path, outputs)
slice_flops = len(slice_netlist.scan_flops())
if slice_flops < 2:
    fail(f"{slice_flops} scan flops in {slice_path}")
print(f"scan: slice netlist holds {slice_flops} scan flops, and {len(slice_netlist.spare_flops())} spare flops off the chains")
slice_lengths = [(slice_flops + 1) // 2, slice_flops // 2]
slice_traces = [trace(slice_netlist, chain, {}) for chain in range(2)]
chains = [(chain, 'core_clk', slice_lengths[chain], slice_traces[chain], []) for chain in range(2)]

# Indexer chains, through the slices and the top's own flops
# Chains 2s and 2s + 1 must pass chains 0 and 1 of slice s and no other slice.
if indexer_path:
    outputs['tsi_slice'] = {name for name, kind in slice_netlist.ports.items() if kind == 'output'}
    top = Netlist(indexer_path, outputs)
    slices = sorted(name for name, (cell, pins) in top.instances.items() if cell == 'tsi_slice')
    top_flops = top.scan_flops()
    clocks = {}
    for flop in top_flops:
        clocks.setdefault(clock_port(top, flop), []).append(flop)
    print(f"scan: indexer netlist holds {len(slices)} slices, {len(top.spare_flops())} spare flops off the chains "
          f"and {len(top_flops)} scan flops of its own, "
          + ", ".join(f"{len(flops)} on {clock}" for clock, flops in sorted(clocks.items(), key=str)))
    if slices != [f"u_slice{index}" for index in range(8)]:
        fail(f"the slices are {', '.join(slices)}, not u_slice0 to u_slice7")
    if None in clocks:
        fail(f"{len(clocks[None])} scan flops reach no clock port, such as {clocks[None][0]}")
    boxes = {'tsi_slice': slice_traces}
    chains = []
    for chain in range(16):
        chains.append((chain, 'core_clk', slice_lengths[chain % 2], trace(top, chain, boxes),
                       [f"chain {chain % 2} of u_slice{chain // 2}"]))
    for chain, clock in ((16, 'core_clk'), (17, 'apb_clk')):
        chains.append((chain, clock, len(clocks.get(clock, [])), trace(top, chain, boxes), []))

# Report each chain and write its plusargs
# A chain that the trace does not follow whole, or through the right slice, is given a trace of -1 and the
# parity of its length, and the test fails it.
plusargs = []
for chain, clock, length, (flops, parity, passed, fault), expected in chains:
    line = f"scan: chain {chain} on {clock}, {length} flops expected, "
    if fault:
        print(line + f"trace stops after {flops} flops {fault}")
    elif passed != expected:
        print(line + f"{flops} traced through {', '.join(passed) or 'no slice'}, "
              + f"not {', '.join(expected) or 'no slice'}")
    else:
        print(line + f"{flops} traced, inversion {parity}"
              + (f", through {', '.join(passed)}" if passed else ""))
    if fault or passed != expected:
        flops = -1
        parity = length % 2
    plusargs += [f"+chain{chain}_length={length}", f"+chain{chain}_parity={parity}", f"+chain{chain}_traced={flops}"]
with open(f"{folder}/plusargs", "w") as file:
    file.write(" ".join(plusargs) + "\n")
EOF

# List the sources
{
    ls "$folder"/models/*.v
    echo "$root/tests/models/fakeram_256x64.v"
    echo "$root/tests/models/fakeram7_256x32.v"
    echo "$slice_netlist"
    echo "$root/scripts/scan_chain_check.sv"
    if [ -n "$indexer_netlist" ]; then
        echo "$indexer_netlist"
        echo "$root/scripts/indexer_scan_shift.sv"
    else
        echo "$root/scripts/scan_shift.sv"
    fi
} > "$folder/files.f"
echo "scan: $(wc -l < "$folder/files.f") source files listed in $folder/files.f"
