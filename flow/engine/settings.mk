THREADS := 8
LAYOUT_STAGES := floorplan scan_swap power_grid global_place spares scan_stitch place
ROUTE_STAGES := cts route hold_eco final
CHECKED_STAGE := global_place
VARIABLES.checks :=

# synthesis
SYNTH_CORNER := slow
SYNTH_RESETS := rst_n
CLOCK_PORTS := clk
VARIABLES.synth := SYNTH_CORNER SYNTH_RESETS

# floorplan
ROUTED_UTILIZATION := 0.53
# the routed cells stood at 1.12 to 1.13 times the scan netlist once hold repair was taken to its causes
ROUTED_CELL_GROWTH := 1.13
CORE_ASPECT := 1.7
DIE_MARGIN := 1.08
MACRO_STACK_GAP := 0
MACRO_HALO := 2
ACTION_MACRO := fakeram_256x64
ACTION_MACROS := 4
TAP_DISTANCE := 25
TAP_CELL := TAPCELL_ASAP7_75t_R
PIN_EDGE_MARGIN := 2
PIN_CLOCK_GAP := 0.5
PIN_DEPTH := 0.144
VARIABLES.floorplan := ROUTED_UTILIZATION ROUTED_CELL_GROWTH CORE_ASPECT DIE_MARGIN \
  MACRO_STACK_GAP MACRO_HALO ACTION_MACRO ACTION_MACROS TAP_DISTANCE TAP_CELL PIN_EDGE_MARGIN PIN_CLOCK_GAP PIN_DEPTH
# The outline stays release 1.1's: the rule above gave the mended RTL a core one
# site wider, which would move every engine, pin and strap of the top and the
# block that the chip has placed. CORE_SIZE fixes the core, and the floorplan
# reports the share of it that the cells take.
CORE_SIZE := 89.532 152.280
VARIABLES.floorplan += CORE_SIZE

# power grid
M5_STRAP_WIDTH := 0.12
M5_STRAP_SPACING := 0.072
M5_STRAP_PITCH := 5.4
M5_STRAP_OFFSET := 0.3
M6_STRAP_WIDTH := 0.288
M6_STRAP_SPACING := 0.096
M6_STRAP_PITCH := 5.4
M6_STRAP_OFFSET := 0.513
MACRO_STRAP_PITCH := 2.16
MACRO_STRAP_OFFSET := 1.0
STRAP_CUT_PITCH := 0.08
VARIABLES.power_grid := M5_STRAP_WIDTH M5_STRAP_SPACING M5_STRAP_PITCH M5_STRAP_OFFSET \
  M6_STRAP_WIDTH M6_STRAP_SPACING M6_STRAP_PITCH M6_STRAP_OFFSET MACRO_STRAP_PITCH \
  MACRO_STRAP_OFFSET STRAP_CUT_PITCH MACRO_HALO

# global placement
PLACE_DENSITY := 0.60
CELL_PAD := 1
VARIABLES.global_place := PLACE_DENSITY CELL_PAD

# spare cells
# the kit has no 2:1 mux, so AO22 with a spare inverter on the select serves
SPARE_GROUP := SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NAND4xp75_ASAP7_75t_R 1 \
  NOR2x1_ASAP7_75t_R 2 NOR4xp75_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 \
  XOR2x1_ASAP7_75t_R 1
SPARE_SLOT_GROUP := SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NAND4xp75_ASAP7_75t_R 3 \
  NOR2x1_ASAP7_75t_R 2 NOR4xp75_ASAP7_75t_R 10 INVx2_ASAP7_75t_R 3 AO22x1_ASAP7_75t_R 2 \
  XOR2x1_ASAP7_75t_R 1
SPARE_TIE := TIELOx1_ASAP7_75t_R
SPARE_SHARE := 0.02
# clock tree, repair and hold buffers grew the cells by 1.11 after the spares in engine-06
SPARE_AREA_GROWTH := 1.2
SPARE_REACH := 25
SPARE_SLOTS := slot[0].u_slot slot[1].u_slot
SPARE_SLOT_STAGES := extract_ execute_
VARIABLES.spares := SPARE_GROUP SPARE_SLOT_GROUP SPARE_TIE SPARE_SHARE SPARE_AREA_GROWTH SPARE_REACH SPARE_SLOTS SPARE_SLOT_STAGES MACRO_HALO

# placement and timing repair
SLEW_MARGIN := 10
CAP_MARGIN := 10
SETUP_MARGIN := 0
PORT_BUFFER := BUFx3_ASAP7_75t_R
VARIABLES.place := SLEW_MARGIN CAP_MARGIN SETUP_MARGIN PORT_BUFFER

# clock tree and repair at both corners
# The macros hang on the register tree through buffers of their own, strong enough
# for the 51 fF of a register file's two clock pins. Hold is repaired on the
# placed wires and again on the global routes. A margin just under zero keeps
# repair to the endpoints that miss hold; the flow constraints add 2 ps to the
# hold uncertainty for the extracted wires.
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_MACRO_BUFFER := BUFx16f_ASAP7_75t_R
CTS_MACRO_GATE :=
CTS_MAX_SKEW := 20
CTS_MAX_SLEW := 60
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 20
HOLD_MARGIN := -0.01
VARIABLES.cts := CTS_ROOT_BUFFER CTS_BUFFERS CTS_MACRO_BUFFER CTS_MACRO_GATE CTS_MAX_SKEW CTS_MAX_SLEW \
  CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN

# routing
ROUTE_LAYER_ADJUSTMENT := M2-M6 0.25
ROUTE_ITERATIONS := 64
DECAP_CAPACITANCE := 0
DECAP_CELLS := DECAPx10_ASAP7_75t_R 1.6 DECAPx6_ASAP7_75t_R 1.0 DECAPx4_ASAP7_75t_R 0.7
VARIABLES.route := ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS DECAP_CAPACITANCE DECAP_CELLS \
  SLEW_MARGIN CAP_MARGIN SETUP_MARGIN HOLD_MARGIN

# fill and final reports
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TIMING_CORNERS := slow typical fast
POWER_INPUT_ACTIVITY := 0.1
VARIABLES.final := FILL_CELLS TIMING_CORNERS SLVT_LIMIT POWER_INPUT_ACTIVITY

# layout stream
# The kit draws no layout for the memories, which sign-off takes as black boxes
# at their LEF pins.
PLATFORM := $(FLOW_HOME)/platforms/asap7
STREAM_TECHNOLOGY := $(PLATFORM)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM)/lef/fakeram_256x64.lef $(PLATFORM)/lef/fakeregfile_128x64.lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := fakeram_* fakeregfile_*

# reports
REPORT_PATHS := 20
SLVT_LIMIT := 0.28
LATE_CHANGE_FROM := *u_slot.extract_field*
LATE_CHANGE_TO := *u_slot.execute_pointer*/D
LATE_CHANGE_SLACK := 150
VARIABLES.report := REPORT_PATHS SLVT_LIMIT LATE_CHANGE_FROM LATE_CHANGE_TO LATE_CHANGE_SLACK

# equivalence of the stitched netlist
SCAN_OUTPUTS := scan_out

# hold on the routed wires
# Sign-off read the write data of an action-store macro (bank 1, wd_in[41]) at
# -1.9 ps of hold at FF, where the flow read +0.4 ps, the only endpoint under
# 1 ps. The load_data inputs that follow at 2.0 to 2.8 ps met sign-off's hold,
# and a delay cell there would cost their setup, hence the margin of 1 ps.
ROUTED_HOLD_MARGIN := 1
ROUTED_HOLD_CELL := HB1xp67_ASAP7_75t_R
ROUTED_HOLD_ROUNDS := 1
VARIABLES.hold_eco := ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS ROUTED_HOLD_MARGIN ROUTED_HOLD_CELL \
  ROUTED_HOLD_ROUNDS
