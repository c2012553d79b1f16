# Layout picture

# read the layout
foreach lef $::env(LAYOUT_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
puts "Drawing [file tail $::env(LAYOUT_DEF)] to $::env(LAYOUT_IMAGE)"

# Draw cells, macros and pins; leave the grid and fill out.
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(LAYOUT_IMAGE)
