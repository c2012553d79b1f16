# mpa_slice constraints for the layout flow

# The flow times both modes in one pass: the functional constraints with the
# scan enable left free, so that repair also sees the scan enable's tree and
# holds the shift paths. The flow reads a copy of this file, so the
# functional constraints are found by the design's folder.
source $::env(DESIGN_DIR)/func.sdc
unset_case_analysis [get_ports scan_en]
