#!/usr/bin/env python3
"""Compares the signal pins of two block LEFs by edge and by order along each edge."""
import argparse
import re
import sys


def read_pins(path):
    text = open(path).read()
    size = re.search(r'^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)', text, re.M)
    if not size:
        sys.exit(f'pin_order: FAIL no SIZE in {path}')
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r'^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$', text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if re.search(r'USE\s+(POWER|GROUND)', body):
            continue
        rect = re.search(r'LAYER\s+(\S+)\s*;\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)', body)
        if not rect:
            sys.exit(f'pin_order: FAIL pin {name} in {path} has no shape')
        layer = rect.group(1)
        x0, y0, x1, y1 = (float(value) for value in rect.groups()[1:])
        if y1 >= height - 1e-3:
            edge, place = 'north', (x0 + x1) / 2
        elif y0 <= 1e-3:
            edge, place = 'south', (x0 + x1) / 2
        elif x0 <= 1e-3:
            edge, place = 'west', (y0 + y1) / 2
        elif x1 >= width - 1e-3:
            edge, place = 'east', (y0 + y1) / 2
        else:
            edge, place = 'inside', 0.0
        pins[name] = (edge, place, layer)
    return pins


def order(pins):
    edges = {}
    for name, (edge, place, layer) in pins.items():
        edges.setdefault(edge, []).append((place, name, layer))
    return {edge: [(name, layer) for place, name, layer in sorted(items)] for edge, items in edges.items()}


parser = argparse.ArgumentParser()
parser.add_argument('--reference', required=True)
parser.add_argument('--lef', required=True)
args = parser.parse_args()

reference = order(read_pins(args.reference))
layout = order(read_pins(args.lef))
failures = 0
for edge in sorted(set(reference) | set(layout)):
    want = reference.get(edge, [])
    have = layout.get(edge, [])
    if want == have:
        print(f'ok   {edge}: {len(have)} pins, same order and layers')
        continue
    failures += 1
    for index, (old, new) in enumerate(zip(want, have)):
        if old != new:
            print(f'FAIL {edge}: pin {index} is {new[0]} on {new[1]}, the reference has {old[0]} on {old[1]}')
            break
    else:
        print(f'FAIL {edge}: {len(have)} pins, the reference has {len(want)}')
total = sum(len(items) for items in layout.values())
if failures:
    print(f'pin_order: FAIL {failures} edges differ from {args.reference}')
    sys.exit(1)
print(f'pin_order: PASS {total} signal pins on the same edges, in the same order and on the same layers as {args.reference}')
