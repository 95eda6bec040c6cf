# Core clock period of each speed grade

# Look up the grade
# The sign-off configurations name the grade among their variables, which
# reach the constraints as globals and in the environment, and the flow names
# it in the environment. Without a name the constraints are those of the
# 850 MHz grade.
set grade_periods {850mhz 1176 1ghz 1000}
if {[info exists ::core_grade]} {
  set core_grade $::core_grade
} elseif {[info exists ::env(core_grade)]} {
  set core_grade $::env(core_grade)
} else {
  set core_grade 850mhz
}
if {![dict exists $grade_periods $core_grade]} {
  error "unknown speed grade '$core_grade', expected one of [dict keys $grade_periods]"
}
set core_period [dict get $grade_periods $core_grade]

# Share of a partition port kept inside the partition, in ps
# The inside of a port path is its flop, a few buffers and the partition's
# clock tree, which do not scale with the period, so every grade keeps the
# 850 MHz share and the top's wire takes the rest. The reset keeps its buffer
# tree across the partition.
set partition_port_inside 294
set partition_reset_inside 588
