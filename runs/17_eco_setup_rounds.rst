ECO round with repeated setup repair, stopped in sign-off
=========================================================

Run 17 took run 16's routed database (the router's own result,
``5_3_fillcell.odb``) through the ECO stage again, from a clean clone of
commit 05b398e, at 6 threads beside run 16's sign-off. The one change
against run 16 is in ``flow/repair_modes.tcl``: setup in ``func`` and
``bist`` is repaired in rounds until both are met or a round gains
nothing.

Cause
-----

In run 16's ECO each mode met setup right after its own repair, but
``func`` read -0.527 ns once ``bist`` had been repaired and the mode was
loaded again::

    [INFO FLW-0801] func after setup repair: setup/slow 0.082, ...
    [INFO FLW-0801] bist after setup repair: setup/slow 0.005, ...
    [INFO FLW-0801] func before hold repair: setup/slow -0.527, ...

The final check of the mode repair compared setup against the hold
repair's figures, so it did not report the loss.

Result
------

The second round repaired ``func`` with one resized cell, and both modes
held afterwards::

    [INFO FLW-0801] func after round 1: setup/slow -0.527, hold/slow 0.323, setup/fast 1.435, hold/fast 0.079
    [INFO FLW-0801] func after setup repair, round 2: setup/slow 0.082, hold/slow 0.323, setup/fast 1.435, hold/fast 0.079
    [INFO FLW-0801] bist after round 2: setup/slow 0.082, hold/slow 0.323, setup/fast 1.435, hold/fast 0.079
    [INFO FLW-0801] jtag after all modes: setup/slow 0.082, hold/slow 0.323, setup/fast 2.231, hold/fast 0.087
    [INFO FLW-0803] Mode repair done, 0 slacks fell in a later mode.

These are the ECO's own figures, with the router's extraction and estimates
on the 831 changed nets. The 892 changed nets were routed again to 0
violations, and the final stage, the GDS, seal ring and fill followed (build
done at 05:15).

The sign-off run on this database was stopped after about 20 minutes,
before any timing item had finished, so that run 16's sign-off, which
shared the machine with it, could end inside the session. Run 17 therefore
has no sign-off figure, and its database is not the one judged in the
README.
