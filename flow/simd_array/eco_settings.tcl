# Settings of the functional ECO on the routed top

# New flops join the chains in runs of this many at most, one run a chain,
# so that the 602 and 603 flop chains stay within scan_chain_limit.
set eco_scan_run 7

# Clock buffer under a new clock gate, as the tree's own leaves use
set eco_clock_buffer BUFx8_ASAP7_75t_L
