import math
import re
import sys

# TARGETS
UTILIZATION = 0.62
ASPECT = 1.4                # width over height, long side east-west
GROWTH = 0.20               # scan flops, clock tree, repair and hold buffers on top of the synthesized cells

# GRID
X_STEP = 0.108              # two sites, and three M3 tracks
Y_STEP = 2.16               # eight rows, and 45 M4 tracks
MARGIN_X = 2.16             # die edge to core edge
MARGIN_Y = 1.08             # four rows, half an M4 track off, so that pins of both macro rows sit on tracks

# PIN TRACKS
M5_PITCH, M5_OFFSET = 0.048, 0.012

# MACRO ROWS
BANK_CHANNEL = 10.0         # between the two macros of a bank, for their drivers and read mux
SINGLE_CHANNEL = 6.0        # beside the next-send macro
EAST_STRIP = 12.0           # east of the state macros, for the discriminator and request FIFO
HALO_X, HALO_Y = 1.08, 1.08  # rows kept clear beside, above and below each macro
PIN_EDGE_MARGIN = 2.0       # keeps pins clear of the macro rows
PIN_PITCH = 0.115           # two M5 tracks, and the tracks lost to the supply straps
REGISTER_PINS = 80
TEST_PINS = 38


def snap(value, step):
    return round(round(value / step) * step, 4)


def snap_up(value, step):
    return round(math.ceil(value / step - 1e-9) * step, 4)


def read_area(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2:
                figures[words[0]] = float(words[1])
    return figures


def macro_size(path):
    with open(path) as handle:
        match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    return float(match.group(1)), float(match.group(2))


def pair(x, name):
    """A bank or state pair facing each other: west one mirrored, pins on its east edge."""
    east_x = snap_up(x + MACRO_WIDTH + BANK_CHANNEL, X_STEP)
    return [(name + "_m0", x, "MY"), (name + "_m1", east_x, "R0")], snap_up(east_x + MACRO_WIDTH, X_STEP)


def channel_pairs(slots):
    """Each mirrored macro with the macro that its pins face."""
    by_name = {slot[0]: slot for slot in slots}
    pairs = [(by_name["next_send"], by_name["ring_b0_m0"])]
    for name, _, _, orient in slots:
        if name.endswith("_m0"):
            pairs.append((by_name[name], by_name[name[:-1] + "1"]))
    return pairs


def stretch(low, high, pins):
    """Widens a pin stretch about its middle where the gap holds too few M5 tracks."""
    need = pins * PIN_PITCH
    if high - low >= need:
        return low, high
    middle = (low + high) / 2
    return middle - need / 2, middle + need / 2


if len(sys.argv) != 4:
    sys.exit("usage: floorplan.py SYNTH_AREA MACRO_LEF OUT_TCL")
figures = read_area(sys.argv[1])
MACRO_WIDTH, MACRO_HEIGHT = macro_size(sys.argv[2])
pair_width = 2 * MACRO_WIDTH + BANK_CHANNEL

# OUTLINE
cell_area = figures["cell_area_um2"] * (1 + GROWTH)
macro_area = figures["macros"] * MACRO_WIDTH * MACRO_HEIGHT
core_area = (cell_area + macro_area) / UTILIZATION
width = snap_up(math.sqrt(core_area * ASPECT), X_STEP)
height = snap_up(width / ASPECT - MARGIN_Y, Y_STEP) + MARGIN_Y

# NORTH ROW: next-send at the west end, banks 0 and 1, a gap for the register port, filter state
bank_x = snap_up(MACRO_WIDTH + SINGLE_CHANNEL, X_STEP)
north = [("next_send", 0.0, "MY")]
bank0, x = pair(bank_x, "ring_b0")
bank1, west_end = pair(x, "ring_b1")
state_x = snap(width - EAST_STRIP - pair_width, X_STEP)
filter_pair, east_end = pair(state_x, "filter")
north += bank0 + bank1 + filter_pair

# SOUTH ROW: banks 2 and 3 below banks 0 and 1, a gap for clock, reset and scan, window state.
# These macros are flipped upside down, so that their read data pins face the band as well.
bank2, x = pair(bank_x, "ring_b2")
bank3, _ = pair(x, "ring_b3")
window_pair, _ = pair(state_x, "window")
flipped = {"MY": "R180", "R0": "MX"}
south = [(name, x, flipped[orient]) for name, x, orient in bank2 + bank3 + window_pair]

if west_end > state_x - 4.0 or east_end > width:
    sys.exit(f"macro rows do not fit a core {width} um wide")
band = height - 2 * MACRO_HEIGHT
if band < 10.0:
    sys.exit(f"the band between the macro rows is only {band:.1f} um")

def on_pin_track(x, orient):
    """Moves a macro east until an M5 track runs half a pitch outside its pin edge. The router
    drops its vias onto the pins from there; on a track over the pins, the via's M4 reached into
    the macro and met its supply bars. Mirrored macros, with their pins on the east edge, need it."""
    edge = x + MACRO_WIDTH if orient in ("MY", "R180") else x
    phase = (edge - M5_OFFSET - M5_PITCH / 2) % M5_PITCH
    shift = (M5_PITCH - phase) % M5_PITCH
    return round(x + (0.0 if shift > M5_PITCH - 1e-6 else shift), 4)


core_x, core_y = MARGIN_X, MARGIN_Y
slots = []
for name, x, orient in north:
    slots.append((name, on_pin_track(snap(core_x + x, X_STEP), orient), round(core_y + height - MACRO_HEIGHT, 4), orient))
for name, x, orient in south:
    slots.append((name, on_pin_track(snap(core_x + x, X_STEP), orient), core_y, orient))

# PIN STRETCHES, in die coordinates
band_low = core_y + MACRO_HEIGHT + PIN_EDGE_MARGIN
band_high = core_y + height - MACRO_HEIGHT - PIN_EDGE_MARGIN
gap_low = core_x + west_end + PIN_EDGE_MARGIN
gap_high = core_x + state_x - PIN_EDGE_MARGIN
north_low, north_high = stretch(gap_low, gap_high, REGISTER_PINS)
south_low, south_high = stretch(gap_low, gap_high, TEST_PINS)

with open(sys.argv[3], "w") as out:
    out.write(f"set core_area {{{core_x} {core_y} {core_x + width:.4f} {core_y + height:.4f}}}\n")
    out.write(f"set die_area {{0 0 {core_x + width + MARGIN_X:.4f} {core_y + height + MARGIN_Y:.4f}}}\n")
    out.write("set macro_slots {\n")
    for name, x, y, orient in slots:
        out.write(f"    {name:<11} {{{x:.4f} {y:.4f} {orient}}}\n")
    out.write("}\n")
    out.write(f"set west_pins {{{band_low:.3f} {band_high:.3f}}}\n")
    out.write(f"set east_pins {{{band_low:.3f} {band_high:.3f}}}\n")
    out.write(f"set north_pins {{{north_low:.3f} {north_high:.3f}}}\n")
    out.write(f"set south_pins {{{south_low:.3f} {south_high:.3f}}}\n")
    out.write(f"set macro_halo {{{HALO_X} {HALO_Y}}}\n")
    out.write("set channels {\n")
    for (_, x0, y0, _), (_, x1, _, _) in channel_pairs(slots):
        out.write(f"    {{{x0 + MACRO_WIDTH:.4f} {y0:.4f} {x1:.4f} {y0 + MACRO_HEIGHT:.4f}}}\n")
    out.write("}\n")

print(f"core {width:.3f} x {height:.3f} um ({width * height:.0f} um2), band {band:.1f} um, "
      f"register and clock gaps {gap_high - gap_low:.1f} um")
