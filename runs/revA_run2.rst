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
