# Repair settings of the layout tool at the top
# A few crossbar paths miss the clock by far, and setup repair then takes no
# step for the whole clock. It is told to close the ends within reach too.
# The setting is kept in the database for the later stages.
set_opt_config -close_reachable 1
