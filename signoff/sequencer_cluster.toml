include = ["signoff/sequencer_cluster.limits.toml", "signoff/sequencer_cluster.bumps.toml"]
design = "design.json"

[files]
synth = "build/sequencer_cluster/1_synth.v"
def = "build/sequencer_cluster/final.def"
gds = "build/sequencer_cluster/final.gds"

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

# hardened engine, placed eight times
[[macro]]
name = "sequencer_engine"
lef = "build/sequencer_engine/handoff/sequencer_engine.lef"
gds = "build/sequencer_engine/final.gds"
lib = { SS = "build/sequencer_engine/handoff/sequencer_engine_SS.lib", TT = "build/sequencer_engine/handoff/sequencer_engine_TT.lib", FF = "build/sequencer_engine/handoff/sequencer_engine_FF.lib" }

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

# each engine at the workload power of its own passing run (release-1.5, 42.48 mW at TT)
[power.macro_mw]
sequencer_engine = 42.5
