#!/usr/bin/env python3
"""Macro placement and power grid of a revision against its start layout."""
import argparse
import re
import sys


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s\b" % (name, name), text, re.S | re.M)
    if not match:
        raise ValueError("no %s section" % name)
    return match.group(0)


def read_def(path, macro_patterns):
    text = open(path).read()
    die = re.search(r"^DIEAREA .*;", text, re.M)
    if not die:
        raise ValueError("%s: no DIEAREA" % path)

    macros = {}
    for statement in section(text, "COMPONENTS").split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1], words[2]
        if not any(re.fullmatch(pattern, master) for pattern in macro_patterns):
            continue
        place = re.search(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not place:
            raise ValueError("%s: macro %s has no placement" % (path, name))
        macros[name] = (master,) + place.groups()

    pins = []
    for statement in section(text, "PINS").split(";")[1:]:
        words = " ".join(statement.split())
        if words.startswith("- "):
            pins.append(words)

    # Special wiring, net by net, as a set of normalized statements
    grid = {}
    body = section(text, "SPECIALNETS")
    for block in re.split(r"\n\s*- ", body)[1:]:
        net = block.split()[0]
        shapes = re.split(r"\+ ROUTED|\bNEW\b", block.split(";")[0])[1:]
        grid[net] = sorted(" ".join(shape.split()) for shape in shapes)
    return die.group(0), macros, pins, grid


def compare(start, final, macro_patterns):
    die_start, macros_start, pins_start, grid_start = read_def(start, macro_patterns)
    die_final, macros_final, pins_final, grid_final = read_def(final, macro_patterns)
    problems = []

    # Pins in file order, so that a change of order along an edge shows too
    if not pins_start:
        problems.append("pins: no pin found in %s" % start)
    elif pins_start != pins_final:
        changed = [before for before, after in zip(pins_start, pins_final) if before != after]
        problems.append("pins: %d of %d differ (first: %s)" % (
            max(len(changed), abs(len(pins_start) - len(pins_final))), len(pins_start),
            changed[0] if changed else "count"))

    if die_start != die_final:
        problems.append("outline: %s became %s" % (die_start, die_final))

    if not macros_start:
        problems.append("macros: no macro found in %s" % start)
    for name in sorted(set(macros_start) | set(macros_final)):
        before = macros_start.get(name)
        after = macros_final.get(name)
        if before != after:
            problems.append("macro %s: %s became %s" % (name, before, after))

    if not grid_start:
        problems.append("grid: no special net in %s" % start)
    for net in sorted(set(grid_start) | set(grid_final)):
        before = set(grid_start.get(net, []))
        after = set(grid_final.get(net, []))
        if before != after:
            problems.append("grid %s: %d shapes removed, %d added (first: %s)" % (
                net, len(before - after), len(after - before),
                sorted(before ^ after)[0]))
    return problems, len(pins_start), len(macros_start), sum(len(shapes) for shapes in grid_start.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    parser.add_argument("--macro", action="append", default=[], help="regular expression of macro masters")
    args = parser.parse_args()

    try:
        problems, pins, macros, shapes = compare(args.start, args.final, args.macro or [r"fake.*"])
    except (OSError, ValueError) as error:
        print("check_frozen: FAIL %s" % error)
        return 1
    for problem in problems:
        print("check_frozen: %s" % problem)
    if problems:
        print("check_frozen: FAIL %d differences" % len(problems))
        return 1
    print("check_frozen: PASS outline, %d pins, %d macros and %d grid shapes unchanged" % (pins, macros, shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
