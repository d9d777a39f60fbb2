# Repair settings of the layout tool at the top
# A few crossbar paths miss the clock by far, and setup repair then takes no
# step for the whole clock. It is told to close the ends within reach too.
# The setting is kept in the database for the later stages.
set_opt_config -close_reachable 1

# Far from the clock the repair prices 1% of the period at 1.2% of area and
# took no step at all in the top's placement (RSZ-9933, RSZ-9960), though
# half the cells' area was still free in the rows. The top's cell area
# counts for little beside its SRAMs and slices, so the price is raised, and
# the repairs run at high effort (not kept in the database, so it is set in
# every step that sources this file).
set_opt_config -area_per_period 30
set_effort high
