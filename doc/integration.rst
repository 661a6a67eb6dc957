Calpe-FDC integration notes
===========================

Calpe-FDC is delivered as one flat hard block, ``calpe_fdc``, in two
revisions. Revision B is an ECO of revision A's routed database. It moves
the 23 error-return pins (``err_*``) from the east edge to the east end of
the south edge and is timed at wider input and output budgets. Outline,
supply pins, clock tree, the other pins and the logic are the same in both.
The port behaviour is in ``interface.rst``.

Outline
-------

The die is an L, a 264 x 203 um box less its north-east quarter, which is
left to the carrier-recovery block. Coordinates are in um from the block's
origin, its south-west corner.

==============  ==========  ==========
Corner          x           y
==============  ==========  ==========
south-west      0           0
south-east      264         0
notch, east     264         101.5
notch, inner    132         101.5
notch, north    132         203
north-west      0           203
==============  ==========  ==========

The die area is 53,592 um2 against the specification's 54,600 um2 at
most (sign-off goal ``die_area_um2``, run R1.2, ``runs/release_1_2.rst``).
The notch is 132 x 101.5 um. The block has no pins on its north edge or on
the two notch edges.

The rows and cells stay inside the core, at least 2.13 um from every die
edge, but signal wires and the grid's straps reach closer to the notch
edges. The
table gives the smallest gap of each metal layer's shapes to each notch
edge in both revisions' GDS of R1.2, which are the same
(``make edge-clearance``, which runs ``scripts/edge_clearance.py``).

=====  ======================  =======================
Layer  Notch west edge (um)    Notch south edge (um)
=====  ======================  =======================
M1     2.184                   2.131
M2     0.037                   0.124
M3     0.042                   0.095
M4     0.463                   0.100
M5     0.216                   1.099
M6     0.205                   1.099
M7     0.768                   1.099
M8     1.000                   1.104
M9     2.840                   1.000
=====  ======================  =======================

Each gap is wider than its layer's minimum spacing in the technology LEF
(18 nm on M2 and M3, 24 nm on M4 and M5), so the carrier-recovery block
may abut the notch edges if its own shapes stay inside its boundary. The
wide-wire spacing rules were not checked against a neighbour, and no
top-level DRC has been run with one in place. The abstract LEF obstructs
every layer from the wells to ``Pad`` over the whole L, so the top routes
no signal across the block.

Around the block
----------------

The top reaches the signal pins from outside on M4 (west and east edges)
and M5 (south edge). Pins stand as close as 1.3 um on the east edge and
1.8 um on the south edge in revision B, so we suggest keeping top-level
cells 5 um clear of the west, south and east edges to leave the top's
router room to reach them. The notch edges need no clearance.

Pins
----

Each revision's full pin table, with every bit's position, is generated
from its final database by ``scripts/pin_table.py`` (``make pin-tables``)
into ``pins_rev_a.rst`` and ``pins_rev_b.rst``. By edge, with the span of
pin centres:

=====  =====  ==============  ====================  ====================
Edge   Layer  Ports           Revision A            Revision B
=====  =====  ==============  ====================  ====================
west   M4     ``br_b_*``      y 16.2 to 85.3        same
west   M4     ``br_valid``    y 101.5               same
west   M4     ``br_a_*``      y 117.8 to 186.8      same
south  M5     ``scan_en``     x 26.4                same
south  M5     ``scan_in*``    x 34.3 to 76.6        same
south  M5     ``scan_out*``   x 81.9 to 124.1       same
south  M5     ``clk``         x 129.4               same
south  M5     ``rst_n``       x 134.7               same
south  M5     ``err_*``       \-                    x 217.4 to 255.9
east   M4     ``err_*``       y 8.1 to 46.7         \-
east   M4     ``out_*``       y 54.8 to 93.4        same
=====  =====  ==============  ====================  ====================

In revision B ``err_i[0]`` is the easternmost pin, 8.1 um from the
south-east corner, and ``err_valid`` the westernmost.

Supply
------

``VDD`` and ``VSS`` are block pins on M9, 22 vertical straps each, 1.6 um
wide at a 12 um pitch, with the ``VSS`` centres at x = 5.16 + 12k and the
``VDD`` centres at x = 8.36 + 12k um. They run over the full height of each
arm of the L. Under them the block's grid runs M8 straps east to west at
the same width and pitch, then a mesh on M7 to M5 and the rails on M1 and
M2. The top connects its grid to the M9 straps. M9 is the block's top
layer, and the pins are the only shapes a top-level supply may touch.

The static IR drop inside the block is 2.08% on ``VDD`` and 1.45% on
``VSS`` at 179.6 mW (sign-off run R1.2), counted from the M9 pins, against
3% per rail. The top's own drop adds to it, so the chip must keep its drop
to the M9 pins within whatever share of the chip's budget remains.

Clock
-----

``clk`` enters on M5 at x = 129.4 um on the south edge. The pin drives two
BUFx12 cells, the tree's root about 99 um north of it and a delay buffer
51 um north of it that starts a smaller branch, and one tree of BUFx12
cells serves 19,445 register and 26 macro clock pins in both modes.
Revision B keeps revision A's tree unchanged (sign-off frozen check, run
R1.2). Figures are from ``make clock-tree`` on each final database of R1.2
with its hand-off SPEF, in the functional mode.

=========================  =======================  =======================
Figure                     Revision A               Revision B
=========================  =======================  =======================
clk pin capacitance, SS    12.1 fF (Liberty model)  12.1 fF
insertion at SS            295.8 to 350.9 ps        295.8 to 350.9 ps
mean insertion at SS       315.7 ps                 315.7 ps
skew at SS                 55.1 ps                  55.1 ps
insertion at FF            182.2 to 215.1 ps        182.2 to 215.1 ps
mean insertion at FF       193.9 ps                 193.9 ps
skew at FF                 32.9 ps                  32.9 ps
slew at SS, any tree pin   64.5 ps                  64.5 ps
slew at SS, clock pins     49.8 ps                  49.8 ps
slew at TT, any tree pin   48.9 ps                  48.9 ps
slew at TT, clock pins     35.6 ps                  35.6 ps
slew at FF, any tree pin   44.1 ps                  44.1 ps
slew at FF, clock pins     31.3 ps                  31.3 ps
=========================  =======================  =======================

The highest slew at SS, 64.5 ps, is at the output of the clock buffer of
the spectrum store's fourth macro (``u_store/u_ram3``). The
specification's limit of 60 ps is judged at TT, where sign-off's clocks
check passes. A reading in the shift mode gave the same worst slews
(``runs/release_1_2.rst``).

The port budgets count from the mean clock arrival at the block's
registers, not from the ``clk`` pin. An input delay of 377 ps, for
example, leaves the top 377 ps after the mean register arrival, 315.7 ps
after the edge at the pin at SS. The Liberty models carry the tree in their
arcs, and their ``min_clock_tree_path`` and ``max_clock_tree_path`` are
the insertion that the top's timing will use: 268.0 to 334.0 ps at SS and
170.2 to 210.0 ps at FF. These are 5 to 28 ps below our check's figures
above, which time the flat database with its SPEF and the SDC's driver on
``clk``. The models are written without that driver, since the top adds
its own, but we have not traced the whole difference.

Port budgets and margins
------------------------

Budgets are the specification's, as input and output delays in the
functional mode at 943 ps. Slacks are the worst of each group in ps, from
``make port-slacks`` on the databases of the run of record R1.2
(``runs/release_1_2.rst``), which runs
``eco/port_slack.tcl`` on each final database with its own SDC and the
flow's extraction.

=================  ======  ======  ===============  ===============  =============  ===========
Group              Budget  Budget  Setup SS         Setup FF         Hold SS        Hold FF
                   A       B       A / B            A / B            A / B          A / B
=================  ======  ======  ===============  ===============  =============  ===========
``br_*`` inputs    377     490     279.1 / 165.6    404.0 / 290.7    34.3 / 34.7    10.4 / 10.6
``err_*`` inputs   424     424     235.8 / 208.0    359.0 / 338.3    40.6 / 47.4    9.9 / 13.7
``out_*`` outputs  377     472     301.6 / 206.9    419.0 / 324.2    101.8 / 101.5  48.3 / 48.1
=================  ======  ======  ===============  ===============  =============  ===========

Sign-off judges the same paths with its own extraction and 5% OCV.
Revision A passes at its budgets and revision B at its own in the run of
record R1.2, with a worst setup slack of 12.16 ps at SS and a worst hold
slack of 6.55 ps at FF over the whole block in each. The port registers
stand within 20.7 ps of the mean register arrival at SS, against 47.15
ps, 5% of the period.

The block's own hold margin is small: its worst hold slack, 6.55 ps at
FF, is only just over the 6 ps that we keep for a top. A top that times
the block flat, with its own extraction and its own drivers on the
inputs, should confirm hold inside the block as well as at its ports.

Every input is taken by port flops with no logic in front of them, hold
buffers aside, and every output comes from a flop. The SDC views drive each input with a BUFx4 and
load each output with 5 fF. The Liberty models leave the driver out, so
that the top's own driver is counted once. In revision B the ``err_*``
inputs present 2.2 to 11.8 fF at SS (``err_tag[1]`` the most), against 0.9
to 1.6 fF in revision A (R1.2's Liberty models), because their port flops stayed near the east
edge and the new wires run up to them from the south edge.

Reset and scan
--------------

``rst_n`` is asserted asynchronously and released through the block's
two-flop synchroniser. It must stay low for at least two rising edges of
``clk``. The first transfer is accepted 130 cycles after ``rst_n`` rises
(``interface.rst``).

The netlist has 16 scan chains that the RTL does not have. Chain i runs
from ``scan_in[i]`` to ``scan_out[i]`` and holds 1,215 or 1,216 flops,
19,443 in all; ``scan_en`` selects shift. The two reset synchroniser flops
are not on a chain.

============  ========================================================
Mode          Setting
============  ========================================================
``func``      ``scan_en`` = 0, ``clk`` at 943 ps
``shift``     ``scan_en`` = 1, ``clk`` at 10 ns (100 MHz), every
              clock gate open
============  ========================================================

The scan ports are budgeted at 4 ns of the 10 ns period in shift and at
377 ps in the functional mode (``constraints/scan_ports.sdc``). Shifting
scrambles the state, so the block must be reset after a scan test.
``make scan-shift`` shifts a pattern through every chain of the final
netlist in simulation.

Spare cells
-----------

From release 1.1 on, revision A carries 50 groups of spare gates on the
base layers (specification, Spare cells), so that a functional fix after
the base masks are made needs new metal and vias only. Each group holds
two NAND2, two NOR2, two inverters, a buffer, an AO21, an OA21, an XOR2,
an XNOR2, an AO22 used as a 2:1 mux and a plain flop, with every input
tied low and every output open, and ``doc/spares.rst`` lists the groups
with their positions. Every standard cell lies within 25 um of a group.

A metal-only fix takes the gates from the group nearest to the logic it
changes. It cuts the tie connection of each input it uses and joins the
input to its new net, joins the output to the load, and leaves the unused
inputs of a used gate on their tie cells. A fix that uses the spare flop
also joins its clock pin to the clock leaf net that ``doc/spares.rst``
names for the group, which then carries one more sink, so the leaf's slew
headroom against 60 ps at TT in that table must cover it. The spare flop
is not on a scan chain. The fix is then timed and checked as an ECO of its
own (revision B shows the form), and the tie cells whose inputs were all
taken stay in place.

Hand-off views
--------------

``make views`` builds revision A's views into ``build/views/`` and
``make views-revb`` builds revision B's into ``build/views_revb/``. Both
run as part of ``make signoff``, and ``make check-views`` loads each of
them in OpenROAD, fails on a view that does not load or is empty, and
holds the abstract's, the models' and the netlist's signal pins to one
list.

=====================  ============================  ====================================
View                   File                          Made by
=====================  ============================  ====================================
layout                 ``calpe_fdc.gds``             ``flow/finish.tcl``, ``scripts/gds.py``
abstract               ``calpe_fdc.lef``             ``flow/views.tcl``
netlist                ``calpe_fdc.v``               ``flow/finish.tcl``
parasitics             ``calpe_fdc.spef``            ``flow/views.tcl``
timing model, SS       ``calpe_fdc_slow.lib``        ``flow/views_model.tcl``
timing model, FF       ``calpe_fdc_fast.lib``        ``flow/views_model.tcl``
constraints            ``calpe_fdc_func.sdc``,       ``flow/views_sdc.tcl``
                       ``calpe_fdc_shift.sdc``
=====================  ============================  ====================================

The SDC views are written from the block's constraints with the tree
built, so they hold propagated clocks, and each port delay refers to the
clock pin of one register at the mean arrival
(``-reference_pin``, ``u_erx.entry_word[262]``). The GDS holds the fakeregfile macros as black boxes, since the
platform has no layout for them, and the chip's GDS must supply them.

Estimates
---------

The fakeregfile macros have one timing view, at the typical corner, which
every corner here uses. Every figure that passes through a macro therefore
rests on that view and is an estimate: setup and hold of paths into and
out of the macros, the macros' share of the clock load and the insertion
figures above, and the power and IR drop. Sign-off's power figure adds
each macro's Liberty power to the specification's 1.5 mW per macro, which
comes to 95.5 mW of the 179.6 mW for the 13 macros (R1.2). The
Liberty models' port arcs end and start at port flops and pass through no
macro.
