include = "signoff/scrb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/scrb/eb6/1_2_yosys.v"
def = "build/flow/results/asap7/scrb/eb6/6_final.def"
gds = "build/flow/results/asap7/scrb/eb6/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the 24 chains are added by the layout flow after the floorplan"
