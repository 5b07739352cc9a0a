# Repair settings of the router that only the 1.25 GHz grade's scripts use.

# SETUP REPAIR PRICE
# By default setup repair spends little on a path that misses by more than 4% of the period, which the repair of
# wires over the partitions at global route can cause at 0.8 ns. The price of 1% of the period is raised to the
# given percent of area, and the ends within reach are closed even where the worst can't be.
proc setup_repair_price {area_per_period} {
  set_opt_config -area_per_period $area_per_period -close_reachable 1
}
