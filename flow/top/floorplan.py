#!/usr/bin/env python3
import argparse
import math
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27

# Macro origins sit on the site and row grid and on the M4 and M5 track grid (0.048), so that
# every macro pin lies on a track of its layer.
MACRO_GRID_X = 0.432
MACRO_GRID_Y = 2.16

# FLOORPLAN TARGETS
CORE_INSET = 1.08        # die edge to core edge, on every side
WEST_MARGIN = 6.0        # die edge to the west slices, port buffers and clock feed
SOUTH_MARGIN = 6.0       # die edge to the south slices
CHANNEL = 10.0           # between slices, at most 12
MERGE_STRIP = 15.0       # array to the replay queue, holds the merge
LOOKUP_STRIP = 12.0      # replay queue to the connection table
EAST_MARGIN = 6.0        # connection table to the die edge, request port buffers
QUEUE_GAP = 2.16         # between the two replay queue banks
ASPECT = 1.39            # width over height, at most 1.4
NORTH_BAND_MIN = 20.0    # register hub

PIN_PITCH = 0.96         # grouped pins on the north, east and south edges

# TRACKS (offset, pitch)
TRACKS = {
    "M4": (0.012, 0.048),
    "M5": (0.012, 0.048),
    "M6": (0.016, 0.064),
    "M7": (0.016, 0.064),
}

# Ports that stay at the middle of the south edge
SHARED_SOUTH = ["clk", "reg_clk", "rst_n", "reg_rst_n", "scan_en", "scan_mode"]

# Slice port width, for the packed top ports
SLICE_WIDTHS = {"sr_data": 48, "ack_data": 80, "scan_in": 16, "scan_out": 16}


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def snap_up(value, grid):
    return round(math.ceil(value / grid - 1e-6) * grid, 3)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-6) * grid, 3)


def on_track(value, layer):
    offset, pitch = TRACKS[layer]
    return round(offset + round((value - offset) / pitch) * pitch, 3)


def read_macro(path, name):
    """Size and signal pins of one LEF macro: (width, height, {pin: (layer, x, y)})."""
    text = open(path).read()
    match = re.search(r"MACRO\s+%s\b(.*?)END\s+%s\b" % (re.escape(name), re.escape(name)), text, re.S)
    if not match:
        sys.exit("floorplan: no macro %s in %s" % (name, path))
    body = match.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1\s", body, re.S):
        if re.search(r"USE\s+(POWER|GROUND)", pin.group(2)):
            continue
        layer = re.search(r"LAYER\s+(\S+)", pin.group(2)).group(1)
        x1, y1, x2, y2 = map(float, re.search(
            r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin.group(2)).groups())
        pins[pin.group(1)] = (layer, (x1 + x2) / 2, (y1 + y2) / 2)
    return width, height, pins


def top_port(slice_pin, port):
    """Name of the top port bit that a slice pin of slice `port` connects to."""
    match = re.fullmatch(r"(\w+)\[(\d+)\]", slice_pin)
    if match:
        base, bit = match.group(1), int(match.group(2))
        return "%s[%d]" % (base, port * SLICE_WIDTHS[base] + bit)
    return "%s[%d]" % (slice_pin, port)


def edge_of(pin, width, height):
    layer, x, y = pin
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--queue-lef", required=True)
    parser.add_argument("--table-lef", required=True)
    parser.add_argument("--floorplan", required=True, help="Tcl of outline and origins")
    parser.add_argument("--pins", required=True, help="Tcl of pin positions")
    args = parser.parse_args()

    slice_width, slice_height, slice_pins = read_macro(args.slice_lef, "ldr_slice")
    queue_width, queue_height, _ = read_macro(args.queue_lef, "fakeram_256x64")
    table_width, table_height, _ = read_macro(args.table_lef, "fakeram7_2048x39")

    # SLICE ARRAY
    west = snap_up(WEST_MARGIN, MACRO_GRID_X)
    south = snap_up(SOUTH_MARGIN, MACRO_GRID_Y)
    column_x = [west, snap(west + slice_width + CHANNEL, MACRO_GRID_X)]
    row_y = [snap(south + slice_height + CHANNEL, MACRO_GRID_Y), south]
    channel_x = round(column_x[1] - west - slice_width, 3)
    channel_y = round(row_y[0] - south - slice_height, 3)
    origins = {p: (column_x[p % 2], row_y[p // 2]) for p in range(4)}
    array_east = column_x[1] + slice_width
    array_north = row_y[0] + slice_height
    middle_y = (row_y[1] + slice_height + row_y[0]) / 2

    # EAST COLUMN
    queue_x = snap_up(array_east + MERGE_STRIP, SITE_WIDTH)
    table_x = snap_up(queue_x + queue_width + LOOKUP_STRIP, SITE_WIDTH)
    die_width = snap_up(table_x + table_width + EAST_MARGIN, SITE_WIDTH)
    queue_y = [snap_up(middle_y + QUEUE_GAP / 2, MACRO_GRID_Y),
               snap_down(middle_y - QUEUE_GAP / 2 - queue_height, MACRO_GRID_Y)]
    table_y = snap(middle_y - table_height / 2, MACRO_GRID_Y)

    # NORTH BAND
    die_height = snap_up(max(die_width / ASPECT, array_north + NORTH_BAND_MIN + CORE_INSET), ROW_HEIGHT)
    aspect = die_width / die_height
    if not 1.0 <= aspect <= 1.4:
        sys.exit("floorplan: aspect %.3f outside 1 to 1.4" % aspect)

    with open(args.floorplan, "w") as out:
        out.write("set die_area {0 0 %.3f %.3f}\n" % (die_width, die_height))
        out.write("set core_area {%.3f %.3f %.3f %.3f}\n" % (
            CORE_INSET, CORE_INSET, die_width - CORE_INSET, die_height - CORE_INSET))
        for port, (x, y) in origins.items():
            out.write("set slice_origin(%d) {%.3f %.3f}\n" % (port, x, y))
        for bank, y in enumerate(queue_y):
            out.write("set queue_origin(%d) {%.3f %.3f}\n" % (bank, queue_x, y))
        out.write("set table_origin {%.3f %.3f}\n" % (table_x, table_y))
        out.write("set macro_halo %.3f\n" % CORE_INSET)

    # PINS
    lines = []

    def place(name, layer, x, y):
        lines.append("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -force_to_die_boundary"
                     % (name, layer, x, y))

    # Events: ports 0 and 2 on M4 beside their slices, ports 1 and 3 on M6 at the same
    # height, so they run straight over the west slice to the middle channel
    for port in range(4):
        origin_y = origins[port][1]
        layer = "M4" if port % 2 == 0 else "M6"
        for name, pin in sorted(slice_pins.items()):
            if edge_of(pin, slice_width, slice_height) != "west":
                continue
            place(top_port(name, port), layer, 0.0, on_track(origin_y + pin[2], layer))

    # Scan chains: slices 2 and 3 on M5 under their own pins, slices 0 and 1 on M7 at the
    # same place, across the south slice to the middle channel
    for port in range(4):
        origin_x = origins[port % 2 + 2][0]
        layer = "M5" if port >= 2 else "M7"
        for name, pin in sorted(slice_pins.items()):
            if not name.startswith("scan_in") and not name.startswith("scan_out"):
                continue
            place(top_port(name, port), layer, on_track(origin_x + pin[1], layer), 0.0)

    # Shared clock, reset and scan controls, and the top's own chains, under the middle channel
    middle_x = column_x[1] - channel_x / 2
    shared = SHARED_SOUTH + ["scan_in[%d]" % bit for bit in range(64, 68)] \
        + ["scan_out[%d]" % bit for bit in range(64, 68)]
    start = middle_x - (len(shared) - 1) * PIN_PITCH / 2
    for index, name in enumerate(shared):
        place(name, "M5", on_track(start + index * PIN_PITCH, "M5"), 0.0)

    # Register port on the north edge over the middle channel
    register = ["reg_req", "reg_write"] + ["reg_addr[%d]" % bit for bit in range(16)] \
        + ["reg_wdata[%d]" % bit for bit in range(32)] + ["reg_ack"] \
        + ["reg_rdata[%d]" % bit for bit in range(32)]
    start = middle_x - (len(register) - 1) * PIN_PITCH / 2
    for index, name in enumerate(register):
        place(name, "M5", on_track(start + index * PIN_PITCH, "M5"), die_height)

    # Requests on the east edge beside the connection table
    request = ["rq_valid", "rq_credit", "rq_online"] + ["rq_data[%d]" % bit for bit in range(96)]
    start = middle_y - (len(request) - 1) * PIN_PITCH / 2
    for index, name in enumerate(request):
        place(name, "M4", die_width, on_track(start + index * PIN_PITCH, "M4"))

    with open(args.pins, "w") as out:
        out.write("\n".join(lines) + "\n")

    print("floorplan: die %.3f x %.3f um, aspect %.3f, channels %.3f x %.3f um, north band %.3f um"
          % (die_width, die_height, aspect, channel_x, channel_y,
             die_height - CORE_INSET - array_north))


if __name__ == "__main__":
    main()
