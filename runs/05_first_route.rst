First route and first whole sign-off run
========================================

The clock tree, routing, fill and GDS stages were brought up on a copy of the first placed database, before scan flops were in the placement (build folder ``build/backend``, scripts of commits 3977a0b to 78e4e3a, eight threads).
``signoff run signoff/arbon_ekd.toml -D build=build/backend`` then ran whole on that layout, in about 13 minutes.
The layout has no scan chains, so it is not a sign-off candidate, but it showed what the back end does with this block.

===================.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
   * - slack
     - hold at FF, func and shift: -0.2 ps at ``u_sram[3].u_ram/we_in``
     - The 10 ps hold margin is used up after extraction
   * - electrical
     - slew of about 90 pins over 320 ps, worst 747 ps
     - One tie cell drove the test enables of 78 clock gates, which the scan stage now connects to ``scan_en``
   * - structure
     - 29 constant outputs, 10 unread inputs
     - Scan ports without scan in this layout, and the constant AXI burst fields and unread ``axi_rlast``
   * - record
     - no row in ``runs/signoff.csv``
     - No run has been recorded yet

Its figures: setup +95.5 ps at SS, mean clock latency 332.6 ps, clock skew 56.9 ps, port skew 29.2 ps, clock slew 50.3 ps, 65.3 mW with 2.4 mW added to each SRAM and 2.43% IR drop.
A rerun of power and IR with 0.36 mW added to each SRAM, the difference between the 2.15 mW that its Liberty gives in the workload and the 2.5 mW of the specification, gave 49.0 mW and 1.39%.

The project's clock check (``scripts/check_clock.tcl``) failed at SS: the farthest register sits 387.3 ps from the clock pin against a cap of 350 ps, with 60.5 ps of skew.
It passed at TT (295.8 and 47.4 ps) and FF (245.0 and 40.6 ps).
About 13 stages lie between the pin and the farthest register: the port buffer and two wire buffers from the southwest corner to the root, about four levels down to the clock gates, the gate, and two levels under it.
Several tree settings were tried on the placed database (no latency balancing, other clustering and buffer lists, gates driving their registers directly) and gave 411 to 488 ps; sizing the clock gates up (ICGx2, and ICGx4 on the SRAM clocks, whose 25 fF pin had a 333 ps slew behind an ICGx1) gave 388 ps and is kept.

What followed: the tree buffers and clock gates are built in SLVT (commit 03ab7ad), the structure allowances name the constant AXI fields with their reasons, and a scripted hold ECO after routing is being added.
