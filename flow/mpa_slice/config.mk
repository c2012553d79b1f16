# mpa_slice layout settings

export PLATFORM = asap7
export DESIGN_NAME = mpa_slice
export DESIGN_NICKNAME = mpa_slice
export DESIGN_DIR = $(PROJECT_DIR)/flow/mpa_slice

# netlist and constraints, named by the project's make include
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)
export SDC_FILE = $(DESIGN_DIR)/func.sdc
export LEVEL_SDC = $(DESIGN_DIR)/func.sdc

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
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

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

# placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Repair leaves 6 ps of hold for flat timing across the hierarchy; the
# clock-tree hook adds 15 ps more at the SRAMs.
export HOLD_SLACK_MARGIN = 6
export SETUP_SLACK_MARGIN = 0

# clock tree: the constraints are read again once it is built, then repaired
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/hooks/cts_repair.tcl
