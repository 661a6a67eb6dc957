Revision B
==========

Revision B is ``make eco`` (``eco/revb.tcl``) on the finished revision A
database, signed off by ``signoff/calpe_fdc_revb.toml``, which
reads the revision B port budgets (``signoff/calpe_fdc_revb.limits.toml``)
ahead of the locked revision A limits and freezes ports, logic, clock tree,
pins and outline against revision A, except the ``err_*`` pins that the
ECO moves. ``signoff validate`` reads both files.

B1 on R1 (not finished)
-----------------------

Port slacks of R1's database under the revision B SDC
(``constraints/revb/func.sdc``: 490 ps on ``br_*``, 472 ps on ``out_*``),
extracted, before any edit (ps)::

    group                setup SS   setup FF    hold SS    hold FF
    branch inputs           172.3      294.5       36.5       10.0
    error inputs            233.5      359.3       34.6        8.2
    combined outputs        236.4      342.1       83.9       38.7

So the revision B budgets need no repair on the port paths. B1 moved the
error-return pins to the east end of the south edge (x = 222.6 to
255.9 um, on the south edge's pin layer), found no setup miss and 54 hold
misses, which it could not all repair within its budget (RSZ-0064), and
started the incremental detailed route on 2 threads. That route had
reached 10% of its first iteration after 10 minutes when it was
stopped, so B1 has no routed database, no GDS and no sign-off run.
The closing ECO attempts on R1 (``closing_eco.rst``) stopped in the same
step with a million violations, so the incremental route is the first
thing to settle before revision B is run again.

B2 on A2, routed in place (stopped)
-----------------------------------

B2 ran the same script on A2's finished database. Before any edit, the
port slacks under the revision B SDC were (ps, flow extraction)::

    group                setup SS   setup FF    hold SS    hold FF
    branch inputs           157.5      289.2       41.1       13.0
    error inputs            231.7      358.3       76.4       35.0
    combined outputs        247.4      344.3       77.6       35.7

No port path needed repair, hold repair found one endpoint at +2.1 ps
(a scan input inside the design, which the script may not touch), and
no cell moved. Only the 23 error-return nets were to be routed (179
guides), yet the in-place detailed route reported violations in places
where it routed nothing, at 39 GB::

    Completing 20% with 0 violations.
    Completing 30% with 544 violations.
    Completing 60% with 835 violations.

B2 was stopped after 18 minutes. With the closing ECO's E6
(``closing_eco.rst``) this showed that the router cannot route a few nets
in place on this database, and both ECOs moved to a scratch route.

B3 on A2, scratch route
-----------------------

B3 routed the 23 nets in a scratch database in which every other net was
special wiring (``scripts/eco_scratch_route.py``), and copied the wires
back (``scripts/eco_splice_wires.py``). The route reached 0 violations in
its third pass, and the whole ECO took 7 minutes on 8 threads: port
slacks before 114 s, edits 107 s, route 100 s, splice 4 s, fill 8 s,
GDS 20 s, port slacks after 114 s. Nothing was added, resized or moved.
After the ECO, the error inputs kept 210.9 ps of setup slack at SS and
42.7 ps of hold at FF.

``signoff run signoff/calpe_fdc_revb.toml`` on B3 (not recorded) failed
three checks and passed the other 27, frozen, equiv, rtl, drc, lvs and
slack among them:

- clocks: the clock slew of revision A's database (70.99 ps), which the
  closing ECO removes;
- routing: three corner spacing markers on M3, each between a rerouted
  error-return net and a held net (``_011602_`` with ``err_q[3]``,
  ``_022170_`` with ``err_q[8]``, ``net2202`` with ``err_q[7]``). The
  scratch router did not flag them, so ``eco/revb.tcl`` now routes those
  three nets again with the ports' nets;
- record: ``runs/signoff.csv`` had no row for ``calpe_fdc_revb`` yet.

B4 and B5 on the closed databases
---------------------------------

B4 ran on the database of closing run E9 and B5 on that of E10
(``closing_eco.rst``), each routing 26 nets (the 23 error-return nets
and the three nets of B3's markers). Both routes reached 0 violations in
four passes. Sign-off on B4 (``--record``) passed 27 checks, frozen,
equiv, rtl, lvs and clocks among them, and failed only routing and drc.
Its 109 routing markers were exactly those of revision A's sign-off S5
on E9, so they came from the closing ECO, and none of B3's three was
left. B5's sign-off was stopped when E10 was set aside.

B6 on A2
--------

B6 is ``make eco`` on A2's finished database, at commit 27b0945, on 8
threads: port slacks before 117 s, edits 114 s, scratch route 135 s
(26 nets, 0 violations in six passes), splice 4 s, fill 8 s, GDS 22 s,
port slacks after 125 s. It added, resized and moved nothing (0% of the
3% budget) and moved the 23 error-return pins to the east end of the
south edge (x = 217.3 to 255.9 um). Port slacks under the revision B SDC
(ps, flow extraction):

==================  =========  =========  =========  =========
group               setup SS   setup FF   hold SS    hold FF
==================  =========  =========  =========  =========
branch inputs       157.5      289.2      41.1       13.0
error inputs        210.9      338.2      89.7       42.7
combined outputs    247.4      344.3      77.6       35.7
==================  =========  =========  =========  =========

The error inputs lost 20.8 ps of setup slack to the longer wires from
the south edge and gained 7.7 ps of hold at FF. The branch inputs and outputs keep what
revision A left them: 270.5 ps and 342.4 ps of setup slack at SS under
revision A's budgets, of which revision B's later budgets take 113 ps and
95 ps.

Sign-off run RB6 (``signoff run signoff/calpe_fdc_revb.toml --record``)
on B6 gave SIGNOFF OPEN: 28 checks passed, and the one open item is the
clock slew that revision B inherits from revision A's frozen tree
(70.99 ps at TT at the same 13 pins). frozen found no change to ports,
logic, clock tree, pins or outline, goals read 0% of instances touched
with 25 nets rerouted, equiv and rtl passed, routing found no marker (B3's
three are gone), and drc and lvs passed. At the revision B budgets the
worst output path has 250.1 ps of setup slack at SS, and the design's
worst setup and hold paths are revision A's (+11.1 ps at SS, +2.1 ps at
FF).

Of our own checks, scan shift and the SLVT share were run on B6's
database (``make scan-shift vt-share CHECK_ODB=build/revb/calpe_fdc.odb``)::

    scan-shift: 16 of 16 chains passed, 19439 flops, PASS
    vt-share: SLVT 0.24% of 118,740 cells, limit 32%, PASS

The clock tree check was not run on it, since it reads extracted
parasitics only for revision A's final database. B6 changes no cell and
no clock net, which sign-off's frozen check confirms, so the clock tree
is revision A's, and sign-off RB6 read the same clock slew.

B7 and RB7 on revision A with the closing ECO
---------------------------------------------

B7 is ``make eco`` on the finished database of the closing ECO E18 at
commit 36cfd45. Like B6 it added, resized and moved nothing, routed 26
nets (the 23 error-return nets and the three of B3's markers) to 0
violations in the router's count, and left these port slacks (ps, flow
extraction)::

    group                setup SS   setup FF    hold SS    hold FF
    branch inputs           157.5      289.2       41.1       13.0
    error inputs            205.0      332.6       89.7       42.7
    combined outputs        247.3      344.3       77.6       35.7

Sign-off run RB7 (``--record``) passed clocks (the split leaves included),
frozen, equiv, lvs, slack and the other checks that it reached, and
failed routing with three line-end markers at one place, between a
rerouted error-return net and a held net::

    FAIL  routing      5 of 6 items passed, 1888 s
      fail rules/Lef58EolKeepOut/M4: 3 ... _023411_ and err_q[9] at 233.139 41.520 um, ...

The router's rule check (``flow/close_markers.tcl``) on B7's database
against revision A's, in the box 210 to 260 by 0 to 70 um, found the same
three and no other new marker. ``eco/revb_keepouts.txt`` holds their
place (``scripts/new_markers.py``), and revision B's scratch route now
keeps out of it as the closing ECO does (``KEEPOUTS`` in ``eco/eco.mk``).
RB7 was stopped before its last checks once B8 started, since ``make
eco`` rebuilds the folder that it reads.

B8 and RB8, the revision B of record
------------------------------------

B8 is ``make eco`` at commit dfef2de on the finished database of E18.
The scratch route put 12 keepouts over held shapes near B7's marker
place (reach 50 nm, margin 25 nm: on M4 the line-end keepout reaches
48 nm ahead of a line end against a spacing of 24 nm, and the held line
end of ``_023411_`` stood 23 nm from the marker's box, out of the
closing ECO's reach of 10 nm; the first attempt with that reach found no
held shape and was stopped). It routed the same 26 nets to 0 violations,
added, resized and moved nothing, and left the port slacks of B7. On 8
threads: port slacks before 122 s, edits 127 s, scratch route 154 s,
splice 4 s, fill 8 s, GDS 21 s, port slacks after 128 s. The router's
rule check against revision A's database in the box 210 to 260 by 0 to
70 um found no new marker.

Sign-off run RB8 (``signoff run signoff/calpe_fdc_revb.toml -j 8
--record``, 22 minutes) gave ``SIGNOFF PASS calpe_fdc_revb: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``. routing
found no violation, frozen no change to ports, logic, clock tree, pins
or outline, goals 0% of instances touched, and the clock slew at TT is
51.763 ps at most. At the revision B budgets the worst output path has
248.6 ps of setup slack at SS (``u_out.out_flags[2]`` to ``out_flags[2]``),
and the design's worst setup and hold paths are revision A's (+11.1 ps
at SS, +2.1 ps at FF).

Our own checks on B8's database (``make scan-shift vt-share clock-tree
CHECK_ODB=build/revb/calpe_fdc.odb CHECK_SPEF=build/revb/after.spef``,
the SPEF that ``eco/port_slack.tcl`` extracted from it)::

    scan-shift: 16 of 16 chains passed, 19439 flops, PASS
    vt-share: SLVT 0.24% of 118,742 cells, limit 32%, PASS
    clock-tree: clock slew 56.0 ps at typical (limit 60), PASS

VB1, revision B's hand-off views
--------------------------------

``make views-revb`` writes revision B's views into ``build/views_revb/``
with revision A's view scripts, from B8's database and the revision B
functional SDC. Run VB1 took 6.4 minutes on 4 threads (lef_spef 60 s,
SDC 89 s and 93 s, models 77 s and 64 s, at most 2.9 GB) and wrote
118,073 nets into the SPEF. ``make check-views`` loads all 14 views of
both revisions (``check-views: 14 of 14 views loaded, PASS``).

The two abstracts differ only in the error-return pins::

    diff build/views/calpe_fdc.lef build/views_revb/calpe_fdc.lef

gives 23 hunks and 92 differing lines, each in the PIN block of one of
``err_i[9:0]``, ``err_q[9:0]``, ``err_tag[1:0]`` and ``err_valid``. Each
pin shape moves from M4 on the east edge (y = 8.112 to 46.656 um) to M5
on the south edge (x = 217.344 to 255.888 um). SIZE, the other 100 pins
and the blockages, cut to the L on 20 layers, are the same.

In the Liberty models only the ``err_*`` setup and hold constraints move
by more than 0.5 ps. The largest change is 26.3 ps at SS on
``err_valid`` (25.4 ps at FF), close to the 26.7 ps of setup slack that
the error inputs lose in ``eco.rpt``. The ``br_*``, ``out_*`` and clock
arcs are the same in both revisions, since the ECO touched no instance
and a timing model holds no port budget. The ports of four scan chains
(``scan_in[15:12]``, ``scan_out[15:12]``) move by 0.4 ps at most. The
``err_*`` pins' capacitance rises from 0.9 to 1.1 fF in revision A to 1.8
to 13.5 fF (``err_valid``), since the port flops stay where revision A
placed them and the new wires run from the south edge up to them.

``make clock-tree`` on B8's database with its hand-off SPEF gives revision
A's figures (insertion 294.7 to 352.7 ps and skew 58.0 ps at SS, 179.9 to
217.5 ps and 37.5 ps at FF), and 51.8 ps at the register clock pins at TT
against A's 51.7 ps.
