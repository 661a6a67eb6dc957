Closing ECO
===========

The closing ECO is the last change to revision A's routed database. In
its final form (E18) it splits the two clock leaves whose far register
pins missed the 60 ps clock slew limit at TT, and routes the changed nets
again in a scratch database. The trials below led to that form, and S8 is
the sign-off run on its result.

E1 and E2 on R1
---------------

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
(nearly three hours) did not fit. The cause was not found then, and
``make close`` stayed out of the chain until E18: ``flow/finish.mk`` takes the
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
the touched cells, clock nets of untouched cells aside. This had not been
run at that point. At about 50 minutes for one pass on 4 threads, and with the
router's memory near 30 GB at a fifth of it, an ECO route cannot run beside
a full detailed route on this machine.

The closing ECO in this form ran once, as trial E5 on A2's routed
database (``revA_run2.rst``). It changed 12 instances and released 657
nets, cleared the guides of 117,414 routed nets, and was stopped in the
first pass of its detailed route to free the memory for a sign-off run.

Clock leaf probe on A2
----------------------

Sign-off S3 left one open item, the clock slew at 13 register clock pins
of the error receiver's entry 61 and 62 leaves. A probe on A2's routed
database with its extracted parasitics read the slew at every register
clock pin at the slow corner and resized the three leaf buffers with a
pin over 55 ps (entries 61, 62 and 77)::

    leaf driver          worst clock pin at slow (ps)
    BUFx12 (as built)    75.3
    BUFx16f              71.1
    BUFx24               68.9

The same pin reads 70.1 ps at the fast corner (own clock-tree check), so
the wire sets the edge, not the driver. The entry 62 leaf has 99 um of
wire to 13 flops spread over 34 um, entry 61 82 um to 12. The closing ECO
therefore splits each leaf in two at the median of its sinks along the
longer side, and a copy of the leaf buffer, fed from the same net, drives
the half away from the buffer.

E6: split leaves, routed in place (stopped)
-------------------------------------------

E6 ran the split on A2's routed database with the incremental route of
E5. It moved 7 and 6 flops to the two copies, added 6 hold buffers (the
estimate at that point had -10.9 ps at ``u_erx.entry_word[702]``), and
released 364 nets. The detailed router then found no violation up to
20% of its first pass and over a million from 30% on, with its memory at
47 GB and the machine swapping::

    Completing 20% with 0 violations.
    Completing 30% with 1256202 violations.
    Completing 50% with 1256202 violations.
    elapsed time = 00:11:49, memory = 47078.89 (MB).

The markers named nets that kept their wires (the error receiver's data
nets ``net1871``, ``net1841`` and others), not the released ones. The
revision B run B2 (``revision_b.rst``), which routed only 23 nets and
moved no cell, showed the same effect in places where it routed nothing.
E6 was stopped after 12 minutes. An in-place route of a few nets on this
database does not work with this router.

E7: route in a scratch database
-------------------------------

The edits now end with the patched database, its DEF and the list of
nets without wires. ``scripts/eco_scratch_route.py`` reads the DEF,
turns every net that kept its wires into special wiring (117,705 nets,
2,091,866 shapes), and routes the listed 374 nets, global then detailed.
``scripts/eco_splice_wires.py`` copies their wires back into the patched
database by layer and via name. The first pass took 1 min 49 s at 7 GB
with 915 violations, and the violations fell to 2 in 18 passes and stayed
there through 29 further passes (30 minutes in all)::

    violation type: Short
        srcs: net:VSS net:clknet_0_u_erx.g_entry\[61\].gated_clk
        bbox = (236.2770, 56.5290) - (236.8190, 56.5440) on Layer M6
    violation type: Metal Spacing
        srcs: net:_021283_ net:clknet_0_u_erx.g_entry\[62\].gated_clk
        bbox = (235.9360, 55.0880) - (235.9680, 55.9200) on Layer M7

Both were on the nets that feed the split leaves, which carry the tree's
double-spacing rule. These nets are under 20 um long, so the ECO gives
them the default rule.

E8: closed database, sign-off S4 (failed)
-----------------------------------------

E8 is ``make close`` at commit 7a3df41. On 8 threads: edits 125 s,
scratch route 479 s (13.5 GB), splice 4 s, report 112 s. The route
reached 0 violations in its own check, and the report on the flow's
extraction read setup +11.08 ps, hold +3.04 ps, the worst register clock
pin at 57.8 ps at slow, and no antenna violation. Its stream, though,
warned of joined M2 paths, and sign-off S4 on it failed routing, drc and
lvs while the clock slew passed::

    fail rules/Corner_Spacing/M3: 6557 in .../routing/violations.txt
    fail gds/wires: 20 wires, vias or pins of the database are missing from the GDS
    fail rule/V1.M2.EN.2: 34951 of 'enclosure of V1 by M2 on one side : 5nm'

The 40,667 routing markers (28,679 of them M2 minimum area) lay across
the whole die, not near the edits. close.tcl had extracted parasitics in
the session that then wrote the database, and extraction reorders the
wires that it reads: the DEF of that database writes stacked vias on one
point (``( x y ) VIA23 VIA12``), its shapes differ, and 44,867 nets were
written so. Neither B3 nor A2's own stages extract before writing a
database. The SPEF now comes from ``flow/extract.tcl``, a session that
writes no database, and the DEF check in ``scripts/gds.py`` counts
stacked vias too.

E9: extraction apart, sign-off S5 (failed)
------------------------------------------

E9 is ``make close`` at commit 8b602d5. On 8 threads: extraction 36 s,
edits 96 s, scratch route 487 s (13.4 GB), splice 4 s, report 133 s.
The same two leaves were split, the same 6 hold buffers were added, and
374 nets were routed to 0 violations in the router's own check. The
stream was clean (no joined paths, the DEF's vias all in the GDS), and
sign-off S5 passed clocks, lvs and every timing check, but failed routing
and drc with markers only around the new wires::

    fail rules/Corner_Spacing/M2: 23 ...
    fail rules/Corner_Spacing/M3: 64 ...
    fail rules/Corner_Spacing/M4: 7 ...
    fail rules/Lef58EolKeepOut/M4: 12 ...
    fail rules/Lef58SpacingEndOfLine/M4: 3 ...
    fail rule/M3.S.6: 23 of 'Min. corner-to-corner spacing between two M3 : 20nm'

All 109 routing markers lie between x = 194 and 243 um and y = 32 and
82 um, each between a rerouted net and a held one or between two
rerouted nets. The scratch router does not flag corner spacing and
line-end rules against the held special wiring, which it cannot move.
Trial B3 had shown the same with three markers, and routing both nets
of each marker again cleared them in revision B's next run without new
ones. ``scripts/marker_nets.py`` wrote the 156 nets of S5's markers to
``flow/close_reroute.txt``, and ``flow/close.tcl`` now routes them again
with the released nets, without a non-default rule.

E10: second route, sign-off S6 (failed)
---------------------------------------

E10 is ``make close`` with ``flow/close_reroute.txt``, as committed in
27b0945. It routed 467 nets (93 more than
E9) to 0 violations in 7 passes (1,441, 229, 143, 15, 3, 3, 0) in 574 s
at 10.2 GB, with the other 117,612 nets held. From the report on the
flow's extraction:

=====================================  ==========  ==========
Figure                                 A2          E10
=====================================  ==========  ==========
setup slack at SS                      +11.08 ps   +11.08 ps
hold slack at FF                       +2.12 ps    +3.07 ps
worst register clock pin slew, slow    75.3 ps     57.7 ps
antenna violations                     0           0
instances added                        n/a         8
nets routed again                      n/a         467
=====================================  ==========  ==========

The worst clock pin is now on entry 77's leaf, which was not split.

Sign-off S6 on E10 passed 26 checks, the clock slew among them (our own
check read 56.0 ps at typical), and failed routing and drc again with
the same kind and number of markers in the same area, now on other
pairs of nets::

    fail rules/Corner_Spacing/M2: 22 ...
    fail rules/Corner_Spacing/M3: 64 ...
    fail rule/M3.S.6: 31 of 'Min. corner-to-corner spacing between two M3 : 20nm'

That is 108 routing markers against S5's 109, and 42 drc markers against
37. Routing more nets again moves the markers to the new boundary between
routed and held wiring, so this loop does not converge. A route that
closes must let the router check and move the neighbouring wires, which
the in-place route (E6) could not do on this database.

Decision after E10
------------------

The clock slew item has now been missed by three different attempts: a
stronger leaf driver (4 ps, E5 and the probe), the split leaves routed
in place (E6, did not converge), and the split leaves routed in a
scratch database (E9 and E10, slew met at the cost of 109 and 108
routing markers and 37 and 42 drc markers). The chain therefore keeps A2's
detailed route (``ROUTED_ODB`` in the Makefile), whose only open item is
the clock slew at 13 pins, and revision B is built on it. ``make close``
stays in the repository with ``flow/close_reroute.txt`` as the record of
these runs and is not part of the chain. E18 below later met the slew
without markers and took the chain's place after A2's route.

E11 and E12: fewer released nets
--------------------------------

E10 released the nets of every cell within a micron of a new cell (364
nets for 8 cells), and every rerouted net can meet held wiring at a
corner or line end. E11 (``make close`` with the ``flow/close.tcl`` of commit 8ec94c4 and
no keepouts) releases only the new cells' own nets, and
the scratch route releases the nets whose wires cross a new cell's
footprint on M1, V1 or M2, so that no held wire covers a new pin
(``TOUCHED_INSTS`` in ``scripts/eco_scratch_route.py``). Hold repair
left the edits: E10 had repaired six hold endpoints on a wire-load
estimate of the new nets, and E11's extracted report shows none missed.
The same two leaves were split (7 and 6 flops moved), and 21 nets were
routed (6 of the edits, 15 crossing the new cells) to 0 violations::

    closing ECO: 2 instances added, resized or moved, 2 more nets to route
    released 15 nets whose wires cross a new or moved cell
    held 118052 nets as special wiring, 2061300 shapes; routing 21 nets
    worst slack max 11.08
    worst slack min 2.12
    worst register clock pin slew at slow 57.4 ps (u_erx.entry_word[398]$_DFF_P_/CLK)

``signoff run --only routing`` on E11's database (a trial configuration
with its own output folder, not recorded) found 11 markers, all
between a rerouted net and a held one::

    fail rules/Corner_Spacing/M2: 2 ... _000737_ and net1851 at 211.889 74.691 um, ...
    fail rules/Corner_Spacing/M3: 6 ...
    fail rules/Lef58EolKeepOut/M3: 3 ... clknet_1_0__leaf_u_erx.g_entry[58].gated_clk and net1866 ...

E12 routed the 16 nets of those markers again with the rest: 30 nets,
0 violations in the router's own count, and the same number of new
markers elsewhere (15 in the router's check, 11 of them between two
nets). As in E10, routing the nets of each marker again moves the
markers.

The router's check around the route
-----------------------------------

``flow/close_markers.tcl`` runs the detailed router's rule check
(``drt::check_drc``) in the box around the rerouted wires, on the closed
database and on the database before the ECO, and
``scripts/new_markers.py`` lists the markers that the closed database
adds. It steers the next trial and is no sign-off check. On the global
route's gcells of 0.57 um the check found 98 markers in E11's box on A2's
own route, where sign-off finds none; on gcells of 1.71 um 17, and on
2.43 um none. The markers of the fine grid lie at the check's tile edges
(for example single-net M2 spacing markers along y = 39.870 um), so the
check now runs on 2.43 um gcells. There it found on E11 exactly the 11
markers of sign-off's routing check.

The same tile-edge markers explain why the in-place routes E6 and B2
reported violations where nothing was routed: the router reads the held
wiring on the global route's fine grid.

E13 to E15: neighbours held as regular wiring (stopped)
-------------------------------------------------------

To let the router see its neighbours, E13 kept the 7,179 nets with
wires in the route's box as regular wiring without guides, and held
only the rest as special wiring. On the 0.57 um grid its first pass
reported 787 violations at 90%, as B2 did, and it was stopped. E14 ran
the detailed route on 2.43 um gcells: its first pass took 35 minutes,
with one thread busy for most of it, and ended with 706 violations, most
of them M1 and M2 spacing among the held nets (198 and 329). E15, the
same on 1.71 um gcells, was stopped in its first pass with 377. The
router does not route nets without guides, so it cannot clear these, and
the approach was dropped; the code for it was not kept.

E16 to E18: keepouts at the markers
-----------------------------------

``flow/close_keepouts.txt`` lists the places of earlier markers (layer
and box), written by ``scripts/new_markers.py`` from the router's check
(``make close-markers``). The scratch route puts a routing obstruction
over each held shape on that layer within 10 nm of a place, widened by
10 nm and cut to the place's neighbourhood; the router keeps its
minimum spacing of 18 nm from it, and so the corner spacing of 20 nm
and the line-end keepout of 25 nm from the held shape. A place whose
nets were both routed, which has no held shape near it, is marked again
in the next trial and then gets the obstruction over the place itself
(a "place" line). The scratch route now also stops when the router ends
with violations, which it did not check before.

=====  ==============================================  ==================  =====================
Trial  Keepouts                                        Router at the end   New markers (check)
=====  ==============================================  ==================  =====================
E16    the 11 places of E11, 30 nm over each place     4 violations        not run
E17    held shapes at the 11 places of E11             0                   3, at one place
E18    as E17, that place as a "place" keepout         0                   0
=====  ==============================================  ==================  =====================

E16's obstructions covered the rerouted nets' own vias at two places
(``Short`` between ``net1851`` or ``_023234_`` and an obstruction on M2),
and the router ended after its last pass with four violations; the
scratch route did not stop on them then, and E16 was not used. E17 has
three markers at one place, between two routed nets
(``clknet_1_0__leaf_u_erx.g_entry[58].gated_clk`` and ``net1866``, line-end
keepout on M3 at 226.91, 45.80 um), which the router does not flag
between its own wires either. With that place kept out, E18 left no
marker.

E18 is ``make close`` at commit 8ec94c4 with the keepout file of the
next commit, on 8 threads: extraction 32 s, edits 85 s, scratch route
294 s (6.3 GB), splice 4 s, report 116 s. It splits the same two leaves
(7 and 6 flops moved to ``clkbuf_split_1`` and ``clkbuf_split_2``),
adds no other cell and reroutes 21 nets. From its report on the flow's
extraction:

=====================================  ==========  ==========
Figure                                 A2          E18
=====================================  ==========  ==========
setup slack at SS                      +11.08 ps   +11.08 ps
hold slack at FF                       +2.12 ps    +2.12 ps
worst register clock pin slew, slow    75.3 ps     57.4 ps
antenna violations                     0           0
instances added                        n/a         2
nets routed again                      n/a         21
router's new markers around the route  n/a         0
=====================================  ==========  ==========

The chain now takes E18's database (``ROUTED_ODB`` in the Makefile).

S8: sign-off of revision A on E18
---------------------------------

S8 is ``signoff run signoff/calpe_fdc.toml -j 4 --record`` on the
finished database of E18 (``make views`` at commit 36cfd45), with the
clock slew row taken out of ``signoff/pending``. It gave
``SIGNOFF PASS calpe_fdc: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` in 36 minutes::

    PASS  clocks       10 of 10 items passed
      slew/func/TT: 51.738 ps (at most 60), u_erx.entry_word[398]$_DFF_P_/CLK; 0 of 19441 pins over
      port_skew/func/SS/clk: 0.025552 ns (at most 0.04715); 0 of 119 port registers over
    PASS  routing      6 of 6 items passed
      rules: 0 violations; opens: 0 of 118253 signal nets open; shorts: 0 shorts
    PASS  drc          3 of 3 items passed (258 rules)
    PASS  slack        48 of 48 items passed
      setup/func/SS: 0.011076 ns; hold/func/FF: 0.002124 ns; hold/func/SS: 0.012987 ns
    PASS  ir           drop/VDD 2.0833 %, drop/VSS 1.5023 %
    PASS  lvs, equiv, rtl, gatesim, bench, coverage, mutants, power (180.4 mW)

Our own checks on the same database (``make checks``, hand-off SPEF)::

    scan-shift       16 of 16 chains passed, 19439 flops                PASS
    vt-share         SLVT 0.24% of 118,742 cells, limit 32%             PASS
    clock-tree       clock slew 56.0 ps at typical (limit 60)           PASS
    fourstate        2 of 2 tests passed                                PASS
    check-floorplan  0 of 302 items failed                              PASS

The clock-tree check reads every tree pin, buffers' inputs and outputs
as well as the sinks: at typical the highest is 56.0 ps at
``clkbuf_leaf_14_clk/A`` and 51.7 ps at the register and macro clock
pins; at slow 57.4 ps at those pins and 64.6 ps at the output of the
macro clock buffer ``clkbuf_macro_u_ifft_u_line64_u_macro``, which
sign-off, judging at typical, does not count. The pending list is now
empty.

Release bars
------------

``signoff run ... --release`` on the same two databases (S8's and RB8's,
own output folders, not recorded) gave ``SIGNOFF PASS calpe_fdc: 29
passed`` and ``SIGNOFF PASS calpe_fdc_revb: 30 passed``, the record check
now comparing the figures with ``runs/signoff.csv``. Its drc check, like
every sign-off run's, ran the deck on 114 of the die's 567 windows
(``--seed`` draws others). Later draws on other seeds are in
``drc_draws.rst``.

Rebuild at commit 18e7224
-------------------------

That commit moved the scratch route's check of the router report into
``scripts/route_report.py``, which changed the closing ECO's and revision
B's input keys. ``make close views eco`` then rebuilt both (38 min): the
scratch route's log matched E18's line for line but for times, and the
final DEFs of revision A and revision B are byte for byte those that S8
and RB8 judged (``cmp``). The netlist is identical; the GDS and SPEF
checksums differ, as both files carry their write time, and were not
compared further.
