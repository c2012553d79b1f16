# Clock gate arcs freed of their enable condition

# Copy a Liberty file, leaving out the enable condition of each clock gate's
# falling arc from CLK to GCLK. Held at 1, SE makes the timer drop the
# clock gate's rising arc as well, so no register behind the gate would see
# the rising edge of its clock in shift mode.
/^[ \t]*cell[ \t]*\(/ {
  clock_gate = ($0 ~ /ICG/)
}

# skip the condition that follows a falling arc's type
clock_gate && previous ~ /timing_type : combinational_fall;/ && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {
  previous = $0
  dropped++
  next
}

{
  previous = $0
  print
}

END {
  if (dropped == 0) {
    print "clock_gate_arcs: no clock gate arc condition found in " FILENAME > "/dev/stderr"
    exit 1
  }
}
