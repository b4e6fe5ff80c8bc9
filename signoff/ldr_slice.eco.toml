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
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_reg_port.ecn_limit*", "u_discriminator.half_floor*", "u_discriminator.half_ceiling*", "u_events.a1_ecn_slot*", "u_state.a2_ecn_slot*", "u_state.a3_ecn_slot*"]
reason = "the ECO's new flops (ECN_LIMIT, the bounds of the halved step and the ECN slot mask of A1 to A3) join existing clock-tree leaves"

# Disturbance of the ECO
# The patch needs an ECN-echo bitmap in slot order, which the base revision does not carry: a
# rotator, three 16-bit slot registers and the masks, about 450 cells with 72 new flops.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized"
max = 1000

[[goal]]
figure = "eco_cells_resized"
value = "cells_resized"
max = 200

[[goal]]
figure = "cells_moved"
max = 400
