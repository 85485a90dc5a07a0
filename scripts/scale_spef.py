"""Scales every capacitance of a SPEF file by one factor.

The flow's extraction rules are nominal only. Sign-off takes the slow corner
at 1.12 times their capacitance and the fast corner at 0.88 times, and the
routed ECO and the final report use the same scaled files.

usage: python3 scripts/scale_spef.py IN.spef OUT.spef FACTOR
"""

import sys


def scale(value, factor):
    return "%.6g" % (float(value) * factor)


def main():
    source, target, factor = sys.argv[1], sys.argv[2], float(sys.argv[3])
    section = None
    nets = 0
    caps = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                fields = line.split()
                fields[2] = scale(fields[2], factor)
                line = " ".join(fields) + "\n"
                section = None
                nets += 1
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*"):
                section = None
            elif section == "cap" and line.strip():
                fields = line.split()
                fields[-1] = scale(fields[-1], factor)
                line = " ".join(fields) + "\n"
                caps += 1
            writer.write(line)
    if nets == 0 or caps == 0:
        sys.exit("%s: no nets or capacitances found" % source)
    print("%s: %d nets, %d capacitances scaled by %g" % (target, nets, caps, factor))


if __name__ == "__main__":
    main()
