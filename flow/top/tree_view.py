#!/usr/bin/env python3
"""Copy of a slice timing view whose clock tree path on one pin starts at a given insertion."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lib", help="the slice's timing view")
    parser.add_argument("--insertion", required=True,
                        help="the slice flow's insertion report (final_insertion.txt)")
    parser.add_argument("--corner", required=True, help="corner row of the report (SS, FF)")
    parser.add_argument("--pin", default="clk")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    mean = None
    for line in open(args.insertion):
        fields = line.split()
        if len(fields) == 6 and fields[0] == args.corner and fields[1] == "registers":
            mean = float(fields[4])
    if mean is None:
        sys.exit("tree_view: no %s registers row in %s" % (args.corner, args.insertion))

    text = open(args.lib).read()
    found = re.search(r'pin\("?%s"?\)' % re.escape(args.pin), text)
    if not found:
        sys.exit("tree_view: no pin %s in %s" % (args.pin, args.lib))
    start = found.start()
    end = text.find("pin(", start + 4)
    end = len(text) if end < 0 else end
    body = text[start:end]
    first = re.search(r'max_clock_tree_path;[^}]*?values\(\s*"([^,"]+)', body)
    if not first:
        sys.exit("tree_view: no max_clock_tree_path on %s in %s" % (args.pin, args.lib))
    shift = mean - float(first.group(1))

    def shifted(match):
        numbers = [float(value) + shift for value in match.group(1).split(",")]
        return 'values("%s")' % ",".join("%.2f" % value for value in numbers)

    def table(match):
        return re.sub(r'values\("([^"]+)"\)', shifted, match.group(0))

    body = re.sub(r'timing_type : (?:max|min)_clock_tree_path;.*?\n      \}', table, body, flags=re.S)
    open(args.out, "w").write(text[:start] + body + text[end:])
    print("tree_view: %s %s clock tree paths moved by %+.1f ps to a mean register insertion of %.1f ps"
          % (args.corner, args.pin, shift, mean))


if __name__ == "__main__":
    main()
