# mpa_top layout settings

export PLATFORM = asap7
export DESIGN_NAME = mpa_top
export DESIGN_NICKNAME = mpa_top
export DESIGN_DIR = $(PROJECT_DIR)/flow/mpa_top

# netlist and constraints, named by the project's make include
export SYNTH_NETLIST_FILES = $(TOP_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/layout.sdc
export LEVEL_SDC = $(DESIGN_DIR)/layout.sdc

# libraries: three thresholds, the slice's abstract from the make include
# and the PLL's views
PLL_VIEWS ?= $(PROJECT_DIR)/views
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(SLICE_LEF) $(PLL_VIEWS)/core_pll.lef
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_SLOW_LIB) $(PLL_VIEWS)/core_pll_ss.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_FAST_LIB) $(PLL_VIEWS)/core_pll_ff.lib

# DFFHQx4 has no scan twin. The platform sets this list, so it is overridden.
# Scan flops are free here, so that repair can size them once swapped in.
# The delay cells HB*xp67 are barred like the platform's other *xp* cells,
# and hold repair frees them for itself (flow/hooks/hold_repair.tcl).
SMALL_CELLS = A2O AOI O2A OAI INV HA MAJI NAND NOR XNOR XOR
export HOLD_DELAY_CELLS = HB*xp67_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach cell,$(SMALL_CELLS),$(cell)*xp*_ASAP7*) $(HOLD_DELAY_CELLS) ICG* DFFHQx4_ASAP7*

# Outline from the slice's: the south row holds four 220.86 um slices, two
# 10 um channels and the 46 um PLL gap, and two 123.66 um rows leave a 65 um spine.
export DIE_AREA = 0 0 951.696 314.82
export CORE_AREA = 1.08 1.08 950.616 313.74

# The reset and lock gates that the RTL instantiates are kept from the start:
# three synchronisers, four column stages, the core request and the lock gate.
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/kept_cells.tcl
export KEPT_RESET_CELLS = 9

# pins, partitions and PLL, grid
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/pll_straps.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# signals on M2 to M7; M8 and M9 carry the supply mesh
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Scan: flops are swapped for scan flops after the floorplan and stitched
# into the top's own four chains by their places after the first global
# placement. The core clock's registers fill the four chains; those of the
# fabric and reference clocks join chain 3 between lockup latches.
# Synchronisers' first stages are found by their register names.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/scan_stitch_clocks.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 4
export SCAN_SHARED_CHAIN = 3
export SCAN_BAND_UM = 1.5
export SCAN_MUX_CELL = AO22x1_ASAP7_75t_R
export SCAN_INVERTER_CELL = INVx2_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_LOCKUP_CELL = DLLx1_ASAP7_75t_R
export SCAN_FIRST_STAGES = *.sync_stage1* *.release_stage1*
export SCAN_CHAIN_LIST = $(RESULTS_DIR)/scan_chains.txt

# Once the clock tree stands, each clock's stretch of a chain is reordered
# so that neighbours share a clock leaf where they can.
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/hooks/scan_reorder_clocks.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spares: a group at each point of a 40 x 40 um grid, about 1% of the placed cells.
# Each group holds two ties and these cells, each with the tie of its inputs.
# They are laid before detailed placement and are out of the netlist's function.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH_UM = 40 40
export SPARE_VT = R
export SPARE_TIE_LOW = TIELOx1
export SPARE_TIE_HIGH = TIEHIx1
export SPARE_GROUP = NAND2x1:low NOR2x1:high AND2x2:low OR2x2:high AOI22x1:low OAI22x1:high \
  INVx2:low INVx2:high BUFx2:low BUFx2:high AO22x1:low SDFHx1:low
export SPARE_LIST = $(RESULTS_DIR)/spare_cells.txt

# Hold margin for flat timing across the hierarchy. Hold repair works on
# estimated wires. With 6 ps and the SLVT trunk, a scan hop between two
# station registers came out with 4.63 ps of hold at FF at sign-off (run
# K2); with 7 ps the worst was 5.58 ps, on fewer placed cells (run K3). On
# the slice with its clock gates moved, 7 ps left the out_ready input 3.5
# ps of hold in flat timing at FF (run GC2), so repair keeps 10.
export HOLD_SLACK_MARGIN = 10

# Setup repair aims 20 ps past the period, as in the slice. At 0 the event
# port's register behind its scan multiplexer, where hold repair had put
# delay cells, missed setup by 8.5 ps at sign-off; at 20 it met by 27 ps.
export SETUP_SLACK_MARGIN = 20

# Clock tree: the trunk from the PLL to the four column taps is placed by
# hand, the tree builder builds the stations' trees below the taps, and each
# column's stations are then delayed to the slices' insertion. Wires are
# estimated on M5. The constraints are read again once the tree is built,
# then timing is repaired. The root and trunk buffers, which every register
# of both levels shares, are SLVT: in run K2 that took the insertion at SS
# from 588.7 to 544.9 ps and left each column's delay buffers as they were.
# The slices' and stations' buffers below the taps stay LVT: made SLVT too
# (run K1), they moved the columns' balance and cost 1,432 cells.
export PLL_HALO_UM = 8.0
export CLOCK_WIRE_LAYER = M5
export CLOCK_ROOT_CELL = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export CLOCK_SLICE_CELL = BUFx12f_ASAP7_75t_L
export CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export CLOCK_SLICE_INSERTION_PS = 230
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets
export PRE_CTS_TCL = $(DESIGN_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_repair.tcl
# clock wires whose far pins exceed this at SS get a repeater halfway
export CLOCK_REPEAT_SLEW_PS = 50

# Routing: signals on M2 to M7, clock nets from M4, the mesh on M8 and M9.
# The kit has no density rules, so filler cells are the only fill. The
# stage's own repair is replaced by the hook's, which repairs hold only where
# it misses. Ports whose buffers the repair removed get them back before
# detailed routing.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# GDS: the slices' own GDS is merged in. The PLL is a black box with no GDS:
# it stays an empty cell of its own name at its place, and so do the SRAMs
# inside the slices, whose kit views have no layout.
SLICE_GDS ?=
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = $(if $(SLICE_GDS),core_pll|fakeram.*,core_pll|fakeram.*|mpa_slice)

# final report: resistance of the mesh layers
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl
