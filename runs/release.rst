Release run R1.0
================

R1.0 is the run of record for Release 1.0. It is ``make signoff`` in a
fresh clone of the repository, whose ``build/`` points at a new, empty
folder under /var/cache, with nothing heavy beside it. It builds both
revisions from synthesis to GDS with the closing ECO, revision B's ECO
and the hand-off views of both, and then runs ``signoff`` on both
revisions side by side with our own checks.

At about 6.9 hours alone (``resources.rst``) the run is longer than the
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
3      27 Dec 01:40    27 Dec 02:22    same clone at 8752b99: ``make
                                       signoff`` found every stage current and
                                       ran the sign-off of both revisions and
                                       our checks: SIGNOFF PASS on both, every
                                       check passes
=====  ==============  ==============  =========================================

The run table lists part 1 as R1.0a, part 2 as R1.0b and part 3 as
R1.0c. The commit of the run of record is 8752b99, at which part 3 ran;
no input of any stage changed from bd08aa0 to it.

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

Comparison with the build of record, after part 2
-------------------------------------------------

``scripts/compare_builds.py`` (``make compare-builds``) compares every
result file of each stage of R1.0 with the build that S8 and RB8 judged
(A2's stages, and the closing ECO E18, views and revision B's B8 as
rebuilt at commit 18e7224). The sign-off runs had not run then::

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
machine was free, so nothing of them is kept.

Part 3
------

A dry run that ran. At 00:58, ``make -n signoff`` in the clone at
ee458ec, meant only to show that every stage was current, started both
sign-off runs: the recipe line that starts them also called ``make
checks`` as ``$(MAKE)``, and make runs such a line even under ``-n``. Both
runs ended with SIGNOFF PASS (28 and 29 checks) in 2,490 s and 2,529 s,
while the checks ran as a dry run too and wrote logs without figures,
which the summary marked FAIL; fourstate read "0 of 2 tests passed" and
PASS. Nothing of that run is of record. Commit 8752b99 calls the sub-make
on such lines as ``$(SUBMAKE)``, which make ``-n`` does not run, and fails
fourstate in the summary unless every test passed (shown on a sub-make
replaced by ``true``: "0 of 2 tests passed ... FAIL").

The clone was fast-forwarded to 8752b99, where ``make -n signoff`` only
printed, and ``make signoff`` ran from 01:40:27 to 02:21:51 with nothing
else heavy on the machine. It found views, ``eco`` and ``views-revb``
current and ran the two sign-off runs at ``-j 4`` side by side with
``make checks``. ``make signoff`` ended with exit 0 after 2,484 s
(13.8 GB at its peak):

.. Generated by scripts/stage_resources.py from /var/cache/calpe-release/build (signoff)

=======  ======================  =============  ================
Stage    Step                    Wall time (s)  Peak memory (GB)
=======  ======================  =============  ================
signoff  checks                            654               4.1
signoff  signoff_calpe_fdc               2,429              12.3
signoff  signoff_calpe_fdc_revb          2,483              13.8
=======  ======================  =============  ================

The three steps ran side by side, so the stage's wall time is the
longest of them, 2,483 s, not their sum.

Our checks (``build/checks/summary.txt``)::

    scan-shift       16 of 16 chains passed, 19439 flops                  PASS
    vt-share         SLVT 0.24% of 118,742 cells, limit 32%               PASS
    clock-tree       clock slew 56.0 ps at typical (limit 60)             PASS
    fourstate        2 of 2 tests passed                                  PASS
    check-floorplan  0 of 302 items failed                                PASS
    check-views      18 of 18 views and pin lists passed                  PASS

The clock tree check's log gives SS insertion 294.7 to 352.7 ps with
58.0 ps skew, FF insertion 179.9 to 217.5 ps with 37.5 ps skew, and
64.6 ps at SS at the output of one macro clock buffer (57.4 ps at the
register and macro clock pins), the figures of the build of record.

The closing lines of sign-off on revision A (``build/signoff/calpe_fdc.log``,
notes left out, the lock line's reason given in parentheses in our words)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 48 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  design       14 of 14 items passed, 94 s
    PASS  crossings    3 of 3 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 253 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  parasitics   3 of 3 items passed, 780 s
    PASS  electrical   13 of 13 items passed, 781 s
    PASS  slack        48 of 48 items passed, 783 s
    PASS  corners      11 of 11 items passed, 783 s
    PASS  bench        15 of 15 items passed, 790 s
    PASS  coverage     3 of 3 items passed, 938 s
    PASS  power        3 of 3 items passed, 949 s
    PASS  macros       15 of 15 items passed, 964 s
    PASS  exceptions   3 of 3 items passed, 1155 s
    PASS  constrained  19 of 19 items passed, 1156 s
    PASS  sdc          20 of 20 items passed, 1156 s
    PASS  clocks       10 of 10 items passed, 1156 s
    PASS  routing      6 of 6 items passed, 1298 s
    PASS  ir           2 of 2 items passed, 1312 s
    PASS  gatesim      24 of 24 items passed, 1556 s
    PASS  rtl          7 of 7 items passed, 2094 s
    PASS  drc          3 of 3 items passed, 2394 s
    PASS  mutants      2 of 2 items passed, 2408 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS calpe_fdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

and on revision B (``build/signoff/calpe_fdc_revb.log``, the same way)::

    N/A   lock         (no lock folder beside the clone, so nothing was compared)
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 64 s
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    6 of 6 items passed, 77 s
    PASS  grid         7 of 7 items passed, 90 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  crossings    3 of 3 items passed, 248 s
    PASS  frozen       6 of 6 items passed, 340 s
    PASS  lvs          7 of 7 items passed, 468 s
    PASS  parasitics   3 of 3 items passed, 491 s
    PASS  bench        15 of 15 items passed, 491 s
    PASS  electrical   13 of 13 items passed, 491 s
    PASS  corners      11 of 11 items passed, 494 s
    PASS  slack        48 of 48 items passed, 497 s
    PASS  exceptions   3 of 3 items passed, 780 s
    PASS  constrained  19 of 19 items passed, 781 s
    PASS  sdc          20 of 20 items passed, 781 s
    PASS  clocks       10 of 10 items passed, 781 s
    PASS  power        3 of 3 items passed, 967 s
    PASS  coverage     3 of 3 items passed, 1014 s
    PASS  ir           2 of 2 items passed, 1159 s
    PASS  macros       15 of 15 items passed, 1178 s
    PASS  routing      6 of 6 items passed, 1394 s
    PASS  gatesim      24 of 24 items passed, 1520 s
    PASS  rtl          7 of 7 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 2405 s
    PASS  mutants      2 of 2 items passed, 2460 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS calpe_fdc_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The notes of both runs are those of S8 and RB8: the macros' typical-only
timing view and power, LVS without device extraction and with the macros
as black boxes, equivalence and the rtl check at ``scan_en`` = 0, 53 of
61,686 rtl compare points on random cycles, drc on 114 of 567 windows
with 58,728 (revision B 58,742) markers in 19 rules that sign-off does not
judge, and the two mutants that our proofs show equivalent.

These are the first full sign-off runs under the present limits. The
goals check now holds the outline goal: ``die_area_um2`` 53592 (at most
54600) passes on both. Sign-off found no lock folder beside the
clone, so its lock check was not applicable; ``signoff lock`` in the
working checkout, at the same limits files, gave LOCK PASS (0 of 1
locked files missing or changed).

Comparison with the build of record, sign-off included
------------------------------------------------------

``scripts/compare_builds.py`` at commit 6e94c3f, which also compares
each sign-off item's state and text, compared all of R1.0 with the build
that S8 and RB8 judged::

    python3 scripts/compare_builds.py /var/cache/calpe-build /var/cache/calpe-release/build

    843 items the same (10 of them apart from their write date), 43 differ, 0 missing
    compare-builds: DIFFERENT (43)

The 43 differences, each with its cause:

- ``route/5_global.odb``: 16 bytes longer, as in parts 1 and 2. The
  detailed route from it gives A2's database byte for byte.
- ``goals/die_area_um2`` on both revisions: absent in S8 and RB8, pass in
  R1.0. The outline goal joined the limits after S8 and RB8 ran.
- ``lock`` and its three items on both revisions: pass in S8 and RB8,
  which ran in the working checkout, not applicable in the clone (see
  above).
- ``record`` and its 33 items on both revisions: not applicable in S8
  and RB8, since
  ``runs/signoff.csv`` was committed after them; in R1.0 every recorded
  figure is within 2% of it and equal to it.

Every other file, every check's state, every other item and every figure
of both ``report.json`` files are the same: setup, hold at every corner
and mode, scan shift, throughput, latency, port skew, clock slew, power,
IR drop, die, DRC and the revision B figures. The README's targets table
therefore cites R1.0 for sign-off's figures. Its own-check figures are
the same in R1.0's checks as in the build of record, whose check logs
differ only in thread counts; the view check now passes 18 views and pin
lists against 14 views when it last ran on the build of record, since the
GDS check joined it at f03f24a. Both revisions' finished DEFs are the
same, so the final layout pictures (``final_revA.png``,
``final_revB.png``) stand for R1.0 as they are.

The release runs (R1.0R)
------------------------

After part 3, ``signoff run --release`` ran on both revisions' R1.0
databases in the same clone, side by side at ``-j 4``, each with its own
output folder, from 02:22:00 to 03:05:26::

    signoff run signoff/calpe_fdc.toml --release -j 4 --out build/signoff-release/calpe_fdc
    signoff run signoff/calpe_fdc_revb.toml --release -j 4 --out build/signoff-release/calpe_fdc_revb

Their closing lines::

    SIGNOFF PASS calpe_fdc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS calpe_fdc_revb: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Both report.json files mark the run as a release run. GNU time gave
2,568 s and 12.7 GB for revision A and 2,606 s and 13.9 GB for revision
B; CI ran in another clone beside them for 9 minutes. Compared with
part 3's runs by ``scripts/compare_builds.py``, every check state,
figure and item is the same; the 12 items that differ name their own
output folder in their text (coverage, drc and mutants), and the release
flag differs. The count of checks is that of part 3's runs, since the
record check, which S8R and RB8R added with ``--release``, already ran
in part 3 against ``runs/signoff.csv``.

Release 1.0
-----------

With R1.0's three parts and its release runs, ``make signoff`` has
rebuilt both revisions from a clean clone, and sign-off passes on both
with and without ``--release``, with ``signoff/pending`` empty and every
check of ours passing. The README declares Release 1.0 at commit
8752b99, the commit of part 3.
