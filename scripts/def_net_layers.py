"""Nets whose wiring differs between two DEFs, and the layers and vias of that wiring in either

Usage: python3 scripts/def_net_layers.py BASE.def ECO.def
"""
import re
import sys


def nets(path):
    found = {}
    name = None
    lines = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith('NETS '):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            text = line.strip()
            if text.startswith('- '):
                name = text.split()[1]
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(';') and name is not None:
                found[name] = ' '.join(lines)
                name = None
    return found


# Add up a net's segment lengths on each layer, in DEF units
def layer_lengths(record):
    lengths = {}
    for layer, body in re.findall(r'(?:ROUTED|NEW)\s+(M\d+)((?:\s+(?:TAPER|\([^)]*\)))*)', record):
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', body)
        x0 = y0 = None
        for x, y in points:
            x1 = x0 if x == '*' else int(x)
            y1 = y0 if y == '*' else int(y)
            if x0 is not None:
                lengths[layer] = lengths.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
            x0, y0 = x1, y1
    return lengths


base = nets(sys.argv[1])
eco = nets(sys.argv[2])
changed = [name for name in set(base) | set(eco) if base.get(name) != eco.get(name)]
layers = set()
vias = set()
for name in changed:
    for record in (base.get(name, ''), eco.get(name, '')):
        layers |= set(re.findall(r'(?:ROUTED|NEW)\s+(M\d+)', record))
        vias |= set(re.findall(r'\b(VIA\d\d\w*)', record))
print(len(changed), 'nets differ; layers', sorted(layers), 'vias', sorted(via[:5] for via in vias))

# Give the changed nets' wiring in the second DEF by layer
units = 1000.0
match = None
with open(sys.argv[2]) as handle:
    for line in handle:
        match = re.match(r'UNITS DISTANCE MICRONS (\d+)', line)
        if match:
            units = float(match.group(1))
            break
totals = {}
users = {}
for name in changed:
    for layer, length in layer_lengths(eco.get(name, '')).items():
        totals[layer] = totals.get(layer, 0) + length
        users.setdefault(layer, []).append((length, name))
for layer in sorted(totals, key=lambda text: int(text[1:])):
    longest = sorted(users[layer], reverse=True)[:3]
    print('%s: %d nets, %.1f um, longest %s' % (layer, len(users[layer]), totals[layer] / units,
          ', '.join('%s %.1f um' % (name, length / units) for length, name in longest)))
