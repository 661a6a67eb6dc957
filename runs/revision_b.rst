Revision B
==========

Revision B is ``make eco`` (``eco/revb.tcl``) on the finished revision A
database of run R1, signed off by ``signoff/calpe_fdc_revb.toml``, which
reads the revision B port budgets (``signoff/calpe_fdc_revb.limits.toml``)
ahead of the locked revision A limits and freezes ports, logic, clock tree,
pins and outline against revision A, except the ``err_*`` pins that the
ECO moves. ``signoff validate`` reads both files.

Port slacks of revision A's database under the revision B SDC
(``constraints/revb/func.sdc``: 490 ps on ``br_*``, 472 ps on ``out_*``),
extracted, before any edit (ps)::

    group                setup SS   setup FF    hold SS    hold FF
    branch inputs           172.3      294.5       36.5       10.0
    error inputs            233.5      359.3       34.6        8.2
    combined outputs        236.4      342.1       83.9       38.7

B1 on R1 (not finished)
-----------------------

So the revision B budgets need no repair on the port paths. B1 moved the
20 error-return pins to the east end of the south edge (x = 222.6 to
255.9 um, on the south edge's pin layer), found no setup miss and 54 hold
misses, which it could not all repair within its budget (RSZ-0064), and
started the incremental detailed route on 2 threads. That route had
reached 10% of its first iteration after 10 minutes when the session
ended its work, so B1 has no routed database, no GDS and no sign-off run.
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
