#!/usr/bin/env python3
import argparse
import os
import re
import sys


def strip_taps(lines):
    kept = []
    entry = []
    inside = False
    removed = 0
    names = set()
    count_line = None
    for line in lines:
        if not inside:
            if re.match(r"COMPONENTS\s+\d+\s*;", line):
                inside = True
                count_line = len(kept)
            kept.append(line)
            continue
        if line.startswith("END COMPONENTS"):
            inside = False
            kept.append(line)
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            words = " ".join(entry).split()
            if len(words) > 2 and words[2].startswith("TAPCELL"):
                removed += 1
                names.add(words[1])
            else:
                kept.extend(entry)
            entry = []
    if count_line is None or inside:
        raise ValueError("no complete COMPONENTS section")
    total = int(kept[count_line].split()[1])
    kept[count_line] = "COMPONENTS %d ;\n" % (total - removed)
    # The taps' supply connections go with them.
    pin = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
    kept = [pin.sub(lambda match: "" if match.group(1) in names else match.group(0), line)
            if "(" in line else line for line in kept]
    return kept, removed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="placed DEF")
    parser.add_argument("out", help="DEF to write")
    args = parser.parse_args()
    with open(args.source) as handle:
        kept, removed = strip_taps(handle.readlines())
    if not removed:
        sys.exit("no tap cells in %s" % args.source)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.writelines(kept)
    print("%d tap cells taken out of %s into %s" % (removed, args.source, args.out))


if __name__ == "__main__":
    main()
