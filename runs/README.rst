Runs
====

Every run that decided something, newest last. WNS and TNS are setup at SS
(0.63 V, 100 C) in the functional mode with 5% OCV and 28 ps uncertainty;
before the clock tree they use ideal clocks and placement parasitics. Hold
is not timed before the clock tree. Cell counts exclude taps and macros.
Figures resting on the fakeregfile macros' typical-only view are estimates.

=====  ============================  ===========  ========  ========  ====  ========  =====  ========  =========================
Run    Stage reached                 WNS (ps)     TNS (ns)  Hold      Ovfl  DRC       Cells  Area um2  Record
=====  ============================  ===========  ========  ========  ====  ========  =====  ========  =========================
S0     synthesis (Kogge-Stone)       n/a          n/a       n/a       n/a   n/a       165k   20,395    synthesis.rst
S1     synthesis (plain adders)      -523 (pre)   n/a       n/a       n/a   n/a       102k   14,456    synthesis.rst
P1     detailed placement            -137.3       -7.78     n/a       n/a   n/a       106k   n/a       placement.rst
P2     placement with setup repair   -0.2         -0.0002   n/a       n/a   n/a       107k   16,719    placement.rst
=====  ============================  ===========  ========  ========  ====  ========  =====  ========  =========================

P2 is the placed trial netlist of commit 379caec plus the flow change that
the placement record describes. Its picture is placed_revA.png.
