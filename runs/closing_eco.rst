Closing ECO attempts E1 and E2 on R1
====================================

``flow/close.tcl`` (``make close``) was written to take up the hold and
slew misses of sign-off run S1 on the routed database of R1, before fill:
a BUFx16f at the ``clk`` pin, a tie cell for each tie load, ``repair_design``
with a 10% slew margin and hold repair with a 3 ps margin, all on the
extracted parasitics of the routed wires, then legalisation with the
unchanged cells locked, the wires of every touched net removed, and an
incremental global and detailed route.

Both attempts made the same edits::

    [INFO RSZ-0042] Inserted 635 tie TIEHIx1_ASAP7_75t_L instances.
    [INFO RSZ-0042] Inserted 368 tie TIELOx1_ASAP7_75t_L instances.
    [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    closing ECO: 1071 instances added, resized or moved, 1135 nets rerouted

E1 ran a full global route before the edits, E2 only the incremental one.
In both, the detailed router then reported over a million violations in
its first iteration, where a clean incremental route would report tens::

    Completing 20% with 0 violations.
    Completing 30% with 1220376 violations.
    Completing 40% with 1220376 violations.

Neither global-route call printed anything in E2, so the removed nets most
likely reached the router without guides. Both runs were stopped in the
first iteration, about 15 minutes in, since another full routing pass
(nearly three hours) did not fit. The cause is not found yet, and
``make close`` stays out of the chain: ``flow/finish.mk`` takes the
database of R1. The tie cell count also shows that repair_tie_fanout
splits every tie net, about a thousand loads, where the misses came from
one; a tie split at synthesis would serve as well.
