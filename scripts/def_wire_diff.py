#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs, and the layers of the shapes that were added or removed."""
import argparse
import re
import sys
from collections import Counter

KEYWORD = re.compile(r'(?:\+\s*)?\b(ROUTED|NEW|FIXED|COVER)\b')
ATTRIBUTE = re.compile(r'\+\s*(?:USE|SOURCE|WEIGHT|NONDEFAULTRULE|PROPERTY|ORIGINAL|PATTERN|ESTCAP|VOLTAGE)\b.*$')


def read_nets(path, section):
    """Each net's pins and its wiring as a list of (layer or via, shape) pairs."""
    nets = {}
    inside = False
    text = []
    with open(path) as def_file:
        for line in def_file:
            if re.match(rf'{section}\s+\d+\s*;', line):
                inside = True
                continue
            if not inside:
                continue
            if line.startswith(f'END {section}'):
                return nets
            text.append(line.strip())
            if line.rstrip().endswith(';'):
                name, net = parse_net(' '.join(text), path)
                nets[name] = net
                text = []
    raise SystemExit(f'{path}: no complete {section} section')


def parse_net(text, path):
    match = re.match(r'-\s+(\S+)(.*);$', text)
    if not match:
        raise SystemExit(f'{path}: unread net: {text[:120]}')
    name, rest = match.groups()
    head = rest.split('+')[0]
    pins = set(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head))
    pieces = KEYWORD.split(rest)
    shapes = []
    for piece in pieces[2::2]:
        piece = ATTRIBUTE.sub('', piece).strip()
        tokens = piece.replace('(', ' ( ').replace(')', ' ) ').split()
        if not tokens or not any(token == '(' for token in tokens):
            raise SystemExit(f'{path}: unread wiring of {name}: {piece}')
        layer = tokens[0]
        last = tokens[-1]
        kind = last if last != ')' and re.match(r'^[A-Za-z_]\w*$', last) else layer
        shapes.append((kind, ' '.join(tokens)))
    return name, {'pins': pins, 'shapes': shapes}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('base')
    parser.add_argument('changed')
    parser.add_argument('--section', default='NETS', help='NETS or SPECIALNETS')
    parser.add_argument('--allow', default='', help='comma-separated layers and vias that may change')
    args = parser.parse_args()

    base = read_nets(args.base, args.section)
    changed = read_nets(args.changed, args.section)
    if not base or not changed:
        raise SystemExit('a DEF has no nets')
    layers = Counter()
    rows = []
    for name in sorted(set(base) | set(changed)):
        old = base.get(name, {'pins': set(), 'shapes': []})
        new = changed.get(name, {'pins': set(), 'shapes': []})
        added = Counter(new['shapes']) - Counter(old['shapes'])
        removed = Counter(old['shapes']) - Counter(new['shapes'])
        if not added and not removed and old['pins'] == new['pins']:
            continue
        net_layers = Counter()
        for shape, count in list(added.items()) + list(removed.items()):
            net_layers[shape[0]] += count
        layers.update(net_layers)
        state = 'new' if name not in base else 'removed' if name not in changed else 'changed'
        rows.append((name, state, len(old['pins']), len(new['pins']), sum(added.values()), sum(removed.values()),
                     ' '.join(sorted(net_layers))))

    print(f'{args.section} of {args.changed} against {args.base}')
    print(f'{"net":32} {"state":8} {"pins":>9} {"added":>6} {"removed":>8}  layers')
    for name, state, old_pins, new_pins, added, removed, net_layers in rows:
        print(f'{name:32} {state:8} {old_pins:>4}>{new_pins:<4} {added:>6} {removed:>8}  {net_layers}')
    print(f'nets changed {len(rows)}')
    print('layers changed ' + ' '.join(f'{layer}:{count}' for layer, count in sorted(layers.items())))
    if args.allow:
        allowed = set(args.allow.split(','))
        outside = sorted(set(layers) - allowed)
        if outside:
            print(f'FAIL: changes on {" ".join(outside)}, outside {args.allow}')
            return 1
        print(f'PASS: every change lies on {args.allow}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
