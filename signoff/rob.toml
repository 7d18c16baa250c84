include = "signoff/rob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/synth/rob.v"
odb = "build/final/rob.odb"
gds = "build/final/rob.gds"

# Cell buffer, flow table and schedule macros, with our plain-write models
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macro_models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macro_models/fakeram7_256x32.v"]

[[mode]]
name = "func"
sdc = ["constraints/rob_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rob_shift.sdc"]

# Slot counter crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_hole_timer.*"]
reason = "Gray-coded slot count and its alive flag, captured in clk_ts registers from the clk_ts-timed slot counter input and synchronized bit by bit into clk_core"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis"

[power]
mode = "func"
workload = "test=workload"

# The generated set-up without the SLVT libraries (scripts/make_tech.tcl)
[platform]
lef = ["build/tech/lef/asap7_tech_1x_201209.lef", "build/tech/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/tech/lef/asap7sc7p5t_28_L_1x_220121a.lef"]
gds = ["build/tech/gds/asap7sc7p5t_28_R_220121a.gds", "build/tech/gds/asap7sc7p5t_28_L_220121a.gds"]
