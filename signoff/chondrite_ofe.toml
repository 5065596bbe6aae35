include = ["signoff/chondrite_ofe.limits.toml", "signoff/chondrite_ofe.power.toml"]
design = "design.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the chains are stitched after global placement"

[files]
synth = "build/flow/synth/chondrite_ofe.v"
odb = "build/flow/final/chondrite_ofe.odb"
gds = "build/flow/final/chondrite_ofe.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the reduced stack that every stage reads
[platform]
lef = ["build/stack/asap7_tech_m7.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef"]
gds = ["$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_*_220121a.gds"]

[[corner]]
name = "SS"
rcx = "build/stack/rcx_m7.rules"

[[corner]]
name = "TT"
rcx = "build/stack/rcx_m7.rules"

[[corner]]
name = "FF"
rcx = "build/stack/rcx_m7.rules"
