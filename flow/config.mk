# frc_interp flow settings

export DESIGN_NAME = frc_interp
export DESIGN_NICKNAME = frc_interp
export PLATFORM = ihp-sg13g2

# Kit files
export FRC_PLATFORM_DIR = $(FLOW_HOME)/platforms/$(PLATFORM)
export FRC_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export FRC_SRAM = RM_IHPSG13_1P_256x64_c2_bm_bist
export ADDITIONAL_LEFS = $(FRC_SRAM_DIR)/lef/$(FRC_SRAM).lef
export ADDITIONAL_SLOW_LIBS = $(FRC_SRAM_DIR)/lib/$(FRC_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(FRC_SRAM_DIR)/lib/$(FRC_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(FRC_SRAM_DIR)/lib/$(FRC_SRAM)_typ_1p20V_25C.lib
export CORNERS = slow fast
export FRC_SLOW_LIBS = $(FRC_PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FRC_FAST_LIBS = $(FRC_PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Sources
FRC_RTL_DIR ?= rtl
export FRC_RTL_DIR
export VERILOG_FILES = $(filter-out $(FRC_RTL_DIR)/clock_gate.v,$(sort $(wildcard $(FRC_RTL_DIR)/*.v))) flow/clock_gate_cell.v
# The flow reads its own constraints, which leave the scan controls free.
# Sign-off reads the two mode files.
export SDC_FILE = constraints/frc_interp_flow.sdc
export FRC_FUNC_SDC = constraints/frc_interp_func.sdc
export FRC_SHIFT_SDC = constraints/frc_interp_shift.sdc

# Synthesis
# Map against the slow corner, where setup is judged.
export LIB_FILES = $(FRC_SLOW_LIBS)
export SYNTH_SCRIPT = flow/synth.tcl
export ABC_CLOCK_PERIOD_IN_PS = 7518
# The area script maps for delay on this kit, and ABC's buffers are
# removed at the floorplan because repair sizes the nets from placement.
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
# Yosys otherwise takes its thread count from the machine's cores.
export YOSYS_MAX_THREADS = 1

# Floorplan
# The notched core area is chosen so that the scan-replaced cell area plus
# the macros fill 52% of it. Re-derive it with 'make flow-outline'.
export FRC_CORE_AREA = 2728428
export FRC_ASPECT = 1.6
export FRC_NOTCH_WIDTH = 0.35
export FRC_NOTCH_HEIGHT = 0.40
export FRC_UTILIZATION = 0.52
export FRC_PIN_CHANNEL = 60
export FRC_DISPARITY_CHANNEL = 230
# The candidate channel took 40 um of the stack's slack, because its east
# mouth still overflowed at 120 um with the engines' slot registers.
export FRC_CANDIDATE_CHANNEL = 160
export FRC_MOTION_CHANNEL = 230
export FRC_EAST_MARGIN_SOUTH = 60
export FRC_REQUEST_STRIP = 35
export FRC_REQUEST_PIN_PITCH = 6
export FRC_MACRO_HALO = 4
# Two rows between back-to-back macros, all inside the halos, so the gap
# holds no cells. The kit asks 1.8 um of n-well spacing across it.
export FRC_MACRO_GAP = 7.56
export FRC_PIN_LAYER_H = Metal3
export FRC_PIN_LAYER_V = Metal2
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
# Each tied pin first gets its own tie cell, placed beside it; the repair
# stage then shares ties between neighbours.
export TIE_SEPARATION = 0

# Scan
export FRC_CORE_CHAINS = 7
export FRC_REG_CHAINS = 1
# Band height of the scan path in um
export FRC_SCAN_BAND = 30
# Largest departure of a chain from the mean length
export FRC_SCAN_SPREAD = 0.08

# Power grid
export FRC_RAIL_WIDTH = 0.44
export FRC_STRAP_PITCH = 75.6
export FRC_TOP_STRAP_WIDTH = 2.2
export FRC_METAL5_STRAP_WIDTH = 2.0
export FRC_MACRO_STRAP_PITCH = 16.0

# Placement
# A density of 0.60 leaves 40% of every bin free, room for the late change
# beside the cross-check. Routability-driven placement spreads the channel
# mouths, where the engines' reads meet the middle. Timing-driven placement
# is off, see the runs record (P9 and T1).
export PLACE_DENSITY = 0.60
export FRC_FENCE_REACH = 260
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Repair
# A tie serves the loads within 30 um (eight rows) of the centre where it
# is placed. The flops without a reset lie about 24 um from their seventh
# nearest neighbour, so most ties take the full eight loads, and a wider
# reach saves few cells (1,037 ties at 40 um against 1,116) for longer tie
# nets. The rows along the SRAM edges are nearly full, so legalisation
# moves the ties of the macro pins up to 39 um further.
export FRC_TIE_REACH = 30
# A clock gate is cloned until each copy clocks at most 24 registers
# within 120 um, and no fewer than eight, which its own leaf buffers then
# serve. Copies of one leaf cluster each (eight registers within 60 um)
# gave 944 copies whose clock pins toggle on every cycle; these give 403,
# 1.4 mW less at the specification's workload (run T8).
export FRC_CLOCK_GATE_SPAN = 120
export FRC_CLOCK_GATE_MIN_REGISTERS = 8
export FRC_CLOCK_GATE_MAX_REGISTERS = 24
# Nets between channels run round the macros, so long wires are buffered
# from placement on. The SRAM input pins allow 0.6 ns of slew at the slow
# corner, the tightest limit in the design, and 0.1 ns is left for the wire
# that routing adds.
export FRC_MAX_WIRE_LENGTH = 500
export FRC_PLACE_MAX_SLEW = 0.5

# Timing repair and reports
export FRC_SETUP_MARGIN = 0.3
export FRC_SLACK_TARGET = -0.38

# Clock tree
# The Liberty fanout limit of 8 binds clock nets too, so leaves take eight
# sinks at most, and a tree net that the builder leaves with more is split
# between copies of its buffer. A tree load whose net would run more than
# the detour limit round a macro column moves to a net within reach in its
# own band. The tree's levels are sg13g2_buf_16 up to 600 um apart, so that short
# levels need no buffer, and its register leaves sg13g2_buf_4, which drive
# eight registers within 60 um to the slew limit and toggle on every cycle
# (3.1 mW less than sg13g2_buf_8, run T8). Gates go in clusters
# of up to eight. Branches longer than the wire limit, which lies above the
# 820 um from the root to the top buffer, are buffered after the tree is
# built. The tree nets are estimated with the wire values fitted in the
# clock tree record (ohm and fF a micron, nominal) and their upper levels
# are routed first on Metal4 and Metal5, since the router put most of the
# tree on Metal2 and Metal3 otherwise. The nets within the given number of
# levels of the port get this multiple of the layers' spacing. The rule is
# off, since the router restarted its overflow rounds for each net that it
# dropped the rule from, even with 20 nets.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_GATE_CLUSTER_SIZE = 8
export CTS_GATE_CLUSTER_DIAMETER = 150
export CTS_BUF_DISTANCE = 600
export CTS_BUF_LIST = sg13g2_buf_16
export CTS_ROOT_BUF = sg13g2_buf_16
export FRC_CLOCK_SINK_BUFFER = sg13g2_buf_4
export FRC_CLOCK_BAND_DETOUR = 150
export FRC_CLOCK_DELAY_STEP = 0.11
export FRC_CLOCK_BAND_REACH = 400
export FRC_CLOCK_ROOT_BUFFER = sg13g2_buf_16
export FRC_CLOCK_GATE_CELL = sg13g2_slgcp_1
# Largest load in fF that each cell drives to 120 ps at the slow corner from
# a 0.1 ns input, which leaves 30 ps of the limit for the routed wire. A gate
# copy above its own limit drives its registers through leaf buffers, each
# the first whose limit covers its load, over clusters of the leaf span.
export FRC_CLOCK_GATE_LEAF_LOADS = sg13g2_slgcp_1 16 sg13g2_buf_2 33 sg13g2_buf_4 62 sg13g2_buf_8 130
export FRC_CLOCK_GATE_LEAF_SPAN = 60
export FRC_CLOCK_GATE_DRIVER_LEAVES = 9
export FRC_CLOCK_MAX_WIRE = 1000
export FRC_CLOCK_LEAF_SPAN = 200
export FRC_CLOCK_LEAF_BUFFER = sg13g2_buf_4
export FRC_CLOCK_LAYERS = Metal4-Metal5
export FRC_CLOCK_WIRE_RC = 0.83 0.18
export FRC_CLOCK_NDR_SPACING = 2
export FRC_CLOCK_NDR_LEVELS = 0
export FRC_CLOCK_MAX_FANOUT = 8
# Once the tree is built, each leaf (a gate copy, or a buffer that drives
# registers alone) whose registers' mean arrival lies more than the
# tolerance from the register mean moves to a tree net within reach that
# brings it nearer by the gain; a late gate that finds none gets the cells
# below it one size up, and a leaf early by the delay threshold in the last
# round a delay buffer in front (flow/clock_gate_balance.tcl). The buffers
# that drive gates take at least the gate tree's leaf cell, since the
# builder's sink buffer is sized for the register clusters (run T14).
export FRC_CLOCK_GATE_BALANCE_TOLERANCE = 0.05
export FRC_CLOCK_GATE_BALANCE_GAIN = 0.03
export FRC_CLOCK_GATE_BALANCE_REACH = 200
export FRC_CLOCK_GATE_BALANCE_ROUNDS = 3
export FRC_CLOCK_GATE_BALANCE_DELAY = 0.08
export FRC_CLOCK_GATE_DELAY_CELL = sg13g2_buf_1
export FRC_CLOCK_GATE_TREE_LEAF = sg13g2_buf_8
# The global route stage repeats the moves on its own parasitics.
export FRC_CLOCK_ROUTE_BALANCE_ROUNDS = 2
# The SRAM clock pins are left off the register tree and fed from a tree net
# that reaches them this much ahead of the earliest register that drives the
# macro's inputs, or of the register mean if that is earlier, at the slow
# corner.
# The macros' write data hold is about 1.0 ns at the slow corner against
# 0.31 to 0.35 ns of clock-to-output, so with the 0.05 ns uncertainty a pin
# must lead the registers that drive its data by about 0.7 ns, or every data
# bit takes a hold buffer. The fast corner (0.38 against 0.13 ns) asks for
# 0.30 ns, and its lead is 0.34 to 0.51 times the slow one (run C13).
export FRC_SRAM_CLOCK_PIN = A_CLK
export FRC_SRAM_CLOCK_LEAD = 0.75
export FRC_SRAM_CLOCK_BUFFER = sg13g2_buf_8
export HOLD_SLACK_MARGIN = 0.03

# Global route
# With 0.65 on Metal2 and 0.5 on Metal3 the router still overflowed after
# 30 rounds; these routed clean in under three minutes.
export FRC_LAYER_ADJUSTMENTS = Metal2 0.45 Metal3 0.3 Metal4 0.1 Metal5 0.1
export FRC_CONGESTION_ITERATIONS = 30
# Setup is repaired to a margin at global route that covers the growth to
# extraction of the long enable nets to the clock gate copies (0.16 ns).
export FRC_ROUTE_SETUP_MARGIN = 0.15
export FRC_ANTENNA_CELL = sg13g2_antennanp
export FRC_ANTENNA_ITERATIONS = 5
# Diodes go in at global route for nets within 20% of the ratio limit, since
# a detailed route runs longer than its estimate and each later antenna round
# costs a router pass.
export FRC_ANTENNA_MARGIN = 20

# Detailed route
# Plain fill only, since the decap cells break M1.b.
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export FRC_ANTENNA_ROUTE_ROUNDS = 3

# Repair on the routed database
# Each round costs an extraction and a partial detailed route, so the rounds
# stop once one gains less than 10 ps on the worst setup and hold misses.
export FRC_ROUTED_ROUNDS = 3
export FRC_ROUTED_GAIN = 0.01
# The rounds go on until setup has this margin. The late change's routing
# took 0.1 ns from the base's clock-gate enable paths in run K11c2, where
# the base had kept +0.001 ns.
export FRC_ROUTED_SETUP_TARGET = 0.05
# Port registers more than this far from the clock mean at the slow corner
# are moved to a leaf of the ungated tree in reach whose arrival is nearer
# the mean, when that gains enough. The sign-off limit is 0.5 ns.
export FRC_PORT_LEAF_PORTS = fill_* tvec_* fvec_* ref_* pix_* scan_in* scan_out*
export FRC_PORT_LEAF_PATTERN = clkbuf_leaf_*_clk_core_regs
export FRC_PORT_LEAF_LIMIT = 0.45
export FRC_PORT_LEAF_OFFSET = 0.35
export FRC_PORT_LEAF_REACH = 150
export FRC_PORT_LEAF_GAIN = 0.1
# Register clock pins slower than this at the slow corner get a buffer of
# their own. The sign-off limit is 150 ps at the typical corner, which the
# slow corner reads about 1.25 times slower.
export FRC_CLOCK_PIN_SLEW = 0.17

# Final views
# The rules hold one nominal model, and each corner's SPEF scales its
# capacitance.
export RCX_RULES = $(FRC_PLATFORM_DIR)/rcx_patterns.rules
export FRC_RC_SCALE = slow 1.12 fast 0.88
# The SRAM layout's empty bit-cell placeholders
export FRC_GDS_ALLOW_EMPTY = RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# Sign-off
# The chip feeds the block where its TopMetal2 straps, this far apart for
# each net, cross the block's TopMetal1 pins.
export FRC_CHIP_STRAP_PITCH = 150
