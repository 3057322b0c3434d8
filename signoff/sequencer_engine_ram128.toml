include = "signoff/sequencer_engine_ram128.limits.toml"
design = "build/grade_ram128/designs/sequencer_engine.json"

# the 128-word action-store derivative: each action-store bank is two 128-word macros

[files]
synth = "build/sequencer_engine_ram128/1_synth.v"
def = "build/sequencer_engine_ram128/final.def"
gds = "build/sequencer_engine_ram128/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sequencer_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sequencer_engine/shift.sdc"]

# Every pin is registered next to it, and the cluster keeps 60% of the period.
# Inputs arrive no earlier than 45 ps after the engine's registers are clocked
# (scan data 40 ps), which the cluster holds.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.045, 0.667]
output_ns = [0.0, 0.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.045, 6.0]
output_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_128x64"
model = ["model/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the rtl ties scan_out low"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the engine has no test multiplexers; the port keeps both levels' test controls alike and the top drives it"
