# Arbon-EKD 1.2 GHz grade settings

# Clock and synthesis target
set clock_period_ps 833
set synth_delay_target_ps 833

# Release 1.1's core, so that the grade drops into its slot
set core_size {195.21 130.14}

# Repair setup 20 ps beyond the period before routing. Release 1.0's worst
# path lost 17 ps from the clock tree to global routing.
set setup_margin 20.0

# Route the timing ECO's nets on the routed block, with the other nets free
# to move
set eco_route_mode open
