RTL freeze
==========

The RTL is frozen at commit 598d7ef, the last change to ``rtl/``.
Every layout in runs 07 to 12 was built from this RTL, and the testbench in ``tb/`` has not changed since it.

None of the sign-off runs on these layouts called for an RTL change.
Their misses were in the flow: the slew of a tie net, the clock slew of one leaf net, the clock insertion delay and one routing marker.
Sign-off's mutant check passes (93.3% of the drawn mutants and 100% of the control-logic ones caught in run 12) and notes two survivors.
A reading of the logic, not a proof, shows that neither can change an output, so they call for no RTL change either.

=============================== ===================================================================================
Survivor                        Why no test can catch it
=============================== ===================================================================================
``rtl/ekd_writer.sv`` line 192  The ``!hold`` term of a port's load-gate enable stuck at 1: the stall already keeps
                                the reader's request low, so the port loads nothing new while it is frozen.
``rtl/ekd_expander.sv`` line    ``complete`` forced to 1 in cycles without a round step. Such a cycle comes only
193                             while ``complete`` is already 1 and the squeeze buffer holds words, or while the
                                expander is idle or finishing a limb, and ``limb_start`` then clears ``complete``
                                before the next round.
=============================== ===================================================================================

From this commit on, a change to ``rtl/`` needs a reason from a report, a review or a failing test, written in its commit message.
CI runs the coverage check with the bench and the mutants on every landing.
