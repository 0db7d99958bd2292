# settings of the lane's flow, by stage; flow.mk exports them to the scripts

# floorplan
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1.2
export CORE_MARGIN = 1.08
export MACRO_HALO = 2.0
export MACRO_CHANNEL = 10.0
export PLACE_SITE = asap7sc7p5t
export IO_PIN_LAYER = M5
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L
export TAP_DISTANCE = 25

# power grid
export PDN_PIN_LAYER = M6

# placement
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export PLACE_DENSITY = 0.62
export SCAN_CHAINS = 8
export SCAN_ENABLE_FANOUT = 24
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_L

# spare cells for metal-only ECOs
export SPARE_PITCH_X = 20
export SPARE_PITCH_Y = 15
export SPARE_CLEARANCE = $(MACRO_HALO)
export SPARE_CELL_SUFFIX = _ASAP7_75t_L
export SPARE_MIX = AND2x2 2 OR2x2 1 NAND2x1 1 NOR2x1 1 INVx2 2 BUFx4f 2 AOI21x1 1 OAI21x1 1 AO22x1 1
export SPARE_TIED_HIGH = NAND2x1 NOR2x1 INVx2 AOI21x1 OAI21x1
export SPARE_TIE_LOW = TIELOx1
export SPARE_TIE_HIGH = TIEHIx1
export SPARE_SUPPLY = VDDL
export SPARE_DISTANCE = 45

# clock tree
export CTS_BUFFER = BUFx12f_ASAP7_75t_L
export CTS_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export CLOCK_SINK_REACH = 20
export CLOCK_SINK_BUFFER = BUFx4_ASAP7_75t_L
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN = 16
export SRAM_CLOCK_ADVANCE = 0

# routing
export ROUTE_ITERATIONS = 64

# final layout
export FILL_CELLS = FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
