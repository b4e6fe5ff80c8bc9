#!/usr/bin/env python3
import argparse
import os
import re
import sys

EDGES = ("west", "north", "east", "south")
TOLERANCE = 0.002    # um between a pin's centre in the DEF and in the abstract


# DEF
def transform(x, y, orient):
    return {"N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
            "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x)}[orient]


def read_def_pins(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS\s+\d+\s*;(.*?)^END PINS", text, re.S | re.M)
    if not section:
        raise ValueError("no PINS section in %s" % path)
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        if re.search(r"\+\s*SPECIAL|\+\s*USE\s+(POWER|GROUND)", entry):
            continue
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        shape = re.search(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                          entry)
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not shape or not place:
            raise ValueError("pin %s in %s has no placed shape" % (name, path))
        offset = transform((int(shape.group(2)) + int(shape.group(4))) / 2,
                           (int(shape.group(3)) + int(shape.group(5))) / 2, place.group(3))
        pins.append({"name": name, "direction": direction.group(1) if direction else "INPUT",
                     "layer": shape.group(1),
                     "x": (int(place.group(1)) + offset[0]) / units, "y": (int(place.group(2)) + offset[1]) / units})
    return die, pins


# ABSTRACT
def read_lef_pins(path, macro):
    text = open(path).read()
    body = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (macro, macro), text, re.S | re.M)
    if not body:
        raise ValueError("no MACRO %s in %s" % (macro, path))
    origin = re.search(r"^\s*ORIGIN\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;", body.group(1), re.M)
    shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body.group(1), re.S | re.M):
        if re.search(r"USE\s+(POWER|GROUND)", match.group(2)):
            continue
        shapes = []
        for port in re.finditer(r"LAYER\s+(\S+)\s*;(.*?)(?=LAYER|END)", match.group(2), re.S):
            for rect in re.findall(r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", port.group(2)):
                x0, y0, x1, y1 = map(float, rect)
                shapes.append((port.group(1), (x0 + x1) / 2 - shift[0], (y0 + y1) / 2 - shift[1]))
        pins[match.group(1).replace("\\", "")] = shapes
    return pins


def edge_of(pin, die):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"],
                 "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF of the level")
    parser.add_argument("--lef", required=True, help="the level's abstract")
    parser.add_argument("--design", required=True)
    parser.add_argument("--out", required=True, help="folder for one file an edge")
    args = parser.parse_args()

    try:
        die, pins = read_def_pins(args.def_path)
        abstract = read_lef_pins(args.lef, args.design)
    except (OSError, ValueError, AttributeError) as error:
        print("PIN_ORDER FAIL: %s" % error)
        sys.exit(1)
    if not pins:
        print("PIN_ORDER FAIL: no signal pins in %s" % args.def_path)
        sys.exit(1)

    # The abstract must hold every pin where the layout has it, and no other.
    problems = []
    for pin in pins:
        shapes = abstract.pop(pin["name"].replace("\\", ""), None)
        if shapes is None:
            problems.append("%s is not in the abstract" % pin["name"])
        elif not any(layer == pin["layer"] and abs(x - pin["x"]) <= TOLERANCE and abs(y - pin["y"]) <= TOLERANCE
                     for layer, x, y in shapes):
            problems.append("%s is at %.3f, %.3f on %s in the DEF, elsewhere in the abstract"
                            % (pin["name"], pin["x"], pin["y"], pin["layer"]))
    problems += ["%s is in the abstract only" % name for name in sorted(abstract)]
    if problems:
        print("PIN_ORDER FAIL: %d pins differ, first %s" % (len(problems), "; ".join(problems[:5])))
        sys.exit(1)

    # Each edge runs from its south or west end.
    os.makedirs(args.out, exist_ok=True)
    for edge in EDGES:
        along = "y" if edge in ("west", "east") else "x"
        members = sorted((pin for pin in pins if edge_of(pin, die) == edge), key=lambda pin: (pin[along], pin["name"]))
        path = os.path.join(args.out, "%s_%s.txt" % (args.design, edge))
        with open(path, "w") as handle:
            handle.write("# %s %s edge, %d pins from the %s end; x and y in um, pin centres\n"
                         % (args.design, edge, len(members), "south" if along == "y" else "west"))
            handle.write("%-6s %-28s %-7s %-6s %10s %10s\n" % ("order", "pin", "dir", "layer", "x", "y"))
            for order, pin in enumerate(members):
                handle.write("%-6d %-28s %-7s %-6s %10.3f %10.3f\n"
                             % (order, pin["name"], pin["direction"].lower(), pin["layer"], pin["x"], pin["y"]))
        print("%s: %d pins" % (path, len(members)))
    print("PIN_ORDER PASS: %d pins of %s match its abstract" % (len(pins), args.design))


if __name__ == "__main__":
    main()
