#!/usr/bin/env python3
"""Splices the routed entries of listed nets into a DEF.

Usage: def_splice.py PATCHED_DEF ROUTED_DEF NETS SPLICED_DEF
"""

import re
import sys


def nets_section(lines):
    """Index range of the NETS section and its statements by net name."""
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    statements = {}
    i = start + 1
    while i < end:
        if not lines[i].lstrip().startswith("- "):
            raise SystemExit(f"unparsed line {i + 1} in NETS: {lines[i].rstrip()}")
        name = lines[i].split()[1]
        j = i
        while not lines[j].rstrip().endswith(";"):
            j += 1
        statements[name] = (i, j + 1)
        i = j + 1
    return start, end, statements


def vias(lines):
    """VIAS definitions by name."""
    found = {}
    inside = False
    current = None
    for line in lines:
        if re.match(r"VIAS \d+ ;", line):
            inside = True
        elif line.startswith("END VIAS"):
            break
        elif inside:
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                found[current] = []
            found[current].append(line)
    return found


def connections(block):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", block.split("+")[0]))


def main():
    patched_path, routed_path, nets_path, spliced_path = sys.argv[1:5]
    with open(patched_path) as stream:
        patched = stream.readlines()
    with open(routed_path) as stream:
        routed = stream.readlines()
    with open(nets_path) as stream:
        names = [line.strip() for line in stream if line.strip()]

    _, _, patched_nets = nets_section(patched)
    _, _, routed_nets = nets_section(routed)
    errors = []
    replacement = {}
    used_vias = set()
    for name in names:
        if name not in patched_nets:
            errors.append(f"{name} is not in the NETS of {patched_path}")
            continue
        if name not in routed_nets:
            errors.append(f"{name} is not in the NETS of {routed_path}")
            continue
        old = "".join(patched[slice(*patched_nets[name])])
        new = "".join(routed[slice(*routed_nets[name])])
        if connections(old) != connections(new):
            errors.append(f"{name} has other pins in {routed_path}")
        if "ROUTED" not in new and len(connections(new)) > 1:
            errors.append(f"{name} has no routing in {routed_path}")
        replacement[name] = routed[slice(*routed_nets[name])]
        used_vias.update(re.findall(r"\)\s+(\S+)(?=\s)", new))

    # vias that the router made for these nets
    patched_vias = vias(patched)
    routed_vias = vias(routed)
    added_vias = sorted(name for name in used_vias if name in routed_vias and name not in patched_vias)
    for name in used_vias & set(patched_vias) & set(routed_vias):
        if patched_vias[name] != routed_vias[name]:
            errors.append(f"via {name} differs between the two DEFs")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        sys.exit(1)

    out = []
    i = 0
    starts = {patched_nets[name][0]: name for name in replacement}
    while i < len(patched):
        line = patched[i]
        match = re.match(r"VIAS (\d+) ;", line)
        if match and added_vias:
            out.append(f"VIAS {int(match.group(1)) + len(added_vias)} ;\n")
            i += 1
            continue
        if line.startswith("END VIAS"):
            for name in added_vias:
                out.extend(routed_vias[name])
        if i in starts:
            name = starts[i]
            out.extend(replacement[name])
            i = patched_nets[name][1]
            continue
        out.append(line)
        i += 1
    with open(spliced_path, "w") as stream:
        stream.writelines(out)
    print(f"spliced {len(replacement)} nets, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
