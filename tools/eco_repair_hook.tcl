# Repair settings of the router for the timing ECO

# Let sizing spend more area for each picosecond, because the partition's ECO stopped 8 to 17 ps short where the
# default weighting found further sizing dearer than the slack it gained.
set_opt_config -area_per_period 30
