include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml", "signoff/frydek_bhs_common.toml"]
design = "build/metal/src/design.json"
patience = 4

# The kit's extra rules run on one core and take over an hour on this die; a release leaves them out above 10,000
# cells in the same way. signoff/frydek_bhs_drc.toml runs them on every revision.
[decks]
extra_rules = false

# The patched RTL's synthesized netlist is the reference of the fixed layout, which is the base's DEF with the fix's
# nets spliced in.
[files]
synth = "build/metal/synth/frydek_bhs.synth.v"
def = "build/metal/frydek_bhs_metal.route.def"
gds = "build/metal/frydek_bhs_metal.gds"

[[mode]]
name = "func"
sdc = ["constraints/frydek_bhs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frydek_bhs_shift.sdc"]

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

# METAL-ONLY FIX
# Masks below Metal1 are made, so the fixed base keeps every cell of the base in its place, fill included, with the
# tree, ports, pins and outline, and leaves Metal5 and the grid's layers as they are.
[frozen]
start = "build/route/frydek_bhs.route.def"
keep = ["base_layers", "ports", "clock_tree", "pins", "pin_order", "outline"]
layers = ["Metal5", "TopVia1", "TopMetal1"]

# The fix's own nets are the 26 of its list: 5 new, 9 that lose pins and are routed again (four gates' outputs and
# five spare ties), 8 that only gain a pin and are routed again below Metal5, and 4 decide-term nets that gain a
# branch to a new pin.
[[goal]]
figure = "nets_rerouted"
max = 26

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement of the base"
