# Arbon-EKD 1.2 GHz grade settings

# Clock and synthesis target
set clock_period_ps 833
set synth_delay_target_ps 833

# Release 1.1's core, so that the grade drops into its slot
set core_size {195.21 130.14}

# Repair setup 20 ps beyond the period before routing. Release 1.0's worst
# path lost 17 ps from the clock tree to global routing.
set setup_margin 20.0

# Keep each gated subtree's root buffer within 2 um of its clock gate. On the
# first grade layout the gates of three sampler FIFO entries sat 20 um from
# their roots, across mask bank 0's second SRAM, and their 96 flops were the
# only sinks later than 325 ps before derating (347.0 ps, 364.3 ps derated).
set clock_gate_root_offset_limit 2.0

# Move a leaf buffer to the middle of its sinks when it lies more than 15 um
# from it. In the release run five leaf buffers of the writer's load gates
# lay 19.6 to 22 um from that middle, under the flow's 20 um, and 20 to 21 um
# outside their flops' box, and the latest gave its flops 95 ps of clock slew
# at SS and 356.0 ps of insertion.
set clock_leaf_offset_limit 15.0

# Give the loads more than 40 um from their leaf buffer a copy of it. At
# global routing with the 15 um limit, lane 1's limb_modulus[31] flop, 57 um
# from its leaf, read 122.8 ps of clock slew; no other load lies over 40 um.
set clock_leaf_sink_limit 40.0

# Leave the tree builder's dummy loads out of the leaf moves and put them
# beside their leaf buffer. The dummies stay where the builder put them, so
# after the leaf moves 61 of them lay 10 to 53 um from their leaf, and the
# leaf copy for limb_modulus[31] took one along and sat halfway between the
# two, still at 91 ps of clock slew at global routing.
set clock_dummy_loads_at_leaf 1

# Route the clock tree's nets on M6 and M7, whose wider wires have less
# resistance. With the tree on M4 to M7, run 21's latest sinks sat behind a
# gated subtree root net of 32.6 fF whose stage to its farthest buffer took
# 73.4 ps at SS, and the insertion delay was 359.7 ps. On the same placement
# the latest clock pin read 377.5 ps with global-route parasitics against
# 395.2 ps, with no overflow.
set clock_layers M6-M7

# Route the timing ECO's nets on the routed block, with the other nets free
# to move
set eco_route_mode open

# Pass the routed block through only with 10 ps of setup and 5 ps of hold,
# since sign-off's extraction read the routed block's worst setup path 5 ps
# worse than the flow's. Otherwise repair setup with 15 ps of margin, and set
# the delay cells on the port inputs before and after the repair.
set eco_pass_setup 10.0
set eco_pass_hold 5.0
set eco_setup_margin 15.0
set eco_trim_port_hold 1

# Split the nets that the extracted wires leave over the slew limit. On the
# first grade layout a BUFx10 net of 48 loads over 40 um read 329 ps at FF
# against the 320 ps limit, and the resizer's repair left it.
set eco_split_slow_nets 1

# Start and end each scan chain within 25 ps of the mean clock arrival. On
# the first grade layout chain 6 ended at a gated sampler flop 43.3 ps after
# the mean at SS, over the 41.7 ps that sign-off allows a port register at
# 833 ps.
set eco_chain_head_window 25.0
