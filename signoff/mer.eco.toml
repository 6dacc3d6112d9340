# ECO of the production stepping, on the routed base database

[files]
odb = "build/eco/final/mer_eco.odb"
gds = "build/eco/final/mer_eco.gds"

# 60 ps hold uncertainty and a 1.0 ns transition limit
[[mode]]
name = "func"
sdc = ["eco/mer_eco.sdc"]
vars = { MER_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["eco/mer_eco.sdc"]
vars = { MER_MODE = "shift" }

# Clock tree, macros and outline frozen
# The SRAMs are held by eco/check_macros.py, because the placement kind would
# also hold every standard cell that the ECO may move.
[frozen]
start = "build/flow/final/mer.odb"
keep = ["clock_tree", "pins", "pin_order", "outline"]
reason = "the production ECO adds, resizes and moves standard cells only, on the base database's clock tree, pins and outline"

# At most 3% of the base's standard cells added, resized or moved
# The frozen figures leave antenna diodes out and placed_cells counts them,
# so the diodes that the ECO adds stay in the base count below.
[[goal]]
figure = "eco_cells_pct"
value = "100 * (cells_added + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 3
