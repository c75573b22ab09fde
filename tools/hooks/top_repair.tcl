# Hold repair pads only the ends that miss. Without this laypnr also pads every end within the
# margin, which took 6,000 buffers at the top's global route and cost setup.
lappend hold_options -hold_missed_only
