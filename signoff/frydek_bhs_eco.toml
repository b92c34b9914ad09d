include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml", "signoff/frydek_bhs_common.toml"]
design = "design.json"
patience = 4

# The kit's extra rules run on one core and take over an hour on this die; a release leaves them out above 10,000
# cells in the same way. signoff/frydek_bhs_drc.toml runs them on either revision.
[decks]
extra_rules = false

[files]
synth = "build/route/frydek_bhs.route.v"
def = "build/eco/frydek_bhs_eco.route.def"
gds = "build/eco/frydek_bhs_eco.gds"

[[mode]]
name = "func"
sdc = ["eco/frydek_bhs_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/frydek_bhs_eco_shift.sdc"]

# EXTENDED TEMPERATURE
# The transition limit of 0.7 ns stands in the modes' constraints, which the electrical check reads. The locked
# limits hold max_slew_ns at 1.0, and an included value can't be set again.
[[timing.clock]]
name = ["clk", "ring_clk"]
uncertainty_ns = [0.06, 0.235]

# FROZEN BASE
# The revision starts from the routed base. Placement is not kept whole, since a resized cell may have to move; the
# goal below bounds the moves. TopMetal1 holds only the grid, whose Metal5 straps share their layer with signal wires.
[frozen]
start = "build/route/frydek_bhs.route.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# At most 3% of the base's instances move. The frozen check leaves fill out, as does this count: 143,544 instances
# in the routed base's DEF, macros included, of which 3% is 4,306.3.
[[goal]]
figure = "cells_moved"
max = 4306

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the routed base, which the ECO is compared with, holds the scan chains, so equivalence compares them too"
