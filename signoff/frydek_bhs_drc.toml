include = ["signoff/frydek_bhs.limits.toml", "signoff/frydek_bhs_power.toml", "signoff/frydek_bhs_common.toml"]
name = "frydek_bhs_drc-$revision"
design = "design.json"
patience = 4

# The kit's whole DRC deck, main and extra rules, on one revision's layout. It is run with --only drc; the ECO
# revisions that ship are named by -D revision=... -D def=... -D gds=... (make drc-extra).
[vars]
revision = "base"
def = "build/route/frydek_bhs.route.def"
gds = "build/gds/frydek_bhs.gds"

[decks]
extra_rules = true

[files]
synth = "build/synth/frydek_bhs.synth.v"
def = "$def"
gds = "$gds"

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
