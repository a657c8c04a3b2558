"""Patch wires that come closer to a clock net than its non-default rule allows

Usage: python3 scripts/eco_clock_spacing.py [--all] BASE.def ECO.def
Lists the first 20 wires within a clock net's rule (all with --all), each at the middle of the wire's part that
lies within the rule of the clock box. Exits 1 when a wire of a net whose wiring changed lies within a clock
net's rule spacing, or when either DEF has no rule or no nets.
"""
import re
import sys


def read_def(path):
    rules = {}
    widths = {}
    nets = {}
    with open(path) as handle:
        text = handle.read()
    block = re.search(r'\nNONDEFAULTRULES \d+ ;(.*?)\nEND NONDEFAULTRULES', text, re.S)
    if block:
        for name, body in re.findall(r'-\s+(\S+)(.*?);', block.group(1), re.S):
            rules[name] = {layer: (int(width), int(spacing)) for layer, width, spacing in
                           re.findall(r'\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)', body)}
    section = re.search(r'\nNETS \d+ ;(.*?)\nEND NETS', text, re.S)
    if section:
        for record in re.split(r'\n\s*-\s+', section.group(1)):
            record = ' '.join(record.split())
            if not record:
                continue
            nets[record.split()[0]] = record
    return rules, nets


# List a net's wire segments as rectangles, each widened by half its width
def rectangles(record, width_of):
    found = []
    for layer, body in re.findall(r'(?:ROUTED|NEW)\s+(M\d+)((?:\s+(?:TAPER|\([^)]*\)))*)', record):
        points = re.findall(r'\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)', body)
        half = width_of(layer) // 2
        x0 = y0 = None
        for x, y in points:
            x1 = x0 if x == '*' else int(x)
            y1 = y0 if y == '*' else int(y)
            if x0 is not None:
                found.append((layer, min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))
            x0, y0 = x1, y1
    return found


listing_all = '--all' in sys.argv[1:]
paths = [argument for argument in sys.argv[1:] if argument != '--all']
if len(paths) != 2:
    print('usage: eco_clock_spacing.py [--all] BASE.def ECO.def')
    sys.exit(1)
rules, base = read_def(paths[0])
eco_rules, eco = read_def(paths[1])
if not rules or not base or not eco:
    print('clock spacing: no rule or no nets in the DEFs')
    sys.exit(1)
default_width = {'M1': 18, 'M2': 18, 'M3': 18, 'M4': 24, 'M5': 24, 'M6': 32, 'M7': 32, 'M8': 40, 'M9': 40}

# Bucket the clock nets' wires
grid = 2000
buckets = {}
clock_nets = 0
for name, record in eco.items():
    match = re.search(r'\+ NONDEFAULTRULE (\S+)', record)
    if not match or match.group(1) not in rules:
        continue
    rule = rules[match.group(1)]
    clock_nets += 1
    for box in rectangles(record, lambda layer: rule.get(layer, (default_width[layer], 0))[0]):
        layer, x0, y0, x1, y1 = box
        spacing = rule.get(layer, (0, 0))[1]
        for gx in range((x0 - spacing) // grid, (x1 + spacing) // grid + 1):
            for gy in range((y0 - spacing) // grid, (y1 + spacing) // grid + 1):
                buckets.setdefault((layer, gx, gy), []).append((name, spacing, box))

# Measure each changed net's wires against them
changed = [name for name in eco if eco[name] != base.get(name) and '+ NONDEFAULTRULE' not in eco[name]]
faults = []
for name in changed:
    for layer, x0, y0, x1, y1 in rectangles(eco[name], lambda layer: default_width[layer]):
        seen = set()
        for gx in range(x0 // grid, x1 // grid + 1):
            for gy in range(y0 // grid, y1 // grid + 1):
                for clock, spacing, box in buckets.get((layer, gx, gy), []):
                    gap_x = max(box[1] - x1, x0 - box[3], 0)
                    gap_y = max(box[2] - y1, y0 - box[4], 0)
                    gap = max(gap_x, gap_y) if min(gap_x, gap_y) == 0 else (gap_x ** 2 + gap_y ** 2) ** 0.5
                    if 0 < gap < spacing and (clock, box) not in seen:
                        seen.add((clock, box))
                        # Point where the wire comes within the rule: the middle of the wire's part beside the box
                        near_x = (max(x0, box[1] - spacing) + min(x1, box[3] + spacing)) // 2
                        near_y = (max(y0, box[2] - spacing) + min(y1, box[4] + spacing)) // 2
                        faults.append((name, clock, layer, gap, spacing, near_x, near_y))
print('clock spacing: %d changed nets against %d clock nets, %d wires closer than the rule' %
      (len(changed), clock_nets, len(faults)))
for name, clock, layer, gap, spacing, x, y in (faults if listing_all else faults[:20]):
    print('clock spacing: %s to %s on %s, %.0f against %d, at (%d, %d)' % (name, clock, layer, gap, spacing, x, y))
sys.exit(1 if faults else 0)
