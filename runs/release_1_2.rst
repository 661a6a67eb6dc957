Release 1.2 runs: error receiver, spectrum store and statistics
===============================================================

Release 1.2 mends four faults that are seen at the ports and changes the
RTL of three units (specification, Error receiver, Spectrum store, Number
formats and Bin statistics). This record keeps what was run on the new
RTL: the bench and sign-off's function checks, a review of the new rules,
the flow up to the global route, and sign-off's rtl check on the stage
databases. The detailed route, the ECOs and sign-off of the layout have
not run on this RTL.

Faults and mends
----------------

=====================================  ===========================================  ===========================================
Fault, as seen at the ports            Cause                                        Mend
=====================================  ===========================================  ===========================================
One lost marker at L = 72: every       block b awaited until F(b+4) + 31, so the    block b awaited only in port cycles
later block one block late, flag 1     marker of b + 1 at F(b+4) + 30 was taken     O(b) + 72 to O(b) + 199, one block at a
every frame, weights frozen            for b, and its entry-0 write met the read    time (``error_receiver``)
One error tagged as a marker at        windows of successive blocks overlapped      the same window
L >= 128: every later block one        for L >= 128, so a marker taken one block
block early, weights frozen            early was never put right
A block with an input fault updated    its store write was suppressed, so the       the block is written with number
the statistics 16 blocks later (and    old word's number matched again (the reset   (b + 8) mod 16 (``spectrum_store``)
block 8 from the reset word)           word's 8 at bin frame 12)
First MMSE weights at 0.55 of the      the error transform sees 96 of 128 samples,  D = clamp(Y + E + rnd(85 E, 8)), E scaled
due gain                               so p held a quarter of the block's own       by 4/3 (``bin_statistics``)
                                       output
=====================================  ===========================================  ===========================================

The bench
---------

Four tests were added to the vector generator, each with checks of its
own on the model's updates, flags and gain, and each fails on the previous
RTL. Since every MMSE run changes with the new D, each test's vectors were
also made with the previous D put back in the model, so that the failure
shows the test's own property:

=================  ============================  ==========================================
Test               First failing cycle, old RTL  Same, vectors with the old D
=================  ============================  ==========================================
lost_marker        1949 (``out_i``)              3689: flag 1 set again after the clear
stray_marker       1949 (``out_i``)              3817: flag 1 set again after the clear
invalid_blocks     2076 (``out_i``, block 12)    2204: block 13, bin frame 12 updated
first_mmse_gain    42653 (``out_i``, block 329)  not made (the test is the new D's)
=================  ============================  ==========================================

``first_mmse_gain`` measures blocks 336 to 341 at 0.952 and +0.004 rad
against 4 s with the new arithmetic, and at 0.549 and -0.071 rad with the
old. ``latency_min``, ``latency_max`` and ``link_faults`` were brought to
the window rule: L = 71 now drops its first marker and matches later
blocks one early instead of overflowing, L = 200 and 201 match block by
block one late, a stray marker at O(26) + 204 is now an early marker for
block 27, and the weights after ``link_faults``' gap reach 1.17, so that
test's bound went from 1.1 to 1.2. ``latency_max`` also gained a late error
that overflows the next block's entry (below).

Sign-off allows twelve bench runs. The first function run failed its
design check on sixteen::

    FAIL  design       13 of 14 items passed, 10 s
            fail bench/runs: 16 runs (at most 12)

The generator now plays several tests in one run, each from its own
reset. Played after ``input_faults``, ``invalid_blocks`` then failed in
cycle 5540: its block 0 had an underrun and read buffer entries that held
samples from before the reset, where the model had zeros. The interface
leaves the samples of such a block free, so the vectors no longer compare
those 96 cycles. The function checks then passed at 2569c64 (lock,
design and bench on the working tree just before that commit, coverage
and mutants on the commit)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 30 s
    PASS  coverage     3 of 3 items passed, 32 s
    PASS  mutants      2 of 2 items passed, 299 s
    figures: bench_output_msps=795.33 bench_latency_cycles=364

CI (``.ci/run`` in a fresh clone with an empty HOME) passed the same
checks again at 919b113, which has ``latency_max``'s overflow case, in
8 minutes. The two survivors are the known ones that ``make mutant-proofs`` proves
equivalent, and those proofs and their selftest pass. The unit benches,
``make model-test``, ``make check-vectors`` and ``make fourstate`` pass.

Review of the new rules
-----------------------

A reader with only the requirements, the specification and the interface
worked cases through the three rules (rows 24 to 27 of
``doc/design_review.rst``). The documents now give the outcome of a lost
marker and of an error tagged as a marker with their latency thresholds,
a latency of 328 or more, and the limits of the 4/3 factor in a bin near
a channel null. The reviewer also found the overflow event unreachable.
It is not: an error that arrives in the cycle of its own missed read is
written and stays in the entry, and the next block's error there
overflows. ``latency_max`` now shows it (block 22, error 40 one cycle
late, block 23 overflows and misses, bin frames 26 and 27 update nothing).

Layout to the global route (Q1)
-------------------------------

``make groute`` in a fresh build folder at the RTL of 517c188 (the later
commits change no RTL), at the flow's pinned 8 threads with the function
runs beside it. Synthesis gives 105,626 cells with the macros (release
1.1: 105,577), ``u_stats`` 16,523 of them. Synthesis to the global route
took 36 minutes.

=================  ============  ==========  ==================  =======
Stage              Setup (ps)    Hold (ps)   Cells               Source
=================  ============  ==========  ==================  =======
placement          +0.5          n/a         n/a                 ``place/timing.rpt``
clock tree         +9.0          +4.7        112,888             ``cts/timing.rpt``
global route       +1.4          +12.0       115,080             ``route/timing_global.rpt``
T4 (release 1.1)   +5.1          +12.0       115k                ``release_1_1.rst``
=================  ============  ==========  ==================  =======

Setup is at SS with global-route parasitics, hold at FF. The global route
has no overflow (M2 at 53%, M3 at 37%). The worst path is a combiner row
from the forward FFT, as in release 1.1. The new D sum is the nearest of
the changed logic: its worst endpoint (``u_stats.desired_im_1[13]``) has
+5.6 ps, on a path from the error FFT's output register through five
levels of the carry-save rows and a 14-bit ripple carry, with the capture
clock 51.7 ps earlier than the launch. The error receiver's and the
store's new registers have 159 ps or more.

Sign-off's rtl check on the new stage databases
-----------------------------------------------

On release 1.1 the rtl check failed on 51 bits of ``u_stats.low_4`` on
every database from the scan reorder on (``signoff/pending``). Run again
on this RTL, with trial configurations that differ from
``signoff/calpe_fdc.toml`` only in the database, it passes:

=========================  ==========================================
Database                   ``signoff run --only rtl``
=========================  ==========================================
``cts/3_restitch.odb``     PASS, 7 of 7 items, 572 s
``route/5_global.odb``     PASS, 7 of 7 items, 650 s
=========================  ==========================================

Its note is as in release 1.0: compared only with ``scan_en`` = 0, and 54
of 61,698 compare points rest on 20,000 random cycles. The release 1.1
item stays in ``signoff/pending`` for release 1.1's databases, which were
not rebuilt. Whether release 1.2's final database passes is open until its
sign-off run.

Detailed route of Q1 (not finished)
-----------------------------------

The detailed route of Q1 (``make route``) started at 16:55 on the pinned
10 threads, with the end of an rtl check, the CI run and the four-state
run beside it in its first hour. It was lost with the build folder at the
end of that session, while its pass 8 ran with 6 violations. Its passes
are in the table below.

Route stopped before the stubborn-tiles pass (Q2)
-------------------------------------------------

``make signoff`` must run within one working stretch of this machine, and
the build folder does not survive between stretches. Q1 and R1.1a show
where the route's time goes: the markers fall to a handful by pass 6 or
7, and pass 8, the router's stubborn-tiles pass, then runs for an hour or
more on them (R1.1a: 70 minutes for 29 markers, ending with 3). Since
commit 39653c1 the route stops after pass 7 (``ROUTE_END_ITER`` = 7 in
``flow/settings.mk``; ``-droute_end_iter 7`` runs passes 0 to 7), and the
closing ECO releases the nets that the router's remaining markers name
(``scripts/route_report.py --nets`` on ``route/route_drc.rpt``) into its
scratch route with its own nets. Markers on a supply net are not routed
again, so the other net of such a marker carries the fix.

Q2 is ``make groute route`` at f1dcc20 in a fresh build folder, alone
on the machine. Its global route gives Q1's figures (setup +1.37 ps at
SS, hold +12.00 ps at FF, 115,080 cells, 17,784 um2, clock pin slew up to
53.5 ps), and its route the same marker counts pass by pass:

=============================  ======================  ======================  ======================
Pass                           Q2                      Q1                      R1.1a
=============================  ======================  ======================  ======================
0                              26,032 in 24.6 min      26,032 in 29 min        26,847 in 28 min
1                              3,568 in 37.7 min       3,568 in 41 min         3,872 in 42 min
2                              2,318 in 25.0 min       2,318 in 37 min         2,676 in 33 min
3                              186 in 19.6 min         186 in 27 min           321 in 26 min
4                              80 in 17.9 min          80 in 20 min            162 in 16 min
5 (guides tiles)               28 in 26.2 min          28 in 27 min            100 in 16 min
6 (guides tiles)               6 in 9.5 min            6 in 12 min             34 in 21 min
7 (guides tiles)               6 in 4.7 min            6 in 6 min              29 in 21 min
8 (stubborn tiles)             not run                 over 1 h, 6 left        3 in 70 min
=============================  ======================  ======================  ======================

The route took 10,199 s (2 h 50 min) against 4 h 39 min for R1.1a, and
peaked at 49.0 GB by GNU time (47.8 GB by the router) with 4 GB of the
route's own swap and 16 GB added by hand. No antenna violation. The six
markers left (``route/route_drc.rpt``) are five M3 and M4 spacing
markers and one V3 cut spacing marker, four of them between VSS and a
clock gate's leaf net:

    violation type: Metal Spacing
    	srcs: net:VSS net:clknet_0_u_inbuf_b.g_entry\[62\].gated_clk
    	bbox = (18.6480, 108.0170) - (18.6660, 108.0360) on Layer M3
    violation type: Lef58CutSpacingTable
    	srcs: net:clknet_0_u_inbuf_a.g_entry\[23\].gated_clk
    	bbox = (45.9000, 134.8560) - (45.9180, 134.8800) on Layer V3

They name four signal nets (three leaf nets of input-buffer and error
receiver clock gates and ``_061602_``), which the closing ECO routes again.
With the route at 2 h 50 min, ``make signoff`` from a clean checkout comes
to about 5 hours on R1.0's stage times (``runs/resources.rst``), if the
closing ECO's and revision B's lists are found beforehand on this route.

First closing ECO on Q2 (E24)
-----------------------------

E24 is ``make close`` at 9a289fe on Q2's routed database, with empty
keepout and reroute lists. On the flow's extraction of the routed wires,
before its edits, setup is +12.17 ps at SS and hold -2.11 ps at FF. No
clock leaf has a register clock pin over 60 ps at SS, so none is split.
Hold repair adds 69 buffers (51 endpoints under 7 ps, 18 other loads
under 11 ps) and releases their 20 nets; the router's markers release 4
more (VSS is not routed again):

    closing ECO: 69 instances added, resized or moved, 20 more nets to route
    closing ECO: router marker on supply net VSS, which is not routed again
    closing ECO: 4 nets of the detailed route's markers routed again

The scratch route took 93 listed nets and 123 released ones whose wires
cross a new cell, and ended clean after four passes (458, 21, 18, 0
violations). After the splice the flow's extraction gives:

=======================================  ============
Figure (``close/7_report.log``)          E24
=======================================  ============
setup at SS                              +12.16 ps
hold at FF                               +5.38 ps
register clock pin slew at SS            49.8 ps
stage time                               11.3 min
=======================================  ============

Four hold endpoints at FF are under 7 ps after the splice, all data
inputs of ``u_inbuf_b``'s entry registers (``entry_q[499]`` +5.38 ps,
``entry_i[409]`` +6.17, ``entry_i[393]`` +6.35, ``entry_q[501]`` +6.97),
read with ``report_checks -path_delay min -corner fast`` on
``close/closed.spef``. Two of them are under sign-off's 6 ps goal. Why
the repair, which left none under 7 ps on the routed wires, lost them in
the scratch route was not traced; the 123 crossing nets that the scratch
route released are the first suspect.

``make close-markers`` on E24 (whole-die box of its 216 nets) read 34
router rule markers on Q2's routed database and 86 on E24's, 56 of them
new: 42 corner spacing, 12 line-end markers, on M3 (34), M4 (10), M5 (8)
and M2 (4), 38 of them over ``u_inbuf_b``'s entry registers at the west
edge and 17 around the error receiver's clock leaves:

    new marker: Corner Spacing _022142_ _022991_ M2 253.7330 59.5260 253.7360 59.5440
    new marker: Lef58SpacingEndOfLine _023823_ clknet_1_1__leaf_u_erx.g_entry[91].gated_clk M4 247.3850 61.3440 247.4200 61.3680
    34 markers before, 86 after, 56 new; 54 keepouts added to 0

``flow/close_keepouts.txt`` now holds those 54 keepouts for the next
trial, which was not run.

Closing ECO trials E25 to E27: keepouts and the hold loss
---------------------------------------------------------

E25 is E24 with its 54 keepouts (``make close`` at 30643a5). Its hold
repair is E24's, and its scratch route got stuck on one short between
two rerouted nets from pass 12 to pass 49 and failed:

    violation type: Short
    	srcs: net:_021359_ net:_022991_
    	bbox = (253.7230, 59.5800) - (253.7870, 59.5980) on Layer M2

It lies 40 nm above the keepout at M2 253.733 59.526 um, over held M2 of
``_022142_``, in the pin access of the cells there.

The cause of E24's hold loss was read from both databases with
``report_checks -path_delay min -corner fast`` on the extraction before
the edits and after the splice. At ``u_inbuf_b.entry_i[409]`` (13.78 ps
before, 6.17 ps after) the data arrived 4.55 ps earlier, since hold
buffers at other loads of its driver took 10 fF of wire off the net,
and the register's clock came 3.7 ps later with a 3.3 ps slower edge,
since its leaf net had been routed again. The scratch route had released
27 clock nets, all leaf nets of input-buffer clock gates, whose M1 and M2
pin wiring lay under a hold buffer.

Two changes to the closing ECO follow:

- The hold repair runs again until a round adds nothing
  (``CLOSE_HOLD_ROUNDS`` = 3). A buffered net loses its extracted wire
  in timing, so its other loads are timed early, as they are once the
  net is shorter.
- For the legalisation, every clock wire shape on M1, V1 or M2 within
  20 um of a new cell is a placement blockage, widened by the scratch
  route's 0.1 um footprint margin (``scripts/clock_wire_boxes.py``), so
  that no clock net is released.

E26 (with 53 of E24's keepouts, the one under E25's short taken out) and
E27 (no keepouts) ran side by side in separate build folders. Both
repaired hold in two rounds (69 buffers for 51 endpoints and 18 other
loads, then 46 for 29 and 17, then none), kept 60,902 clock wire shapes
clear, released 153 crossing nets and no clock net, and routed clean:

=======================================  ============  ============  ============
Figure (``close/7_report.log``)          E24           E26           E27
=======================================  ============  ============  ============
hold buffers                             69            115           115
clock nets released                      27            0             0
scratch route passes                     458 21 18 0   528 57 20 1   504 58 11 1
                                                       1 0           1 0
setup at SS                              +12.16 ps     +12.16 ps     +12.16 ps
hold at FF                               +5.38 ps      +7.05 ps      +7.06 ps
register clock pin slew at SS            49.8 ps       49.8 ps       49.8 ps
new router rule markers (chk)            56            45            52
=======================================  ============  ============  ============

The new markers of all three trials fall in two clusters: the west edge
over ``u_inbuf_b``'s entry registers (x 0 to 50 um, y 100 to 150 um: 38
in E24, 39 in E26, 43 in E27) and the error receiver (x over 200 um: 17,
6 and 9). E24's keepouts took the east cluster from 9 to 6 but did little
in the west, where the second round's buffers changed the routes:

    new marker: Corner Spacing _064504_ _064517_ M2 10.7510 105.4620 10.7540 105.4800
    new marker: Corner Spacing _063952_ close_hold_net_346169 M3 7.0020 105.5980 7.0200 105.6010
    34 markers before, 75 after, 45 new; 44 keepouts added to 53

The marker that E25's keepout was meant for came back in E26 (``_022142_``
against ``_022991_`` at M2 253.733 59.526 um). So ``_022142_`` is routed
again instead (``flow/close_reroute.txt``), and
``flow/close_keepouts.txt`` holds E26's 96 other keepouts for E28.

E28 and on: keepouts the scratch route cannot keep
--------------------------------------------------

E28 is E26 with E26's keepouts (96 places, 156 obstructions over held
shapes, ``make close`` at 81d7946). Its hold repair and crossing nets
are E26's, and 19 of the places had no held shape near them, since their
markers came from E24's buffers. The scratch route got stuck at 6, then
4 violations, all M2 spacing against two of the new keepouts, and failed
after pass 64:

    violation type: Metal Spacing
    	srcs: obstruction:  obstruction:  net:_064706_
    	bbox = (7.8690, 105.1920) - (7.8990, 105.2000) on Layer M2

Both are keepouts of E26 markers between a released crossing net and a
held one (``_064706_`` against ``_064707_``, ``_064462_`` against
``_064613_``) in ``u_inbuf_b``'s pin access. They are taken out, and the
two held nets are routed again instead.

E29 is E28 without those two keepouts (94 places, 152 obstructions,
``_022142_``, ``_064707_`` and ``_064613_`` routed again, uncommitted
lists on 81d7946). Its hold repair is E26's (69 and 46 buffers in two
rounds, a third round with nothing under 7 ps), and its scratch route
went 574, 125, 71, 4, 4 to 0 violations. Flow extraction after the
splice: setup +12.16 ps at SS, hold +6.94 ps at FF, register clock pin
slew 49.8 ps. ``make close-markers`` found 38 markers in the box of the
routed nets against 34 before, 8 of them new: six corner spacing markers
on M3 and two on M2, all but one over ``u_inbuf_b`` (x 3 to 23 um, y 100
to 117 um), and one on M3 at 242.41 60.94 um between a hold buffer's net
and ``_023981_``. The two M2 markers lie within 0.3 um of E28's two
keepouts that could not be kept.

E30, beside E29 in a second worktree, tried the other way over
``u_inbuf_b``: E26's 36 keepouts west of x = 50 um left out, and the 57
signal nets of E26's markers there routed again (58 keepouts). It routed
clean (640, 64, 31, 1, 1, 0), setup +12.16 ps, hold +6.87 ps, but left
21 new markers, so the lineage goes on from E29.

E31 is E29 with keepouts at its six new M3 markers, and its two M2
markers' three nets (``_064694_``, ``_064702_``, ``_064193_``) routed
again. E32, beside it in the second worktree, keeps all eight places out.
Both routed clean (E31 580, 132, 66, 4, 4, 0) with setup +12.16 ps and
clock pin slew 49.8 ps; hold at FF came to +7.09 ps in E31 and +6.85 ps
in E32. The rule check found 9 new markers at 5 places in E31 and 6 at 3
places in E32, all over ``u_inbuf_b`` (x 9 to 18 um, y 100 to 116 um).
Both have an end-of-line marker on M4 at 12.45 106.66 um between
``_064474_`` and ``net1904``, a place E26 had marked and both nets of
which were routed, so it becomes a keepout over the place itself. E33
takes E32's lists and its three places.

E33 (``make close`` at 53eacb5, 104 keepouts, 3 nets routed again) is
the closing ECO that the chain takes. Its hold repair is E26's, its
scratch route went 580, 146, 66, 4, 4 to 0 violations in 699 s, and on
the flow's extraction it gives setup +12.16 ps at SS, hold +6.85 ps at FF
(``u_inbuf_b.entry_q[499]``) and register clock pin slew 49.8 ps at SS.
``make close-markers`` found 30 markers in the box of the routed nets
against 34 before, none of them new.

Revision B on E32 and E33
-------------------------

B13 is ``make finish eco eco-markers`` on E32 in the second worktree,
with empty revision B lists. The ECO touched no instance (0 of 115,208,
budget 3,456), moved the 23 error-return pins to M5 on the south edge
and routed their 23 nets again; the scratch route went 8, 6, 6 to 0. The
error inputs' port hold at FF rose from +10.1 to +13.9 ps, their setup
at SS is +208.3 ps. The rule check found 4 new corner spacing markers on
M3 between the error-return wires and held nets (x 222 to 258 um, y 29
to 44 um), which ``eco/revb_keepouts.txt`` keeps out. B15 is revision B
on E33 with those keepouts.

B15 (``make finish views eco eco-markers`` at 4df33fe, on E33) touched
no instance and routed the 23 error-return nets again (scratch route 8,
6, 6 to 0), with the same port slacks as B13: error inputs setup +208.3
ps at SS and hold +13.9 ps at FF, branch inputs hold +10.8 ps at FF. The
rule check found 2 markers in the box of its nets before and after, none
new. Revision A's views (``make views``) give setup +363.67 ps and hold
+7.25 ps at their own budgets.

Sign-off of E33 and B15 (R1.2p)
-------------------------------

R1.2p is ``signoff run`` on each revision's database of E33 and B15, in
the development build folder, at 0065022 (4 jobs each, side by side,
43 and 41 minutes), with ``make checks`` beside them. Both runs end
SIGNOFF PASS, with the rtl item among the passed checks, so release 1.1's
``tool:`` row is taken out of ``signoff/pending``, under which nothing
failed::

    SIGNOFF PASS calpe_fdc: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS calpe_fdc_revb: 30 passed; not applicable: antenna,
      rebuilt, levels, faults

==================================  ====================  ====================
Sign-off figure (R1.2p)             revision A (E33)      revision B (B15)
==================================  ====================  ====================
setup at SS, func / shift           +12.16 ps / +5.71 ns  +12.16 ps / +5.69 ns
hold at FF (both modes)             +6.85 ps              +6.85 ps
hold at SS / TT                     +15.7 / +13.3 ps      +14.7 / +13.4 ps
clock slew at TT, register pins     33.1 ps               33.1 ps
IR drop VDD / VSS                   2.08% / 1.45%         passes (not kept)
power (workload)                    179.7 mW              179.7 mW
routing rules, opens, shorts        0, 0, 0               0, 0, 0
rtl registers proved                20,080 of 20,134      20,080 of 20,134
ECO touched, frozen check           n/a                   0%, 0 changes
throughput, latency (bench)         795.33 MS/s, 364      795.33 MS/s, 364
==================================  ====================  ====================

The worst hold endpoint at FF is ``u_inbuf_b.entry_q[499]`` from
``br_b_q_port[3]`` in both modes and revisions. Figures through a macro
rest on its typical-only timing view and are estimates.

Two of our own checks failed on E33's database, so ``make signoff`` would
not have passed there (``build/checks/summary.txt``)::

    clock-tree     clock slew 73.7 ps at typical (limit 60)          FAIL
    check-spares   ... farthest cell 22.5 um, 1 failed               FAIL

The other six passed (scan shift 16 of 16 chains, SLVT 0.34% of 116,548
cells, four-state 2 of 2, floorplan 0 of 302 items failed, views 18 of
18, lane proof 6 of 6). The clock slew is at the inputs of the clock
buffers on two nets inside the tree that the tree stage built in Q1:
``clknet_3_0__leaf_clk`` (12 BUFx12 inputs, 73.7 ps at TT and 77.0 ps
at SS, its driver 30 um east of all of them) and
``clknet_7_40__leaf_clk_regs`` (20 inputs, 62.6 ps at TT). Sign-off's
slew item reads register clock pins only (33.1 ps). In a timing trial on
the routed wires an SLVT driver gave 72.4 ps at TT on the first net, a
BUFx16f 71.0 ps and a BUFx24 70.0 ps, so the wire sets the slew as on
A2. The spare check found ``spare_g006_tie_0`` 0.05 um inside the pin
strip of ``u_efft.u_line32``'s macro, where the spare placement of Q1
had left it. Both are mended in the closing ECO (E34).

E34 and on: the tree's long nets split, a spare moved off a strip
-----------------------------------------------------------------

The closing ECO now splits every clock net driven by a cell whose sink
pins include one over 60 ps at SS, buffer inputs as well as register
clock pins, and the buffer it keeps moves to the middle of its half. Only
cells whose master and place are unchanged are locked in the
legalisation, and a spare on a macro's halo or pin strip is left free,
with the grown macro boxes blocked. E34 (second worktree, 0065022 with
these edits and E33's lists) split ``clknet_3_0__leaf_clk`` (6 of 12
sinks to ``clkbuf_split_1``) and ``clknet_7_40__leaf_clk_regs`` (10 of
20 to ``clkbuf_split_2``) and moved ``spare_g006_tie_0``; the ``clk``
port net (60.1 ps at SS at ``clkbuf_regs_0_clk/A``, 48.9 ps at TT) is
driven by the port and is not split. Its hold repair placed 73 and 1
buffers, its scratch route went 747, 131, 58, 5, 5 to 0, and on the
flow's extraction it gives setup +12.16 ps, hold +6.54 ps and register
clock pin slew 49.8 ps. Our clock tree check on the closed database and
its extraction gives 48.9 ps at TT at any tree pin (PASS; 64.5 ps at SS
at the macro clock buffer outputs, as in release 1.0), and the spare
check passes. The rule check found 49 new markers, 45 of them over
``u_inbuf_b`` around the split net (x 6 to 34 um, y 99 to 126 um), where
the new buffers and hold buffers stand, so the keepout lineage starts
again there: E35 is E34 with its 44 new places kept out.
B16, ``make finish eco eco-markers`` on E34 in the second worktree with
B13's keepouts, touched no instance, routed the 23 error-return nets
clean and left no new marker (2 markers in its box before and after).

E35 (``make close`` at d7f1b16, 148 keepouts) went 796, 203, 112, 33,
20 and then stayed at 16 to 19 violations until the scratch route gave up
after its 60th iteration, in 22 min: M2 spacing and end-of-line keepout markers
against the new keepouts at three of E34's eight M2 places (y 108.13,
115.19 and 116.72 um), as in E28. E36, started beside it in the second
worktree once E35 had stalled, keeps out E34's places on M3 to M5 only
and routes the 15 signal nets of its eight M2 markers again
(``flow/close_reroute.txt``).

E36 routed clean (777 violations in the first pass, 0 after the sixth),
with E34's hold repair (73 and 1 buffers), setup +12.16 ps, hold +6.54 ps
and clock pin slew 49.8 ps, and left 20 new markers, none on M2: corner
spacing on M3 and M4 over ``u_inbuf_b`` and one on M3 at 17.37 169.77 um
between the split net ``clknet_7_40__leaf_clk_regs`` and
``clknet_leaf_436_clk_regs``. Three of its places E34 had marked as
well. From here two trials run side by side, one in each worktree:

- E37 (E36 with its places kept out, 155 keepouts): routed clean, setup
  +12.16 ps, hold +6.55 ps, 10 new markers, four of them on M2.
- E38 (E36 with the places of clock nets kept out, and the 16 signal nets
  of its eight places between two signal nets routed again): routed
  clean, hold +6.55 ps, 15 new markers, four of them on M2.

Four places are marked in both (two on M2 at 25.84 108.20 and 26.95
107.86 um, two on M3 at 25.97 106.17 and 24.07 107.76 um), so E37 leads:
E39 is E37 with its M3 places kept out and the six signal nets of its M2
places routed again; E40, beside it, is E39 with E38's eight places on M3
and M4 kept out as well.

E39 (``make close`` at f1cf2a5, 163 keepouts, 42 nets routed again)
routed clean, with setup +12.16 ps, hold +6.55 ps and clock pin slew
49.8 ps, and left 10 new markers (two on M2, eight on M3). E40 (E39 with
E38's eight places on M3 and M4 kept out as well) left 8, the same places
but two. E41 (E40 with its seven M3 places kept out; its M2 place, between
``_064497_``, already routed again, and a held clock net, left as it
was) left 2: that M2 place again and one on M3 at 15.25 115.04 um. E42
(E41 with both places kept out, 178 keepouts, the lists in ``flow/`` at
92991ec) routed clean in the second worktree with setup +12.16 ps and
hold +6.55 ps at FF on the flow's extraction, and ``make close-markers``
found 30 markers in its box against 34 before, none new. Its finishing
stage, views, revision B and sign-off have not run.

Sign-off of E39 and B17 (R1.2q)
-------------------------------

R1.2q is E39 with ``make finish views eco views-revb`` at f1cf2a5 in the
development build folder (B17 is revision B on E39 with B13's keepouts:
no instance touched, 23 nets routed clean), then ``signoff run`` on each
revision (4 jobs each, side by side) and ``make checks THREADS=4``
beside them. ``make eco-markers`` did not run on B17.

All eight of our checks pass on E39's databases: clock tree 48.9 ps at TT
at any tree pin (limit 60), spares 0 failed (50 groups, farthest cell
22.5 um), scan shift 16 of 16 chains (19,443 flops), SLVT 0.34% of
116,509 cells, four-state 2 of 2, floorplan 0 of 302 failed, views 18 of
18, lane proof 6 of 6.

Both runs end SIGNOFF FAIL on the same two checks::

    SIGNOFF FAIL calpe_fdc (not signed off): 27 passed; failed: routing, drc
    SIGNOFF FAIL calpe_fdc_revb (not signed off): 28 passed; failed: routing, drc

The routing check's rules item finds the ten corner spacing markers that
``make close-markers`` found as new in E39 (2 on M2, 8 on M3, all over
``u_inbuf_b``), and the DRC deck finds the same ten places under M2.S.6
and M3.S.6 (corner-to-corner spacing of 20 nm). Revision B holds them
unchanged. Every other check passed, with setup +12.16 ps at SS and hold
+6.55 ps at FF (goal 6 ps), rtl included. So a closing ECO with new
router-rule markers cannot pass, and E42 is the candidate.

Run of record R1.2
------------------

R1.2 is ``make signoff`` in a fresh clone of 42c0ac7, whose ``build/``
pointed at a new, empty folder on a machine with nothing else built.
The stages ran in this order in that clone, each by its own make target
and with the flow's pinned threads: ``make route`` (R1.2a), then ``make
close``, ``make finish``, ``make views`` beside ``make eco``, ``make
views-revb`` (R1.2b), and ``make signoff``, which found every stage built
and ran the two sign-off runs and ``make checks`` (R1.2c). ``make
close-markers`` and ``make eco-markers`` ran beside them and change
nothing that the chain reads. Before the route we added 16 GB of swap by
hand, as for Q2, so the route's memory check added none::

    route-memory: 65.8 GB of memory and swap free (memory 49.1, swap 16.8), need 52 GB

Every stage repeated the trials' figures. The global route gave setup
+1.37 ps and hold +12.00 ps, as Q1 and Q2, and the detailed route Q2's
marker count after every pass:

====  ======================  ======================
Pass  R1.2a                   Q2
====  ======================  ======================
0     26,032 in 28.1 min      26,032 in 24.6 min
1     3,568 in 42.9 min       3,568 in 37.7 min
2     2,318 in 30.3 min       2,318 in 25.0 min
3     186 in 21.7 min         186 in 19.6 min
4     80 in 19.6 min          80 in 17.9 min
5     28 in 30.2 min          28 in 26.2 min
6     6 in 11.5 min           6 in 9.5 min
7     6 in 5.6 min            6 in 4.7 min
====  ======================  ======================

The route took 11,754 s (3 h 16 min) at 49.0 GB peak by GNU time, with
up to 5 GB in swap, against Q2's 10,199 s. The closing ECO is E42: its
scratch route went 778, 174, 89, 4, 4 to 0 violations, the flow's
extraction gives setup +12.16 ps at SS, hold +6.55 ps at FF and 49.8 ps
of clock pin slew at SS, and ``make close-markers`` found 34 markers in
its box before and 30 after, none new. Revision B touched none of
115,169 instances and routed the 23 error-return nets again (8, 6, 6 to 0
violations), and ``make eco-markers`` found 2 markers in its box before
and after, none new.

Both sign-off runs pass, and ``make signoff`` ended with status 0::

    SIGNOFF PASS calpe_fdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS calpe_fdc_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

=====================================  ========================  ========================
Sign-off figure (R1.2c)                revision A                revision B
=====================================  ========================  ========================
setup at SS, func / shift              +12.16 ps / +5.71 ns      +12.16 ps / +5.69 ns
hold at FF, both modes (goal 6 ps)     +6.55 ps                  +6.55 ps
hold at SS, TT                         +15.3 ps, +12.6 ps        +15.3 ps, +12.6 ps
port registers from the mean arrival   20.7 ps                   20.7 ps
clock slew at TT, clock pins           33.1 ps                   33.1 ps
static IR drop VDD, VSS                2.08%, 1.45%              2.08%, 1.45%
power                                  179.6 mW                  179.6 mW
routing, drc deck                      0, 0 (58,983 not judged)  0, 0 (58,983 not judged)
rtl check                              20,080 of 20,134 proved,  the same
                                       64 random runs
ECO instances touched                  n/a                       0%
throughput, latency (bench)            795.33 MS/s, 364          795.33 MS/s, 364
=====================================  ========================  ========================

All eight of our checks pass (``build/checks/summary.txt``): scan shift
16 of 16 chains (19,443 flops), SLVT 0.34% of 116,509 cells, clock slew
48.9 ps at TT at any tree pin (64.5 ps at SS at the output of
``clkbuf_macro_u_store_u_ram3_u_macro``, 49.8 ps at register and macro
clock pins), spares 0 failed (farthest cell 22.5 um), four-state 2 of 2,
floorplan 0 of 302 items failed, views 18 of 18, lane proof 6 of 6.
``make port-slacks``, ``make edge-clearance``, ``make spare-table``,
``make final-images`` and ``make clock-tree`` on revision B then ran on
R1.2's databases for the integration notes.

Stage wall times (s, from each stage's ``runtimes.txt``): synthesis 118,
floorplan 118, global placement and stitching 55, detailed placement and
report 150, clock tree, repair, spares and report 344, global route and
report 1,708, detailed route 11,754, closing ECO 1,089, finishing 33,
revision B 591, views 7 min and revision B's
views 6 min (not timed by make), sign-off 2,344 s and 2,369 s side by
side with our checks (1,247 s). From the start of synthesis at 23:36 to
the end of the sign-off runs at 04:52 the run took 5 h 16 min.

Our clock tree check times the functional mode only. For a reading in
the shift mode, we ran it once more on R1.2's revision A with the shift
SDC in place of the functional one (``make clock-tree
FUNC_SDC=constraints/shift.sdc``, outside ``make checks``). It reads the
same worst slews at every corner (64.5 ps at SS, 48.9 ps at TT and 44.1
ps at FF at any tree pin), but finds a clock arrival at only 15,381 of the
19,445 register clock pins. With ``scan_en`` held at 1 the timer passes no
edge through the clock gates, so the pins behind them get no arrival in
that mode, and their slews in it rest on the same wires and cells as in
the functional mode.

Not run
-------

``signoff run --release`` and ``--record`` on release 1.2; a clock slew
check that judges the shift mode in ``make checks``; a clock slew limit
at SS, where one tree pin (the output of
``clkbuf_macro_u_store_u_ram3_u_macro``) reads 64.5 ps.
