#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

NAME = "CHECK_TARGETS"
GROUPS = ("outline", "channels", "slvt", "twins", "clock", "latency", "layers", "clock_slew")

# TARGETS
# The slice's outline steps are derived in doc/floorplan_slice.rst (Tolerances).
SLICE_DIE_ASPECT = (1.382, 1.414)    # 1.4:1, width over height, long side east-west
SLICE_UTILIZATION = (60.1, 64.2)     # percent of the core, planned 62
SLVT_SHARE = 28.0                    # percent of each level's cells
CLOCK_PERIOD = 952.0                 # ps, clk at 1.05 GHz; --period for another grade
# The mean clock arrival at each slice's registers must stay within 5% of the period of the
# mean at the top's own registers, the spread that sign-off allows registers on port paths.
LEVEL_SKEW = 0.05 * CLOCK_PERIOD
SUPPLY_LAYERS = {"M8", "M9"}         # top only, supply alone


class Results:
    def __init__(self):
        self.failures = []

    def record(self, group, level, passed, text):
        print("%s %s %s: %s" % ("PASS" if passed else "FAIL", group, level, text))
        if not passed:
            self.failures.append("%s %s: %s" % (group, level, text))

    def note(self, group, level, text):
        print("N/A %s %s: %s" % (group, level, text))


class FloorplanResults:
    """Takes the floorplan check's results as those of the channels group."""

    def __init__(self, results):
        self.results = results

    def check(self, level, passed, text):
        self.results.record("channels", level, passed, text)


# LAYOUT FILES
def read_vias(lef_paths, def_text):
    """Metal layers of every via that the technology LEF or the DEF defines."""
    vias = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            vias[match.group(1)] = set(re.findall(r"LAYER\s+(M\d+)\s*;", match.group(2)))
    for entry in floorplan.entries(floorplan.section(def_text, "VIAS")):
        name = entry.split()[0]
        layers = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", entry)
        found = set(layers.groups()) if layers else set()
        found.update(re.findall(r"\+\s*(?:RECT|POLYGON)\s+(M\d+)", entry))
        vias[name] = {layer for layer in found if re.fullmatch(r"M\d+", layer)}
    return vias


def wiring_layers(entry, vias):
    """Metal layers of a net's wires and vias."""
    layers = set()
    tokens = re.sub(r"\(.*?\)", " ", entry).split()
    for index, token in enumerate(tokens):
        if token in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "RECT", "POLYGON") and index + 1 < len(tokens):
            if re.fullmatch(r"M\d+", tokens[index + 1]):
                layers.add(tokens[index + 1])
        elif token in vias:
            layers.update(vias[token])
    return layers


def read_wiring(path, lef_paths):
    """Layers of every signal net and of every supply net of a DEF."""
    text = open(path).read()
    vias = read_vias(lef_paths, text)
    signals = {}
    supplies = {}
    for name in ("NETS", "SPECIALNETS"):
        for entry in floorplan.entries(floorplan.section(text, name)):
            net = entry.split()[0]
            layers = wiring_layers(entry, vias)
            supply = re.search(r"\+\s*USE\s+(POWER|GROUND)", entry)
            target = supplies if supply else signals
            target.setdefault(net, set()).update(layers)
    return signals, supplies


def core_of(design):
    units = design["units"]
    rows = design["rows"]
    return (min(row[0] for row in rows) / units, min(row[1] for row in rows) / units,
            max(row[2] for row in rows) / units, max(row[1] for row in rows) / units + floorplan.ROW_HEIGHT)


def is_fill(master_name, master):
    return master_name.startswith(("FILLER", "DECAP")) or "SPACER" in master["class"]


def read_insertion(path):
    """The slice flow's insertion report: {corner: (min, mean, max)} of the flops that clk reaches."""
    found = {}
    lines = [line for line in open(path) if line.strip()]
    if not lines or lines[0].split()[:2] != ["corner", "sinks"]:
        raise ValueError("%s has no header 'corner sinks ...'" % path)
    for line in lines[1:]:
        match = re.fullmatch(r"(\w+)\s+(registers|register_files)\s+(\d+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)",
                             line.strip())
        if not match:
            raise ValueError("unreadable line in %s: %s" % (path, line.strip()))
        if match.group(2) == "registers":
            found[match.group(1).upper()] = tuple(float(value) for value in match.group(4, 5, 6))
    return found


def read_levels(path):
    """The top flow's clock report by level: {corner: {"top": (min, mean, max), instance: pin arrival}} of clk."""
    found = {}
    lines = [line for line in open(path) if line.strip()]
    if not lines or lines[0].split()[:3] != ["clock", "corner", "sinks"]:
        raise ValueError("%s has no header 'clock corner sinks ...'" % path)
    for line in lines[1:]:
        text = line.strip()
        top = re.fullmatch(r"(\w+)\s+(\w+)\s+top registers \(\d+\)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", text)
        inside = re.fullmatch(r"(\w+)\s+(\w+)\s+(u_slice\d+) registers(?:\s+[-\d.]+){3}\s+"
                              r"\(pin ([-\d.]+), inside ([-\d.]+), off the top's mean [-+\d.]+\)", text)
        if not top and not inside:
            raise ValueError("unreadable line in %s: %s" % (path, text))
        match = top or inside
        if match.group(1) != "clk":
            continue
        corner = found.setdefault(match.group(2).upper(), {})
        if top:
            corner["top"] = tuple(float(value) for value in top.group(3, 4, 5))
        else:
            corner[inside.group(3)] = (float(inside.group(4)), float(inside.group(5)))
    return found


# CHECKS
def check_outline(results, level, design, masters):
    if not design["rows"]:
        results.record("outline", level, False, "no rows, so no core")
        return
    core = core_of(design)
    width, height = core[2] - core[0], core[3] - core[1]
    die = design["die"]
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    aspect = die_width / die_height
    if level == "ldr_slice":
        low, high = SLICE_DIE_ASPECT
        results.record("outline", level, low <= aspect <= high,
                       "die %.3f x %.3f um, aspect %.3f east-west (%.3f to %.3f), core %.3f x %.3f um"
                       % (die_width, die_height, aspect, low, high, width, height))
    else:
        low, high = floorplan.TOP["aspect"]
        results.record("outline", level, low <= aspect <= high, "die %.3f x %.3f um, aspect %.3f (%.2f to %.2f)"
                       % (die_width, die_height, aspect, low, high))

    # Cells, taps and macros count, fill does not.
    used = 0.0
    for component in design["components"].values():
        master = masters[component["master"]]
        if not component["place"] or is_fill(component["master"], master):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            box = floorplan.box_of(component, masters)
            area = max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
                max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
        used += area
    utilization = 100.0 * used / (width * height)
    low, high = SLICE_UTILIZATION if level == "ldr_slice" else floorplan.TOP["utilization"]
    results.record("outline", level, low <= utilization <= high,
                   "utilization %.1f%% of the core, cells, taps and macros (%.1f to %.1f%%)" % (utilization, low, high))


def check_slvt(results, level, design, masters):
    cells = 0
    slvt = 0
    for component in design["components"].values():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or is_fill(component["master"], master) or \
                component["master"].startswith("TAPCELL"):
            continue
        cells += 1
        if component["master"].endswith("_ASAP7_75t_SL"):
            slvt += 1
    if not cells:
        results.record("slvt", level, False, "no standard cells in the DEF")
        return
    share = 100.0 * slvt / cells
    results.record("slvt", level, share <= SLVT_SHARE,
                   "%d of %d cells SLVT, %.1f%% (at most %.0f%%)" % (slvt, cells, share, SLVT_SHARE))


def check_twins(results, design, path):
    """Every cell that the slice carries in SLVT for a metal-only ECO is SLVT in its DEF."""
    names = [line.strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        results.record("twins", "ldr_slice", False, "no names in %s" % path)
        return
    missing = [name for name in names if name not in design["components"]]
    slow = [name for name in names if name in design["components"]
            and not design["components"][name]["master"].endswith("_ASAP7_75t_SL")]
    text = "%d of %d SLVT twins in place" % (len(names) - len(missing) - len(slow), len(names))
    if missing:
        text += ", missing %s" % ", ".join(missing[:3])
    if slow:
        text += ", not SLVT %s" % ", ".join(slow[:3])
    results.record("twins", "ldr_slice", not missing and not slow, text)


def check_layers(results, level, path, design, lef_paths, highest):
    signals, supplies = read_wiring(path, lef_paths)
    over = {}
    for net, layers in signals.items():
        for layer in layers:
            if floorplan.layer_number(layer) > highest:
                over.setdefault(layer, []).append(net)
    for name, info in design["pins"].items():
        if info["supply"]:
            continue
        for layer in info["layers"]:
            if floorplan.layer_number(layer) > highest:
                over.setdefault(layer, []).append("pin " + name)
    routed = sum(1 for layers in signals.values() if layers)
    if not routed:
        results.record("layers", level, False, "no routed signal net in %s" % path)
        return
    used = sorted({layer for layers in signals.values() for layer in layers}, key=floorplan.layer_number)
    text = "%d routed signal nets on %s (at most M%d)" % (routed, ", ".join(used), highest)
    if over:
        text += ", above it: " + "; ".join("%s %d (%s)" % (layer, len(nets), ", ".join(sorted(nets)[:3]))
                                           for layer, nets in sorted(over.items()))
    results.record("layers", level, not over, text)
    if level == "ldr_top":
        carried = sorted({layer for layers in supplies.values() for layer in layers} & SUPPLY_LAYERS)
        strangers = sorted(net for net, layers in signals.items() if layers & SUPPLY_LAYERS)
        results.record("layers", level, not strangers and bool(carried),
                       "M8 and M9 carry %s%s" % (", ".join(sorted(net for net, layers in supplies.items()
                                                                    if layers & SUPPLY_LAYERS)) or "no supply",
                                                 ", and signals " + ", ".join(strangers[:3]) if strangers else " only"))


def check_clock(results, slice_path, top_path):
    for path in (slice_path, top_path):
        if not os.path.exists(path):
            results.record("clock", "levels", False, "no clock report %s" % path)
            return
    try:
        inside = read_insertion(slice_path)
        outside = read_levels(top_path)
    except ValueError as error:
        results.record("clock", "levels", False, str(error))
        return
    slices = ["u_slice%d" % port for port in range(4)]
    corners = sorted(set(inside) & set(outside))
    if "SS" not in corners:
        results.record("clock", "levels", False, "no clk insertion at SS in both %s and %s" % (slice_path, top_path))
        return

    # Each slice's flops are clocked at its pin arrival plus the slice's own insertion delay.
    for corner in corners:
        levels = outside[corner]
        missing = [name for name in ["top"] + slices if name not in levels]
        if missing:
            results.record("clock", corner, False, "no clk figures of %s in %s" % (", ".join(missing), top_path))
            continue
        low, mean, high = levels["top"]
        earliest, latest = [low], [high]
        results.record("clock", "%s top" % corner, True,
                       "insertion %.1f to %.1f ps, mean %.1f at the top's own flops" % (low, high, mean))
        for instance in slices:
            pin, view = levels[instance]
            first, middle, last = (pin + value for value in inside[corner])
            earliest.append(first)
            latest.append(last)
            results.record("clock", "%s %s" % (corner, instance), abs(middle - mean) <= LEVEL_SKEW,
                           "pin %.1f ps plus insertion %.1f gives %.1f to %.1f, mean %.1f, %+.1f ps from the top's "
                           "mean (at most %.1f)" % (pin, inside[corner][1], first, last, middle, middle - mean,
                                                    LEVEL_SKEW))
            if abs(view - inside[corner][1]) > 5.0:
                print("NOTE clock %s %s: the top balanced against %.1f ps inside the slice, its flow reports %.1f"
                      % (corner, instance, view, inside[corner][1]))
        print("NOTE clock %s: flops of both levels clocked from %.1f to %.1f ps, a spread of %.1f ps"
              % (corner, min(earliest), max(latest), max(latest) - min(earliest)))


def check_latency(results, patterns, limits_path):
    limits = tomllib.load(open(limits_path, "rb"))
    bounds = [goal["max"] for goal in limits.get("goal", []) if goal.get("figure") == "bench_max_request_latency"]
    if not bounds:
        results.record("latency", "ldr_top", False, "no bench_max_request_latency goal in %s" % limits_path)
        return
    logs = sorted({path for pattern in patterns for path in glob.glob(pattern)})
    if not logs:
        results.record("latency", "ldr_top", False, "no bench log at %s" % ", ".join(patterns))
        return
    found = []
    for path in logs:
        for value in re.findall(r"^FIGURE request_latency (\d+)\s*$", open(path, errors="replace").read(), re.M):
            found.append((int(value), path))
    if not found:
        results.record("latency", "ldr_top", False, "no 'FIGURE request_latency' line in %d bench logs (%s)"
                       % (len(logs), ", ".join(patterns)))
        return
    worst, path = max(found)
    results.record("latency", "ldr_top", worst <= bounds[0], "request latency at most %d cycles in %d runs, "
                   "worst in %s (at most %d)" % (worst, len(found), os.path.basename(path), bounds[0]))


def clock_slew_limits(path):
    """set_max_transition values that bind clock paths: on clocks, or with -clock_path."""
    limits = []
    for line in open(path):
        line = line.split("#")[0]
        if not re.match(r"\s*set_max_transition\b", line):
            continue
        if "-clock_path" in line or "get_clocks" in line or "all_clocks" in line:
            value = re.search(r"set_max_transition\s+(?:-\S+\s+)*?([\d.]+)", line)
            if value:
                limits.append(float(value.group(1)))
    return limits


def check_clock_slew(results, sdc_pairs, summaries):
    limited = {}
    for mode, path in sdc_pairs:
        if not os.path.exists(path):
            results.record("clock_slew", mode, False, "no SDC %s" % path)
            return
        limits = clock_slew_limits(path)
        if limits:
            limited[mode] = min(limits)
    if not limited:
        results.note("clock_slew", "ldr_top", "no SDC sets a slew limit on clock paths (%s), so clock-pin slew "
                     "is not judged" % ", ".join(path for _, path in sdc_pairs))
        return
    for mode, limit in sorted(limited.items()):
        files = sorted(glob.glob(os.path.join(summaries, "%s_*.txt" % mode)))
        if not files:
            results.record("clock_slew", mode, False, "no flat timing summary %s/%s_CORNER.txt" % (summaries, mode))
            continue
        for path in files:
            corner = os.path.basename(path)[len(mode) + 1:-4]
            match = re.search(r"^clock_slew ([\d.]+) (\S+)$", open(path).read(), re.M)
            if not match:
                results.record("clock_slew", "%s/%s" % (mode, corner), False, "no clock_slew line in %s" % path)
                continue
            slew = float(match.group(1))
            results.record("clock_slew", "%s/%s" % (mode, corner), slew <= limit,
                           "worst clock-pin slew %.1f ps at %s (at most %.1f)" % (slew, match.group(2), limit))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", help="final DEF of ldr_slice")
    parser.add_argument("--top-def", help="final DEF of ldr_top")
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice abstract")
    parser.add_argument("--slice-clock", help="insertion report of the slice's flow")
    parser.add_argument("--top-clock", help="clock report by level of the top's flow")
    parser.add_argument("--bench-log", action="append", default=[], help="bench logs, as glob patterns")
    parser.add_argument("--limits", default="signoff/ldr_top.limits.toml")
    parser.add_argument("--sdc", nargs=2, action="append", default=[], metavar=("MODE", "FILE"))
    parser.add_argument("--flat-timing", help="folder of the flat timing summaries")
    parser.add_argument("--only", help="comma-separated groups of %s" % ", ".join(GROUPS))
    parser.add_argument("--levels", default="ldr_slice,ldr_top", help="levels whose DEF is judged")
    parser.add_argument("--twins", default="flow/slice/eco_twins.txt", help="cells the slice carries in SLVT")
    parser.add_argument("--period", type=float, default=CLOCK_PERIOD, help="period of clk in ps")
    args = parser.parse_args()
    global LEVEL_SKEW
    LEVEL_SKEW = 0.05 * args.period

    groups = args.only.split(",") if args.only else list(GROUPS)
    unknown = [group for group in groups if group not in GROUPS]
    if unknown:
        print("%s FAIL: unknown group %s" % (NAME, ", ".join(unknown)))
        sys.exit(1)
    results = Results()

    # DESIGNS
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lef_paths = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    masters = floorplan.read_lefs(lef_paths)
    levels = args.levels.split(",")
    if set(levels) - {"ldr_slice", "ldr_top"}:
        print("%s FAIL: unknown level %s" % (NAME, ", ".join(sorted(set(levels) - {"ldr_slice", "ldr_top"}))))
        sys.exit(1)
    needed = {"ldr_slice": {"outline", "slvt", "twins", "layers"} & set(groups) if "ldr_slice" in levels else set(),
              "ldr_top": {"outline", "channels", "slvt", "layers"} & set(groups) if "ldr_top" in levels else set()}
    if "channels" in groups and "ldr_top" not in levels:
        results.record("channels", "ldr_top", False, "the channels are judged on the top's DEF, which is left out")
    designs = {}
    for level, path in (("ldr_slice", args.slice_def), ("ldr_top", args.top_def)):
        if not needed[level]:
            continue
        if not path or not os.path.exists(path):
            results.record("inputs", level, False, "no final DEF%s" % (" at %s" % path if path else ""))
            continue
        design = floorplan.read_def(path)
        missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
        if missing:
            results.record("inputs", level, False, "no LEF for %s" % ", ".join(missing[:5]))
            continue
        designs[level] = (path, design)

    for level, (path, design) in designs.items():
        if "outline" in groups:
            check_outline(results, level, design, masters)
        if "slvt" in groups:
            check_slvt(results, level, design, masters)
        if "twins" in groups and level == "ldr_slice":
            check_twins(results, design, args.twins)
        if "layers" in groups:
            highest = (floorplan.SLICE if level == "ldr_slice" else floorplan.TOP)["signal_layer"]
            check_layers(results, level, path, design, lef_paths, highest)
    if "channels" in groups and "ldr_top" in designs:
        design = designs["ldr_top"][1]
        macros = [(instance, component) for instance, component in design["components"].items()
                  if component["place"] and masters[component["master"]]["class"].startswith("BLOCK")]
        floorplan.check_array(FloorplanResults(results), design, masters, macros)

    # REPORTS AND LOGS
    if "clock" in groups:
        if not args.slice_clock or not args.top_clock:
            results.record("clock", "levels", False, "no clock reports given (--slice-clock, --top-clock)")
        else:
            check_clock(results, args.slice_clock, args.top_clock)
    if "latency" in groups:
        if not args.bench_log:
            results.record("latency", "ldr_top", False, "no bench logs given (--bench-log)")
        else:
            check_latency(results, args.bench_log, args.limits)
    if "clock_slew" in groups:
        if not args.sdc:
            results.record("clock_slew", "ldr_top", False, "no SDC given (--sdc)")
        else:
            check_clock_slew(results, args.sdc, args.flat_timing or "")

    if results.failures:
        print("%s FAIL: %d failed, first %s" % (NAME, len(results.failures), results.failures[0]))
        sys.exit(1)
    print("%s PASS" % NAME)


if __name__ == "__main__":
    main()
