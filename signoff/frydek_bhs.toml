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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
