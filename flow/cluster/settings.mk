THREADS := 8
# set here, since an outer make exports the engine's constraints
FLOW_SDC := $(CURDIR)/constraints/sequencer_cluster/flow.sdc
LAYOUT_STAGES := floorplan scan_swap power_grid global_place spares scan_stitch place
ROUTE_STAGES := cts route port_eco final
CHECKED_STAGE := place

# engine views, written from the engine's database by flow/engine/abstract.tcl
ENGINE_MASTER := sequencer_engine
ENGINE_VIEWS := $(CURDIR)/build/$(ENGINE_LEVEL)/handoff
ENGINE_VIEW_HASH := $(firstword $(shell cat $(sort $(wildcard $(ENGINE_VIEWS)/$(ENGINE_MASTER)*.l*)) /dev/null | sha256sum))
# scripts that the stages source besides their own
SOURCED_HASH := $(firstword $(shell cat $(sort $(wildcard $(CURDIR)/flow/cluster/open.tcl $(CURDIR)/flow/cluster/corners.tcl \
  $(CURDIR)/flow/cluster/clock_report.tcl)) | sha256sum))
VIEW_VARIABLES := ENGINE_MASTER ENGINE_VIEWS ENGINE_VIEW_HASH SOURCED_HASH SIGNAL_LAYERS CLOCK_LAYERS UPPER_LAYER_RESISTANCE

# the top routes one layer above the engines
SIGNAL_LAYERS := M2 M7
CLOCK_LAYERS := M4 M7

# the platform gives M8 and M9 no resistance; these are the extraction rules' values
UPPER_LAYER_RESISTANCE := M8 8.4e-3 M9 8.9e-3

# every stage opens the design with the engine views and these
export ENGINE_MASTER ENGINE_VIEWS SIGNAL_LAYERS CLOCK_LAYERS UPPER_LAYER_RESISTANCE

# synthesis, the engine a black box timed by its slow view
SYNTH_CORNER := slow
SYNTH_RESETS := rst_n hresetn
CLOCK_PORTS := clk hclk
SYNTH_BLACKBOXES := $(ENGINE_MASTER)
# the engines' chain inputs, which the rtl ties low and the engines ignore while scan_en is 0
TIED_BOX_INPUTS := scan_in
SYNTH_EXTRA_LIBERTY := $(ENGINE_VIEWS)/$(ENGINE_MASTER)_SS.lib
VARIABLES.synth := SYNTH_CORNER SYNTH_RESETS SYNTH_BLACKBOXES SYNTH_EXTRA_LIBERTY ENGINE_VIEW_HASH

# floorplan
ENGINE_COLUMNS := 4
CHANNEL_LIMIT := 12
SPINE_HEIGHT := 50
ROW_HALO := 1.08
TAP_DISTANCE := 25
TAP_CELL := TAPCELL_ASAP7_75t_R
KEEPOUT_NAME := monitor_keepout
KEEPOUT_WIDTH := 25
KEEPOUT_HEIGHT := 35
KEEPOUT_CHANNEL := 0
KEEPOUT_PAST_CHANNEL := 2
KEEPOUT_LAYERS := M1 M2 M3 M4
VARIABLES.floorplan := $(VIEW_VARIABLES) ENGINE_COLUMNS CHANNEL_LIMIT SPINE_HEIGHT \
  ROW_HALO TAP_DISTANCE TAP_CELL KEEPOUT_NAME KEEPOUT_WIDTH KEEPOUT_HEIGHT KEEPOUT_CHANNEL \
  KEEPOUT_PAST_CHANNEL KEEPOUT_LAYERS
VARIABLES.scan_swap := $(VIEW_VARIABLES)

# power grid, straps as width, spacing, pitch and offset
RAIL_WIDTH := 0.018
M5_STRAP := 0.12 0.072 5.4 0.3
M6_STRAP := 0.288 0.096 5.4 0.513
M7_STRAP := 0.544 4.856 10.8 2.0
M8_STRAP := 1.6 3.4 10.0 5.0
M9_STRAP_WIDTH := 1.6
M6_M7_CUT_PITCH := 0.34 0.08
M8_M9_CUT_PITCH := 0.114
BUMP_PITCH := 40
BUMP_PAD := 16
VARIABLES.power_grid := $(VIEW_VARIABLES) RAIL_WIDTH M5_STRAP M6_STRAP M7_STRAP M8_STRAP \
  M9_STRAP_WIDTH M6_M7_CUT_PITCH M8_M9_CUT_PITCH BUMP_PITCH BUMP_PAD

# pins and global placement
EDGE_PIN_LAYERS := M4 M6
NORTH_PIN_LAYERS := M5 M7
NORTH_CENTRE_PINS := rst_n clk hclk hresetn
PIN_EDGE_MARGIN := 1
PLACE_DENSITY := 0.55
CELL_PAD := 1
VARIABLES.global_place := $(VIEW_VARIABLES) ENGINE_COLUMNS EDGE_PIN_LAYERS NORTH_PIN_LAYERS \
  NORTH_CENTRE_PINS PIN_EDGE_MARGIN PLACE_DENSITY CELL_PAD
# pins: release 1.1's, from the table written by scripts/pin_table.py, so that
# the chip's wires to the block stay as released. Placed afresh on the mended
# RTL, 958 pin places and shapes of the top differed from release 1.1's.
PIN_TABLE := $(CURDIR)/flow/cluster/pins_release_1.1.tsv
VARIABLES.global_place += PIN_TABLE
PIN_TABLE_HASH := $(firstword $(shell sha256sum $(PIN_TABLE)))
VARIABLES.global_place += PIN_TABLE_HASH

# spare cells
# the kit has no 2:1 mux, so AO22 with a spare inverter on the select serves
SPARE_GROUP := SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NAND4xp75_ASAP7_75t_R 1 \
  NOR2x1_ASAP7_75t_R 2 NOR4xp75_ASAP7_75t_R 1 INVx2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 \
  XOR2x1_ASAP7_75t_R 1
SPARE_TIE := TIELOx1_ASAP7_75t_R
SPARE_SHARE := 0.02
# the cells grew by 1.50 from the spares to the routed top in cluster-07, and by 1.31 in cluster-09
SPARE_AREA_GROWTH := 1.55
SPARE_REACH := 25
# A flop moved 6.8 um from the spares stage to the routed top laid out from
# the mended RTL, to 25.3 um from its group (port-eco-01), past a margin of 3.
SPARE_MARGIN := 8
SPARE_BESIDE := u_registers.limit_seen u_registers.vectors_inside
# the sticky flag's set, clear and hold take three NOR4 beside the status bits
SPARE_STATUS_GROUP := SDFHx1_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NAND4xp75_ASAP7_75t_R 1 \
  NOR2x1_ASAP7_75t_R 2 NOR4xp75_ASAP7_75t_R 4 INVx2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 2 \
  XOR2x1_ASAP7_75t_R 1
SPARE_READ_BESIDE := u_registers.read_data
SPARE_READ_GROUP := NAND2x1_ASAP7_75t_R 2 INVx2_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1
VARIABLES.spares := $(VIEW_VARIABLES) SPARE_GROUP SPARE_STATUS_GROUP SPARE_READ_BESIDE SPARE_READ_GROUP \
  SPARE_TIE SPARE_SHARE SPARE_AREA_GROWTH SPARE_REACH SPARE_MARGIN SPARE_BESIDE

# scan chains: one for each engine chain and row on clk, and one on hclk
ENGINE_CHAINS := 8
SCAN_TAIL_WIDTH := 30
# Each chain starts on its own flop nearest its pin. From heads further in,
# scan_in[2] and scan_in[6] missed setup in mission mode at SS by 34.0 and
# 32.9 ps on the routed top, with no hold buffer to take off them, once the
# engines were back on release 1.1's outline (port-eco-01).
SCAN_HEAD_FLOPS := 1
VARIABLES.scan_stitch := $(VIEW_VARIABLES) ENGINE_CHAINS SCAN_TAIL_WIDTH SCAN_HEAD_FLOPS

# placement and timing repair
SLEW_MARGIN := 10
CAP_MARGIN := 10
SETUP_MARGIN := 0
PORT_BUFFER := BUFx3_ASAP7_75t_R
VARIABLES.place := $(VIEW_VARIABLES) SLEW_MARGIN CAP_MARGIN SETUP_MARGIN PORT_BUFFER

# clock tree: own trunk and spine distribution, leaves by the tree builder
# The delay buffer is the unit by which the groups of the tree are set apart,
# and its delay at the slow corner the first guess of that unit.
TRUNK_BUFFER := BUFx16f_ASAP7_75t_R
TRUNK_STEP := 60
TRUNK_PIN_OFFSET := 4
HALF_NODE_INSET := 3
ENGINE_CLOCK_BUFFER := BUFx12_ASAP7_75t_R
TAP_BUFFER := BUFx12_ASAP7_75t_R
CLOCK_DELAY_BUFFER := BUFx4_ASAP7_75t_R
CLOCK_DELAY_STEP := 30
CLOCK_DELAY_ROUNDS := 12
CLOCK_TRIM := 3
CLOCK_TRIM_BUFFERS := BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
CTS_ROOT_BUFFER := BUFx12_ASAP7_75t_R
CTS_BUFFERS := BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
CTS_MAX_SKEW := 20
CTS_MAX_SLEW := 60
CTS_CLUSTER_SIZE := 24
CTS_CLUSTER_DIAMETER := 20
# hold repair as in the engine, to the endpoints that miss
HOLD_MARGIN := -0.01
HOLD_BUFFER_PERCENT := 60
# clock gates with a shallow branch of their own
SHALLOW_GATES :=
SHALLOW_DRIVER := BUFx12_ASAP7_75t_R
SHALLOW_LEAF_BUFFER := BUFx6f_ASAP7_75t_R
SHALLOW_LEAF_SIZE := 24
SHALLOW_GATE_FLAVOUR :=
VARIABLES.cts := $(VIEW_VARIABLES) ENGINE_COLUMNS TRUNK_BUFFER TRUNK_STEP TRUNK_PIN_OFFSET HALF_NODE_INSET \
  ENGINE_CLOCK_BUFFER TAP_BUFFER CLOCK_DELAY_BUFFER CLOCK_DELAY_STEP CLOCK_DELAY_ROUNDS CLOCK_TRIM \
  CLOCK_TRIM_BUFFERS CTS_ROOT_BUFFER \
  CTS_BUFFERS CTS_MAX_SKEW CTS_MAX_SLEW CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER SLEW_MARGIN CAP_MARGIN \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT PORT_BUFFER SHALLOW_GATES SHALLOW_DRIVER SHALLOW_LEAF_BUFFER \
  SHALLOW_LEAF_SIZE SHALLOW_GATE_FLAVOUR

# routing: signals on M2 to M7, judged at global route before the detailed route
ROUTE_LAYER_ADJUSTMENT := M2 0.3 M3 0.25 M4 0.2 M5 0.2 M6 0.2 M7 0.2
ROUTE_ITERATIONS := 64
ENGINE_HOP_FLAVOUR :=
ROUTE_HOLD_OPTIONS :=
VARIABLES.route := $(VIEW_VARIABLES) ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS SLEW_MARGIN CAP_MARGIN \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFER_PERCENT ENGINE_HOP_FLAVOUR ROUTE_HOLD_OPTIONS

# port paths on the routed wires, timed by the functional mode's constraints:
# scan_in[5] missed setup at SS by 42.9 ps at sign-off behind four hold buffers,
# with 88.8 ps of hold at FF (port-eco-01). Sign-off read that path 19.5 ps
# below the flow, hence the target.
PORT_ECO_SDC := $(CURDIR)/constraints/sequencer_cluster/func.sdc
PORT_ECO_SETUP_TARGET := 40
PORT_ECO_HOLD_MARGIN := 20
# Input paths under 12 ps of hold at FF get a delay cell: at the grade, sign-off
# read ahb_hwdata[8] at -7.7 ps where this stage read -2.2 ps (port-eco-01).
PORT_ECO_HOLD_FLOOR := 12
PORT_ECO_HOLD_CELL := HB1xp67_ASAP7_75t_R
PORT_ECO_HOLD_CELL_DELAY := 50
VARIABLES.port_eco := $(VIEW_VARIABLES) ROUTE_LAYER_ADJUSTMENT ROUTE_ITERATIONS PORT_ECO_SDC PORT_ECO_SETUP_TARGET \
  PORT_ECO_HOLD_MARGIN PORT_ECO_HOLD_FLOOR PORT_ECO_HOLD_CELL PORT_ECO_HOLD_CELL_DELAY

# fill and final reports, fillers of each threshold flavour for its implant
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
TIMING_CORNERS := slow typical fast
# The drop estimate takes each engine at its own flow's estimate at TT until
# the workload gives power, and the top's cells at a flat activity.
DROP_CORNER := typical
DROP_SUPPLY := 0.7
DROP_ACTIVITY := 0.1
ENGINE_POWER_MW := 37.1
BUMP_TABLE := $(BUILD_DIR)/reports/bumps.tsv
VARIABLES.final := $(VIEW_VARIABLES) FILL_CELLS TIMING_CORNERS DROP_CORNER DROP_SUPPLY DROP_ACTIVITY \
  ENGINE_POWER_MW BUMP_TABLE

# layout stream: the kit's cells, then the engines' own layout in the eight places
PLATFORM := $(FLOW_HOME)/platforms/asap7
ENGINE_GDS := $(CURDIR)/build/$(ENGINE_LEVEL)/final.gds
STREAM_TECHNOLOGY := $(PLATFORM)/KLayout/asap7.lyt
STREAM_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ENGINE_VIEWS)/$(ENGINE_MASTER).lef
STREAM_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM_EMPTY := $(ENGINE_MASTER)
STREAM = $(PYTHON_EXE) $(CURDIR)/flow/cluster/stream.py --stream $(CURDIR)/flow/common/stream.py \
  --blocks $(ENGINE_MASTER)=$(ENGINE_GDS) --technology $(STREAM_TECHNOLOGY) --lef $(STREAM_LEFS) \
  --gds $(STREAM_GDS) --empty $(STREAM_EMPTY)

# reports and checks
REPORT_PATHS := 20
VARIABLES.report := $(VIEW_VARIABLES) KEEPOUT_NAME SPARE_REACH REPORT_PATHS
VARIABLES.checks := $(VIEW_VARIABLES) KEEPOUT_NAME KEEPOUT_LAYERS ENGINE_COLUMNS CHANNEL_LIMIT

# equivalence of the stitched netlist
SCAN_OUTPUTS := scan_out
