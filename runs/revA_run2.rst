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
Port registers from mean    20.2 ps      25.6 ps
Clock pin slew              49.5 ps      49.3 ps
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

The first attempt at the detailed route was stopped in its seventh pass
before it could end. The second, on the same global-route
database and 10 threads, repeated the first pass for pass, as it
should::

    pass               violations   elapsed   CPU time   R1 violations
    0                      30,336    33 min    238 min          27,364
    1                       4,615    48 min    320 min           3,323
    2                       3,336    35 min    234 min           2,114
    3                         445    34 min    164 min              84
    4                         156    18 min     65 min              12
    5                          87    19 min     37 min              11
    6 (guides tiles)           42    25 min     35 min              11
    7 (guides tiles)           27    12 min     22 min               0
    8 (guides tiles)           18     8 min     16 min
    9 (guides tiles)           18    10 min     18 min
    10 (guides tiles)           6     8 min     12 min
    11 (guides tiles)           6     2 min      4 min
    12 (stubborn tiles)         0    40 min    382 min

The route ended clean after 4 h 57 min (17,846 s, of which 4 h 53 min in its passes; R1: 2 h 49 min) and peaked at
48.9 GB. From the fourth pass on the router keeps only two
of its ten threads busy, since a few tiles with violations take the
longest, so each late pass costs 8 to 25 minutes for a handful of
markers. R1 needed eight passes.

The violation reports show where the route is slow. After pass 5, 85 of
the 87 markers lay in two spots: 59 at x 30 to 50 um, y 130 to 140 um, among
the 64 entry clock gates of the branch A input buffer, and 26 at x 240
to 250 um, y 50 to 60 um, among the 96 entry clock gates of the error
receiver. The nets involved there are the root and leaf nets of the
small trees behind each gate (``clknet_0_u_inbuf_a.g_entry[*].gated_clk``
alone 26 times), which carry the tree's double-spacing rule, and the
supply pads that the M2-to-M5 via stacks leave on M3 and M4. After pass
10 four of the six markers left are against VDD or VSS on M3 or M4::

    Metal Spacing  VSS  clknet_1_1__leaf_u_erx.g_entry[90].gated_clk  M3 (240.105, 40.483)
    Metal Spacing  _065832_  clknet_0_u_inbuf_b.g_entry[30].gated_clk  M6 (18.933, 107.360)
    Metal Spacing  VDD  net1959  M3 (35.097, 132.553)
    Metal Spacing  VSS  net1790  M3 (40.305, 130.663)
    Short          VSS  clknet_0_u_erx.g_entry[83].gated_clk  M4 (240.008, 50.208)
    Short          VDD  net1790  M3 (40.407, 129.853)

The grid of A2 puts its core M5 straps at 5.4 um, twice as dense as in
R1, and so has twice the via stacks from M2 to M5, each with its pads on
M3 and M4. Clusters of clock gates with their non-default-rule nets
meet those pads and leave the router little room. Two changes answer
this for the next run and are to be judged at global route first: the
core M5 straps back at 10.8 um (G3 in ``power_grid.rst``, 2.5% of drop
in the estimate, against 3%), with the 5.4 um pitch kept only beside the
32x46 macros, where G3's worst point lay; and placement padding around
the entry clock gates of the input buffers and the error receiver.

Fill and GDS took half a minute. The layout picture is
``routed_revA2.png``.

Sign-off runs S2 and S3
-----------------------

S2 was the full ``signoff run`` on A2's final database, with the pending
list as written before the run: a row for hold at FF and a row for the
clock slew. Every check passed but the clock slew, and the hold row
failed as stale::

    FAIL  slack   48 of 49 items passed
          fail pending/hold/*/FF: nothing fails under the pending row calpe_fdc:slack:hold/*/FF: remove the row
    OPEN  clocks  8 of 10 items passed
          fail slew/func/TT: 70.975 ps (at most 60), u_erx.entry_word[729]$_DFF_P_/CLK; 13 of 19441 pins over
    SIGNOFF FAIL calpe_fdc (not signed off): 26 passed; failed: slack; open: clocks

S3 is the same run on the same database with the hold row removed. Each
item of S1 against A2:

=====================  ==============================  ==============================
Item                   S1 (R1)                         S2/S3 (A2)
=====================  ==============================  ==============================
setup at SS            +22.5 ps                        +11.1 ps
hold at FF             -4.6 ps, 7 endpoints            +2.1 ps
hold at SS, TT         +7.4 ps, +3.1 ps                +12.9 ps, +8.7 ps
slew, data pins        3.15 ns at 6 pins (tie cell)    0 pins over, worst 0.305 ns
clock pin slew at TT   57.8 ps                         70.98 ps at 13 pins
IR drop VDD, VSS       21.2%, 24.3%                    2.08%, 1.50%
DRC                    49 markers of M6.W.2            0 markers
rtl registers          597 differ                      20,077 of 20,130 proved, random runs clean
port registers, SS     21.5 ps from the mean           25.6 ps
power (workload, TT)   180 mW                          180.4 mW
=====================  ==============================  ==============================

The IR drop of 2.08% on VDD equals the analyze_power_grid estimate of
grid G4 in ``power_grid.rst``. The worst point is the error FFT's 32x46
macro, as in the estimate.

The clock slew comes from the small trees behind the error receiver's
96 entry clock gates. The worst pin, ``u_erx.entry_word[729]``, belongs to
entry 61: its leaf buffer ``clkbuf_1_0__f_u_erx.g_entry[61].gated_clk``
is a BUFx12 whose 12 flops spread over 14 x 33 um (x 223 to 237 um, y 42
to 75 um), since the placer puts the entry's flops by their data
connections. Our own clock tree check on the views' SPEF reads the same
pin at 75.3 ps at SS, 71.0 ps at TT and 70.1 ps at FF. The closing ECO
picked this leaf and that of entry 62 (E5 below). A BUFx16f there gains
only 4 ps, and the runs that split the two leaves instead are in
``closing_eco.rst``.

Our own checks on A2's final database (``make checks``, views' SPEF)::

    scan-shift       16 of 16 chains passed, 19439 flops                PASS
    vt-share         SLVT 0.24% of 118,740 cells, limit 32%             PASS
    clock-tree       clock slew 71.0 ps at typical (limit 60)           FAIL
    fourstate        2 of 2 tests passed                                PASS
    check-floorplan  0 of 302 items failed                              PASS

    slow: insertion 294.7 / 317.9 / 352.7 ps (min/mean/max), skew 58.0 ps
    fast: insertion 179.9 / 196.0 / 217.5 ps (min/mean/max), skew 37.5 ps

The worst setup path at SS in S3 ends in the statistics unit
(``u_stats.first_digits[40]`` to ``u_stats.g_sums[3].biased_rows[11]``,
+11.1 ps), and the worst hold path at FF is a scan path from the branch B
input buffer into branch A's (``u_inbuf_b.read_index[7]`` to
``u_inbuf_a.entry_i[0]`` SI, +2.1 ps).

Closing ECO trial E5
--------------------

``make close`` ran once on A2's routed database beside S2. Its first
attempt stopped at once::

    [ERROR STA-0116] lib_cell must be a single lib cell.
    Error: close.tcl, 46 STA-0116

With both corners loaded, ``get_lib_cells */BUFx16f_ASAP7_75t_L`` names
two cells. The script now takes the first. The second attempt extracted
the routed wires (setup +11.08 ps, hold +2.12 ps, the same as S2), resized
two clock leaves, inserted 9 buffers for slew and capacitance and one for
hold, and left 12 instances changed and 657 nets to reroute. It was
stopped in the first pass of its detailed route to give S3 the memory,
so E5 gives no routed database and no figure after the route.

A2 stays the revision A of record. Its finish and views were rebuilt at
commit 27b0945 from the same routed database, and sign-off run S7 on them
left only the clock slew at TT open (70.98 ps at 13 pins, as in S2). The
closing ECO E18 then closed it, and sign-off run S8 on E18
(``closing_eco.rst``) is the verdict of record.
