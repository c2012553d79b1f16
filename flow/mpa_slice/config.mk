# mpa_slice layout settings

export PLATFORM = asap7
export DESIGN_NAME = mpa_slice
export DESIGN_NICKNAME = mpa_slice
export DESIGN_DIR = $(PROJECT_DIR)/flow/mpa_slice

# netlist and constraints, named by the project's make include
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/layout.sdc
export LEVEL_SDC = $(DESIGN_DIR)/layout.sdc

# libraries: three thresholds, SRAM views in both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_NAMES = fakeram7_64x256 fakeram_256x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# typical corner, for the slice's typical timing view only
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list, so it is overridden.
# Scan flops are free here, so that repair can size them once swapped in.
# The delay cells HB*xp67 are barred like the platform's other *xp* cells,
# and hold repair frees them for itself (flow/hooks/hold_repair.tcl).
SMALL_CELLS = A2O AOI O2A OAI INV HA MAJI NAND NOR XNOR XOR
export HOLD_DELAY_CELLS = HB*xp67_ASAP7*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(foreach cell,$(SMALL_CELLS),$(cell)*xp*_ASAP7*) $(HOLD_DELAY_CELLS) ICG* DFFHQx4_ASAP7*

# Outline from the first synthesis: 8,265 um2 of cells and 6,623 um2 of SRAMs
# fill 56% of a 218.7 x 121.5 um core (4,050 sites by 450 rows, 1.8:1).
export DIE_AREA = 0 0 220.86 123.66
export CORE_AREA = 1.08 1.08 219.78 122.58

# pins, SRAMs and grid
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# routing layers M2 to M6, clocks from M4
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Scan: flops are swapped for scan flops after the floorplan and stitched
# into eight chains by their places after the first global placement.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/hooks/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/scan_stitch.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out
export SCAN_CHAINS = 8
export SCAN_BAND_UM = 1.5
export SCAN_MUX_CELL = AO22x1_ASAP7_75t_R
export SCAN_INVERTER_CELL = INVx2_ASAP7_75t_R
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_R
export SCAN_CHAIN_LIST = $(RESULTS_DIR)/scan_chains.txt

# Once the clock tree stands, the chains are reordered so that neighbours
# share a clock leaf where they can.
export SCAN_REORDER_TCL = $(PROJECT_DIR)/flow/hooks/scan_reorder.tcl

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Spares: a group at each point of a 24 x 22 um grid, about 1% of the placed cells.
# Each group holds two ties and these cells, each with the tie of its inputs.
# They are laid before detailed placement and are out of the netlist's function.
export PRE_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/hooks/spare_cells.tcl
export SPARE_PREFIX = spare_
export SPARE_PITCH_UM = 24 22
export SPARE_VT = R
export SPARE_TIE_LOW = TIELOx1
export SPARE_TIE_HIGH = TIEHIx1
export SPARE_GROUP = NAND2x1:low NOR2x1:high AND2x2:low OR2x2:high AOI22x1:low OAI22x1:high \
  INVx2:low INVx2:high BUFx2:low BUFx2:high AO22x1:low SDFHx1:low
export SPARE_LIST = $(RESULTS_DIR)/spare_cells.txt

# Repair leaves 13 ps of hold. The flow's final report read 5 to 6 ps less
# on the routed slice (run GC2: +4.0 ps with 10 ps here, +8.0 ps with 13),
# and the hand-off asks for 5 ps. The clock-tree hook adds 15 ps more at the
# SRAMs.
export HOLD_SLACK_MARGIN = 13
# Setup repair aims 20 ps past the period, a reserve for flat timing across
# the hierarchy; at global route it also came out with fewer cells than at 0.
export SETUP_SLACK_MARGIN = 20

# Clock tree: wires estimated on M5, SRAM clock pins held off the tree and
# hung on the register tree after it; the constraints are then read again
# and timing repaired.
export CLOCK_WIRE_LAYER = M5
export SRAM_CLOCK_GATE_CELL = ICGx5_ASAP7_75t_R
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_prepare.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_repair.tcl

# On global routes the hook replaces the stage's own repair, so that hold is
# repaired only where it misses, then repairs slew once more.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/global_route.tcl

# a threshold-swap setup ECO on the routed layout, in the final stage
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/final_report.tcl

# Clock pins whose transition the placement's wires put over 50 ps at the
# slow corner get a repeater; the routed tree then stays under the
# specification's 60 ps at the typical corner.
export CLOCK_REPEAT_SLEW_PS = 50
