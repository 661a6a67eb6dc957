Revision B, ECO run B1 (not finished)
=====================================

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
