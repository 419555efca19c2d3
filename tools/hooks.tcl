# HOOKS OF THE PLACE AND ROUTE TOOL
# Procedures that the layout scripts call where the tool has options of its own. A team that
# changes the tool gives these procedures the new tool's commands.

# Hold repair to the margin. By default laypnr's repair_timing also pads ends that already meet
# the hold margin; -hold_missed_only keeps it to the ends that miss the margin. On the top's
# global routes of release 1.2 the default gave 2,619 hold buffers for 156 ends, and this option
# 162 for the same ends and the same worst slack.
proc repair_hold {hold_margin setup_margin} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -hold_missed_only
}

# Hold repair on the routed layout: laypnr's repair_routed_timing extracts the wires, repairs,
# routes what changed, extracts again, and takes back a round that made timing worse. Hold is
# repaired to the margin as above, and setup keeps its margin. -skip_design keeps its design
# repair off the clock trees.
proc repair_routed_hold {hold_margin setup_margin rules} {
  repair_routed_timing -hold_margin $hold_margin -setup_margin $setup_margin -skip_design \
    -hold_args {-hold_missed_only} -extract_args [list -ext_model_file $rules]
}
