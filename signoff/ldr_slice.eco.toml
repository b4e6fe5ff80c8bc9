# ECO revision: the ECN-aware threshold, applied to the base revision's routed database
name = "ldr_slice_eco"
design = "$build/eco/src/designs/ldr_slice.json"

[files]
synth = "$build/eco/slice/synth.v"
def = "$build/eco/slice/final.def"
gds = "$build/eco/slice/final.gds"

# Layout kept from the base revision's routed database. Macro placement and the supply wiring
# are compared by scripts/check_frozen.py, since the placement item also counts the cells
# that the ECO moves.
[frozen]
start = "$build/slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
# The ECO's flops are spares that the base's clock tree already reaches, so nothing is excepted.
# It rewires spare cells only, so the base layers, fill included, stay as the base has them.

# Disturbance of the ECO, as the requirements state it: at most 200 instances added or resized
# and 400 moved per slice. The patch maps onto the base's spare cells, which count as neither.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 200

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 400

# A metal-only change: no cell added, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "metal_only_moved"
value = "cells_moved"
max = 0
