#!/usr/bin/env python3
import argparse
import math
import re
import sys

BUMP_PITCH = 35.0        # between bumps of one rail
PAD = 16.0               # pad width, centred on the bump
FEED_STEP = 3.0          # between feed points along a strap under a pad
LAYER = "M9"
NETS = {"VDD": (0, 0), "VSS": (1, 1)}   # lattice parity in x and y


def read_def(path):
    """Die box and the vertical straps of each supply net on LAYER, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    straps = {net: [] for net in NETS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)" % LAYER
        for width, x1, y1, x2, y2 in re.findall(pattern, block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            if x1 != x2:
                continue
            low, high = sorted((int(y1), int(y2)))
            straps[net].append((int(x1) / units, int(width) / units, low / units, high / units))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--toml", required=True)
    parser.add_argument("--vsrc", required=True, help="pattern with NET, for the grid analysis")
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()

    (die_x1, die_y1, die_x2, die_y2), straps = read_def(args.def_file)
    for net, found in straps.items():
        if not found:
            sys.exit("bumps: no %s straps of %s in %s" % (LAYER, net, args.def_file))

    # Staggered array: the rails take alternate points of a lattice at half the pitch
    step = BUMP_PITCH / 2
    count_x = int(math.floor((die_x2 - die_x1 - PAD) / step)) + 1
    count_y = int(math.floor((die_y2 - die_y1 - PAD) / step)) + 1
    start_x = die_x1 + (die_x2 - die_x1 - (count_x - 1) * step) / 2
    start_y = die_y1 + (die_y2 - die_y1 - (count_y - 1) * step) / 2

    # Centre the lattice on a VDD strap, so that each pad covers whole straps of its own rail
    # rather than the edge of one. The straps repeat at a fifth of the bump pitch, so one shift
    # serves every bump of both rails.
    first_vdd = min(straps["VDD"], key=lambda strap: abs(strap[0] - start_x))
    start_x = first_vdd[0]
    last_x = start_x + (count_x - 1) * step
    if start_x - PAD / 2 < die_x1 or last_x + PAD / 2 > die_x2:
        sys.exit("bumps: pads centred on the straps leave the die (%.3f to %.3f)" % (start_x, last_x))

    bumps = {net: [] for net in NETS}
    points = {net: [] for net in NETS}
    for net, (parity_x, parity_y) in NETS.items():
        for i in range(parity_x, count_x, 2):
            for j in range(parity_y, count_y, 2):
                x = start_x + i * step
                y = start_y + j * step
                bumps[net].append((x, y))
                for strap_x, width, low, high in straps[net]:
                    if abs(strap_x - x) + width / 2 > PAD / 2:
                        continue
                    reach = int((PAD / 2 - width / 2) / FEED_STEP)
                    for k in range(-reach, reach + 1):
                        if low <= y + k * FEED_STEP <= high:
                            points[net].append((strap_x, y + k * FEED_STEP))
        if not points[net]:
            sys.exit("bumps: no %s strap lies under a %s bump" % (LAYER, net))

    with open(args.toml, "w") as out:
        out.write("[power]\n")
        for net in NETS:
            out.write("sources.%s = [\n" % net)
            for x, y in points[net]:
                out.write('  ["%s", %.3f, %.3f],\n' % (LAYER, x, y))
            out.write("]\n")

    for net in NETS:
        volts = args.volts if net == "VDD" else 0.0
        with open(args.vsrc.replace("NET", net), "w") as out:
            for x, y in bumps[net]:
                out.write("%.3f, %.3f, %.1f, %.3f\n" % (x, y, PAD, volts))

    print("bumps: %s" % ", ".join("%s %d bumps, %d feed points" % (net, len(bumps[net]), len(points[net]))
                                  for net in NETS))


if __name__ == "__main__":
    main()
