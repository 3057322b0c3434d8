include = "signoff/sequencer_engine_1ghz.limits.toml"
design = "build/grade_1ghz/designs/sequencer_engine.json"

# the 1 GHz grade: the base's sources and constraints at the faster clock, in release 1.1's outline

[files]
synth = "build/sequencer_engine_1ghz/1_synth.v"
def = "build/sequencer_engine_1ghz/final.def"
gds = "build/sequencer_engine_1ghz/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sequencer_engine/func.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/sequencer_engine/shift.sdc"]
vars = { CORE_PERIOD_PS = "1000" }

# Every pin is registered next to it, and the cluster keeps 60% of the period.
# Inputs arrive no earlier than 45 ps after the engine's registers are clocked
# (scan data 40 ps), which the cluster holds.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.045, 0.600]
output_ns = [0.0, 0.600]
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
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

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
