# sequencer cluster top, 128-word action-store derivative: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                      # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 1.75                 # cluster share of the 2.5% static drop per rail

[routing]
top_layer = "M7"                   # M8 and M9 carry power only
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0                 # bound on every crossing between clk and hclk

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                  # core clock, 900 MHz
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 3.333                  # AHB-Lite fabric clock, 300 MHz, asynchronous to clk
uncertainty_ns = [0.100, 0.100]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz, both clocks
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.450]            # ingress from the parser, west edge
output_ns = [0.0, 0.450]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.560]            # egress to the traffic manager, east edge
output_ns = [0.0, 0.560]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 1.5]              # AHB-Lite, north edge, on hclk
output_ns = [0.0, 1.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]              # tester, scan shift
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_worst_engine_actions_per_kcycle"
min = 1400                         # every engine sustains 1.4 actions per cycle

[[goal]]
figure = "die_area_um2"
max = 152500                       # two rows of four derivative engines, 12 um channels and the spine, about 145,970 um2 planned
