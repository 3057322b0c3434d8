include = "signoff/sequencer_cluster.limits.toml"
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

# clocks, resets and scan in mission mode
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
gds = "build/sequencer_engine/handoff/sequencer_engine.gds"
lib = { SS = "build/sequencer_engine/handoff/sequencer_engine_SS.lib", TT = "build/sequencer_engine/handoff/sequencer_engine_TT.lib", FF = "build/sequencer_engine/handoff/sequencer_engine_FF.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the rtl ties scan_out low"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "an outside pin, taken only by a two-flop synchronizer with no reset of its own"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift the synchronizer flops are chain links and the tester holds rst_n still"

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

# bumps on M9, each rail on a 40 um pitch with 16 um pads, several feed points under each pad;
# written by scripts/bump_sources.py 388 349 on modelled straps, and again with --def from the routed grid
[power]
sources.VDD = [
  ["M9", 20.000, 14.000],
  ["M9", 20.000, 18.000],
  ["M9", 20.000, 22.000],
  ["M9", 20.000, 26.000],
  ["M9", 60.000, 14.000],
  ["M9", 60.000, 18.000],
  ["M9", 60.000, 22.000],
  ["M9", 60.000, 26.000],
  ["M9", 100.000, 14.000],
  ["M9", 100.000, 18.000],
  ["M9", 100.000, 22.000],
  ["M9", 100.000, 26.000],
  ["M9", 140.000, 14.000],
  ["M9", 140.000, 18.000],
  ["M9", 140.000, 22.000],
  ["M9", 140.000, 26.000],
  ["M9", 180.000, 14.000],
  ["M9", 180.000, 18.000],
  ["M9", 180.000, 22.000],
  ["M9", 180.000, 26.000],
  ["M9", 220.000, 14.000],
  ["M9", 220.000, 18.000],
  ["M9", 220.000, 22.000],
  ["M9", 220.000, 26.000],
  ["M9", 260.000, 14.000],
  ["M9", 260.000, 18.000],
  ["M9", 260.000, 22.000],
  ["M9", 260.000, 26.000],
  ["M9", 300.000, 14.000],
  ["M9", 300.000, 18.000],
  ["M9", 300.000, 22.000],
  ["M9", 300.000, 26.000],
  ["M9", 340.000, 14.000],
  ["M9", 340.000, 18.000],
  ["M9", 340.000, 22.000],
  ["M9", 340.000, 26.000],
  ["M9", 380.000, 14.000],
  ["M9", 380.000, 18.000],
  ["M9", 380.000, 22.000],
  ["M9", 380.000, 26.000],
  ["M9", 20.000, 54.000],
  ["M9", 20.000, 58.000],
  ["M9", 20.000, 62.000],
  ["M9", 20.000, 66.000],
  ["M9", 60.000, 54.000],
  ["M9", 60.000, 58.000],
  ["M9", 60.000, 62.000],
  ["M9", 60.000, 66.000],
  ["M9", 100.000, 54.000],
  ["M9", 100.000, 58.000],
  ["M9", 100.000, 62.000],
  ["M9", 100.000, 66.000],
  ["M9", 140.000, 54.000],
  ["M9", 140.000, 58.000],
  ["M9", 140.000, 62.000],
  ["M9", 140.000, 66.000],
  ["M9", 180.000, 54.000],
  ["M9", 180.000, 58.000],
  ["M9", 180.000, 62.000],
  ["M9", 180.000, 66.000],
  ["M9", 220.000, 54.000],
  ["M9", 220.000, 58.000],
  ["M9", 220.000, 62.000],
  ["M9", 220.000, 66.000],
  ["M9", 260.000, 54.000],
  ["M9", 260.000, 58.000],
  ["M9", 260.000, 62.000],
  ["M9", 260.000, 66.000],
  ["M9", 300.000, 54.000],
  ["M9", 300.000, 58.000],
  ["M9", 300.000, 62.000],
  ["M9", 300.000, 66.000],
  ["M9", 340.000, 54.000],
  ["M9", 340.000, 58.000],
  ["M9", 340.000, 62.000],
  ["M9", 340.000, 66.000],
  ["M9", 380.000, 54.000],
  ["M9", 380.000, 58.000],
  ["M9", 380.000, 62.000],
  ["M9", 380.000, 66.000],
  ["M9", 20.000, 94.000],
  ["M9", 20.000, 98.000],
  ["M9", 20.000, 102.000],
  ["M9", 20.000, 106.000],
  ["M9", 60.000, 94.000],
  ["M9", 60.000, 98.000],
  ["M9", 60.000, 102.000],
  ["M9", 60.000, 106.000],
  ["M9", 100.000, 94.000],
  ["M9", 100.000, 98.000],
  ["M9", 100.000, 102.000],
  ["M9", 100.000, 106.000],
  ["M9", 140.000, 94.000],
  ["M9", 140.000, 98.000],
  ["M9", 140.000, 102.000],
  ["M9", 140.000, 106.000],
  ["M9", 180.000, 94.000],
  ["M9", 180.000, 98.000],
  ["M9", 180.000, 102.000],
  ["M9", 180.000, 106.000],
  ["M9", 220.000, 94.000],
  ["M9", 220.000, 98.000],
  ["M9", 220.000, 102.000],
  ["M9", 220.000, 106.000],
  ["M9", 260.000, 94.000],
  ["M9", 260.000, 98.000],
  ["M9", 260.000, 102.000],
  ["M9", 260.000, 106.000],
  ["M9", 300.000, 94.000],
  ["M9", 300.000, 98.000],
  ["M9", 300.000, 102.000],
  ["M9", 300.000, 106.000],
  ["M9", 340.000, 94.000],
  ["M9", 340.000, 98.000],
  ["M9", 340.000, 102.000],
  ["M9", 340.000, 106.000],
  ["M9", 380.000, 94.000],
  ["M9", 380.000, 98.000],
  ["M9", 380.000, 102.000],
  ["M9", 380.000, 106.000],
  ["M9", 20.000, 134.000],
  ["M9", 20.000, 138.000],
  ["M9", 20.000, 142.000],
  ["M9", 20.000, 146.000],
  ["M9", 60.000, 134.000],
  ["M9", 60.000, 138.000],
  ["M9", 60.000, 142.000],
  ["M9", 60.000, 146.000],
  ["M9", 100.000, 134.000],
  ["M9", 100.000, 138.000],
  ["M9", 100.000, 142.000],
  ["M9", 100.000, 146.000],
  ["M9", 140.000, 134.000],
  ["M9", 140.000, 138.000],
  ["M9", 140.000, 142.000],
  ["M9", 140.000, 146.000],
  ["M9", 180.000, 134.000],
  ["M9", 180.000, 138.000],
  ["M9", 180.000, 142.000],
  ["M9", 180.000, 146.000],
  ["M9", 220.000, 134.000],
  ["M9", 220.000, 138.000],
  ["M9", 220.000, 142.000],
  ["M9", 220.000, 146.000],
  ["M9", 260.000, 134.000],
  ["M9", 260.000, 138.000],
  ["M9", 260.000, 142.000],
  ["M9", 260.000, 146.000],
  ["M9", 300.000, 134.000],
  ["M9", 300.000, 138.000],
  ["M9", 300.000, 142.000],
  ["M9", 300.000, 146.000],
  ["M9", 340.000, 134.000],
  ["M9", 340.000, 138.000],
  ["M9", 340.000, 142.000],
  ["M9", 340.000, 146.000],
  ["M9", 380.000, 134.000],
  ["M9", 380.000, 138.000],
  ["M9", 380.000, 142.000],
  ["M9", 380.000, 146.000],
  ["M9", 20.000, 174.000],
  ["M9", 20.000, 178.000],
  ["M9", 20.000, 182.000],
  ["M9", 20.000, 186.000],
  ["M9", 60.000, 174.000],
  ["M9", 60.000, 178.000],
  ["M9", 60.000, 182.000],
  ["M9", 60.000, 186.000],
  ["M9", 100.000, 174.000],
  ["M9", 100.000, 178.000],
  ["M9", 100.000, 182.000],
  ["M9", 100.000, 186.000],
  ["M9", 140.000, 174.000],
  ["M9", 140.000, 178.000],
  ["M9", 140.000, 182.000],
  ["M9", 140.000, 186.000],
  ["M9", 180.000, 174.000],
  ["M9", 180.000, 178.000],
  ["M9", 180.000, 182.000],
  ["M9", 180.000, 186.000],
  ["M9", 220.000, 174.000],
  ["M9", 220.000, 178.000],
  ["M9", 220.000, 182.000],
  ["M9", 220.000, 186.000],
  ["M9", 260.000, 174.000],
  ["M9", 260.000, 178.000],
  ["M9", 260.000, 182.000],
  ["M9", 260.000, 186.000],
  ["M9", 300.000, 174.000],
  ["M9", 300.000, 178.000],
  ["M9", 300.000, 182.000],
  ["M9", 300.000, 186.000],
  ["M9", 340.000, 174.000],
  ["M9", 340.000, 178.000],
  ["M9", 340.000, 182.000],
  ["M9", 340.000, 186.000],
  ["M9", 380.000, 174.000],
  ["M9", 380.000, 178.000],
  ["M9", 380.000, 182.000],
  ["M9", 380.000, 186.000],
  ["M9", 20.000, 214.000],
  ["M9", 20.000, 218.000],
  ["M9", 20.000, 222.000],
  ["M9", 20.000, 226.000],
  ["M9", 60.000, 214.000],
  ["M9", 60.000, 218.000],
  ["M9", 60.000, 222.000],
  ["M9", 60.000, 226.000],
  ["M9", 100.000, 214.000],
  ["M9", 100.000, 218.000],
  ["M9", 100.000, 222.000],
  ["M9", 100.000, 226.000],
  ["M9", 140.000, 214.000],
  ["M9", 140.000, 218.000],
  ["M9", 140.000, 222.000],
  ["M9", 140.000, 226.000],
  ["M9", 180.000, 214.000],
  ["M9", 180.000, 218.000],
  ["M9", 180.000, 222.000],
  ["M9", 180.000, 226.000],
  ["M9", 220.000, 214.000],
  ["M9", 220.000, 218.000],
  ["M9", 220.000, 222.000],
  ["M9", 220.000, 226.000],
  ["M9", 260.000, 214.000],
  ["M9", 260.000, 218.000],
  ["M9", 260.000, 222.000],
  ["M9", 260.000, 226.000],
  ["M9", 300.000, 214.000],
  ["M9", 300.000, 218.000],
  ["M9", 300.000, 222.000],
  ["M9", 300.000, 226.000],
  ["M9", 340.000, 214.000],
  ["M9", 340.000, 218.000],
  ["M9", 340.000, 222.000],
  ["M9", 340.000, 226.000],
  ["M9", 380.000, 214.000],
  ["M9", 380.000, 218.000],
  ["M9", 380.000, 222.000],
  ["M9", 380.000, 226.000],
  ["M9", 20.000, 254.000],
  ["M9", 20.000, 258.000],
  ["M9", 20.000, 262.000],
  ["M9", 20.000, 266.000],
  ["M9", 60.000, 254.000],
  ["M9", 60.000, 258.000],
  ["M9", 60.000, 262.000],
  ["M9", 60.000, 266.000],
  ["M9", 100.000, 254.000],
  ["M9", 100.000, 258.000],
  ["M9", 100.000, 262.000],
  ["M9", 100.000, 266.000],
  ["M9", 140.000, 254.000],
  ["M9", 140.000, 258.000],
  ["M9", 140.000, 262.000],
  ["M9", 140.000, 266.000],
  ["M9", 180.000, 254.000],
  ["M9", 180.000, 258.000],
  ["M9", 180.000, 262.000],
  ["M9", 180.000, 266.000],
  ["M9", 220.000, 254.000],
  ["M9", 220.000, 258.000],
  ["M9", 220.000, 262.000],
  ["M9", 220.000, 266.000],
  ["M9", 260.000, 254.000],
  ["M9", 260.000, 258.000],
  ["M9", 260.000, 262.000],
  ["M9", 260.000, 266.000],
  ["M9", 300.000, 254.000],
  ["M9", 300.000, 258.000],
  ["M9", 300.000, 262.000],
  ["M9", 300.000, 266.000],
  ["M9", 340.000, 254.000],
  ["M9", 340.000, 258.000],
  ["M9", 340.000, 262.000],
  ["M9", 340.000, 266.000],
  ["M9", 380.000, 254.000],
  ["M9", 380.000, 258.000],
  ["M9", 380.000, 262.000],
  ["M9", 380.000, 266.000],
  ["M9", 20.000, 294.000],
  ["M9", 20.000, 298.000],
  ["M9", 20.000, 302.000],
  ["M9", 20.000, 306.000],
  ["M9", 60.000, 294.000],
  ["M9", 60.000, 298.000],
  ["M9", 60.000, 302.000],
  ["M9", 60.000, 306.000],
  ["M9", 100.000, 294.000],
  ["M9", 100.000, 298.000],
  ["M9", 100.000, 302.000],
  ["M9", 100.000, 306.000],
  ["M9", 140.000, 294.000],
  ["M9", 140.000, 298.000],
  ["M9", 140.000, 302.000],
  ["M9", 140.000, 306.000],
  ["M9", 180.000, 294.000],
  ["M9", 180.000, 298.000],
  ["M9", 180.000, 302.000],
  ["M9", 180.000, 306.000],
  ["M9", 220.000, 294.000],
  ["M9", 220.000, 298.000],
  ["M9", 220.000, 302.000],
  ["M9", 220.000, 306.000],
  ["M9", 260.000, 294.000],
  ["M9", 260.000, 298.000],
  ["M9", 260.000, 302.000],
  ["M9", 260.000, 306.000],
  ["M9", 300.000, 294.000],
  ["M9", 300.000, 298.000],
  ["M9", 300.000, 302.000],
  ["M9", 300.000, 306.000],
  ["M9", 340.000, 294.000],
  ["M9", 340.000, 298.000],
  ["M9", 340.000, 302.000],
  ["M9", 340.000, 306.000],
  ["M9", 380.000, 294.000],
  ["M9", 380.000, 298.000],
  ["M9", 380.000, 302.000],
  ["M9", 380.000, 306.000],
  ["M9", 20.000, 334.000],
  ["M9", 20.000, 338.000],
  ["M9", 20.000, 342.000],
  ["M9", 20.000, 346.000],
  ["M9", 60.000, 334.000],
  ["M9", 60.000, 338.000],
  ["M9", 60.000, 342.000],
  ["M9", 60.000, 346.000],
  ["M9", 100.000, 334.000],
  ["M9", 100.000, 338.000],
  ["M9", 100.000, 342.000],
  ["M9", 100.000, 346.000],
  ["M9", 140.000, 334.000],
  ["M9", 140.000, 338.000],
  ["M9", 140.000, 342.000],
  ["M9", 140.000, 346.000],
  ["M9", 180.000, 334.000],
  ["M9", 180.000, 338.000],
  ["M9", 180.000, 342.000],
  ["M9", 180.000, 346.000],
  ["M9", 220.000, 334.000],
  ["M9", 220.000, 338.000],
  ["M9", 220.000, 342.000],
  ["M9", 220.000, 346.000],
  ["M9", 260.000, 334.000],
  ["M9", 260.000, 338.000],
  ["M9", 260.000, 342.000],
  ["M9", 260.000, 346.000],
  ["M9", 300.000, 334.000],
  ["M9", 300.000, 338.000],
  ["M9", 300.000, 342.000],
  ["M9", 300.000, 346.000],
  ["M9", 340.000, 334.000],
  ["M9", 340.000, 338.000],
  ["M9", 340.000, 342.000],
  ["M9", 340.000, 346.000],
  ["M9", 380.000, 334.000],
  ["M9", 380.000, 338.000],
  ["M9", 380.000, 342.000],
  ["M9", 380.000, 346.000],
]
sources.VSS = [
  ["M9", 35.000, 34.000],
  ["M9", 35.000, 38.000],
  ["M9", 35.000, 42.000],
  ["M9", 35.000, 46.000],
  ["M9", 45.000, 34.000],
  ["M9", 45.000, 38.000],
  ["M9", 45.000, 42.000],
  ["M9", 45.000, 46.000],
  ["M9", 75.000, 34.000],
  ["M9", 75.000, 38.000],
  ["M9", 75.000, 42.000],
  ["M9", 75.000, 46.000],
  ["M9", 85.000, 34.000],
  ["M9", 85.000, 38.000],
  ["M9", 85.000, 42.000],
  ["M9", 85.000, 46.000],
  ["M9", 115.000, 34.000],
  ["M9", 115.000, 38.000],
  ["M9", 115.000, 42.000],
  ["M9", 115.000, 46.000],
  ["M9", 125.000, 34.000],
  ["M9", 125.000, 38.000],
  ["M9", 125.000, 42.000],
  ["M9", 125.000, 46.000],
  ["M9", 155.000, 34.000],
  ["M9", 155.000, 38.000],
  ["M9", 155.000, 42.000],
  ["M9", 155.000, 46.000],
  ["M9", 165.000, 34.000],
  ["M9", 165.000, 38.000],
  ["M9", 165.000, 42.000],
  ["M9", 165.000, 46.000],
  ["M9", 195.000, 34.000],
  ["M9", 195.000, 38.000],
  ["M9", 195.000, 42.000],
  ["M9", 195.000, 46.000],
  ["M9", 205.000, 34.000],
  ["M9", 205.000, 38.000],
  ["M9", 205.000, 42.000],
  ["M9", 205.000, 46.000],
  ["M9", 235.000, 34.000],
  ["M9", 235.000, 38.000],
  ["M9", 235.000, 42.000],
  ["M9", 235.000, 46.000],
  ["M9", 245.000, 34.000],
  ["M9", 245.000, 38.000],
  ["M9", 245.000, 42.000],
  ["M9", 245.000, 46.000],
  ["M9", 275.000, 34.000],
  ["M9", 275.000, 38.000],
  ["M9", 275.000, 42.000],
  ["M9", 275.000, 46.000],
  ["M9", 285.000, 34.000],
  ["M9", 285.000, 38.000],
  ["M9", 285.000, 42.000],
  ["M9", 285.000, 46.000],
  ["M9", 315.000, 34.000],
  ["M9", 315.000, 38.000],
  ["M9", 315.000, 42.000],
  ["M9", 315.000, 46.000],
  ["M9", 325.000, 34.000],
  ["M9", 325.000, 38.000],
  ["M9", 325.000, 42.000],
  ["M9", 325.000, 46.000],
  ["M9", 355.000, 34.000],
  ["M9", 355.000, 38.000],
  ["M9", 355.000, 42.000],
  ["M9", 355.000, 46.000],
  ["M9", 365.000, 34.000],
  ["M9", 365.000, 38.000],
  ["M9", 365.000, 42.000],
  ["M9", 365.000, 46.000],
  ["M9", 35.000, 74.000],
  ["M9", 35.000, 78.000],
  ["M9", 35.000, 82.000],
  ["M9", 35.000, 86.000],
  ["M9", 45.000, 74.000],
  ["M9", 45.000, 78.000],
  ["M9", 45.000, 82.000],
  ["M9", 45.000, 86.000],
  ["M9", 75.000, 74.000],
  ["M9", 75.000, 78.000],
  ["M9", 75.000, 82.000],
  ["M9", 75.000, 86.000],
  ["M9", 85.000, 74.000],
  ["M9", 85.000, 78.000],
  ["M9", 85.000, 82.000],
  ["M9", 85.000, 86.000],
  ["M9", 115.000, 74.000],
  ["M9", 115.000, 78.000],
  ["M9", 115.000, 82.000],
  ["M9", 115.000, 86.000],
  ["M9", 125.000, 74.000],
  ["M9", 125.000, 78.000],
  ["M9", 125.000, 82.000],
  ["M9", 125.000, 86.000],
  ["M9", 155.000, 74.000],
  ["M9", 155.000, 78.000],
  ["M9", 155.000, 82.000],
  ["M9", 155.000, 86.000],
  ["M9", 165.000, 74.000],
  ["M9", 165.000, 78.000],
  ["M9", 165.000, 82.000],
  ["M9", 165.000, 86.000],
  ["M9", 195.000, 74.000],
  ["M9", 195.000, 78.000],
  ["M9", 195.000, 82.000],
  ["M9", 195.000, 86.000],
  ["M9", 205.000, 74.000],
  ["M9", 205.000, 78.000],
  ["M9", 205.000, 82.000],
  ["M9", 205.000, 86.000],
  ["M9", 235.000, 74.000],
  ["M9", 235.000, 78.000],
  ["M9", 235.000, 82.000],
  ["M9", 235.000, 86.000],
  ["M9", 245.000, 74.000],
  ["M9", 245.000, 78.000],
  ["M9", 245.000, 82.000],
  ["M9", 245.000, 86.000],
  ["M9", 275.000, 74.000],
  ["M9", 275.000, 78.000],
  ["M9", 275.000, 82.000],
  ["M9", 275.000, 86.000],
  ["M9", 285.000, 74.000],
  ["M9", 285.000, 78.000],
  ["M9", 285.000, 82.000],
  ["M9", 285.000, 86.000],
  ["M9", 315.000, 74.000],
  ["M9", 315.000, 78.000],
  ["M9", 315.000, 82.000],
  ["M9", 315.000, 86.000],
  ["M9", 325.000, 74.000],
  ["M9", 325.000, 78.000],
  ["M9", 325.000, 82.000],
  ["M9", 325.000, 86.000],
  ["M9", 355.000, 74.000],
  ["M9", 355.000, 78.000],
  ["M9", 355.000, 82.000],
  ["M9", 355.000, 86.000],
  ["M9", 365.000, 74.000],
  ["M9", 365.000, 78.000],
  ["M9", 365.000, 82.000],
  ["M9", 365.000, 86.000],
  ["M9", 35.000, 114.000],
  ["M9", 35.000, 118.000],
  ["M9", 35.000, 122.000],
  ["M9", 35.000, 126.000],
  ["M9", 45.000, 114.000],
  ["M9", 45.000, 118.000],
  ["M9", 45.000, 122.000],
  ["M9", 45.000, 126.000],
  ["M9", 75.000, 114.000],
  ["M9", 75.000, 118.000],
  ["M9", 75.000, 122.000],
  ["M9", 75.000, 126.000],
  ["M9", 85.000, 114.000],
  ["M9", 85.000, 118.000],
  ["M9", 85.000, 122.000],
  ["M9", 85.000, 126.000],
  ["M9", 115.000, 114.000],
  ["M9", 115.000, 118.000],
  ["M9", 115.000, 122.000],
  ["M9", 115.000, 126.000],
  ["M9", 125.000, 114.000],
  ["M9", 125.000, 118.000],
  ["M9", 125.000, 122.000],
  ["M9", 125.000, 126.000],
  ["M9", 155.000, 114.000],
  ["M9", 155.000, 118.000],
  ["M9", 155.000, 122.000],
  ["M9", 155.000, 126.000],
  ["M9", 165.000, 114.000],
  ["M9", 165.000, 118.000],
  ["M9", 165.000, 122.000],
  ["M9", 165.000, 126.000],
  ["M9", 195.000, 114.000],
  ["M9", 195.000, 118.000],
  ["M9", 195.000, 122.000],
  ["M9", 195.000, 126.000],
  ["M9", 205.000, 114.000],
  ["M9", 205.000, 118.000],
  ["M9", 205.000, 122.000],
  ["M9", 205.000, 126.000],
  ["M9", 235.000, 114.000],
  ["M9", 235.000, 118.000],
  ["M9", 235.000, 122.000],
  ["M9", 235.000, 126.000],
  ["M9", 245.000, 114.000],
  ["M9", 245.000, 118.000],
  ["M9", 245.000, 122.000],
  ["M9", 245.000, 126.000],
  ["M9", 275.000, 114.000],
  ["M9", 275.000, 118.000],
  ["M9", 275.000, 122.000],
  ["M9", 275.000, 126.000],
  ["M9", 285.000, 114.000],
  ["M9", 285.000, 118.000],
  ["M9", 285.000, 122.000],
  ["M9", 285.000, 126.000],
  ["M9", 315.000, 114.000],
  ["M9", 315.000, 118.000],
  ["M9", 315.000, 122.000],
  ["M9", 315.000, 126.000],
  ["M9", 325.000, 114.000],
  ["M9", 325.000, 118.000],
  ["M9", 325.000, 122.000],
  ["M9", 325.000, 126.000],
  ["M9", 355.000, 114.000],
  ["M9", 355.000, 118.000],
  ["M9", 355.000, 122.000],
  ["M9", 355.000, 126.000],
  ["M9", 365.000, 114.000],
  ["M9", 365.000, 118.000],
  ["M9", 365.000, 122.000],
  ["M9", 365.000, 126.000],
  ["M9", 35.000, 154.000],
  ["M9", 35.000, 158.000],
  ["M9", 35.000, 162.000],
  ["M9", 35.000, 166.000],
  ["M9", 45.000, 154.000],
  ["M9", 45.000, 158.000],
  ["M9", 45.000, 162.000],
  ["M9", 45.000, 166.000],
  ["M9", 75.000, 154.000],
  ["M9", 75.000, 158.000],
  ["M9", 75.000, 162.000],
  ["M9", 75.000, 166.000],
  ["M9", 85.000, 154.000],
  ["M9", 85.000, 158.000],
  ["M9", 85.000, 162.000],
  ["M9", 85.000, 166.000],
  ["M9", 115.000, 154.000],
  ["M9", 115.000, 158.000],
  ["M9", 115.000, 162.000],
  ["M9", 115.000, 166.000],
  ["M9", 125.000, 154.000],
  ["M9", 125.000, 158.000],
  ["M9", 125.000, 162.000],
  ["M9", 125.000, 166.000],
  ["M9", 155.000, 154.000],
  ["M9", 155.000, 158.000],
  ["M9", 155.000, 162.000],
  ["M9", 155.000, 166.000],
  ["M9", 165.000, 154.000],
  ["M9", 165.000, 158.000],
  ["M9", 165.000, 162.000],
  ["M9", 165.000, 166.000],
  ["M9", 195.000, 154.000],
  ["M9", 195.000, 158.000],
  ["M9", 195.000, 162.000],
  ["M9", 195.000, 166.000],
  ["M9", 205.000, 154.000],
  ["M9", 205.000, 158.000],
  ["M9", 205.000, 162.000],
  ["M9", 205.000, 166.000],
  ["M9", 235.000, 154.000],
  ["M9", 235.000, 158.000],
  ["M9", 235.000, 162.000],
  ["M9", 235.000, 166.000],
  ["M9", 245.000, 154.000],
  ["M9", 245.000, 158.000],
  ["M9", 245.000, 162.000],
  ["M9", 245.000, 166.000],
  ["M9", 275.000, 154.000],
  ["M9", 275.000, 158.000],
  ["M9", 275.000, 162.000],
  ["M9", 275.000, 166.000],
  ["M9", 285.000, 154.000],
  ["M9", 285.000, 158.000],
  ["M9", 285.000, 162.000],
  ["M9", 285.000, 166.000],
  ["M9", 315.000, 154.000],
  ["M9", 315.000, 158.000],
  ["M9", 315.000, 162.000],
  ["M9", 315.000, 166.000],
  ["M9", 325.000, 154.000],
  ["M9", 325.000, 158.000],
  ["M9", 325.000, 162.000],
  ["M9", 325.000, 166.000],
  ["M9", 355.000, 154.000],
  ["M9", 355.000, 158.000],
  ["M9", 355.000, 162.000],
  ["M9", 355.000, 166.000],
  ["M9", 365.000, 154.000],
  ["M9", 365.000, 158.000],
  ["M9", 365.000, 162.000],
  ["M9", 365.000, 166.000],
  ["M9", 35.000, 194.000],
  ["M9", 35.000, 198.000],
  ["M9", 35.000, 202.000],
  ["M9", 35.000, 206.000],
  ["M9", 45.000, 194.000],
  ["M9", 45.000, 198.000],
  ["M9", 45.000, 202.000],
  ["M9", 45.000, 206.000],
  ["M9", 75.000, 194.000],
  ["M9", 75.000, 198.000],
  ["M9", 75.000, 202.000],
  ["M9", 75.000, 206.000],
  ["M9", 85.000, 194.000],
  ["M9", 85.000, 198.000],
  ["M9", 85.000, 202.000],
  ["M9", 85.000, 206.000],
  ["M9", 115.000, 194.000],
  ["M9", 115.000, 198.000],
  ["M9", 115.000, 202.000],
  ["M9", 115.000, 206.000],
  ["M9", 125.000, 194.000],
  ["M9", 125.000, 198.000],
  ["M9", 125.000, 202.000],
  ["M9", 125.000, 206.000],
  ["M9", 155.000, 194.000],
  ["M9", 155.000, 198.000],
  ["M9", 155.000, 202.000],
  ["M9", 155.000, 206.000],
  ["M9", 165.000, 194.000],
  ["M9", 165.000, 198.000],
  ["M9", 165.000, 202.000],
  ["M9", 165.000, 206.000],
  ["M9", 195.000, 194.000],
  ["M9", 195.000, 198.000],
  ["M9", 195.000, 202.000],
  ["M9", 195.000, 206.000],
  ["M9", 205.000, 194.000],
  ["M9", 205.000, 198.000],
  ["M9", 205.000, 202.000],
  ["M9", 205.000, 206.000],
  ["M9", 235.000, 194.000],
  ["M9", 235.000, 198.000],
  ["M9", 235.000, 202.000],
  ["M9", 235.000, 206.000],
  ["M9", 245.000, 194.000],
  ["M9", 245.000, 198.000],
  ["M9", 245.000, 202.000],
  ["M9", 245.000, 206.000],
  ["M9", 275.000, 194.000],
  ["M9", 275.000, 198.000],
  ["M9", 275.000, 202.000],
  ["M9", 275.000, 206.000],
  ["M9", 285.000, 194.000],
  ["M9", 285.000, 198.000],
  ["M9", 285.000, 202.000],
  ["M9", 285.000, 206.000],
  ["M9", 315.000, 194.000],
  ["M9", 315.000, 198.000],
  ["M9", 315.000, 202.000],
  ["M9", 315.000, 206.000],
  ["M9", 325.000, 194.000],
  ["M9", 325.000, 198.000],
  ["M9", 325.000, 202.000],
  ["M9", 325.000, 206.000],
  ["M9", 355.000, 194.000],
  ["M9", 355.000, 198.000],
  ["M9", 355.000, 202.000],
  ["M9", 355.000, 206.000],
  ["M9", 365.000, 194.000],
  ["M9", 365.000, 198.000],
  ["M9", 365.000, 202.000],
  ["M9", 365.000, 206.000],
  ["M9", 35.000, 234.000],
  ["M9", 35.000, 238.000],
  ["M9", 35.000, 242.000],
  ["M9", 35.000, 246.000],
  ["M9", 45.000, 234.000],
  ["M9", 45.000, 238.000],
  ["M9", 45.000, 242.000],
  ["M9", 45.000, 246.000],
  ["M9", 75.000, 234.000],
  ["M9", 75.000, 238.000],
  ["M9", 75.000, 242.000],
  ["M9", 75.000, 246.000],
  ["M9", 85.000, 234.000],
  ["M9", 85.000, 238.000],
  ["M9", 85.000, 242.000],
  ["M9", 85.000, 246.000],
  ["M9", 115.000, 234.000],
  ["M9", 115.000, 238.000],
  ["M9", 115.000, 242.000],
  ["M9", 115.000, 246.000],
  ["M9", 125.000, 234.000],
  ["M9", 125.000, 238.000],
  ["M9", 125.000, 242.000],
  ["M9", 125.000, 246.000],
  ["M9", 155.000, 234.000],
  ["M9", 155.000, 238.000],
  ["M9", 155.000, 242.000],
  ["M9", 155.000, 246.000],
  ["M9", 165.000, 234.000],
  ["M9", 165.000, 238.000],
  ["M9", 165.000, 242.000],
  ["M9", 165.000, 246.000],
  ["M9", 195.000, 234.000],
  ["M9", 195.000, 238.000],
  ["M9", 195.000, 242.000],
  ["M9", 195.000, 246.000],
  ["M9", 205.000, 234.000],
  ["M9", 205.000, 238.000],
  ["M9", 205.000, 242.000],
  ["M9", 205.000, 246.000],
  ["M9", 235.000, 234.000],
  ["M9", 235.000, 238.000],
  ["M9", 235.000, 242.000],
  ["M9", 235.000, 246.000],
  ["M9", 245.000, 234.000],
  ["M9", 245.000, 238.000],
  ["M9", 245.000, 242.000],
  ["M9", 245.000, 246.000],
  ["M9", 275.000, 234.000],
  ["M9", 275.000, 238.000],
  ["M9", 275.000, 242.000],
  ["M9", 275.000, 246.000],
  ["M9", 285.000, 234.000],
  ["M9", 285.000, 238.000],
  ["M9", 285.000, 242.000],
  ["M9", 285.000, 246.000],
  ["M9", 315.000, 234.000],
  ["M9", 315.000, 238.000],
  ["M9", 315.000, 242.000],
  ["M9", 315.000, 246.000],
  ["M9", 325.000, 234.000],
  ["M9", 325.000, 238.000],
  ["M9", 325.000, 242.000],
  ["M9", 325.000, 246.000],
  ["M9", 355.000, 234.000],
  ["M9", 355.000, 238.000],
  ["M9", 355.000, 242.000],
  ["M9", 355.000, 246.000],
  ["M9", 365.000, 234.000],
  ["M9", 365.000, 238.000],
  ["M9", 365.000, 242.000],
  ["M9", 365.000, 246.000],
  ["M9", 35.000, 274.000],
  ["M9", 35.000, 278.000],
  ["M9", 35.000, 282.000],
  ["M9", 35.000, 286.000],
  ["M9", 45.000, 274.000],
  ["M9", 45.000, 278.000],
  ["M9", 45.000, 282.000],
  ["M9", 45.000, 286.000],
  ["M9", 75.000, 274.000],
  ["M9", 75.000, 278.000],
  ["M9", 75.000, 282.000],
  ["M9", 75.000, 286.000],
  ["M9", 85.000, 274.000],
  ["M9", 85.000, 278.000],
  ["M9", 85.000, 282.000],
  ["M9", 85.000, 286.000],
  ["M9", 115.000, 274.000],
  ["M9", 115.000, 278.000],
  ["M9", 115.000, 282.000],
  ["M9", 115.000, 286.000],
  ["M9", 125.000, 274.000],
  ["M9", 125.000, 278.000],
  ["M9", 125.000, 282.000],
  ["M9", 125.000, 286.000],
  ["M9", 155.000, 274.000],
  ["M9", 155.000, 278.000],
  ["M9", 155.000, 282.000],
  ["M9", 155.000, 286.000],
  ["M9", 165.000, 274.000],
  ["M9", 165.000, 278.000],
  ["M9", 165.000, 282.000],
  ["M9", 165.000, 286.000],
  ["M9", 195.000, 274.000],
  ["M9", 195.000, 278.000],
  ["M9", 195.000, 282.000],
  ["M9", 195.000, 286.000],
  ["M9", 205.000, 274.000],
  ["M9", 205.000, 278.000],
  ["M9", 205.000, 282.000],
  ["M9", 205.000, 286.000],
  ["M9", 235.000, 274.000],
  ["M9", 235.000, 278.000],
  ["M9", 235.000, 282.000],
  ["M9", 235.000, 286.000],
  ["M9", 245.000, 274.000],
  ["M9", 245.000, 278.000],
  ["M9", 245.000, 282.000],
  ["M9", 245.000, 286.000],
  ["M9", 275.000, 274.000],
  ["M9", 275.000, 278.000],
  ["M9", 275.000, 282.000],
  ["M9", 275.000, 286.000],
  ["M9", 285.000, 274.000],
  ["M9", 285.000, 278.000],
  ["M9", 285.000, 282.000],
  ["M9", 285.000, 286.000],
  ["M9", 315.000, 274.000],
  ["M9", 315.000, 278.000],
  ["M9", 315.000, 282.000],
  ["M9", 315.000, 286.000],
  ["M9", 325.000, 274.000],
  ["M9", 325.000, 278.000],
  ["M9", 325.000, 282.000],
  ["M9", 325.000, 286.000],
  ["M9", 355.000, 274.000],
  ["M9", 355.000, 278.000],
  ["M9", 355.000, 282.000],
  ["M9", 355.000, 286.000],
  ["M9", 365.000, 274.000],
  ["M9", 365.000, 278.000],
  ["M9", 365.000, 282.000],
  ["M9", 365.000, 286.000],
  ["M9", 35.000, 314.000],
  ["M9", 35.000, 318.000],
  ["M9", 35.000, 322.000],
  ["M9", 35.000, 326.000],
  ["M9", 45.000, 314.000],
  ["M9", 45.000, 318.000],
  ["M9", 45.000, 322.000],
  ["M9", 45.000, 326.000],
  ["M9", 75.000, 314.000],
  ["M9", 75.000, 318.000],
  ["M9", 75.000, 322.000],
  ["M9", 75.000, 326.000],
  ["M9", 85.000, 314.000],
  ["M9", 85.000, 318.000],
  ["M9", 85.000, 322.000],
  ["M9", 85.000, 326.000],
  ["M9", 115.000, 314.000],
  ["M9", 115.000, 318.000],
  ["M9", 115.000, 322.000],
  ["M9", 115.000, 326.000],
  ["M9", 125.000, 314.000],
  ["M9", 125.000, 318.000],
  ["M9", 125.000, 322.000],
  ["M9", 125.000, 326.000],
  ["M9", 155.000, 314.000],
  ["M9", 155.000, 318.000],
  ["M9", 155.000, 322.000],
  ["M9", 155.000, 326.000],
  ["M9", 165.000, 314.000],
  ["M9", 165.000, 318.000],
  ["M9", 165.000, 322.000],
  ["M9", 165.000, 326.000],
  ["M9", 195.000, 314.000],
  ["M9", 195.000, 318.000],
  ["M9", 195.000, 322.000],
  ["M9", 195.000, 326.000],
  ["M9", 205.000, 314.000],
  ["M9", 205.000, 318.000],
  ["M9", 205.000, 322.000],
  ["M9", 205.000, 326.000],
  ["M9", 235.000, 314.000],
  ["M9", 235.000, 318.000],
  ["M9", 235.000, 322.000],
  ["M9", 235.000, 326.000],
  ["M9", 245.000, 314.000],
  ["M9", 245.000, 318.000],
  ["M9", 245.000, 322.000],
  ["M9", 245.000, 326.000],
  ["M9", 275.000, 314.000],
  ["M9", 275.000, 318.000],
  ["M9", 275.000, 322.000],
  ["M9", 275.000, 326.000],
  ["M9", 285.000, 314.000],
  ["M9", 285.000, 318.000],
  ["M9", 285.000, 322.000],
  ["M9", 285.000, 326.000],
  ["M9", 315.000, 314.000],
  ["M9", 315.000, 318.000],
  ["M9", 315.000, 322.000],
  ["M9", 315.000, 326.000],
  ["M9", 325.000, 314.000],
  ["M9", 325.000, 318.000],
  ["M9", 325.000, 322.000],
  ["M9", 325.000, 326.000],
  ["M9", 355.000, 314.000],
  ["M9", 355.000, 318.000],
  ["M9", 355.000, 322.000],
  ["M9", 355.000, 326.000],
  ["M9", 365.000, 314.000],
  ["M9", 365.000, 318.000],
  ["M9", 365.000, 322.000],
  ["M9", 365.000, 326.000],
]
