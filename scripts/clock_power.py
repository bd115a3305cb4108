#!/usr/bin/env python3
"""Breaks the clock network's power down by tree level and by domain, and the power that does not
move with the load by unit, cell group and clock.

Reads a layout's cell dump (scripts/cell_dump.tcl) and, for each load, the power run's reports
(scripts/power.tcl: NAME.rpt.instances, NAME.rpt.flop_clock) and the activity file (NAME.saif).
The clock network is traced from the clock ports through buffers, inverters and clock gates to
the flip-flops, SRAM clock pins and other sinks. A tree cell's power includes the switching of
the net that it drives, and so the charge of its sinks' clock pins; the flip-flops' own clock
power is their internal power with every other pin at rest.
"""

import argparse
import collections
import re
import sys


class ParseError(Exception):
    pass


BUFFER = re.compile(r'^sg13g2_(buf|inv)_\d+$')
GATE = re.compile(r'^sg13g2_slgcp_\d+$')
FLOP = re.compile(r'^sg13g2_s?df')
SRAM = re.compile(r'^RM_IHPSG13_')


def plain(name):
    return name.replace('\\', '')


def unit_of(name):
    first = plain(name).split('.')[0]
    return first if first.startswith('u_') and '.' in plain(name) else 'top'


def register_of(name):
    # Register group: the instance name without its bit index and cell suffix.
    text = plain(name)
    text = re.sub(r'\$_.*$', '', text)
    text = re.sub(r'\[\d+\]', '', text)
    return text


def read_cells(path):
    cells = {}
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip('\n').split('\t')
            if fields[0] == 'port':
                if len(fields) != 4:
                    raise ParseError(f'{path}:{number}: a port line needs 4 fields')
                ports[fields[1]] = fields[3]
            elif fields[0] == 'inst':
                if len(fields) not in (8, 9):
                    raise ParseError(f'{path}:{number}: an instance line needs 8 or 9 fields')
                pins = []
                for item in (fields[8].split(' ') if len(fields) == 9 and fields[8] else []):
                    parts = item.split(':')
                    if len(parts) < 3:
                        raise ParseError(f'{path}:{number}: cannot read pin {item}')
                    pins.append((parts[0], parts[1], ':'.join(parts[2:])))
                cells[plain(fields[1])] = (fields[2], pins)
            elif fields[0] == 'clocknet':
                pass
            else:
                raise ParseError(f'{path}:{number}: unknown line kind {fields[0]}')
    if not cells or not ports:
        raise ParseError(f'{path}: no instances or no ports')
    return cells, ports


def read_power(path):
    # Instance power reports: internal, switching, leakage, total, name.
    rows = {}
    with open(path) as stream:
        lines = stream.read().splitlines()
    if len(lines) < 4 or 'Internal' not in lines[0]:
        raise ParseError(f'{path}: not a power report of instances')
    for number, line in enumerate(lines[3:], 4):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5:
            raise ParseError(f'{path}:{number}: expected 5 fields')
        rows[plain(fields[4])] = [float(value) * 1e3 for value in fields[:4]]
    if not rows:
        raise ParseError(f'{path}: no instances')
    return rows


SAIF_ROW = re.compile(r'^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)')


def read_toggles(path, nets):
    # Toggle counts of the top's nets; the clock port's count gives the number of cycles.
    counts = {}
    with open(path) as stream:
        for line in stream:
            match = SAIF_ROW.match(line.strip())
            if match and plain(match.group(1)) in nets:
                counts[plain(match.group(1))] = int(match.group(5))
    return counts


def trace(cells, ports):
    driver = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, direction, net in pins:
            if direction == 'o':
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    tree = {}      # cell -> dict(kind, clock, depth, parent, domain, net, sinks)
    sinks = {}     # sink cell -> (kind, clock, domain, net)
    nets = {}
    for clock in ('clk_core', 'clk_cfg'):
        if clock not in ports:
            raise ParseError(f'no port {clock}')
        queue = collections.deque([(ports[clock], None, 0, clock)])
        while queue:
            net, parent, depth, domain = queue.popleft()
            nets[net] = (clock, parent, domain)
            for name, pin in loads.get(net, []):
                master = cells[name][0]
                if BUFFER.match(master) and pin == 'A':
                    out = [n for p, d, n in cells[name][1] if d == 'o']
                    tree[name] = dict(kind='buffer', master=master, clock=clock, depth=depth + 1, parent=parent,
                                      domain=domain, net=out[0], sinks=0)
                    queue.append((out[0], name, depth + 1, domain))
                elif GATE.match(master) and pin == 'CLK':
                    out = [n for p, d, n in cells[name][1] if d == 'o']
                    tree[name] = dict(kind='gate', master=master, clock=clock, depth=depth + 1, parent=parent,
                                      domain=domain, net=out[0], sinks=0)
                    sinks[name] = ('gate', clock, domain, net)
                    queue.append((out[0], name, depth + 1, name))
                elif FLOP.match(master) and pin == 'CLK':
                    sinks[name] = ('flop', clock, domain, net)
                elif SRAM.match(master) and pin.endswith('CLK'):
                    sinks[name] = ('sram', clock, domain, net)
                elif master.startswith('sg13g2_antenna'):
                    continue
                else:
                    sinks[name] = ('other', clock, domain, net)
                if parent is not None and parent in tree:
                    tree[parent]['sinks'] += 1
    # Leaves drive sinks (flops, SRAMs, gates). The other cells are the trunk where no gate stands
    # above them, and branches behind a gate.
    sink_nets = collections.Counter(s[3] for s in sinks.values())
    for name, info in tree.items():
        if info['kind'] == 'gate':
            info['level'] = 'gate'
        elif sink_nets.get(info['net'], 0) > 0:
            info['level'] = 'leaf'
        elif info['domain'] in ('clk_core', 'clk_cfg'):
            info['level'] = 'root and trunk'
        else:
            info['level'] = 'branch'
    return tree, sinks, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--cells', required=True, help='cell dump of the routed layout')
    parser.add_argument('--load', action='append', required=True,
                        help='NAME=PREFIX: the load and the prefix of its power reports (PREFIX.rpt...)')
    arguments = parser.parse_args()
    try:
        cells, ports = read_cells(arguments.cells)
        tree, sinks, nets = trace(cells, ports)
        loads = []
        for item in arguments.load:
            if '=' not in item:
                raise ParseError(f'--load {item}: expected NAME=PREFIX')
            name, prefix = item.split('=', 1)
            instances = read_power(prefix + '.rpt.instances')
            flop_clock = read_power(prefix + '.rpt.flop_clock')
            toggles = read_toggles(prefix + '.saif', set(nets) | {'clk_core', 'clk_cfg'})
            for clock in ('clk_core', 'clk_cfg'):
                if toggles.get(clock, 0) == 0:
                    raise ParseError(f'{prefix}.saif: no toggles on {clock}')
            loads.append((name, instances, flop_clock, toggles))
    except (OSError, ParseError, ValueError) as error:
        print(f'error: {error}', file=sys.stderr)
        return 1

    names = [load[0] for load in loads]
    header = ''.join(f'{n + " mW":>16}' for n in names)
    missing = set()

    def power(table, cell):
        if cell not in table:
            missing.add(cell)
            return 0.0
        return table[cell][3]

    def gate_unit(domain):
        return unit_of(domain) if domain in tree else domain

    # 1. TREE BY LEVEL
    print('CLOCK TREE CELLS BY LEVEL (buffers and inverters; power includes the nets that they drive)')
    print(f'{"clock":10}{"domain":16}{"level":16}{"cells":>7}{header}')
    groups = collections.defaultdict(list)
    for cell, info in tree.items():
        if info['kind'] != 'buffer':
            continue
        domain = 'main' if info['domain'] in ('clk_core', 'clk_cfg') else 'behind gates'
        groups[(info['clock'], domain, info['level'])].append(cell)
    totals = [0.0] * len(loads)
    for key in sorted(groups):
        values = [sum(power(load[1], c) for c in groups[key]) for load in loads]
        totals = [a + b for a, b in zip(totals, values)]
        print(f'{key[0]:10}{key[1]:16}{key[2]:16}{len(groups[key]):>7}' + ''.join(f'{v:16.3f}' for v in values))
    print(f'{"all":42}{sum(len(v) for v in groups.values()):>7}' + ''.join(f'{v:16.3f}' for v in totals))
    sizes = collections.defaultdict(list)
    for cell, info in tree.items():
        if info['kind'] == 'buffer':
            sizes[info['master']].append(cell)
    print('by cell: ' + ', '.join(f'{master} {len(cells_)} ({sum(power(loads[0][1], c) for c in cells_):.3f} mW {names[0]})'
                                  for master, cells_ in sorted(sizes.items())))
    depth = collections.Counter((info['clock'], 'main' if info['domain'] in ('clk_core', 'clk_cfg') else 'gated',
                                 info['depth'] - (tree[info['domain']]['depth'] if info['domain'] in tree else 0))
                                for info in tree.values() if info['kind'] == 'buffer')
    print('buffer levels below the port (main) or below the gate (gated): ' +
          ', '.join(f'{c}/{d}/{lv}:{n}' for (c, d, lv), n in sorted(depth.items())))
    print()

    # 2. DOMAINS
    # Each gate's domain: the gate itself, the tree cells behind it and the clock pins of the flops
    # and SRAMs behind it, gates nested inside it counted with their own domains.
    print('CLOCK DOMAINS (gate cell; tree cells behind the gate; flops\' clock pins; share of cycles the clock runs)')
    flops_behind = collections.defaultdict(list)
    srams_behind = collections.defaultdict(list)
    for cell, (kind, clock, domain, net) in sinks.items():
        if kind == 'flop':
            flops_behind[domain].append(cell)
        elif kind == 'sram':
            srams_behind[domain].append(cell)
    cells_behind = collections.defaultdict(list)
    for cell, info in tree.items():
        if info['kind'] == 'buffer':
            cells_behind[info['domain']].append(cell)
    print(f'{"domain":44}{"unit":20}{"flops":>6}{"srams":>6}{"tree":>6}' +
          ''.join(f'{n + " mW":>12}{"on":>7}' for n in names))
    rows = []
    domains = ['clk_core', 'clk_cfg'] + sorted(c for c, i in tree.items() if i['kind'] == 'gate')
    for domain in domains:
        values = []
        for name, instances, flop_clock, toggles in loads:
            own = power(instances, domain) if domain in tree else 0.0
            tree_power = sum(power(instances, c) for c in cells_behind[domain])
            flop_power = sum(power(flop_clock, c) for c in flops_behind[domain])
            clock = tree[domain]['clock'] if domain in tree else domain
            net = tree[domain]['net'] if domain in tree else ports[domain]
            duty = toggles.get(net, 0) / toggles[clock]
            values.append((own + tree_power + flop_power, duty, own, tree_power, flop_power))
        rows.append((domain, values))
        print(f'{domain[:43]:44}{gate_unit(domain)[:19]:20}{len(flops_behind[domain]):>6}'
              f'{len(srams_behind[domain]):>6}{len(cells_behind[domain]):>6}' +
              ''.join(f'{v[0]:12.3f}{100 * v[1]:6.1f}%' for v in values))
    print()
    print('DOMAINS BY UNIT (gates of the unit with their subtrees and flops)')
    print(f'{"unit":22}{"gates":>6}{"flops":>7}' + ''.join(f'{n + " mW":>16}' for n in names))
    by_unit = collections.defaultdict(lambda: [0, 0, [0.0] * len(loads)])
    for domain, values in rows:
        if domain in ('clk_core', 'clk_cfg'):
            continue
        entry = by_unit[gate_unit(domain)]
        entry[0] += 1
        entry[1] += len(flops_behind[domain])
        entry[2] = [a + v[0] for a, v in zip(entry[2], values)]
    for unit in sorted(by_unit):
        gates, flops, values = by_unit[unit]
        print(f'{unit:22}{gates:>6}{flops:>7}' + ''.join(f'{v:16.3f}' for v in values))
    print()

    # 3. THE MAIN TREES
    print('MAIN TREES (not behind a gate): what they drive')
    for clock in ('clk_core', 'clk_cfg'):
        kinds = collections.Counter(kind for cell, (kind, c, domain, net) in sinks.items() if domain == clock)
        print(f'{clock}: ' + ', '.join(f'{n} {k}' for k, n in sorted(kinds.items())) +
              f'; {len(cells_behind[clock])} tree cells')
        parts = [('tree cells', lambda inst, fc: sum(power(inst, c) for c in cells_behind[clock])),
                 ('gates\' own power', lambda inst, fc: sum(power(inst, c) for c, s in sinks.items()
                                                          if s[0] == 'gate' and s[2] == clock)),
                 ('ungated flops\' clock pins', lambda inst, fc: sum(power(fc, c) for c in flops_behind[clock]))]
        for label, function in parts:
            print(f'  {label:30}' + ''.join(f'{function(load[1], load[2]):16.3f}' for load in loads))
    print()

    # 4. UNGATED FLOPS
    print('UNGATED FLOPS BY UNIT AND REGISTER (clock pin power)')
    print(f'{"register":52}{"clock":10}{"bits":>5}' + ''.join(f'{n + " mW":>16}' for n in names))
    groups = collections.defaultdict(list)
    for clock in ('clk_core', 'clk_cfg'):
        for cell in flops_behind[clock]:
            groups[(register_of(cell), clock)].append(cell)
    unit_totals = collections.defaultdict(lambda: [0, [0.0] * len(loads)])
    for key in sorted(groups):
        values = [sum(power(load[2], c) for c in groups[key]) for load in loads]
        entry = unit_totals[unit_of(key[0])]
        entry[0] += len(groups[key])
        entry[1] = [a + b for a, b in zip(entry[1], values)]
        print(f'{key[0][:51]:52}{key[1]:10}{len(groups[key]):>5}' + ''.join(f'{v:16.3f}' for v in values))
    for unit in sorted(unit_totals):
        count, values = unit_totals[unit]
        print(f'{"total " + unit:62}{count:>5}' + ''.join(f'{v:16.3f}' for v in values))
    print()

    # 5. UNITS BY CELL GROUP
    print('UNITS BY CELL GROUP (flop clock pins; rest of the flops; clock gates; logic)')
    roles = {}
    for cell, (master, pins) in cells.items():
        if cell.startswith('spare_'):
            # Spare cells and their ties switch nothing; their flops' clock pins are tied.
            roles[cell] = 'spare cells and ties'
        elif FLOP.match(master):
            roles[cell] = 'flops'
        elif GATE.match(master):
            roles[cell] = 'clock gates'
        elif cell in tree:
            roles[cell] = 'clock tree'
        else:
            roles[cell] = 'logic'
    print(f'{"unit":22}{"group":22}{"cells":>7}' + ''.join(f'{n + " mW":>16}' for n in names))
    table = collections.defaultdict(lambda: [0, [0.0] * len(loads)])
    for cell, role in roles.items():
        if SRAM.match(cells[cell][0]) or cells[cell][0].startswith(('sg13g2_fill', 'sg13g2_decap', 'sg13g2_antenna')):
            continue
        unit = unit_of(cell)
        if role == 'flops':
            entry = table[(unit, 'flop clock pins')]
            entry[0] += 1
            entry[1] = [a + power(load[2], cell) for a, load in zip(entry[1], loads)]
            entry = table[(unit, 'flops, rest')]
            entry[0] += 1
            entry[1] = [a + power(load[1], cell) - power(load[2], cell) for a, load in zip(entry[1], loads)]
        else:
            entry = table[(unit, role)]
            entry[0] += 1
            entry[1] = [a + power(load[1], cell) for a, load in zip(entry[1], loads)]
    for key in sorted(table):
        count, values = table[key]
        print(f'{key[0]:22}{key[1]:22}{count:>7}' + ''.join(f'{v:16.3f}' for v in values))
    print()
    if missing:
        print(f'error: {len(missing)} cells have no power row, such as {sorted(missing)[:3]}', file=sys.stderr)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
