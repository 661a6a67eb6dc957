Clock tree runs C1 and C2
=========================

Both runs are ``make cts`` on the placed database of run P2 (106,878 placed
cells, 19,456 registers, 224 clock gates, 13 macros). The tree is one
``clock_tree_synthesis`` of BUFx12 in LVT with sink clustering, clock wires
estimated on M5, and the macro clock pins taken off the net before the tree
is built, so that the tree builder does not give them a tree of their own.
Setup is repaired at SS and hold at FF with both corners loaded and the SDC
read again after the tree.

C1 hung both clock pins of each macro on the nearest leaf net. Each
fakeregfile clock pin loads 25 fF, so a leaf with one macro carried as much
as a hundred flops, and the macro clock came late::

    u_ifft.u_line32.u_macro/wclk   252.5 ps at FF, flops 198 to 237 ps
    u_store.u_ram3.u_macro/rclk    429.9 ps at SS, flops 330 to 389 ps
    clock pin slew up to 111.2 ps

Hold repair then spent 11,019 buffers (3.9% area) and stopped short::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    u_ifft.u_line32.u_macro/wdata_in[31]   library hold 50.0   slack -37.2 ps
    hold violators at FF: 610 (305 scan inputs, 249 macro inputs, 56 other)

Most of the buffers went on scan links (flop QN to the next flop's SI), which
the 15 ps hold margin made fail almost everywhere.

C2 gives each macro its own BUFx12 beside its clock pins, fed from the net
that feeds the nearest leaf buffer, so the macro sits at the depth of a leaf.
The hold margin is 5 ps (the SDC already holds 8 ps of uncertainty), and the
HB delay cells, barred from synthesis with the other weak cells, are freed
for hold repair alone.

=====================================  ==========  ==========
Figure (placement parasitics)          C1          C2
=====================================  ==========  ==========
setup WNS at SS                        1.0 ps      8.6 ps
hold WNS at FF                         -37.2 ps    1.7 ps
hold TNS at FF                         -5,197 ps   0
hold buffers                           11,019      3,376
clock pin slew, worst corner           111.2 ps    49.5 ps
register arrival at SS                 330-389     330-373
register arrival at FF                 198-237     198-229
port registers from the mean           20.2 ps     20.2 ps
placed cells                           121,563     113,933
SLVT cells                             160         159
=====================================  ==========  ==========

u_store.u_ram3's nearest leaf is 28.8 um away, so its clock still arrives at
409 ps at SS, 56 ps after the register mean. Hold and setup are met with it,
so it is left as it is.
