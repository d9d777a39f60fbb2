# Setup repair with placement parasitics, ahead of the clock tree
# The placer sizes and buffers only while it spreads cells, so paths with a
# large fanout come out of placement short by up to 60 ps. They are sized and
# buffered here under ideal clocks. Hold is left to the stage after the tree.

estimate_parasitics -placement
puts "place_repair: before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
repair_timing -setup -skip_pin_swap
detailed_placement
estimate_parasitics -placement
puts "place_repair: after repair"
report_worst_slack -max -digits 1
report_tns -digits 1
