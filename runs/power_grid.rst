Power grid G1 to G4, for the IR drop of S1
==========================================

Sign-off run S1 measured 21.2% of static drop on VDD and 24.3% on VSS,
against 3%, and 49 markers of M6.W.2 in the grid's via stacks::

    ir    drop/VDD  21.237 % (at most 3), 149 mV at u_efft.u_line64.u_macro (183.5, 48.912)
    ir    drop/VSS  24.263 % (at most 3), 170 mV at u_efft.u_line64.u_macro (183.5, 48.912)
    drc   rule/M6.W.2  49 of 'Max. vertical width of M6 : 640nm'

The old grid had M1 and M2 rails, M5 and M6 straps at 10.8 um, and M8 and
M9 straps at 24 um. M8 runs parallel to M6, so the main straps reached the
M5 mesh through single M5-to-M8 via stacks, and each stack left a
0.12 x 1.536 um M6 patch, taller than the rule allows. The macros had M5
straps over their M4 supply pins and no way up except sideways through M6
to the nearest stack outside the halo. The worst spot was the four delay
line macros south-east of the notch, which S1 counts at 7.3 mW each
(5.8 mW from their Liberty view plus the 1.5 mW of the specification).

How the candidates were judged
------------------------------

Each candidate grid was built by pdngen on the clock-tree database of run
R1, after the old supply wires were removed, and solved by OpenROAD's
analyze_power_grid with S1's power per instance, the same layer and via
resistances as S1, and the M9 pins as the feed. Rebuilt with the old grid
this way, the solve gave 21.23% on VDD, the figure of S1 within 0.01%, so
the candidates below are comparable with it. They are estimates for the
routed design, whose power comes from its own workload run.

=====  ====================================================  ========  ========
Grid   Change against the old grid                           VDD       VSS
=====  ====================================================  ========  ========
G0     old grid, rebuilt                                     21.23%    n/a
G1     M7 straps at 10.8 um, M8 and M9 at 12 um, each layer  open      n/a
       joined to its neighbour, M6 at 2.7 um over macros
G2     G1 with M7 straps over the macros, M5 and M6 at 5.4   2.08%     n/a
G3     G2 with core M5 and M6 back at 10.8 um                2.51%     2.43%
G4     G2 with core M6 back at 10.8 um                       2.08%     n/a
=====  ====================================================  ========  ========

G1 left the four south-east macros unconnected: the core straps stop at a
macro's halo, and pdngen found no M7 strap to join the macro grid's M6.
With M7 straps in the macro grid too (G2), each macro reaches the M8
straps that cross it, and the worst drop fell tenfold. In G3 the worst
spot moved to the short rows beside the 32x46 macros, which had no M5
strap of their own; M5 at 5.4 um (G4) takes them back to the figure of G2,
with the worst point on the 32x46 macro itself. M6 at 5.4 um in the core
bought nothing.

The cost is routing room. Global routing of R1's placement on G4 found no
overflow; M3 lost 2.2% of its resources to the denser M2-to-M5 stacks
(1,283,449 against 1,312,627) and its use went from 30.8% to 29.3%.

G4 is the grid of ``flow/pdn.tcl`` from commit 0b683ca on. No via above
M5 now spans more than one layer, so the M6 patches of M6.W.2 are gone.
The vias between M6, M7, M8 and M9 keep the 0.114 um cut pitch that S1
passed in the old stacks.
