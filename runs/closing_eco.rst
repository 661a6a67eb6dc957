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

Trials E3 and E4: what the incremental route takes up
-----------------------------------------------------

Two small trials on R1's finished database, on 4 threads, settled why the
router took up the whole design. Each inserted one buffer on one net,
legalised it, removed the wires of the two nets it touched, and ran the
incremental global route and a detailed route.

The database holds revision A's route guides for 113,474 of its 113,656
nets. The incremental global route rerouted only the two nets::

    [INFO GRT-0009] rerouting 2 nets.
    [INFO GRT-0014] Routed nets: 2

In E3 the detailed router then assigned tracks for every net that had
guides, as in a full route (491,496 vertical wires), and had reached 20% of
its first iteration after 40 minutes with no violation yet. This is the
full reroute seen in E1 and E2, with the old wires still in place, which
explains their million violations once the new wires met them. E3 was
stopped there.

E4 cleared the guides of every net that still had its wires before the
detailed route. Track assignment then took 7 vertical and 5 horizontal
wires, so only the two nets were routed. The first iteration still visits
every tile of the design: it reached 20% after 9.5 minutes and 29.6 GB,
and then stopped on a pin of a net that was not touched::

    [ERROR DRT-1231] Pin u_inbuf_a.entry_i\[97\]$_DFF_P_/D does not have access point

The flop stands beside the place where the new buffer was legalised, so its
old wire ran where the buffer now stands. ``eco/revb.tcl`` now clears the
guides of every net that keeps its wires, and removes the wires of the
nets of every cell within a micron of a touched cell as well as those of
the touched cells, clock nets of untouched cells aside. This has not been
run yet. At about 50 minutes for one pass on 4 threads, and with the
router's memory near 30 GB at a fifth of it, an ECO route cannot run beside
a full detailed route on this machine.

The closing ECO in this form ran once, as trial E5 on A2's routed
database (``revA_run2.rst``). It changed 12 instances and released 657
nets, cleared the guides of 117,414 routed nets, and was stopped in the
first pass of its detailed route to free the memory for a sign-off run.
