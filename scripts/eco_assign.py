"""Refine an ECO's assignment of patch cells to spare cells by annealing

Usage: python3 scripts/eco_assign.py IN OUT

The ECO stage writes IN, one record a line:
  spare NAME MASTER X Y MODULE GATE    a free or assigned spare (GATE 1 for a gate, 0 for a flop)
  cell INDEX MASTER SPARE              a patch cell and the spare it starts on
  net DRIVER LOAD... ; X Y ...         a net's driving patch cell (-1 for a base point), its loads among the
                                       patch cells and its fixed points in the base (database units), which
                                       are register inputs
  input CELL ARRIVAL ; X Y             a base signal into a patch cell from a point, arriving at ARRIVAL ps
  period P                             the clock period in ps, which turns on the timing weights
  units U                              database units a micron, needed with a period
  cap N                                the gates a module may give to the patch
  long L                               the net length beyond which a net costs more (database units)
  seed S                               the random seed
and reads back OUT, one line 'INDEX SPARE' a cell, then with a period one line 'slack NUMBER SLACK' for each
net with a driving patch cell, NUMBER counting the net lines of IN from 0 and SLACK the last estimate in ps.

Each move takes a cell to a free spare of its master or swaps two cells of one master, and a module never holds
more than N patch gates. A net with a driving patch cell costs the sum of its loads' distances from the driver,
which its wire delay to each load follows, and a net without one its half-perimeter length. A length above L
adds the square of its excess over L, divided by L, so that the long nets that x1 spares drive slowly are
shortened first. With a period, five more rounds of annealing weight each net by its slack, estimated from
the cells' places with a delay of each spare that grows with the load C it drives, 0.7 fF a pin and 0.2 fF for
each um of the spanning tree of the net's pins. A gate takes 40 + 6 C ps, a flop 90 + 3 C ps and a buffer
40 + 3.5 C ps, as extracted x1 spares take at SS, and each adds half the slew that it gives the next cell
(12 C ps for a gate, 10 C for a flop, 6 C for a buffer), since the next cell's delay grows with it. The
required time is the period less 70 ps for the setup time and uncertainty; a net's weight grows by 10 times
its shortfall against a margin of 100 ps, over the period. The estimate only weights the nets; it ranks
assignments poorly against the extracted timing, so the last round's assignment is kept. Exits 1 on a record
it can't read or an assignment that breaks the cap.
"""
import math
import random
import sys


def fail(message):
    print(f"eco_assign: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("usage: eco_assign.py IN OUT")
    spares = {}
    cells = {}
    nets = []
    cap = long = seed = period = units = None
    inputs = []
    with open(sys.argv[1]) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            try:
                if words[0] == 'spare' and len(words) == 7:
                    spares[words[1]] = (words[2], int(words[3]), int(words[4]), words[5], words[6] == '1')
                elif words[0] == 'cell' and len(words) == 4:
                    cells[int(words[1])] = [words[2], words[3]]
                elif words[0] == 'net' and ';' in words:
                    split = words.index(';')
                    members = [int(word) for word in words[1:split]]
                    values = [int(word) for word in words[split + 1:]]
                    if len(values) % 2 or not members:
                        raise ValueError
                    nets.append((members[0], members[1:], list(zip(values[0::2], values[1::2]))))
                elif words[0] == 'input' and ';' in words and words.index(';') == 3 and len(words) == 6:
                    inputs.append((int(words[1]), float(words[2]), (int(words[4]), int(words[5]))))
                elif words[0] == 'period' and len(words) == 2:
                    period = float(words[1])
                elif words[0] == 'units' and len(words) == 2:
                    units = int(words[1])
                elif words[0] == 'cap' and len(words) == 2:
                    cap = int(words[1])
                elif words[0] == 'long' and len(words) == 2:
                    long = int(words[1])
                elif words[0] == 'seed' and len(words) == 2:
                    seed = int(words[1])
                else:
                    raise ValueError
            except ValueError:
                fail(f"{sys.argv[1]}:{number}: can't read '{line.strip()}'")
    if cap is None or long is None or seed is None or not cells or not spares:
        fail(f"{sys.argv[1]} lacks the cap, the length, the seed, the cells or the spares")
    if period is not None and not units:
        fail(f"{sys.argv[1]} gives a period without the units a micron")
    for index, (master, spare) in cells.items():
        if spare not in spares or spares[spare][0] != master:
            fail(f"cell {index} starts on {spare}, which is no spare of {master}")
        if any(cells[other][1] == spare for other in cells if other != index):
            fail(f"two cells start on {spare}")
    for driver, members, points in nets:
        for member in members + ([driver] if driver >= 0 else []):
            if member not in cells:
                fail(f"a net names cell {member}, which the file does not list")
    for cell, arrival, point in inputs:
        if cell not in cells:
            fail(f"an input names cell {cell}, which the file does not list")
    # Each input is a net of its own for the lengths, driven from its point
    first_input = len(nets)
    for cell, arrival, point in inputs:
        nets.append((-1, [cell], [point]))
    weights = [1.0] * len(nets)

    rng = random.Random(seed)
    taken = {cells[index][1]: index for index in cells}
    module_gates = {}
    for index, (master, spare) in cells.items():
        if spares[spare][4]:
            module_gates[spares[spare][3]] = module_gates.get(spares[spare][3], 0) + 1
    if any(count > cap for count in module_gates.values()):
        fail("the starting assignment breaks the cap")
    by_master = {}
    for name, (master, x, y, module, gate) in spares.items():
        by_master.setdefault(master, []).append(name)
    for names in by_master.values():
        names.sort()
    # Each spare's nearest spares of its master, for the short moves
    nearest = {}
    for names in by_master.values():
        for name in names:
            x, y = spares[name][1], spares[name][2]
            nearest[name] = sorted(names, key=lambda other: (abs(spares[other][1] - x) + abs(spares[other][2] - y),
                                                            other))[1:17]
    cell_nets = {index: [] for index in cells}
    for number, (driver, members, points) in enumerate(nets):
        for member in set(members + ([driver] if driver >= 0 else [])):
            cell_nets[member].append(number)

    def length_cost(length):
        excess = max(0, length - long)
        return length + excess * excess / long

    def net_cost(number):
        driver, members, points = nets[number]
        places = [(spares[cells[member][1]][1], spares[cells[member][1]][2]) for member in members] + points
        if driver >= 0:
            x, y = spares[cells[driver][1]][1], spares[cells[driver][1]][2]
            return sum(length_cost(abs(px - x) + abs(py - y)) for px, py in places)
        xs = [px for px, py in places]
        ys = [py for px, py in places]
        return length_cost(max(xs) - min(xs) + max(ys) - min(ys))

    costs = [weights[number] * net_cost(number) for number in range(len(nets))]
    total = sum(costs)
    start = total
    order = sorted(cells)

    def try_move(index, temperature):
        nonlocal total
        master, spare = cells[index]
        if rng.random() < 0.7 and nearest[spare]:
            target = rng.choice(nearest[spare])
        else:
            target = rng.choice(by_master[master])
        if target == spare:
            return
        other = taken.get(target)
        gate = spares[spare][4]
        if other is None and gate:
            module = spares[target][3]
            if spares[spare][3] != module and module_gates.get(module, 0) >= cap:
                return
        touched = set(cell_nets[index])
        if other is not None:
            touched |= set(cell_nets[other])
        cells[index][1] = target
        if other is not None:
            cells[other][1] = spare
        new_costs = {number: weights[number] * net_cost(number) for number in touched}
        delta = sum(new_costs[number] - costs[number] for number in touched)
        if delta <= 0 or rng.random() < math.exp(-delta / temperature):
            for number, cost in new_costs.items():
                costs[number] = cost
            total += delta
            if other is None:
                del taken[spare]
                if gate:
                    module_gates[spares[spare][3]] -= 1
                    module_gates[spares[target][3]] = module_gates.get(spares[target][3], 0) + 1
            else:
                taken[spare] = other
            taken[target] = index
        else:
            cells[index][1] = spare
            if other is not None:
                cells[other][1] = target

    def anneal(temperature, stages):
        moves = 20 * len(cells)
        for stage in range(stages):
            for _ in range(moves):
                try_move(rng.choice(order), temperature)
            temperature *= 0.93
        # Finish with moves that only improve
        for _ in range(moves * 10):
            try_move(rng.choice(order), 1e-9)

    # Slack of each net by a delay model of the spares: a spare's delay grows with the farthest load it drives
    loads_of = {}
    driven_by = {}
    for number, (driver, members, points) in enumerate(nets):
        if driver >= 0:
            driven_by[driver] = number
        for member in members:
            loads_of.setdefault(member, []).append(number)

    def estimate():
        microns = float(units)
        def place(cell):
            return spares[cells[cell][1]][1], spares[cells[cell][1]][2]
        def spread(number):
            driver, members, points = nets[number]
            if driver >= 0:
                x, y = place(driver)
            else:
                x, y = points[0]
            places = [place(member) for member in members] + (points if driver >= 0 else [])
            return sum(abs(px - x) + abs(py - y) for px, py in places) / microns
        def load(number):
            # 0.7 fF a pin and 0.2 fF for each um of the spanning tree of the net's pins
            driver, members, points = nets[number]
            places = ([place(driver)] if driver >= 0 else []) + [place(member) for member in members] + \
                (points if driver >= 0 else [])
            if driver < 0:
                places = [points[0]] + places
            inside = [places[0]]
            outside = places[1:]
            length = 0
            distance = [abs(px - inside[0][0]) + abs(py - inside[0][1]) for px, py in outside]
            while outside:
                best = min(range(len(outside)), key=distance.__getitem__)
                length += distance[best]
                x, y = outside.pop(best)
                distance.pop(best)
                distance = [min(old, abs(px - x) + abs(py - y)) for old, (px, py) in zip(distance, outside)]
            return 0.7 * (len(places) - 1) + 0.2 * length / microns
        def delay(cell, number):
            master = cells[cell][0]
            value = load(number)
            # The cell's own delay, and half the slew that it gives the next cell, which that cell's delay takes
            if master.startswith(('SDF', 'DFF')):
                return 90.0 + (3.0 + 0.5 * 10.0) * value
            if master.startswith('BUF'):
                return 40.0 + (3.5 + 0.5 * 6.0) * value
            return 40.0 + (6.0 + 0.5 * 12.0) * value
        arrival = {}
        input_arrival = {}
        for offset, (cell, value, point) in enumerate(inputs):
            number = first_input + offset
            input_arrival.setdefault(cell, []).append(value + 1.5 * spread(number))
        def arrive(cell, seen=()):
            if cell in arrival:
                return arrival[cell]
            master = cells[cell][0]
            number = driven_by.get(cell)
            own = delay(cell, number) if number is not None else 0.0
            if master.startswith(('SDF', 'DFF')):
                arrival[cell] = own
                return own
            if cell in seen:
                fail(f"cell {cell} lies on a loop without a register")
            latest = max(input_arrival.get(cell, [0.0]))
            for net_number in loads_of.get(cell, []):
                driver = nets[net_number][0]
                if driver >= 0:
                    latest = max(latest, arrive(driver, seen + (cell,)))
            arrival[cell] = latest + own
            return arrival[cell]
        required = {}
        # The flops' setup time and the clock's setup uncertainty
        setup = 70.0
        def need(cell, seen=()):
            if cell in required:
                return required[cell]
            number = driven_by.get(cell)
            if number is None:
                required[cell] = period
                return period
            driver, members, points = nets[number]
            earliest = period - setup if points else period
            for member in members:
                if cells[member][0].startswith(('SDF', 'DFF')):
                    earliest = min(earliest, period - setup)
                else:
                    if member in seen:
                        fail(f"cell {member} lies on a loop without a register")
                    member_number = driven_by.get(member)
                    own = delay(member, member_number) if member_number is not None else 0.0
                    earliest = min(earliest, need(member, seen + (cell,)) - own)
            required[cell] = earliest
            return earliest
        slacks = {}
        for cell, number in driven_by.items():
            slacks[number] = need(cell) - arrive(cell)
        return slacks

    final_slacks = {}
    # Start hot enough to take most moves that cost about a net's typical length
    temperature = max(1.0, start / max(1, len(nets)))
    anneal(temperature, 150)
    if period is not None:
        for round_number in range(5):
            slacks = estimate()
            worst = min(slacks.values()) if slacks else 0.0
            print(f"eco_assign: estimated worst slack {worst:.0f} ps before timing round {round_number + 1}")
            for number, slack in slacks.items():
                weights[number] += 10.0 * max(0.0, 100.0 - slack) / period
            for number in range(len(nets)):
                costs[number] = weights[number] * net_cost(number)
            total = sum(costs)
            anneal(temperature * 0.05, 60)
        slacks = estimate()
        print(f"eco_assign: estimated worst slack {min(slacks.values()) if slacks else 0.0:.0f} ps at the end")
        final_slacks = {number: slack for number, slack in slacks.items() if number < first_input}

    module_gates_check = {}
    for index, (master, spare) in cells.items():
        if spares[spare][4]:
            module_gates_check[spares[spare][3]] = module_gates_check.get(spares[spare][3], 0) + 1
    if any(count > cap for count in module_gates_check.values()):
        fail("the assignment breaks the cap")
    if len({spare for master, spare in cells.values()}) != len(cells):
        fail("two cells share a spare")
    final = sum(net_cost(number) for number in range(len(nets)))
    with open(sys.argv[2], 'w') as handle:
        for index in order:
            handle.write(f"{index} {cells[index][1]}\n")
        for number, slack in sorted(final_slacks.items()):
            handle.write(f"slack {number} {slack:.0f}\n")
    print(f"eco_assign: cost {start:.0f} to {final:.0f}, {len(cells)} cells, {len(nets)} nets")


if __name__ == '__main__':
    main()
