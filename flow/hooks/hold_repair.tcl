# Hold repair with delay cells

# The delay cells are barred from placement and from setup and slew repair,
# which took them as small buffers. Hold repair alone may use them, and it
# mends only the ends that miss the margin: left to its default, the repair
# also pads ends that already meet the margin, and those ends came out with
# 20 to 90 ps of hold slack at sign-off.
proc repair_hold {} {
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only -verbose
  set_dont_use $delay_cells
}
