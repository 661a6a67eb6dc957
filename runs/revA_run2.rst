Revision A, second full run A2
==============================

A2 rebuilds revision A from synthesis with the fixes that sign-off run S1
called for. Each change answers one item of S1:

=====================  ==================================================  ==========================
S1 item                Change                                              Where
=====================  ==================================================  ==========================
ir drop/VDD, VSS       mesh to M9 through M7 straps, macro grids to M7,    ``flow/pdn.tcl``,
                       M5 at 5.4 um (``power_grid.rst``)                   commit 0b683ca
drc rule/M6.W.2        no via stack across more than one layer above M5    ``flow/pdn.tcl``
electrical slew        a tie cell beside each tie load, before repair;     ``flow/detail_place.tcl``,
                       15% slew margin in the repair at global route       ``flow/route.tcl``
slack hold/FF          hold margin 12 ps at global route (was 5)           ``flow/route.tcl``
rtl registers          register arrays mapped before optimisation; no      ``flow/synth.tcl``,
                       register merged into a ROM read port; 75 removed    ``signoff/calpe_fdc.toml``
                       bits listed under [[retimed]]
=====================  ==================================================  ==========================

The RTL is unchanged.

Synthesis and the RTL comparison
--------------------------------

In S1 the rtl check could not pair 1,289 registers of the RTL with the
netlist, and 597 registers behind them differed. Two causes showed up.

First, synthesis merged each array of registers (a delay line's
``words``, the statistics unit's per-average stages) into one wide
register before mapping it, so its bits came out as ``words[0][100]``
where the RTL reads ``words[3][22]``. Mapping the arrays to plain flops
right after elaboration (``memory_collect``, ``memory_map``) keeps the
RTL's element names. Against the check's own reading of the RTL, the
flops without an RTL name fell from 4,830 to 863, and those left are
renamed outputs that the check pairs by function.

Second, ``memory_dff`` merged the address register of the solver's seed
table into the table's read port, which moved the register behind the
table (``seed_lookup`` in the netlist). Listed under [[retimed]], the
check still failed in its random runs::

    fail random: 13 differences from the RTL in 64 random runs of 20000 cycles:
         u_solver.g_lane[0].u_lane.reciprocal[0] in cycle 208, ...

With ``synth -nordff`` no register joins a read port, and the netlist has
15 flops fewer. The 75 register bits that synthesis removes (low bits of
the twiddle multipliers' sum registers, two low bits of each product sum
of the statistics unit, and each seed's top bit, which the seed table
holds at one) stand under [[retimed]] with that reason. Trial runs of
``signoff run --only rtl`` on the placed database of this synthesis
(scratch configuration, own output folder) gave::

    without [[retimed]]:  OPEN  rtl  fail registers: 49 of 20130 registers' next states differ
    with [[retimed]]:     rtl  7 of 8 items passed; random runs pass;
                          fail pending/registers: nothing fails under the pending row

Synthesis gives 105,564 cells and 14,979 um2 (S1: 105,607).

Placement and clock tree
------------------------

==========================  ===========  ===========
Figure                      P2 / C2      A2
==========================  ===========  ===========
Placed WNS at SS            -0.2 ps      +3.0 ps
Tie cells added             0            1,003
Clock tree setup WNS        +8.6 ps      +9.9 ps
Clock tree hold WNS at FF   +1.7 ps      +3.5 ps
Hold buffers at the tree    3,376        3,785
Port registers from mean    21.4 ps      25.6 ps
Clock pin slew              54.6 ps      49.3 ps
==========================  ===========  ===========

Global route
------------

Global routing on the new grid found no overflow. M3 keeps the most
demand (394,612 of 1,283,449, 30.8%), and M5 to M7 stay below 7%::

    M2   603581   289771   48.01%   0 / 0 / 0
    M3  1283449   394612   30.75%   0 / 0 / 0
    M4   985268   242748   24.64%   0 / 0 / 0
    M5   971910    63818    6.57%   0 / 0 / 0
    M6   688854    45482    6.60%   0 / 0 / 0
    M7   644825     1621    0.25%   0 / 0 / 0

Repair on global-route parasitics ended at +5.1 ps of setup and +12.0 ps of
hold (the margin), with 3,384 hold buffers. The legalisation and
incremental route after the repair took back part of it: the stage report
gives +2.9 ps of setup at SS and +3.3 ps of hold at FF, the latter on the
port path from ``scan_in[12]`` to the first flop of its chain. The hold
repair alone took about 30 minutes of the stage's 40, one buffer an
endpoint for 3,391 endpoints.

The clock pin slew at the slow corner rose to 70.3 ps (R1: 54.6 ps). A
separate global route of the same database put the nine pins over 60 ps
on two leaf nets of the error receiver's entry clocks
(``clknet_1_0__leaf_u_erx.g_entry[62].gated_clk`` and ``[63]``), each a
BUFx12 driving 13 flops, at up to 69.2 ps. Port registers lie within
27.3 ps of the mean arrival.

Detailed route
--------------

Detailed routing on 10 threads converged more slowly than R1's::

    iteration    A2 violations   elapsed    R1 violations   elapsed
    0            30,336          32 min     27,364          29 min
    1             4,615          48 min      3,323          41 min
    2             3,336          35 min      2,114          33 min
    3               445          38 min         84          21 min
    4               156          22 min         12          14 min (guides tiles)
    5                87          22 min         11           2 min (guides)
    6 (guides)      87 at 10%    running        11           2 min

It peaked at 47.7 GB, with 6 GB of the swap file in use while the CI run
of commit 06c5bdf ran beside it. When this record was written the route
was in its seventh pass (guides tiles, 87 violations left), so A2 has no routed database and no
sign-off run yet. The cause of the slower convergence has not been read
from a violation report. One candidate, not yet checked, is the room that
the denser M5 straps and the new M7 straps take from the signal layers.
