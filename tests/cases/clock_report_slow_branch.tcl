# The west half of the trunk as if its M6 run were 150 ps slower, which puts partitions 0 and 1 behind the rest
# of core_clk by more than the skew limit.
set_assigned_delay -net -from [get_pins trunk_west/Y] -to [get_pins trunk_partition0/A] 150
set_assigned_delay -net -from [get_pins trunk_west/Y] -to [get_pins trunk_partition1/A] 150
