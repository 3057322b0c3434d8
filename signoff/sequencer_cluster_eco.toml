include = ["signoff/sequencer_cluster.limits.toml", "signoff/sequencer_cluster.bumps.toml"]
design = "build/eco/design.json"

# the respin's top: the signed-off top with the sticky flag built from spares and metal, on the respin's engines
[files]
synth = "build/sequencer_cluster_eco/1_synth.v"
def = "build/sequencer_cluster_eco/final.def"
gds = "build/sequencer_cluster_eco/final.gds"

[frozen]
start = "build/sequencer_cluster/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
reason = "a metal-only respin: spare cells are reconnected and nets rerouted, and no cell is added, removed, moved or resized"

[[mode]]
name = "func"
sdc = ["constraints/sequencer_cluster/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sequencer_cluster/shift.sdc"]

# scan ports idle in mission mode, held to 60% of their clock's period like the engines' ports
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 60]
output_pct = [0, 60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# clocks, resets and scan enables in mission mode
[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# memories
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/fakeregfile_128x64.v"]

# the respin's engine, placed eight times, signed off in a run of its own
[[macro]]
name = "sequencer_engine"
lef = "build/sequencer_engine_eco/handoff/sequencer_engine.lef"
gds = "build/sequencer_engine_eco/final.gds"
lib = { SS = "build/sequencer_engine_eco/handoff/sequencer_engine_SS.lib", TT = "build/sequencer_engine_eco/handoff/sequencer_engine_TT.lib", FF = "build/sequencer_engine_eco/handoff/sequencer_engine_FF.lib" }
report = "build/signoff/sequencer_engine_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0, "u_engine_*/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement through the engines' own chains, where the rtl ties scan_out and the engines' scan_in low; with scan_en at 0 an engine reads no scan_in"

# AHB-Lite inputs that the slave does not need
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "the slave takes every transfer as a single word access, so burst, protection and the sequential bit of the transfer type change nothing"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, taken only by a two-flop synchronizer with no reset of its own"

[[crossing]]
scheme = "synchroniser"
from = ["hresetn"]
to = ["u_sync_ahb_reset*"]
reason = "the core's view of the AHB reset"

[[crossing]]
scheme = "other"
from = ["hresetn"]
to = ["u_ahb_front*"]
reason = "the AHB fabric releases hresetn on an hclk edge, so the front end takes it as a synchronous reset; an assertion at any time only holds the front end idle"

[[crossing]]
scheme = "synchroniser"
from = ["u_reset.core_reset_n*"]
to = ["u_sync_core_reset*"]
reason = "the front end's view of the core reset"

# register access handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_front.request*"]
to = ["u_sync_request*"]
gated_by = ["u_reset.core_reset_n*"]
reason = "four-phase request into the core, cleared by the core reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.acknowledge*"]
to = ["u_sync_acknowledge*"]
reason = "four-phase acknowledge into the front end, which hresetn does not clear"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_front.request_index*", "u_ahb_front.request_write*"]
reason = "loaded a cycle before the request rises and held until the acknowledge falls"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data*"]
reason = "loaded before the acknowledge rises and held while the request stays up"

# each engine at the workload power of its own passing run (release-1.5, 42.46 mW at TT)
[power.macro_mw]
sequencer_engine = 42.5

# outline of the base, and metal only
[[goal]]
figure = "die_area_um2"
max = 148600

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
