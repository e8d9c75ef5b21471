# Options of the router's own for the layout stages, read by flow/config.tcl
# after the revision's settings

# Hold repair
# The router's hold repair also pads ends that meet the margin narrowly. On
# C0's first layouts that placed about 1,900 cells where eight ends missed
# the margin, so a revision that sets hold_repair_missed_only repairs only
# the ends that miss.
if {[info exists hold_repair_missed_only] && $hold_repair_missed_only} {
  set hold_repair_options {-hold_missed_only}
}

# Timing as sign-off reads it
# laypnr's timer counts the inputs of a gate that one net drives as switching
# together, and sign-off's timer takes them one at a time; on C0's routed
# layout that read setup up to 6.5 ps worse than sign-off. A stage of a
# revision that sets signoff_like_timing runs these commands before it times
# the extracted wires.
set signoff_timing_commands {set_joint_inputs 0}
