Hand-off runs
=============

The hand-off runs read the signed-off databases of both revisions,
revision A of S8 and revision B of RB8. They check the outline goal, build
revision B's views and measure the pins, ports and edges that chip
integration needs. None of them changes a database.

G1 and GB1, the outline goal
----------------------------

The locked limits now hold the outline as a goal, ``die_area_um2`` at
most 54,600 um2, the 1.3:1 box that 52% utilisation of the L gives. The
copy in ``signoff/`` equals the locked file. Sign-off's placement check
measures the die area, and its goals check needs the bench's figures too,
so G1 ran::

    signoff run signoff/calpe_fdc.toml --only lock,placement,bench,goals -j 2 --out build/signoff-goal-a

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    4 of 4 items passed, 28 s
    PASS  bench        15 of 15 items passed, 39 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_output_msps=795.33 bench_latency_cycles=364 die_area_um2=53592 core_area_um2=51524 cell_area_um2=18135
    SIGNOFF PARTIAL calpe_fdc (not signed off): 4 passed; not run: ...

GB1 ran the same on revision B, with the frozen check added, since its
goal on the ECO's size reads the frozen check's figures. Its goals check
passed 4 of 4 items: ``die_area_um2`` 53592 (at most 54600),
``eco_touched_pct`` 0 (at most 3), throughput and latency. The first
attempts had left out the bench, and on revision B also the frozen
check, and ended with SIGNOFF FAIL on the goals check, which named the
missing figures.

The die is 264 x 203 um, 53,592 um2, 1.9% under the goal. The derivation
of the outline is in the specification, Floorplan. The goal states the
specification's outline and utilisation as they are, so no pending row
was needed.

PS1, port slacks at each revision's own budgets
-----------------------------------------------

``make port-slacks`` runs ``eco/port_slack.tcl`` (flow extraction, SS and
FF) on each final database with its own functional SDC::

    Port slacks of revision_a at its own budgets, calpe_fdc.odb, func mode (ps)
      group                setup SS   setup FF    hold SS    hold FF
      branch inputs           270.5      402.2       41.1       13.0
      error inputs            231.7      358.3       76.4       35.0
      combined outputs        342.3      439.3       77.6       35.7

    Port slacks of revision_b at its own budgets, calpe_fdc.odb, func mode (ps)
      group                setup SS   setup FF    hold SS    hold FF
      branch inputs           157.5      289.2       41.1       13.0
      error inputs            205.0      332.6       89.7       42.7
      combined outputs        247.3      344.3       77.6       35.7

Revision B's rows equal the ECO's own "after" report (``eco.rpt``), and
revision A's equal the "before" rows plus the 113 ps and 95 ps by which
revision B raises the ``br_`` and ``out_`` budgets.

Pin tables and views
--------------------

``make pin-tables`` writes ``doc/pins_rev_a.rst`` and ``doc/pins_rev_b.rst``
from the two final databases with ``scripts/pin_table.py``: 121 signal
pins each, ``VDD`` and ``VSS`` with 22 M9 shapes each, and M8 and M9 straps
1.6 um wide at a 12 um pitch. ``make pin-tables-selftest`` runs the script
on the floorplan's first database, whose pins have no shapes yet, and
sees it stop::

    ERROR: br_a_i[0] has no placed shape
    ERROR: 89 of 89 ports cannot be tabled, build/pin_tables_selftest/pins.rst not written

A separate read of each database with OpenDB matched all 121 pins of each
table in edge, position, layer and direction. The tables are checked by
docutils as reStructuredText.

Revision B's views (VB1) and the LEF comparison are in ``revision_b.rst``.
``make check-views`` loads the 14 views of both revisions in OpenROAD,
each Liberty model and each mode's SDC in a session of its own, and
compares the signal pins that the abstract, both models and the netlist
list::

    A calpe_fdc.lef: macro calpe_fdc 264.0 x 203.0 um, 123 pins, 0 without shapes, OBS on 20 layers, 0 not the 6-corner outline, PASS
    B calpe_fdc.spef: 118073 of 119613 drivers annotated, 0 partially, 0 with loads unannotated, PASS
    B pins: 121 signal pins, the same in LEF, both models and netlist, PASS
    check-views: 16 of 16 views and pin lists passed, PASS

The 1,540 drivers without parasitics drive no load, which the check
requires of an unannotated driver.
``make check-views-selftest`` breaks five of revision A's views (a LEF cut
short, a Liberty without its cell, an empty SPEF, an SDC constraint on a
missing port, a shift SDC without its clock) and three of revision B's
(the abstract's blockages over the whole bounding box, a SPEF cut after
100 nets, a fast model whose ``err_valid`` pin is renamed), and the check
names each one::

    A calpe_fdc.spef: load error STA-1670, FAIL
    B calpe_fdc.lef: ... OBS on 20 layers, 20 not the 6-corner outline, FAIL
    B calpe_fdc_fast.lib: cell calpe_fdc, 135 pins, 194 timing arcs, PASS
    B pins: the LEF, models and netlist do not list the same signal pins, FAIL
    check-views: 7 of 16 views and pin lists passed, FAIL

OpenROAD reads no GDS, so the check has since been extended with
``scripts/check_gds_view.py``, which reads each revision's GDS in KLayout.
It requires one top cell named ``calpe_fdc`` whose extent is the
abstract's SIZE, no cell without layout other than the fakeregfile black
boxes, and one label for every signal pin of the abstract, on the pin's
layer and inside its shape, with no other label but the supplies'. On
both revisions' views of S8 and RB8 it gives::

    A calpe_fdc.gds: top calpe_fdc 264 x 203 um, 121 signal pins labelled, 3 black boxes, PASS
    B calpe_fdc.gds: top calpe_fdc 264 x 203 um, 121 signal pins labelled, 3 black boxes, PASS
    check-views: 18 of 18 views and pin lists passed, PASS

The selftest now also gives revision A the GDS of revision B, and the
check names the moved pins::

    problem: pin err_i[0] labelled on M5 at 255.900 0.042, outside its abstract shape
    check-views: 8 of 18 views and pin lists passed, FAIL

The load check still links the netlist against the SS cell libraries
only, and it finds read errors, missing clocks and constraints that match
nothing in an SDC, not a wrong value in one. It compares the GDS with the
abstract by labels, not by shapes.

EC1, clearance to the notch edges
---------------------------------

The first draft of the integration notes said that routing stays inside
the core, 2.16 um from the notch edges. ``make edge-clearance`` measures
each metal and via layer's shapes against the two notch edges in both
revisions' GDS (``scripts/edge_clearance.py``, KLayout), and shows that
only the cells and rails do::

    layer     edge 1 (um)    edge 2 (um)
    M1              2.184          2.131
    M2              0.037          0.160
    M3              0.042          0.095
    M4              0.103          0.100

Edge 1 is the notch's west edge (x = 132 um), edge 2 its south edge
(y = 101.5 um). Both revisions give the same figures. The notes now give
the table, and say that a neighbour may abut if its own shapes stay inside
its boundary, since every gap exceeds its layer's minimum spacing.
``make edge-clearance-selftest`` draws a square die, which has no notch,
and sees the script stop::

    ERROR: the die area has 4 corners, expected the 6 of an L
