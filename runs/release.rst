Release 1.0 run of record (in progress)
=======================================

The release run is ``make signoff`` from a fresh clone of commit bd08aa0,
whose ``build/`` points at a new, empty folder under /var/cache. It
started at 13:47 UTC, once the hand-off work (``handoff.rst``) was
committed and CI had passed, with nothing heavy beside it. Short
two-thread runs ran beside it in the main checkout for a few minutes in
all: the view load check and its selftest, the edge clearance and pin
table scripts, and a read of the preferred access points of its
global-route database.

At about 6.5 hours alone (``resources.rst``) the run cannot end within
the session that started it, so it is not one piece: it is resumed in the
next session from the same build folder, where every stage whose inputs
are unchanged keeps its result. The first part was stopped at 19:01 UTC, before the
session's end, in the last pass of the detailed route (pass 12, at 50%
with 6 violations, 12 minutes into a pass that took A2 40). The route
keeps no state between runs, so the next part starts at the detailed
route again from the global-route database that this part built.

Stages so far
-------------

Wall time and peak memory from the stages' ``runtimes.txt`` files, beside
A2's, whose databases the release is compared with:

=================  ==============  ==============  ==============
Step               Release (s)     A2 (s)          Peak (GB)
=================  ==============  ==============  ==============
synth              106             150             0.4
floorplan, 5 runs  88              120             1.4
place, 4 runs      121             178             0.9
cts and report     217             324             2.1
global route       1,629           2,388           3.7
global report      63              68              2.6
=================  ==============  ==============  ==============

The synthesised netlist, every floorplan, placement and clock tree
database and every stage report up to the global route are byte for byte
those of A2 (``cmp``). The global-route database is 16 bytes longer than
A2's, while its guides, its log (times aside), its timing report and the
preferred access points of all 407,018 instance pins are the same. In
run X1 the same database had differed from A2's in 46 bytes of equal
length. The detailed route started from it at 14:26 and reported A2's
violation counts at all 102 checkpoints it reached, from 30,336 after
pass 0 to 6 in pass 12, and its interim marker reports after passes 5 and
10 are byte for byte A2's. It was no faster alone than A2 beside other
runs:

=====  ============  ============
Pass   Release       A2
=====  ============  ============
0      31:27         32:42
1      45:48         47:37
2      32:51         34:41
3      36:49         34:17
4      19:10         18:29
5      21:20         19:14
6      26:10         24:49
7      12:47         12:19
8      8:48          8:22
9      10:22         9:55
10     7:56          7:37
11     2:27          2:25
12     stopped       40:10
=====  ============  ============

Passes 0 to 11 took 4 h 16 min against A2's 4 h 12 min. The route peaked
at 47.8 GB with about 2.7 GB in swap. ``scripts/route_memory.py`` found
90.6 GB of memory and swap free before it and added nothing.

Still to run: the rest of the detailed route, the closing ECO, fill and
GDS, both revisions' views, revision B, both sign-off runs and our
checks, then the comparison of every figure of the README's targets
table and of both revisions' databases and DEFs with A2, E18 and B8.
About 5 h of route and 1 h 15 min after it are more than one session's
six hours, so the next session runs the route and the stages to revision
B's views, and the one after it the two sign-off runs and our checks,
unless the route ends early enough to take them too.
