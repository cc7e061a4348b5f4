include = "signoff/rfe.limits.toml"
design = "design.json"

# The ECO revision of release 1.3 against release 1.2's ECO layout. This
# configuration is run with --only frozen, because every other check of the
# same layout is in rfe_eco.toml's run.
[files]
synth = "build/rfe/1_synth.v"
def = "build/rev13/rfe_eco/6_final.def"
gds = "build/rev13/rfe_eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

# FROZEN
[frozen]
start = "build/release_1_2/src/build/rfe_eco/6_final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports", "clock_tree"]
reason = "revision 1.3 (ID version 0x02, a write of 0 to the iteration limit stores 4, enable at 0 stalls an open set) is made in metal and vias alone on release 1.2's ECO base layers"
