#!/usr/bin/env python3
import argparse
import concurrent.futures
import fnmatch
import os
import re
import shlex
import subprocess
import sys

NAME = "FLAT_TIMING"
KEY = "ldr_top:flat_timing"
CLASSES = ("slice", "across", "top")


def read_pending(path):
    """Keys of the open items, with their reasons; no file means nothing is open."""
    rows = []
    if not os.path.exists(path):
        return rows
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split(None, 1)
        rows.append({"key": words[0], "reason": words[1] if len(words) > 1 else "", "line": number})
    return rows


def row_applies(key):
    """A row NAME:CHECK or NAME:CHECK:ITEM of this check, with * allowed in NAME and ITEM."""
    parts = key.split(":", 2)
    return len(parts) >= 2 and fnmatch.fnmatchcase("ldr_top", parts[0]) and parts[1] == "flat_timing"


def covers(row_key, item_key):
    parts = row_key.split(":", 2)
    return len(parts) == 2 or fnmatch.fnmatchcase(item_key.split(":", 2)[2], parts[2])


def first_existing(patterns, corner):
    for pattern in patterns:
        path = pattern.replace("{corner}", corner)
        if os.path.exists(path):
            return path
    return None


def parse_summary(path, checks):
    """Figures of one session's summary. Any line out of place makes the summary unreadable."""
    if not os.path.exists(path):
        raise ValueError("no summary %s" % path)
    lines = [line.rstrip("\n") for line in open(path)]
    if not lines or lines[-1] != "end":
        raise ValueError("summary %s ends early" % path)
    figures = {"unannotated": None, "clock_slew": None, "latency": {}, "checks": {}}
    for line in lines[1:-1]:
        words = line.split()
        if words[0] == "unannotated" and len(words) >= 2 and words[1].isdigit():
            figures["unannotated"] = (int(words[1]), " ".join(words[2:]))
            continue
        match = re.fullmatch(r"latency (\S+) min (-?[\d.]+) mean (-?[\d.]+) max (-?[\d.]+) flops (\d+)", line)
        if match:
            figures["latency"][match.group(1)] = tuple(float(value) for value in match.group(2, 3, 4))
            continue
        match = re.fullmatch(r"clock_slew (-?[\d.]+) (\S+)", line)
        if match:
            figures["clock_slew"] = (float(match.group(1)), match.group(2))
            continue
        match = re.fullmatch(r"(setup|hold) worst (-?[\d.]+) tns (-?[\d.]+) paths (\d+)", line)
        if match:
            check = figures["checks"].setdefault(match.group(1), {"classes": {}})
            check.update(worst=float(match.group(2)), tns=float(match.group(3)), paths=int(match.group(4)))
            continue
        match = re.fullmatch(r"(setup|hold) (slice|across|top) paths (\d+) failing (\d+)\s+worst (-?[\d.]+|none)", line)
        if match:
            check = figures["checks"].setdefault(match.group(1), {"classes": {}})
            worst = None if match.group(5) == "none" else float(match.group(5))
            check["classes"][match.group(2)] = {"paths": int(match.group(3)), "failing": int(match.group(4)),
                                                "worst": worst}
            continue
        raise ValueError("unparsed line in %s: %s" % (path, line))
    for name in ("unannotated", "clock_slew"):
        if figures[name] is None:
            raise ValueError("no %s line in %s" % (name, path))
    if sorted(figures["latency"]) != ["top"] + ["u_slice%d" % port for port in range(4)]:
        raise ValueError("no clock latency of the top and each slice in %s" % path)
    for check in checks:
        found = figures["checks"].get(check)
        if not found or "worst" not in found or sorted(found["classes"]) != sorted(CLASSES):
            raise ValueError("no complete %s section in %s" % (check, path))
    return figures


def run_session(args, mode, corner, checks, libraries, spefs):
    stem = os.path.join(args.out, "%s_%s" % (mode, corner))
    environment = dict(os.environ,
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHECKS=" ".join(checks),
                       FLAT_LIBERTY=" ".join(libraries), FLAT_SDC=args.sdc[mode],
                       FLAT_TOP_NETLIST=args.top_netlist, FLAT_SLICE_NETLIST=args.slice_netlist,
                       FLAT_TOP_SPEF=spefs[0], FLAT_SLICE_SPEF=spefs[1],
                       FLAT_SUMMARY=stem + ".txt", FLAT_REPORT=stem + ".rpt")
    for path in (stem + ".txt", stem + ".rpt"):
        if os.path.exists(path):
            os.remove(path)
    command = shlex.split(args.tool) + [args.script]
    with open(stem + ".log", "w") as log:
        result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT)
    return result.returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tool", required=True, help="timer command line, to which the script is added")
    parser.add_argument("--script", default="scripts/flat_timing.tcl")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--top-spef", action="append", required=True,
                        help="SPEF of the top; {corner} stands for the corner, the first that exists is read")
    parser.add_argument("--slice-spef", action="append", required=True, help="SPEF of the slice, as --top-spef")
    parser.add_argument("--liberty", nargs="+", action="append", required=True, metavar=("CORNER", "FILE"),
                        help="a corner's name and its Liberty files")
    parser.add_argument("--sdc", nargs=2, action="append", required=True, metavar=("MODE", "FILE"))
    parser.add_argument("--setup", nargs="+", default=["SS"], help="corners timed for setup")
    parser.add_argument("--hold", nargs="+", default=["SS", "FF"], help="corners timed for hold")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=1)
    args = parser.parse_args()

    args.sdc = dict(args.sdc)
    libraries = {entry[0]: entry[1:] for entry in args.liberty}
    os.makedirs(args.out, exist_ok=True)
    problems = []
    failing_items = []

    # INPUTS
    inputs = [args.script, args.top_netlist, args.slice_netlist] + list(args.sdc.values())
    corners = list(dict.fromkeys(args.setup + args.hold))
    spefs = {}
    for corner in corners:
        if corner not in libraries:
            problems.append("no Liberty files for corner %s" % corner)
            continue
        inputs += libraries[corner]
        spefs[corner] = (first_existing(args.top_spef, corner), first_existing(args.slice_spef, corner))
        for level, path, patterns in (("top", spefs[corner][0], args.top_spef),
                                      ("slice", spefs[corner][1], args.slice_spef)):
            if path is None:
                problems.append("no %s SPEF for corner %s (%s)" % (level, corner, ", ".join(patterns)))
    missing = [path for path in inputs if not os.path.exists(path)]
    problems += ["missing %s" % path for path in dict.fromkeys(missing)]
    if problems:
        for problem in problems:
            print("FAIL inputs: %s" % problem)
        print("%s FAIL: %s" % (NAME, problems[0]))
        sys.exit(1)

    # SESSIONS
    # One mode and one corner a session, because several corners in one session mix latencies.
    sessions = []
    for mode in args.sdc:
        for corner in corners:
            checks = [check for check, listed in (("setup", args.setup), ("hold", args.hold)) if corner in listed]
            sessions.append((mode, corner, checks))
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        codes = list(pool.map(lambda session: run_session(args, session[0], session[1], session[2],
                                                          libraries[session[1]], spefs[session[1]]), sessions))

    # JUDGEMENT
    pending = [row for row in read_pending(args.pending) if row_applies(row["key"])]
    items = []
    table = []
    for (mode, corner, checks), code in zip(sessions, codes):
        stem = os.path.join(args.out, "%s_%s" % (mode, corner))
        try:
            if code != 0:
                raise ValueError("the timer stopped with exit code %d, see %s.log" % (code, stem))
            figures = parse_summary(stem + ".txt", checks)
        except ValueError as error:
            problems.append("%s/%s: %s" % (mode, corner, error))
            continue
        count, names = figures["unannotated"]
        key = "%s:%s/%s/parasitics" % (KEY, mode, corner)
        items.append(key)
        if count:
            failing_items.append((key, "%d loaded nets without parasitics (%s)" % (count, names)))
        for check in checks:
            found = figures["checks"][check]
            classes = found["classes"]
            key = "%s:%s/%s/%s" % (KEY, mode, corner, check)
            items.append(key)
            table.append((mode, corner, check, found, classes, figures["latency"]))
            empty = [name for name in ("slice", "across") if classes[name]["paths"] == 0]
            if empty:
                problems.append("%s/%s %s: no paths %s, so the slices were not read flat"
                                % (mode, corner, check, " or ".join(empty)))
            if found["worst"] < 0:
                failing_items.append((key, "worst %.2f ps, %s" % (found["worst"], ", ".join(
                    "%s %d failing" % (name, classes[name]["failing"]) for name in CLASSES))))

    # SUMMARY
    lines = ["%-6s %-6s %-5s %9s %11s %8s   %s" % ("mode", "corner", "check", "worst ps", "tns ps", "paths",
                                                   "slice / across / top: paths, failing, worst ps")]
    latencies = []
    for mode, corner, check, found, classes, latency in table:
        parts = []
        for name in CLASSES:
            entry = classes[name]
            worst = "none" if entry["worst"] is None else "%.2f" % entry["worst"]
            parts.append("%d, %d, %s" % (entry["paths"], entry["failing"], worst))
        lines.append("%-6s %-6s %-5s %9.2f %11.2f %8d   %s" % (mode, corner, check, found["worst"], found["tns"],
                                                             found["paths"], " / ".join(parts)))
        entry = "%s/%s clk latency mean ps: top %.1f, %s" % (mode, corner, latency["top"][1], ", ".join(
            "%s %.1f (%+.1f)" % (level, latency[level][1], latency[level][1] - latency["top"][1])
            for level in sorted(latency) if level != "top"))
        if entry not in latencies:
            latencies.append(entry)
    lines += latencies
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    # OPEN ITEMS
    # A row may cover failing items only. One that covers nothing, or nothing that fails, must go.
    failing_keys = [key for key, _ in failing_items]
    for row in pending:
        covered = [key for key in items if covers(row["key"], key)]
        if not covered:
            problems.append("%s line %d: %s matches no item" % (args.pending, row["line"], row["key"]))
            continue
        if not row["reason"]:
            problems.append("%s line %d: %s has no reason" % (args.pending, row["line"], row["key"]))
        if not any(key in failing_keys for key in covered):
            problems.append("%s line %d: nothing under %s fails, so the row must be removed"
                            % (args.pending, row["line"], row["key"]))
    for key, text in failing_items:
        listed = [row for row in pending if covers(row["key"], key)]
        if listed:
            print("OPEN %s: %s (%s line %d)" % (key, text, args.pending, listed[0]["line"]))
        else:
            print("FAIL %s: %s" % (key, text))
            problems.append("%s: %s" % (key, text))
    for problem in problems:
        if not problem.startswith(KEY):
            print("FAIL %s" % problem)

    if problems:
        print("%s FAIL: %s" % (NAME, problems[0]))
        sys.exit(1)
    print("%s PASS" % NAME)


if __name__ == "__main__":
    main()
