#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# TARGETS
SLICE = {
    "name": "ldr_slice",
    "def": "build/slice/placed.def",
    "flow": "flow/slice",
    "aspect": (1.37, 1.43),          # width over height, long side east-west
    "utilization": (57.0, 67.0),     # percent, planned 62
    "signal_layer": 5,
    "supply_layer": 5,
    "chains": (1, 32),
}
TOP = {
    "name": "ldr_top",
    "def": "build/ldr_top/placed.def",
    "flow": "flow/top",
    "aspect": (1.0, 1.4),
    "utilization": (0.0, 80.0),
    "signal_layer": 7,
    "supply_layer": 9,
    "chains": (1, 4),                # the top's own chains, scan_in[64] to [67]
    "channel": 12.0,
}
SLICE_ARRAY = {0: ("west", "north"), 1: ("east", "north"), 2: ("west", "south"), 3: ("east", "south")}

ROW_HEIGHT = 0.27                    # ASAP7 cell row

# PIN SIDES
SOUTH_PORTS = {"clk", "reg_clk", "rst_n", "reg_rst_n"}
SIDES = [("sr_", "west"), ("ack_", "west"), ("rq_", "east"), ("scan_", "south"), ("reg_", "north")]


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, level, passed, text):
        print("%s %s: %s" % ("PASS" if passed else "MISS", level, text))
        if not passed:
            self.misses += 1


def read_lefs(paths):
    """Size, class and signal pin directions of every macro in the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([A-Z ]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
                if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
                    continue
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[name] = {
                "size": tuple(map(float, size.groups())) if size else (0.0, 0.0),
                "class": kind.group(1) if kind else "CORE",
                "pins": pins,
            }
    return masters


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def entries(block):
    return [entry.strip() for entry in re.split(r"^\s*- ", block, flags=re.M)[1:]]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design = {"units": units, "path": path}
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    rows = re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.M)
    boxes = []
    for x, y, count_x, count_y, step_x, step_y in rows:
        boxes.append((int(x), int(y), int(x) + int(count_x) * int(step_x), int(y)))
    design["row_count"] = len(rows)
    design["rows"] = boxes

    design["components"] = {}
    for entry in entries(section(text, "COMPONENTS")):
        words = entry.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        design["components"][words[0]] = {
            "master": words[1],
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None,
        }

    design["pins"] = {}
    for entry in entries(section(text, "PINS")):
        name = entry.split()[0]
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        net = re.search(r"\+\s+NET\s+(\S+)", entry)
        special = re.search(r"\+\s+SPECIAL", entry) or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        design["pins"][name] = {
            "direction": direction.group(1) if direction else "INPUT",
            "layers": layers,
            "place": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "net": net.group(1) if net else name,
            "supply": bool(special),
        }

    design["nets"] = {}
    design["signal_layers"] = set()
    for entry in entries(section(text, "NETS")):
        name = entry.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
        design["nets"][name] = [(owner, pin) for owner, pin in connections if not owner.lstrip("-").isdigit()]
        design["signal_layers"].update(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", entry))

    design["supply_layers"] = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "SPECIALNETS")))

    design["blockages"] = []
    for entry in entries(section(text, "BLOCKAGES")):
        if entry.startswith("PLACEMENT") and "SOFT" not in entry and "PARTIAL" not in entry:
            for box in re.findall(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
                design["blockages"].append([int(value) / units for value in box])
    return design


def box_of(component, masters):
    x, y, orient = component["place"]
    width, height = masters[component["master"]]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second, tolerance=0.0005):
    return (first[0] < second[2] - tolerance and second[0] < first[2] - tolerance
            and first[1] < second[3] - tolerance and second[1] < first[3] - tolerance)


def side_of(point, die):
    x, y = point
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def wanted_side(port):
    base = re.sub(r"\[\d+\]$", "", port)
    if base in SOUTH_PORTS:
        return "south"
    for prefix, side in SIDES:
        if base.startswith(prefix):
            return side
    return None


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else 0


def routing_settings(folder):
    """Highest signal layer that the flow's set_routing_layers lines allow."""
    highest = []
    for path in sorted(glob.glob(os.path.join(folder, "*.tcl"))):
        for line in open(path):
            line = line.split("#")[0]
            if "set_routing_layers" not in line:
                continue
            for top in re.findall(r"-(?:signal|clock)\s+M\d+-M(\d+)", line):
                highest.append((int(top), os.path.basename(path)))
    return highest


def read_halo(folder):
    path = os.path.join(folder, "floorplan_data.tcl")
    if not os.path.exists(path):
        return None
    match = re.search(r"set\s+macro_halo\s+\{?([\d.]+)(?:\s+([\d.]+))?\}?", open(path).read())
    if not match:
        return None
    halo_x = float(match.group(1))
    return (halo_x, float(match.group(2)) if match.group(2) else halo_x)


def trace_chains(design, masters):
    """Scan chains from each scan_in port through buffers to scan flops and on to a scan_out port."""
    components = design["components"]
    sinks = {}
    drivers = {}
    pin_net = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "OUTPUT":
                    sinks.setdefault(net, []).append((owner, pin))
                else:
                    drivers[net] = (owner, pin)
                continue
            master = masters.get(components.get(owner, {}).get("master"), {"pins": {}})
            pin_net[(owner, pin)] = net
            if master["pins"].get(pin) == "OUTPUT":
                drivers[net] = (owner, pin)
            else:
                sinks.setdefault(net, []).append((owner, pin))

    def is_scan_flop(owner):
        return components.get(owner, {}).get("master", "").startswith("SDF")

    def is_buffer(owner):
        master = masters.get(components.get(owner, {}).get("master"), {"pins": {}})
        directions = list(master["pins"].values())
        return master["class"].startswith("CORE") and directions.count("INPUT") == 1 and directions.count("OUTPUT") == 1

    def output_of(owner):
        master = masters[components[owner]["master"]]
        for pin, direction in master["pins"].items():
            if direction == "OUTPUT" and (owner, pin) in pin_net:
                return pin_net[(owner, pin)]
        return None

    def next_stop(net, seen):
        """The scan flop SI or scan_out port that a net reaches through buffers."""
        for owner, pin in sinks.get(net, []):
            if owner == "PIN" and pin.startswith("scan_out"):
                return ("PIN", pin)
            if pin == "SI" and is_scan_flop(owner):
                return (owner, pin)
        for owner, pin in sinks.get(net, []):
            if owner != "PIN" and is_buffer(owner) and owner not in seen:
                seen.add(owner)
                following = output_of(owner)
                if following:
                    found = next_stop(following, seen)
                    if found:
                        return found
        return None

    def root_clock(owner):
        net = pin_net.get((owner, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = masters.get(components[driver[0]]["master"], {"pins": {}})
            inputs = [pin for pin, direction in master["pins"].items() if direction == "INPUT"]
            source = "CLK" if "CLK" in inputs else ("A" if "A" in inputs else None)
            net = pin_net.get((driver[0], source)) if source else None
        return None

    chains = {}
    for port, info in design["pins"].items():
        if not port.startswith("scan_in"):
            continue
        flops = []
        stop = next_stop(info["net"], set())
        while stop and stop[0] != "PIN" and len(flops) <= len(components):
            flops.append(stop[0])
            following = output_of(stop[0])
            stop = next_stop(following, set()) if following else None
        if flops:
            chains[port] = {"flops": flops, "end": stop[1] if stop else None,
                            "clocks": {root_clock(flop) for flop in flops}}
    scan_flops = sum(1 for component in components.values() if component["master"].startswith("SDF"))
    plain_flops = sum(1 for component in components.values() if component["master"].startswith("DFF"))
    return chains, scan_flops, plain_flops


def check_level(report, level, design, masters, halo, flow_folder):
    name = level["name"]
    die = design["die"]
    width, height = die[2] - die[0], die[3] - die[1]

    missing = sorted({component["master"] for component in design["components"].values()} - set(masters))
    if missing:
        report.check(name, False, "no LEF for %s" % ", ".join(missing[:5]))
        return

    # OUTLINE
    aspect = width / height
    low, high = level["aspect"]
    report.check(name, low <= aspect <= high,
                 "die %.3f x %.3f um, aspect %.3f (%.2f to %.2f)" % (width, height, aspect, low, high))

    # UTILIZATION
    if not design["rows"]:
        report.check(name, False, "no rows, so no core area")
        return
    units = design["units"]
    core = (min(row[0] for row in design["rows"]) / units, min(row[1] for row in design["rows"]) / units,
            max(row[2] for row in design["rows"]) / units,
            max(row[1] for row in design["rows"]) / units + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cells = [component for component in design["components"].values() if component["place"]]
    unplaced = len(design["components"]) - len(cells)
    report.check(name, unplaced == 0, "%d instances unplaced" % unplaced)
    macros = [(instance, component) for instance, component in design["components"].items()
              if component["place"] and masters[component["master"]]["class"].startswith("BLOCK")]
    used = 0.0
    for component in cells:
        master = masters[component["master"]]
        if "SPACER" in master["class"] or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"].startswith("BLOCK"):
            box = box_of(component, masters)
            area = max(0.0, min(box[2], core[2]) - max(box[0], core[0])) * \
                max(0.0, min(box[3], core[3]) - max(box[1], core[1]))
        used += area
    utilization = 100.0 * used / core_area
    low, high = level["utilization"]
    report.check(name, low <= utilization <= high,
                 "utilization %.1f%% of a %.0f um2 core (%.0f to %.0f%%)" % (utilization, core_area, low, high))

    # MACROS
    for instance, component in macros:
        orient = component["place"][2]
        # Slices stay R0. SRAMs may be mirrored or turned by 180 degrees, never by 90, so
        # that their M4 pins keep to a vertical edge.
        allowed = ("N",) if component["master"] == "ldr_slice" else ("N", "FN", "S", "FS")
        report.check(name, orient in allowed,
                     "macro %s (%s) orientation %s (%s)" % (instance, component["master"], orient, " or ".join(allowed)))
        box = box_of(component, masters)
        report.check(name, die[0] <= box[0] and die[1] <= box[1] and box[2] <= die[2] and box[3] <= die[3],
                     "macro %s inside the die" % instance)

    # KEEP-OUTS
    if halo is None:
        report.check(name, False, "no macro halo in the flow's floorplan data")
    else:
        keepouts = []
        for instance, component in macros:
            x1, y1, x2, y2 = box_of(component, masters)
            keepouts.append((instance, (x1 - halo[0], y1 - halo[1], x2 + halo[0], y2 + halo[1])))
        keepouts += [("placement blockage", tuple(box)) for box in design["blockages"]]
        intruders = []
        for instance, component in design["components"].items():
            if not component["place"] or masters[component["master"]]["class"].startswith("BLOCK"):
                continue
            box = box_of(component, masters)
            for owner, keepout in keepouts:
                if overlap(box, keepout):
                    intruders.append("%s in %s" % (instance, owner))
                    break
        report.check(name, not intruders, "%d cells in macro halos (%.2f x %.2f um) or blockages%s"
                     % (len(intruders), halo[0], halo[1], ": " + ", ".join(intruders[:5]) if intruders else ""))

    # PIN SIDES
    wrong = []
    for port, info in sorted(design["pins"].items()):
        if info["supply"]:
            continue
        side = wanted_side(port)
        if info["place"] is None:
            wrong.append("%s unplaced" % port)
        elif side is None:
            wrong.append("%s has no side" % port)
        elif side_of(info["place"], die) != side:
            wrong.append("%s on the %s edge, wanted %s" % (port, side_of(info["place"], die), side))
    report.check(name, not wrong, "%d signal pins off their side%s"
                 % (len(wrong), ": " + ", ".join(wrong[:5]) if wrong else ""))

    # ROUTING LAYERS
    pin_layers = {layer for info in design["pins"].values() if not info["supply"] for layer in info["layers"]}
    signal_layers = pin_layers | design["signal_layers"]
    highest = max((layer_number(layer) for layer in signal_layers), default=0)
    report.check(name, highest <= level["signal_layer"],
                 "signal pins and wires on %s (at most M%d)" % (", ".join(sorted(signal_layers)) or "none",
                                                                level["signal_layer"]))
    supply_top = max((layer_number(layer) for layer in design["supply_layers"]), default=0)
    report.check(name, 0 < supply_top <= level["supply_layer"],
                 "supply grid on %s (at most M%d)" % (", ".join(sorted(design["supply_layers"], key=layer_number))
                                                      or "none", level["supply_layer"]))
    settings = routing_settings(flow_folder)
    over = ["M%d in %s" % (top, path) for top, path in settings if top > level["signal_layer"]]
    report.check(name, bool(settings) and not over, "flow routing layers: %s"
                 % (", ".join(over) if over else "%d settings up to M%d" % (len(settings), max(top for top, _ in settings))
                    if settings else "no set_routing_layers in %s" % flow_folder))

    # SCAN CHAINS
    chains, scan_flops, plain_flops = trace_chains(design, masters)
    low, high = level["chains"]
    counted = len(chains)
    report.check(name, low <= counted <= high, "%d scan chains stitched (%d to %d), %d scan flops, %d plain flops"
                 % (counted, low, high, scan_flops, plain_flops))
    chained = sum(len(chain["flops"]) for chain in chains.values())
    if counted:
        report.check(name, chained == scan_flops, "%d of %d scan flops on a chain" % (chained, scan_flops))
    for port, chain in sorted(chains.items()):
        clocks = {clock for clock in chain["clocks"] if clock}
        report.check(name, len(clocks) == 1 and None not in chain["clocks"] and chain["end"] is not None,
                     "chain from %s: %d flops on %s, ends at %s" % (port, len(chain["flops"]),
                                                                    " and ".join(sorted(clocks)) or "no clock",
                                                                    chain["end"]))
    return macros


def check_array(report, design, masters, macros):
    slices = {}
    for instance, component in macros:
        match = re.search(r"u_slice(\d)$", instance.replace("\\", ""))
        if component["master"] == "ldr_slice" and match:
            slices[int(match.group(1))] = box_of(component, masters)
    report.check("ldr_top", sorted(slices) == [0, 1, 2, 3], "slices placed: %s" % sorted(slices))
    if sorted(slices) != [0, 1, 2, 3]:
        return
    for port, (column, row) in SLICE_ARRAY.items():
        box = slices[port]
        across = slices[port ^ 1]
        above = slices[port ^ 2]
        place_x = box[0] < across[0] if column == "west" else box[0] > across[0]
        place_y = box[1] > above[1] if row == "north" else box[1] < above[1]
        report.check("ldr_top", place_x and place_y, "slice %d in the %s-%s place" % (port, row, column))
    gaps = {
        "0-1": slices[1][0] - slices[0][2], "2-3": slices[3][0] - slices[2][2],
        "0-2": slices[0][1] - slices[2][3], "1-3": slices[1][1] - slices[3][3],
    }
    for pair, gap in gaps.items():
        report.check("ldr_top", 0 < gap <= TOP["channel"], "channel between slices %s %.3f um (at most %.0f)"
                     % (pair, gap, TOP["channel"]))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", help="placed DEF of ldr_slice, default %s" % SLICE["def"])
    parser.add_argument("--top", help="placed DEF of ldr_top, default %s" % TOP["def"])
    parser.add_argument("--lef", action="append", default=[], help="more LEF files, such as the slice abstract")
    parser.add_argument("--halo", type=float, help="macro halo in um, in place of the flow's floorplan data")
    args = parser.parse_args()

    if not args.slice and not args.top:
        args.slice, args.top = SLICE["def"], TOP["def"]
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = sorted(glob.glob(os.path.join(platform, "*.lef"))) + args.lef
    if args.top and not args.lef:
        lefs += sorted(glob.glob("build/slice/views/*.lef"))
    masters = read_lefs(lefs)

    report = Report()
    for level, path in ((SLICE, args.slice), (TOP, args.top)):
        if not path:
            continue
        if not os.path.exists(path):
            report.check(level["name"], False, "no placed DEF at %s" % path)
            continue
        design = read_def(path)
        halo = (args.halo, args.halo) if args.halo is not None else read_halo(os.path.dirname(path))
        macros = check_level(report, level, design, masters, halo, level["flow"])
        if level is TOP and macros is not None:
            check_array(report, design, masters, macros)

    if report.misses:
        print("check_floorplan: %d misses" % report.misses)
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
