# hold on the routed wires
# The memories' write inputs need 50 ps of hold behind a later clock, and the
# detailed route left one of them 1.8 ps short here and 3.4 ps short in sign-off
# (grade-engine-01). Sign-off's extraction reads hold about 4 ps below this one.
ROUTE_STAGES := cts route hold_eco final
ROUTED_HOLD_MARGIN := 4
ROUTED_HOLD_CELL := HB1xp67_ASAP7_75t_R
ROUTED_HOLD_ROUNDS := 1
VARIABLES.hold_eco := ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTED_HOLD_MARGIN ROUTED_HOLD_CELL \
  ROUTED_HOLD_ROUNDS
