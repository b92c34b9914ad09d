include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml", "signoff/frydek_bhs_common.toml"]
design = "design.json"
patience = 4

# The kit's extra rules run on one core and take over an hour on this die; a release leaves them out above 10,000
# cells in the same way. signoff/frydek_bhs_drc.toml runs them on either revision.
[decks]
extra_rules = false

[files]
synth = "build/synth/frydek_bhs.synth.v"
def = "build/route/frydek_bhs.route.def"
gds = "build/gds/frydek_bhs.gds"

[[mode]]
name = "func"
sdc = ["constraints/frydek_bhs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/frydek_bhs_shift.sdc"]

# EXTRA RUNS
# The carrier's swap-superframe cases and the swap before the walk of the armed plan has ended, beside the twelve
# runs that design.json holds (its limit).
[[extra_bench]]
top = "frydek_bhs_tb"
files = ["tb/bhs_ref_model.sv", "tb/frydek_bhs_tb.sv"]
plusargs = ["+test=carrier_open +case=1", "+test=carrier_open +case=2", "+test=carrier_open +case=3",
            "+test=carrier_open +case=4", "+test=carrier_open +case=5", "+test=swap_walk"]
timescale = "1ns/1ps"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
