include = ["signoff/chondrite_ofe_p4.limits.toml", "signoff/chondrite_ofe_p4.power.toml"]
design = "designs/chondrite_ofe_p4.json"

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

# structure
[[allow]]
what = "constant_output"
names = ["hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field in bits 31 to 28, and ID holds 0 there (interface specification, Registers)"

[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "a transfer starts on htrans[1] alone, and no writable field lies above bit 23"

# clock domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.sync_q[*]_reg"]
reason = "both edges of rst_n pass the two-flop core reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.cfg_req_q_reg", "u_config_sync.cfg_ack_q_reg", "u_config_sync.cfg_wanted_q_reg", "u_config_sync.status_req_q_reg", "u_config_sync.status_ack_q_reg"]
reason = "request, acknowledge and configuration-wanted flags of the two handshakes, two flops each"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.cfg_hold_q[*]_reg"]
to = ["u_config_sync.cfg_table[*]_reg"]
reason = "the configuration holding register is stable from the request until the acknowledge returns, and the synchronized request loads the table"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.status_hold_q[*]_reg"]
to = ["u_regfile.frame_count_q[*]_reg", "u_regfile.status_q[*]_reg"]
reason = "the status holding register is stable from the request until the acknowledge returns, and the synchronized request loads the fabric registers"

[files]
synth = "build/flow_p4/synth/chondrite_ofe.v"
odb = "build/flow_p4/final/chondrite_ofe.odb"
gds = "build/flow_p4/final/chondrite_ofe.gds"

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

# die area of the outline fixed at the four-path level's RTL freeze from 50% starting utilization
[[goal]]
figure = "die_area_um2"
min = 51544
max = 51545
