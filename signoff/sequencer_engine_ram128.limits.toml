# sequencer engine partition, 128-word action-store derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.75                 # engine share of the 2.5% static drop per rail

[routing]
top_layer = "M6"                   # engines route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram7_128x64 = 2.0     # half of an action-store bank, 2 mW per 128x64 macro
macro_mw.fakeregfile_128x64 = 2.0  # header-vector bank

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

[[goal]]
figure = "die_area_um2"
max = 15000                        # outline at 53% routed utilization with ten macros, about 14,310 um2 planned
