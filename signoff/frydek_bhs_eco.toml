include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml", "signoff/frydek_bhs_common.toml"]
design = "build/metal/src/design.json"
patience = 4

# The kit's extra rules run on one core and take over an hour on this die; a release leaves them out above 10,000
# cells in the same way. signoff/frydek_bhs_drc.toml runs them on either revision.
[decks]
extra_rules = false

[files]
synth = "build/metal/frydek_bhs_metal.route.v"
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
# The revision starts from the fixed base, the base with the metal-only fix of release 1.3. Placement is not kept whole, since a resized cell may have to move; the goal below bounds the moves. TopMetal1
# holds only the grid, whose Metal5 straps share their layer with signal wires.
[frozen]
start = "build/metal/frydek_bhs_metal.route.def"
keep = ["ports", "clock_tree", "logic", "pins", "pin_order", "outline"]
layers = ["TopMetal1"]

# At most 3% of the fixed base's instances move. The frozen check leaves fill out, as does this count: 139,986 cells
# and 21 macros in the fixed base's DEF, the base's own since the fix adds none, of which 3% is 4,200.2.
[[goal]]
figure = "cells_moved"
max = 4200

# EXTRA RUNS
# The base's extra runs, the idle kind's cases and the flood, from the patched copy of the bench.
[[extra_bench]]
top = "frydek_bhs_tb"
files = ["build/metal/src/tb/bhs_ref_model.sv", "build/metal/src/tb/frydek_bhs_tb.sv"]
plusargs = ["+test=carrier_open +case=1", "+test=carrier_open +case=2", "+test=carrier_open +case=3",
            "+test=carrier_open +case=4", "+test=carrier_open +case=5", "+test=swap_walk",
            "+test=idle +case=1", "+test=idle +case=2", "+test=idle +case=3", "+test=idle +case=4",
            "+test=idle +case=5", "+test=idle +case=6", "+test=idle +case=7", "+test=idle +case=8",
            "+test=flood"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the fixed base, which the ECO is compared with, holds the scan chains, so equivalence compares them too"
