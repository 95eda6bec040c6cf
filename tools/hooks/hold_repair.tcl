# Hold repair options

# Pad only the ends that miss the margin
# By default laypnr's hold repair also pads ends that already meet the hold
# margin, to keep slack in hand. A level that sets hold_padding to
# margin_only keeps nothing in hand beyond its margin.
if {[info exists hold_padding] && $hold_padding eq "margin_only"} {
  lappend hold_repair_options -hold_missed_only
}
