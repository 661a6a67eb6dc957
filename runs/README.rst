Runs
====

Every run that decided something, newest last. WNS and TNS are setup at SS
(0.63 V, 100 C) in the functional mode with 5% OCV and 28 ps uncertainty;
before the clock tree they use ideal clocks and placement parasitics. Hold
is not timed before the clock tree, and is at FF after it. DRC is the
count of markers that signoff judges. Cell counts exclude taps and macros.
Figures resting on the fakeregfile macros' typical-only view are estimates.

=====  ============================  ===========  ========  ========  ====  ==========  =====  ========  =========================
Run    Stage reached                 WNS (ps)     TNS (ns)  Hold      Ovfl  DRC         Cells  Area um2  Record
=====  ============================  ===========  ========  ========  ====  ==========  =====  ========  =========================
S0     synthesis (Kogge-Stone)       n/a          n/a       n/a       n/a   n/a         165k   20,395    synthesis.rst
S1     synthesis (plain adders)      -523 (pre)   n/a       n/a       n/a   n/a         102k   14,456    synthesis.rst
P1     detailed placement            -137.3       -7.78     n/a       n/a   n/a         106k   n/a       placement.rst
P2     placement with setup repair   -0.2         -0.0002   n/a       n/a   n/a         107k   16,719    placement.rst
C1     clock tree, macros on leaves  1.0          0         -37.2     n/a   n/a         122k   18,161    clock_tree.rst
C2     clock tree, macro buffers     8.6          0         1.7       n/a   n/a         114k   17,706    clock_tree.rst
R1     global route and repair       5.5          0         5.0       0     n/a         114k   17,728    routing.rst
R1     detailed route                n/a          n/a       n/a       0     0           114k   17,728    routing.rst
S1     sign-off of R1, extracted     22.5         0         -4.6      0     49          114k   17,729    signoff_revA.rst
A2     synthesis (arrays, -nordff)   n/a          n/a       n/a       n/a   n/a         106k   14,979    revA_run2.rst
A2     placement with setup repair   3.0          0         n/a       n/a   n/a         n/a    n/a       revA_run2.rst
A2     clock tree, macro buffers     9.9          0         3.5       n/a   n/a         114k   17,738    revA_run2.rst
A2     global route and repair       2.9          0         3.3       0     n/a         118k   18,090    revA_run2.rst
A2     detailed route                n/a          n/a       n/a       0     0 (DRT)     118k   18,090    revA_run2.rst
S2     sign-off of A2, extracted     11.1         0         2.1       0     0           118k   18,134    revA_run2.rst
S3     S2 with the hold row removed  11.1         0         2.1       0     0           118k   18,134    revA_run2.rst
E5     closing ECO on A2 (stopped)   11.1         0         2.1       n/a   n/a         118k   n/a       revA_run2.rst
E6     closing ECO, in place (stop)  11.1         0         2.1       n/a   1.26M       118k   n/a       closing_eco.rst
B2     revision B, in place (stop)   n/a          n/a       n/a       n/a   835         118k   n/a       revision_b.rst
E7     closing ECO, scratch route    n/a          n/a       n/a       n/a   2 (DRT)     118k   n/a       closing_eco.rst
B3     revision B, scratch route     11.1         0         2.1       0     3 (rte)     118k   18,134    revision_b.rst
E8     closing ECO, scratch route    11.1         0         3.0       n/a   0 (DRT)     118k   18,135    closing_eco.rst
S4     sign-off of E8, extracted     11.1         0         3.0       0     37,437      118k   18,135    closing_eco.rst
E9     E8, extraction apart          11.1         0         3.0       n/a   0 (DRT)     118k   18,135    closing_eco.rst
S5     sign-off of E9, extracted     11.1         0         3.0       0     37          118k   18,135    closing_eco.rst
B4     revision B on E9              11.1         0         3.0       0     37          118k   18,135    revision_b.rst
E10    E9 with 93 more nets routed   11.1         0         3.1       n/a   0 (DRT)     118k   18,135    closing_eco.rst
S6     sign-off of E10, extracted    11.1         0         3.1       0     42          118k   18,135    closing_eco.rst
B6     revision B on A2              11.1 (RB6)   0         2.1       n/a   0 (DRT)     118k   18,134    revision_b.rst
S7     sign-off of A2                11.1         0         2.1       0     0           118k   18,134    revA_run2.rst
RB6    sign-off of B6, revision B    11.1         0         2.1       0     0           118k   18,134    revision_b.rst
E11    closing ECO, own nets only    11.1         0         2.1       n/a   11 (rte)    118k   18,135    closing_eco.rst
E12    E11 with its 16 nets again    11.1         0         2.1       n/a   15 (chk)    118k   18,135    closing_eco.rst
E13    neighbours regular (stopped)  n/a          n/a       n/a       n/a   787 (DRT)   118k   n/a       closing_eco.rst
E14    E13 on 2.43 um gcells (stop)  n/a          n/a       n/a       n/a   706 (DRT)   118k   n/a       closing_eco.rst
E16    keepouts over places          n/a          n/a       n/a       n/a   4 (DRT)     118k   n/a       closing_eco.rst
E17    keepouts over held shapes     11.1         0         2.1       n/a   3 (chk)     118k   18,135    closing_eco.rst
E18    E17 and one place keepout     11.1         0         2.1       n/a   0 (chk)     118k   18,135    closing_eco.rst
S8     sign-off of E18, of record    11.1         0         2.1       0     0           118k   18,135    closing_eco.rst
B7     revision B on E18             11.1         0         2.1       n/a   0 (DRT)     118k   18,135    revision_b.rst
RB7    sign-off of B7 (stopped)      11.1         0         2.1       0     3 (rte)     118k   18,135    revision_b.rst
B8     revision B on E18, of record  11.1 (RB8)   0         2.1       n/a   0 (DRT)     118k   18,135    revision_b.rst
RB8    sign-off of B8, revision B    11.1         0         2.1       0     0           118k   18,135    revision_b.rst
S8R    S8 again with --release       11.1         0         2.1       0     0           118k   18,135    closing_eco.rst
RB8R   RB8 again with --release      11.1         0         2.1       0     0           118k   18,135    closing_eco.rst
D2-8   drc on seeds 2 to 8, rev A    n/a          n/a       n/a       n/a   0           118k   n/a       drc_draws.rst
DB2-6  drc on seeds 2 to 6, rev B    n/a          n/a       n/a       n/a   0           118k   n/a       drc_draws.rst
X1     clean clone to global route   2.9          0         3.3       0     n/a         118k   18,090    rebuild.rst
X2     detailed route of A2 again    n/a          n/a       n/a       0     0 (DRT)     118k   18,090    rebuild.rst
G1     outline goal, revision A      n/a          n/a       n/a       n/a   n/a         118k   18,135    handoff.rst
GB1    outline goal, revision B      n/a          n/a       n/a       n/a   n/a         118k   18,135    handoff.rst
VB1    revision B's hand-off views   n/a          n/a       n/a       n/a   n/a         118k   n/a       revision_b.rst
PS1    port slacks of both           n/a          n/a       n/a       n/a   n/a         118k   n/a       handoff.rst
EC1    clearance to the notch edges  n/a          n/a       n/a       n/a   n/a         118k   n/a       handoff.rst
R1.0a  release, to detailed route    2.9          0         3.3       0     n/a         118k   18,090    release.rst
R1.0b  release, route to B's views   11.1         0         2.1       n/a   0 (DRT)     118k   18,135    release.rst
R1.0c  release, sign-off and checks  11.1         0         2.1       0     0           118k   18,135    release.rst
R1.0R  R1.0 again with --release     11.1         0         2.1       0     0           118k   18,135    release.rst
H0     release 1.0 again, tree       9.9          0         3.5       n/a   n/a         114k   17,738    release_1_1.rst
H0     release 1.0 again, g. route   2.9          0         3.3       0     n/a         118k   n/a       release_1_1.rst
T1     tree with spares              7.8          0         3.5       n/a   n/a         115k   17,810    release_1_1.rst
T2     tree, chains by clock leaf    7.8          0         4.7       n/a   n/a         113k   17,627    release_1_1.rst
T2     global route, hold 2 rounds   2.0          0         12.0      0     n/a         115k   17,825    release_1_1.rst
T3     T2, channel kept free         2.0          0         12.0      0     n/a         115k   17,825    release_1_1.rst
T4     T3, M2 and M3 held back       5.1          0         12.0      0     n/a         115k   17,822    release_1_1.rst
R1.1a  release 1.1, route, part 1    5.1          0         12.0      0     n/a         115k   17,822    release_1_1.rst
R1.1a  release 1.1, detailed route   17.3 (flow)  0         1.0       0     0 (DRT)     115k   17,822    release_1_1.rst
E19    closing ECO on R1.1a          17.6 (flow)  0         4.8       n/a   20 (chk)    115k   n/a       release_1_1.rst
E20    E19, other loads too (stop)   n/a          n/a       n/a       n/a   6 (DRT)     115k   n/a       release_1_1.rst
E21    E20, 3 nets rerouted          17.6 (flow)  0         7.5       n/a   17 (chk)    115k   n/a       release_1_1.rst
E22    E21, its markers kept out     17.6 (flow)  0         7.5       n/a   3 (chk)     115k   n/a       release_1_1.rst
E23    E22, its markers kept out     17.6 (flow)  0         7.5       n/a   0 (chk)     115k   n/a       release_1_1.rst
B9     rev. B on E23, no keepout     n/a          n/a       8.7 (br)  n/a   12 (chk)    115k   n/a       release_1_1.rst
B10    B9, its markers kept out      n/a          n/a       8.7 (br)  n/a   4 (chk)     115k   n/a       release_1_1.rst
B11    B10, its markers kept out     n/a          n/a       8.7 (br)  n/a   3 (chk)     115k   n/a       release_1_1.rst
B12    B11, one place keepout        n/a          n/a       8.7 (br)  n/a   0 (chk)     115k   n/a       release_1_1.rst
R1.1b  R1.1 part 2, close to views   17.5 (flow)  0         7.4       n/a   0 (chk)     117k   17,883    release_1_1.rst
R1.1c  R1.1 part 3, sign-off rev. A  17.5         0         7.4       0     0           117k   17,883    release_1_1.rst
R1.1c  R1.1 part 3, sign-off rev. B  17.5         0         7.4       0     0           117k   17,883    release_1_1.rst
R1.1R  R1.1 --record, both revs.     17.5         0         7.4       0     0           117k   17,883    release_1_1.rst
Q1     release 1.2, placement        0.5          0         n/a       n/a   n/a         n/a    n/a       release_1_2.rst
Q1     release 1.2, clock tree       9.0          0         4.7       n/a   n/a         113k   17,596    release_1_2.rst
Q1     release 1.2, global route     1.4          0         12.0      0     n/a         115k   17,784    release_1_2.rst
Q2     release 1.2, route to pass 7  n/a          n/a       n/a       0     6 (DRT)     115k   17,784    release_1_2.rst
E24    closing ECO on Q2             12.2 (flow)  0         5.4       n/a   56 (chk)    115k   n/a       release_1_2.rst
E25    E24 with its keepouts         n/a          n/a       n/a       n/a   1 (DRT)     115k   n/a       release_1_2.rst
E26    hold rounds, clock wire kept  12.2 (flow)  0         7.1       n/a   45 (chk)    115k   n/a       release_1_2.rst
E27    E26 without keepouts          12.2 (flow)  0         7.1       n/a   52 (chk)    115k   n/a       release_1_2.rst
E28    E27 with E26's keepouts       n/a          n/a       n/a       n/a   4 (DRT)     115k   n/a       release_1_2.rst
E29    E28, two keepouts rerouted    12.2 (flow)  0         6.9       n/a   8 (chk)     115k   n/a       release_1_2.rst
E30    E29, west markers rerouted    12.2 (flow)  0         6.9       n/a   21 (chk)    115k   n/a       release_1_2.rst
E31    E29, M3 kept, M2 rerouted     12.2 (flow)  0         7.1       n/a   9 (chk)     115k   n/a       release_1_2.rst
E32    E29, its markers kept out     12.2 (flow)  0         6.9       n/a   6 (chk)     115k   n/a       release_1_2.rst
E33    E32, its markers kept out     12.2 (flow)  0         6.9       n/a   0 (chk)     115k   n/a       release_1_2.rst
B13    rev. B on E32, no keepout     n/a          n/a       10.8(br)  n/a   4 (chk)     115k   n/a       release_1_2.rst
B15    rev. B on E33, B13 kept out   n/a          n/a       10.8(br)  n/a   0 (chk)     115k   n/a       release_1_2.rst
R1.2p  sign-off of E33, rev. A       12.2         0         6.9       0     0           115k   17,850    release_1_2.rst
R1.2p  sign-off of B15, rev. B       12.2         0         6.9       0     0           115k   17,850    release_1_2.rst
E34    E33, nets split, spare moved  12.2 (flow)  0         6.5       n/a   49 (chk)    115k   n/a       release_1_2.rst
B16    rev. B on E34, B13 kept out   n/a          n/a       n/a       n/a   0 (chk)     115k   n/a       release_1_2.rst
E35    E34, its places kept out      n/a          n/a       n/a       n/a   16 (DRT)    115k   n/a       release_1_2.rst
E36    E34, M2 places rerouted       12.2 (flow)  0         6.5       n/a   20 (chk)    115k   n/a       release_1_2.rst
E37    E36, its places kept out      12.2 (flow)  0         6.6       n/a   10 (chk)    115k   n/a       release_1_2.rst
E38    E36, signal places rerouted   12.2 (flow)  0         6.6       n/a   15 (chk)    115k   n/a       release_1_2.rst
E39    E37, M3 kept, M2 rerouted     12.2 (flow)  0         6.6       n/a   10 (chk)    115k   n/a       release_1_2.rst
B17    rev. B on E39, B13 kept out   n/a          n/a       n/a       n/a   n/a         115k   n/a       release_1_2.rst
R1.2q  sign-off of E39, rev. A       12.2         0         6.6       0     10 (rte)    115k   n/a       release_1_2.rst
E40    E39, E38's places kept out    12.2 (flow)  0         6.6       n/a   8 (chk)     115k   n/a       release_1_2.rst
E41    E40, its M3 places kept out   12.2 (flow)  0         6.6       n/a   2 (chk)     115k   n/a       release_1_2.rst
E42    E41, its places kept out      12.2 (flow)  0         6.6       n/a   0 (chk)     115k   n/a       release_1_2.rst
R1.2a  release 1.2 of record, route  n/a          n/a       n/a       0     6 (DRT)     115k   17,784    release_1_2.rst
R1.2b  R1.2, E42 to B's views        12.2 (flow)  0         6.6       n/a   0 (chk)     115k   n/a       release_1_2.rst
R1.2c  R1.2 sign-off, rev. A         12.2         0         6.6       0     0           117k   17,848    release_1_2.rst
R1.2c  R1.2 sign-off, rev. B         12.2         0         6.6       0     0           117k   17,848    release_1_2.rst
=====  ============================  ===========  ========  ========  ====  ==========  =====  ========  =========================

A2 is the flow of commit 06c5bdf on the unchanged RTL, and
routed_revA2.png is its finished layout. Revision A of record is A2 with
the closing ECO E18 (commit 36cfd45), whose finished layout is
routed_revA_E18.png. The closing ECO runs E8 to E10 had met the clock
slew only at the cost of routing and drc markers, and E6 and E7 had not
finished their route (``closing_eco.rst``). final_revA.png and
final_revB.png show both revisions' finished layouts with every signal
pin marked by group (``make final-images``).
release_1_2_E39_revA.png is revision A of R1.2q (closing ECO E39) as
finished, the picture that ``make finish`` writes with
``scripts/layout_image.py``. release_1_2_revA.png and release_1_2_revB.png
are both revisions of R1.2 as finished, drawn by ``make final-images``.
Two names stand for two runs each: S1 is the plain-adder synthesis
(``synthesis.rst``) and the first sign-off run (``signoff_revA.rst``), and
G1 is a power grid candidate (``power_grid.rst``) and the outline goal's
run (``handoff.rst``). S8R and RB8R are the ``--release`` runs on S8's and
RB8's databases, made before the outline joined the limits. R1.0a to
R1.0c are the three parts of the release run R1.0, ``make signoff`` in a
clean clone (commit of record 8752b99), and R1.0R its ``--release`` runs.
H0 and T1 to T4 are release 1.1's runs to the global route
(``release_1_1.rst``); H0 repeats release 1.0's flow on this machine and
stopped before writing its global-route database. R1.1a is part 1 of
release 1.1's run of record, ``make route`` in a clean clone of 8e27916;
its first row gives the global route's figures, its second the routed
database's with the flow's extraction. E19 is the first closing ECO
trial on it, in a scratch copy of its build folder, and E20 to E22 the
next ones there (E23 is the closing ECO that the chain takes); B9 to
B12 are revision B's trials on E23, whose hold column gives
the worst ``br_`` port hold at FF at revision B's budgets. R1.1b and R1.1c are
parts 2 and 3 of release 1.1's run of record in the same clone as
R1.1a, at 4c2cf5f and d724636; both sign-off runs of R1.1c end SIGNOFF
OPEN on the rtl item alone, as do the ``--record`` runs R1.1R. Q1 is
``make groute`` on release 1.2's RTL (517c188) in a new build folder, and
Q2 ``make groute route`` at f1dcc20, whose route stops after pass 7.
R1.2a to R1.2c are release 1.2's run of record, ``make signoff`` in a
clean clone of 42c0ac7 (its route, the stages from the closing ECO to
revision B's views, and the sign-off runs with our checks). DRC counts marked (DRT) are the router's own, (rte) is signoff's
routing check, (chk) the router's rule check around an ECO's route
(``make close-markers``), and the others are signoff's drc deck. The power grid trials G0
to G4 on C2's database are in ``power_grid.rst``, and the incremental
route trials E3 and E4 on R1's database in ``closing_eco.rst``.

P2 is the placed trial netlist of commit 379caec plus the flow change that
the placement record describes. Its picture is placed_revA.png. C2, R1 and
S1 are at commit 254a0d5, and routed_revA.png is the finished layout of
R1.

Wall time per stage of ``make signoff`` on 8 threads (10 for detailed
routing), from the runtimes files of each stage of A2: synthesis 150 s,
floorplan with power grid and scan swap 120 s, global placement and
stitching 52 s, detailed placement with repair and report 126 s, clock
tree and report 324 s, global route with repair and report 2,456 s,
detailed route 17,846 s (4 h 57 min, 48.9 GB peak; R1 took 10,133 s), fill
and GDS 28 s. The closing ECO (E18) took 9 min, its fill and GDS 29 s, and
the views 6 min at commit 36cfd45; revision B's ``make eco`` (B8) 9 min;
sign-off S8 36 min at ``-j 4`` beside other runs, and RB8 22 min at ``-j 8``. The
peak memory of each step and an estimate of ``make signoff`` alone are in
``resources.rst``.

X1 and X2 repeat A2's stages on the same inputs and give the same
databases (``rebuild.rst``). Runs of sign-off's drc check alone on other window draws of both final
databases are in ``drc_draws.rst``.
