# written by scripts/engine_power.py from the engine's sign-off run grade-eco-engine-01:
# 47.10 mW at TT on the workload, rounded up to 0.1 mW
[power.macro_mw]
sequencer_engine = 47.2
