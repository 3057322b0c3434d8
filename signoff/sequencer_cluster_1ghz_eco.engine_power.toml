# written by scripts/engine_power.py from the engine's sign-off run release-1.5:
# 47.01 mW at TT on the workload, rounded up to 0.1 mW
[power.macro_mw]
sequencer_engine = 47.1
