# Written by scripts/spare_frozen.py from the ECO's build (make eco-frozen VARIANT=lanes2 ECO=status).
# Do not edit: run it again after a change to the ECO.

[frozen]
start = "build/lanes2/flow/final/latest/egc.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "metal-only ECO: spare cells take the new logic, so only wires and vias change"
except = []

# No cell is added, removed, resized or moved, and the routes change on at most twice the
# 15 nets that the connection touched
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 30
