# Scan flops, then the regions of the L2 stages and of the logic beside the
# slices

set here [file dirname [info script]]
source $here/../common/scan_swap.tcl

# The swap rebuilds every flop, and the timer drops the exceptions that
# named the old flops' pins, so the constraints are read again.
read_sdc $here/../../constraints/cavy_rf.func.sdc

source $here/l2_stages.tcl
source $here/regions.tcl
