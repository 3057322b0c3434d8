# the 128-word action-store derivative: two macros for each action-store bank
export MACRO_MASTERS := fakeram7_128x64 fakeregfile_128x64
GRADE_VARIABLES += MACRO_MASTERS
ACTION_MACRO := fakeram7_128x64
ACTION_MACROS := 8

# floorplan: release 1.3's core, so that the derivative's die, macros and pins
# stay as released. Sized by the base's rule, the mended RTL took one row more,
# and the top's north row then sat on another phase of the M6 tracks, where the
# router left 65 shorts and spacing faults along the engines' pin edge.
CORE_SIZE := 90.288 153.360


# Abutted, a macro's first pin lies 0.048 um from its neighbour's M4
# obstruction, which left two spacing faults at each joint of the west column.
# Any gap moves the macro down to the next row that keeps its pins on the M4
# tracks, 2.16 um lower.
MACRO_STACK_GAP := 0.048

# clock tree: each action macro's clock gate drives the macro's 25 fF clock
# pin, which gave 385 ps of slew from the wrapper's ICGx1 at SS
CTS_MACRO_GATE := ICGx5_ASAP7_75t_R

# layout stream
STREAM_LEFS := $(filter-out %/fakeram_256x64.lef,$(STREAM_LEFS)) $(PLATFORM)/lef/fakeram7_128x64.lef
STREAM_EMPTY := fakeram7_* fakeregfile_*

# hold on the routed wires
# The macros' write data needs 50 ps of hold behind their gated clocks, and the
# detailed route left four such ends up to 4.8 ps short at FF (r128-engine-02),
# as at the 1 GHz grade. Both macros of a bank share each write data net, so a
# delay cell in front of one half speeds up the other, which took an end that
# had met by 0.6 ps to -0.4 ps (r128-engine-04): the ends are repaired again
# until none is under the margin.
ROUTE_STAGES := cts route hold_eco final
ROUTED_HOLD_MARGIN := 4
ROUTED_HOLD_CELL := HB1xp67_ASAP7_75t_R
ROUTED_HOLD_ROUNDS := 3
VARIABLES.hold_eco := ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTED_HOLD_MARGIN ROUTED_HOLD_CELL \
  ROUTED_HOLD_ROUNDS
