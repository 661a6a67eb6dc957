Rebuild from a clean checkout, X1 and X2
========================================

The databases of record were built by make stage by stage, over several
commits, into one build folder. Each stage's stamp is a digest of its
inputs' content, and every stamp is current at the commit below, so a clean
checkout asks each stage for exactly the inputs it had. What a rebuild can
still change is the result of a stage run again on the same inputs. The
closing ECO, the finish, the views and revision B were run again at commit
18e7224 and gave both revisions' DEF byte for byte (``closing_eco.rst``).
X1 and X2 repeat the stages before the closing ECO.

X1 is a fresh clone of commit 85b9ebe with an empty build folder, built by
``make groute`` at the pinned 8 threads. X2 runs the detailed route again
on A2's global-route database with the pinned 10 threads, into a folder of
its own, while X1 and three drc draws ran beside it.

X1, synthesis to global route
-----------------------------

Every database up to the clock tree, the netlist and every stage report
are byte for byte those of A2:

=======================  ==================================  =============  ======  =======
Stage                    Compared with A2                    Result         X1      A2
=======================  ==================================  =============  ======  =======
synthesis                netlist, statistics, unit counts    same           118 s   150 s
floorplan                the five databases                  same           83 s    120 s
placement                the three databases, timing report  same           168 s   178 s
clock tree               both databases, timing report       same           260 s   324 s
global route and repair  guides, timing report, DEF          same           1958 s  2456 s
global route and repair  database                            46 bytes
=======================  ==================================  =============  ======  =======

X1 took 43 minutes in all, on a machine that was also running X2.

The global-route database differs from A2's in 46 bytes, which are 23
pairs of small values that trade places. The DEF written from each
database is the same, as are the route guides, the timing report and the
preferred access point of each of the 407,018 instance pins (read from
both databases through OpenDB). The order of some pin access records
depends on how the threads were scheduled. The detailed router computes
pin access again before it routes (``DRT-0079`` and ``DRT-0081`` in its
log), so the order does not reach the route.

X2, detailed route
------------------

X2 took 18,970 s (5 h 16 min; A2 17,846 s) with 45.5 GB at its peak. Its
log matches A2's line for line but for times and memory, pass by pass
from 30,336 violations to 0, and its database, its DEF, its marker report
and its antenna report are byte for byte A2's::

    detail_route 18969.63 s 45464560 kB
    cmp droute/6_detail.odb build/route/6_detail.odb    (no difference)

With the rebuild at commit 18e7224, every stage from synthesis to both
revisions' final DEF has now been run a second time on the same inputs
and given the same result, the global-route database up to the order of
its pin access records.

What was not run
----------------

``make signoff`` has not run in one piece from a clean checkout. The
release run R1.0 ran it to its end in three parts, about 6.9 hours alone
(``release.rst``, ``resources.rst``), five of them in the detailed route. X1 stops
at the global route, X2 starts from A2's global-route database rather
than X1's, and neither rebuilt database was given to ``signoff``.
