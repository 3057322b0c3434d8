# floorplan: release 1.1's die, column pitch and north row as fixed numbers, from
# which the engines' places, the channels, the keep-out, the pins, the grid and the
# bumps follow as released
FIXED_OUTLINE := 402.732 359.100 103.680 204.660
VARIABLES.floorplan += FIXED_OUTLINE

# scan chains: each starts on its own flop nearest its pin, since scan_in[5] in
# mission mode missed by 9.1 ps from a first flop 320 um away (grade-cluster-01)
SCAN_HEAD_FLOPS := 1

# clock tree: out_ready enables the output register's clock gate in the cycle it
# arrives, and with the gate's 272 registers four buffers deep the gate was
# clocked 331 ps ahead of the mean (grade-cluster-02)
SHALLOW_GATES := u_egress.u_output_gate.u_cell
# and the gate takes SLVT, whose enable setup at SS is 34 ps against RVT's 57 ps:
# out_ready still missed by 2.6 ps at sign-off (grade-cluster-05)
SHALLOW_GATE_FLAVOUR := SL


# threshold flavours: the hops into the engines keep off SLVT, where synthesis at
# the grade's period had put 241 of their cells
ENGINE_HOP_FLAVOUR := L

# hold repair on the global routes pads only the ends that miss: its last pass
# put 269 delay buffers behind one end that missed by 0.02 ps, and left the scan
# inputs 12 to 30 ps over their hold at FF, which their setup at SS lacked
# (grade-cluster-05)
ROUTE_HOLD_OPTIONS := $(HOLD_REPAIR_MISSED_ONLY)

# Flat timing at FF put scan_in[5] of engine 2 36.4 ps after the engine's mean
# register clock, against the 40 ps that the engine's views assume; every other
# engine input was 46 ps or more. The port stage puts a delay cell before it.
PORT_ECO_ENGINE_PINS := u_engine_2/scan_in[5]
VARIABLES.port_eco += PORT_ECO_ENGINE_PINS
