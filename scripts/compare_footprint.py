#!/usr/bin/env python3
"""The block's footprint, as the chip sees it, and its comparison with another release.

'dump' writes a footprint file from the abstract LEF and the final DEF: the outline, every pin
in the LEF's order with its direction, use, layers and shapes, every blockage, each macro's
place and orientation, and every supply stripe (straight special wires with a width, by net and
layer). 'compare' reads two footprint files and names every line that one has and the other has
not, section by section; it exits 1 on any difference and 2 on a file that it cannot read.
"""

import argparse
import re
import sys

SECTIONS = ("outline", "pin", "blockage", "macro", "stripe")


class Unreadable(Exception):
    pass


def lef_footprint(path, top):
    text = open(path).read()
    match = re.search(r'^MACRO\s+' + re.escape(top) + r'\s*$(.*?)^END\s+' + re.escape(top) + r'\s*$', text, re.S | re.M)
    if not match:
        raise Unreadable(f'{path}: no MACRO {top}')
    body = match.group(1)
    lines = []
    size = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    origin = re.search(r'^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;', body, re.M)
    if not size:
        raise Unreadable(f'{path}: no SIZE')
    lines.append(f'outline size {size.group(1)} {size.group(2)}')
    lines.append(f'outline origin {origin.group(1) if origin else "0"} {origin.group(2) if origin else "0"}')
    order = 0
    for pin in re.finditer(r'^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$', body, re.S | re.M):
        name, pin_body = pin.group(1), pin.group(2)
        direction = re.search(r'DIRECTION\s+(\S+)\s*;', pin_body)
        use = re.search(r'USE\s+(\S+)\s*;', pin_body)
        shapes = shapes_of(pin_body)
        if not shapes:
            raise Unreadable(f'{path}: pin {name} has no shape')
        order += 1
        lines.append(f'pin {order} {name} {direction.group(1) if direction else "-"} {use.group(1) if use else "-"} '
                     + ' '.join(shapes))
    if order == 0:
        raise Unreadable(f'{path}: no PIN')
    obs = re.search(r'^  OBS\s*$(.*?)^  END\s*$', body, re.S | re.M)
    if obs:
        for shape in shapes_of(obs.group(1)):
            lines.append(f'blockage {shape}')
    return lines


def shapes_of(text):
    shapes = []
    layer = None
    for statement in text.split(';'):
        words = statement.split()
        if not words:
            continue
        if words[0] in ('LAYER', 'PORT') and 'LAYER' in words:
            layer = words[words.index('LAYER') + 1]
        elif words[0] == 'RECT':
            if layer is None:
                raise Unreadable('a RECT before any LAYER')
            shapes.append(f'{layer}:' + ','.join(words[1:]))
    return shapes


def def_footprint(path):
    lines = []
    section = None
    net = None
    component = ''
    with open(path) as stream:
        for raw in stream:
            line = raw.strip()
            if line.startswith('COMPONENTS '):
                section = 'components'
                continue
            if line.startswith('SPECIALNETS '):
                section = 'specialnets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END SPECIALNETS'):
                section = None
                continue
            if section == 'components':
                component = line if line.startswith('-') else component + ' ' + line
                if component.endswith(';'):
                    match = re.match(r'-\s+(\S+)\s+(RM_IHPSG13\S*)\s+.*\+\s+(FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)', component)
                    if match:
                        lines.append('macro ' + ' '.join(match.groups()[0:2] + match.groups()[3:6]))
                    component = ''
            elif section == 'specialnets':
                match = re.match(r'-\s+(\S+)', line)
                if match:
                    net = match.group(1)
                wire = re.search(r'(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)', line)
                if wire and wire.group(2) != '0':
                    layer, width, x1, y1, x2, y2 = wire.groups()
                    x2 = x1 if x2 == '*' else x2
                    y2 = y1 if y2 == '*' else y2
                    lines.append(f'stripe {net} {layer} {width} {x1} {y1} {x2} {y2}')
    if not any(line.startswith('macro ') for line in lines):
        raise Unreadable(f'{path}: no macro in COMPONENTS')
    if not any(line.startswith('stripe ') for line in lines):
        raise Unreadable(f'{path}: no supply stripe in SPECIALNETS')
    return lines


def read_footprint(path):
    lines = [line.rstrip('\n') for line in open(path) if line.strip() and not line.startswith('#')]
    for line in lines:
        if line.split()[0] not in SECTIONS:
            raise Unreadable(f'{path}: unknown line: {line[:60]}')
    for section in SECTIONS:
        if not any(line.split()[0] == section for line in lines):
            raise Unreadable(f'{path}: no {section} lines')
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest='command', required=True)
    dump = commands.add_parser('dump')
    dump.add_argument('--lef', required=True)
    dump.add_argument('--def', dest='def_file', required=True)
    dump.add_argument('--top', required=True)
    dump.add_argument('--note', default='', help='a comment line for the file\'s head')
    compare = commands.add_parser('compare')
    compare.add_argument('reference')
    compare.add_argument('candidate')
    arguments = parser.parse_args()
    try:
        if arguments.command == 'dump':
            lines = lef_footprint(arguments.lef, arguments.top) + def_footprint(arguments.def_file)
            if arguments.note:
                print(f'# {arguments.note}')
            print('\n'.join(lines))
            return 0
        reference = read_footprint(arguments.reference)
        candidate = read_footprint(arguments.candidate)
    except (OSError, Unreadable) as error:
        print(f'error: {error}', file=sys.stderr)
        return 2
    differences = 0
    for section in SECTIONS:
        old = [line for line in reference if line.split()[0] == section]
        new = [line for line in candidate if line.split()[0] == section]
        gone = sorted(set(old) - set(new))
        added = sorted(set(new) - set(old))
        differences += len(gone) + len(added)
        for line in gone[:20]:
            print(f'only in {arguments.reference}: {line[:160]}')
        for line in added[:20]:
            print(f'only in {arguments.candidate}: {line[:160]}')
        state = 'same' if not gone and not added else f'{len(gone)} lines only in the reference, {len(added)} only in the candidate'
        print(f'{section}: {len(old)} and {len(new)} lines, {state}')
    if differences:
        print(f'FOOTPRINT DIFFERS: {differences} lines')
        return 1
    print('FOOTPRINT SAME: outline, pins in order, blockages, macros and supply stripes')
    return 0


if __name__ == '__main__':
    sys.exit(main())
