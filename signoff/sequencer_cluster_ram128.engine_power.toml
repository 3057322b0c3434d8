# written by scripts/engine_power.py from the engine's sign-off run r128-engine-06:
# 39.53 mW at TT on the workload, rounded up to 0.1 mW
[power.macro_mw]
sequencer_engine = 39.6
