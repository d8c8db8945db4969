# 1 GHz grade: the core period and the partition's share of it (ps)

set core_period 1000

# The partition keeps 40% of the cycle for its own side of each port path, as
# in the 900 MHz grade; the top gets the rest less the setup uncertainty.
set partition_share 400
set partition_outside [expr {$core_period - 33 - $partition_share}]
