Release run R1.0
================

R1.0 is the run of record for Release 1.0. It is ``make signoff`` in a
fresh clone of the repository, whose ``build/`` points at a new, empty
folder under /var/cache, with nothing heavy beside it. It builds both
revisions from synthesis to GDS with the closing ECO, revision B's ECO
and the hand-off views of both, and then runs ``signoff`` on both
revisions side by side with our own checks.

At about 6.8 hours alone (``resources.rst``) the run is longer than the
machine was free in one stretch, so it is made in parts. Each part
resumes from the same build folder, where every stage whose inputs are
unchanged keeps its result. The run is therefore not one piece.

=====  ==============  ==============  =========================================
Part   Start (UTC)     Stop (UTC)      What ran
=====  ==============  ==============  =========================================
1      26 Dec 13:47    26 Dec 19:01    clone of bd08aa0: synthesis to the
                                       global route, then the detailed route
                                       up to its last pass, where it was
                                       stopped
2      26 Dec 19:08    27 Dec 00:46    same clone at 7331b90: the detailed
                                       route again from the global-route
                                       database, the closing ECO, fill and
                                       GDS, views, revision B and its views,
                                       stopped before the sign-off runs
3      not yet run                     sign-off of both revisions and our
                                       checks
=====  ==============  ==============  =========================================

The run table lists part 1 as R1.0a and part 2 as R1.0b.

Between parts 1 and 2 the clone was fast-forwarded from bd08aa0 to
7331b90. Those commits changed documents, run records, the view load
check and the integration scripts, and no input of any stage, so
``make -n groute`` found nothing to do and make kept part 1's stages. The
detailed route keeps no state between runs, so part 2 ran it again from
its start.

Part 1
------

Short two-thread runs ran beside it in the main checkout for a few
minutes in all: the view load check and its selftest, the edge clearance
and pin table scripts, and a read of the preferred access points of its
global-route database. Its stages before the detailed route took, beside
A2's:

=================  ==============  ==============  ==============
Step               R1.0 (s)        A2 (s)          Peak (GB)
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
length. The detailed route started at 14:26 and was stopped at 19:01 in
its last pass (pass 12, at 50% with 6 violations), before the end of the
time the machine was free.

Part 2
------

``scripts/route_memory.py`` found 90.6 GB of memory and swap free before
the route and added nothing. Beside the route the main checkout ran
short jobs of at most 2 threads and 2 GB: KLayout pictures and reads of
the GDS views (0.4 GB, a few seconds each), Yosys proofs of a few seconds
each, and one run of the view load check and of its selftest (about 2.5
minutes together, at 22:00). The route kept about 0.9 GB in swap from
then on. CI ran in another clone beside the closing ECO, from 00:14
to 00:22.

The route reported A2's violation counts after every pass, from 30,336
after pass 0 to 0 after pass 12, and wrote a database byte for byte A2's.
It took 18,316 s (5 h 05 min) with 48.9 GB at its peak, against A2's
17,846 s beside other runs. The passes took:

=====  ============  ============  ============
Pass   Part 1        Part 2        A2
=====  ============  ============  ============
0      31:27         30:54         32:42
1      45:48         45:04         47:37
2      32:51         33:20         34:41
3      36:49         34:39         34:17
4      19:10         19:16         18:29
5      21:20         19:48         19:14
6      26:10         24:53         24:49
7      12:47         12:53         12:19
8      8:48          8:48          8:22
9      10:22         10:52         9:55
10     7:56          8:47          7:37
11     2:27          2:50          2:25
12     stopped       48:31         40:10
=====  ============  ============  ============

The last pass took 8 minutes longer than A2's, with the same counts at
each of its checkpoints. The route ended at 00:14. The steps after it
took 32 minutes. The closing ECO's route (344 s against 271 s at commit
18e7224) shared the machine with CI:

.. Generated by scripts/stage_resources.py from /var/cache/calpe-release/build (close, final, views, revb, views_revb)

==========  =============  =============  ================
Stage       Step           Wall time (s)  Peak memory (GB)
==========  =============  =============  ================
close       close_extract             41               0.6
close       close_edits              113               3.3
close       close_route              344               6.5
close       close_splice               5               0.7
close       close_report             127               2.9
close       stage total              630               6.5
final       finish                     8               0.7
final       gds                       20               1.0
final       stage total               28               1.0
views       lef_spef                  46               0.9
views       sdc_func                  79               2.9
views       sdc_shift                 75               2.8
views       model_slow                56               1.8
views       model_fast                56               1.9
views       stage total              312               2.9
revb        slack_before             123               3.0
revb        eco                      118               3.5
revb        eco_route                190               6.2
revb        eco_splice                 5               0.7
revb        finish                    10               0.7
revb        gds                       28               1.0
revb        slack_after              129               3.0
revb        stage total              604               6.2
views_revb  lef_spef                  47               0.9
views_revb  sdc_func                  85               2.9
views_revb  sdc_shift                 82               2.8
views_revb  model_slow                60               1.8
views_revb  model_fast                67               1.9
views_revb  stage total              341               2.9
all         total                  1,915               6.5
==========  =============  =============  ================

The highest peak is 6.5 GB in close/close_route, and the longest step 344 s in close/close_route. Stage totals add the wall times and take the highest peak.

Comparison with the build of record
-----------------------------------

``scripts/compare_builds.py`` (``make compare-builds``) compares every
result file of each stage of R1.0 with the build that S8 and RB8 judged
(A2's stages, and the closing ECO E18, views and revision B's B8 as
rebuilt at commit 18e7224). The sign-off runs are not compared yet::

    python3 scripts/compare_builds.py /var/cache/calpe-build /var/cache/calpe-release/build \
      synth floorplan place cts route close final views revb views_revb


    dated: close/closed.spef: bytes differ (174211953 and 174211951 bytes), the same without its date line
    dated: close/routed.spef: bytes differ (174193004 and 174193002 bytes), the same without its date line
    dated: final/calpe_fdc.gds: bytes differ (152643848 and 152643848 bytes), same geometry
    dated: views/calpe_fdc.gds: bytes differ (152643848 and 152643848 bytes), same geometry
    dated: views/calpe_fdc.spef: bytes differ (177602625 and 177602623 bytes), the same without its date line
    dated: revb/after.spef: bytes differ (177692787 and 177692785 bytes), the same without its date line
    dated: revb/before.spef: bytes differ (177602625 and 177602623 bytes), the same without its date line
    dated: revb/calpe_fdc.gds: bytes differ (152689416 and 152689416 bytes), same geometry
    dated: views_revb/calpe_fdc.gds: bytes differ (152689416 and 152689416 bytes), same geometry
    dated: views_revb/calpe_fdc.spef: bytes differ (177692787 and 177692785 bytes), the same without its date line
    differs: route/5_global.odb: bytes differ (119939310 and 119939326 bytes)
    76 items the same (10 of them apart from their write date), 1 differ, 0 missing
    compare-builds: DIFFERENT (1)

The two SPEF files differ only in their ``*DATE`` line, and the GDS
streams only in the dates of their library and structure records, with
the same geometry. The only file that differs is the global-route
database, as in part 1. The detailed route that starts from it gives A2's
database byte for byte, so the difference carries no further.

Part 2 was stopped at 00:46, two seconds after revision B's views were
written, as ``make signoff`` started the two sign-off runs and our
checks. At about half an hour they would have run past the time the
machine was free, so nothing of them is kept. The file
``build/signoff/runtimes.txt`` is empty.

Still to run
------------

Part 3 runs ``make signoff`` again in the same clone. Every stage is
current, so it runs the two sign-off runs and our checks, about half an
hour. Then ``signoff run --release`` runs on both revisions' databases
with its own output folders, and the comparison of every figure of the
README's targets table with the sign-off runs of R1.0.
