import argparse

parser = argparse.ArgumentParser()
parser.add_argument("out", help="DEF to write")
parser.add_argument("--outline", action="store_true",
                    help="every wire on M5 or below, and two rows too few for the 1.4:1 die")
args = parser.parse_args()
out = args.out

# The slice's margins and a die of exactly 1.4:1 at 62% with the layer fault. The outline fault
# takes two rows off, which gives 1.50:1 and 68.5%.
site = 54
row_height = 270
sites = 130
rows = 20 if args.outline else 22
margin_x = 2160
margin_y = 1080
core_w = sites * site
core_h = rows * row_height
die_w = core_w + 2 * margin_x
die_h = core_h + 2 * margin_y
flops = 89
flop_w = 1080
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN ldr_slice ;", "UNITS DISTANCE MICRONS 1000 ;",
         "DIEAREA ( 0 0 ) ( %d %d ) ;" % (die_w, die_h)]
for r in range(rows):
    lines.append("ROW ROW_%d asap7sc7p5t %d %d %s DO %d BY 1 STEP %d 0 ;" % (r, margin_x, margin_y + r * row_height, "N" if r % 2 else "FS", sites, site))
lines.append("COMPONENTS %d ;" % flops)
per_row = core_w // flop_w
places = []
for i in range(flops):
    r, c = divmod(i, per_row)
    x = margin_x + c * flop_w
    y = margin_y + r * row_height
    places.append((x, y))
    lines.append("    - u_flop%d DFFHQNx1_ASAP7_75t_R + PLACED ( %d %d ) %s ;" % (i, x, y, "N" if r % 2 else "FS"))
lines.append("END COMPONENTS")
pins = [("clk", "INPUT", "M5", (die_w // 2, 0)), ("d", "INPUT", "M4", (0, margin_y + 540)), ("q", "OUTPUT", "M4", (die_w, margin_y + 540))]
lines.append("PINS %d ;" % (len(pins) + 2))
lines.append("    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER\n      + PORT\n        + LAYER M5 ( -60 -12 ) ( 60 12 )\n        + FIXED ( 1500 %d ) N ;" % die_h)
lines.append("    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND\n      + PORT\n        + LAYER M5 ( -60 -12 ) ( 60 12 )\n        + FIXED ( 3000 %d ) N ;" % die_h)
for name, direction, layer, (x, y) in pins:
    lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL\n      + PORT\n        + LAYER %s ( -12 -12 ) ( 12 12 )\n        + PLACED ( %d %d ) N ;" % (name, name, direction, layer, x, y))
lines.append("END PINS")
lines.append("SPECIALNETS 2 ;")
for net, use, offset in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
    shapes = []
    for r in range(offset, rows + 1, 2):
        y = margin_y + r * row_height
        shapes.append("NEW M1 18 + SHAPE FOLLOWPIN ( %d %d ) ( %d %d )" % (margin_x, y, margin_x + core_w, y))
    x = 1500 + 1500 * offset
    shapes.append("NEW M5 120 + SHAPE STRIPE ( %d 0 ) ( %d %d )" % (x, x, die_h))
    shapes[0] = shapes[0].replace("NEW", "+ ROUTED", 1)
    lines.append("    - %s ( * %s ) + USE %s\n      %s ;" % (net, net, use, "\n      ".join(shapes)))
lines.append("END SPECIALNETS")
nets = []
def wire(points, layer):
    (x0, y0), (x1, y1) = points
    return "%s ( %d %d ) ( %d %d )" % (layer, x0, y0, x1, y1)
nets.append(("clk", ["( PIN clk )"] + ["( u_flop%d CLK )" % i for i in range(flops)],
             "+ ROUTED " + wire(((die_w // 2, 0), (die_w // 2, margin_y + 135)), "M5") + " VIA45\n      NEW M4 ( %d %d ) ( %d %d )" % (margin_x, margin_y + 135, margin_x + core_w, margin_y + 135)))
drivers = ["( PIN d )"] + ["( u_flop%d QN )" % i for i in range(flops)]
loads = ["( u_flop%d D )" % i for i in range(flops)] + ["( PIN q )"]
for i in range(flops + 1):
    name = "d" if i == 0 else ("q" if i == flops else "chain_%d" % i)
    a = (0, margin_y + 540) if i == 0 else (places[i - 1][0] + 800, places[i - 1][1] + 135)
    b = (die_w, margin_y + 540) if i == flops else (places[i][0] + 200, places[i][1] + 135)
    if i == flops // 2 and not args.outline:
        # one net climbs to M6 on its way
        route = "+ ROUTED M2 ( %d %d ) ( %d * ) VIA23\n      NEW M3 ( %d %d ) ( * %d ) VIA34\n      NEW M4 ( %d %d ) ( %d * ) VIA45\n      NEW M5 ( %d %d ) ( * %d ) VIA56\n      NEW M6 ( %d %d ) ( %d * )" % (
            a[0], a[1], a[0] + 100, a[0] + 100, a[1], a[1] + 500, a[0] + 100, a[1] + 500, a[0] + 300, a[0] + 300, a[1] + 500, a[1] + 800, a[0] + 300, a[1] + 800, b[0])
    else:
        route = "+ ROUTED M2 ( %d %d ) ( %d * ) VIA23\n      NEW M3 ( %d %d ) ( * %d )" % (a[0], a[1], b[0], b[0], a[1], b[1])
    nets.append((name, [drivers[i], loads[i]], route))
lines.append("NETS %d ;" % len(nets))
for name, connections, route in nets:
    lines.append("    - %s %s + USE %s\n      %s ;" % (name, " ".join(connections), "CLOCK" if name == "clk" else "SIGNAL", route))
lines.append("END NETS")
lines.append("END DESIGN")
open(out, "w").write("\n".join(lines) + "\n")
