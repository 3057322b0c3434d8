# the 128-word action-store derivative: the base's floorplan rules around the
# derivative's engine outline
export MACRO_MASTERS := fakeram7_128x64 fakeregfile_128x64
GRADE_VARIABLES += MACRO_MASTERS

# pins: the placer's, on the derivative's wider die, which the base's table does not fit
PIN_TABLE :=
VARIABLES.global_place := $(filter-out PIN_TABLE PIN_TABLE_HASH,$(VARIABLES.global_place))

# scan chains: each starts on its own flop nearest its pin. Chains 1 and 3 began
# on flops about 350 um from their pins, and their scan inputs missed the 60%
# budget in mission mode by 89 and 109 ps (r128-cluster-01), as at the 1 GHz grade.
SCAN_HEAD_FLOPS := 1

# Hold repair on the global routes pads only the ends that miss. With the chain
# heads beside their pins, the padding for the scan inputs' extra 30 ps of hold
# took scan_in[3] 1.5 ps past its setup budget (r128-cluster-02).
ROUTE_HOLD_OPTIONS := $(HOLD_REPAIR_MISSED_ONLY)

# hold on the routed wires
# The detailed route took two shift paths between hclk registers 1.7 and 5.8 ps
# under their hold at FF (r128-cluster-03), after the global routes had met it.
ROUTE_STAGES := cts route hold_eco port_eco final
ROUTED_HOLD_MARGIN := 4
ROUTED_HOLD_CELL := HB1xp67_ASAP7_75t_R
ROUTED_HOLD_ROUNDS := 3
VARIABLES.hold_eco := $(VIEW_VARIABLES) ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTED_HOLD_MARGIN ROUTED_HOLD_CELL \
  ROUTED_HOLD_ROUNDS
