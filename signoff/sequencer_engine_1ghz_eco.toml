include = "signoff/sequencer_engine_1ghz.limits.toml"
design = "build/eco_1ghz/designs/sequencer_engine.json"

# revision B on the 1 GHz grade: the grade's routed engine with the all-ones compare built from spares and metal

[files]
synth = "build/sequencer_engine_1ghz_eco/1_synth.v"
def = "build/sequencer_engine_1ghz_eco/final.def"
gds = "build/sequencer_engine_1ghz_eco/final.gds"

[frozen]
start = "build/sequencer_engine_1ghz/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only respin: spare cells are reconnected and nets rerouted, and no cell is added, removed, moved or resized"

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

# metal only
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
