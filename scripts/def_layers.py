#!/usr/bin/env python3
"""Lists the regular nets of a DEF whose wiring touches any of the given
layers, directly or through a via that has a shape on one of them.

Usage: def_layers.py DESIGN.def LAYER...
"""

import re
import sys


def main(path, layers):
    layers = set(layers)
    text = open(path).read()
    via_layers = {}
    vias = re.search(r'^VIAS\s+\d+\s*;(.*?)^END VIAS', text, re.S | re.M)
    if vias:
        for entry in vias.group(1).split(';'):
            match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
            if not match:
                continue
            found = set(re.findall(r'\+\s*(?:RECT|POLYGON)\s+(\S+)', match.group(2)))
            layer_list = re.search(r'\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)', match.group(2))
            if layer_list:
                found |= set(layer_list.groups())
            via_layers[match.group(1)] = found
    nets = re.search(r'^NETS\s+\d+\s*;(.*?)^END NETS', text, re.S | re.M)
    if not nets:
        sys.exit(f'FAIL no NETS section in {path}')
    count = 0
    for entry in nets.group(1).split(';'):
        match = re.match(r'\s*-\s+(\S+)(.*)', entry, re.S)
        if not match:
            continue
        count += 1
        routing = match.group(2).split('+ ROUTED', 1)
        if len(routing) < 2:
            continue
        tokens = set(re.findall(r'[A-Za-z_][\w\[\]\.$]*', routing[1]))
        touched = tokens & layers
        for token in tokens:
            if via_layers.get(token, set()) & layers:
                touched.add(token)
        if touched:
            print(match.group(1))
    if count == 0:
        sys.exit(f'FAIL no nets read from {path}')


if __name__ == '__main__':
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2:])
