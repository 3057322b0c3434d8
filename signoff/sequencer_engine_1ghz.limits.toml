# sequencer engine partition, 1 GHz grade: the specification's limits at the faster clock
kind = "block"
kit = "asap7"
cells = 48000                      # twice the planned 24,000: a ceiling, not a target

[limits]
ir_drop_pct = 0.75                 # engine share of the 2.5% static drop per rail

[routing]
top_layer = "M6"                   # engines route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.333    # action-store bank, 3 mW at 900 MHz scaled to 1 GHz
macro_mw.fakeregfile_128x64 = 2.222  # header-vector bank, 2 mW at 900 MHz scaled to 1 GHz

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.000                  # 1 GHz grade
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.030]

# the grade is a drop-in: release 1.1's engine die, to within half a nanometre
[[goal]]
figure = "die_width_um"
min = 91.6915
max = 91.6925

[[goal]]
figure = "die_height_um"
min = 154.4395
max = 154.4405
