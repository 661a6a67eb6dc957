Synthesis runs S0 and S1
========================

The first synthesis of the full design used the Kogge-Stone carry map that
is recommended for fast arithmetic on ASAP7. It gave 165,427 cells and
20,395 um2 at SOLVER_BINS = 32, with the solver alone at 33,568 cells. That
is beyond signoff's size bar (1.5 times the locked 100,000) and more than
three times the planned 50,000.

The carry map more than doubles every adder. With plain adders and ABC at
943 ps the same RTL gave 108,500 cells, and 102,378 cells (14,456 um2,
18,923 flops, 224 clock gates) once SOLVER_BINS was set to 16, the
smallest accepted value and the one nearest the planned size. The per-unit
counts are in the specification's Size section.

Timed before placement with OpenSTA (ideal clock, func.sdc), S1 had a
worst slack of -523 ps in the solver's 51-bit final add, -174 ps in the
combiner's sum, round and clamp stage, and -33 ps in the inverse FFT's
twiddle step. ABC at this target builds ripple adders of about 33 ps a bit,
so every stage that ended in an adder wider than about 18 bits missed.

Fix: the multipliers now end a cycle in sum and carry rows, and wide adds
are split into registered halves or carry-select pieces. After the RTL
changes no endpoint of the datapath units is below +150 ps before placement
(solver +212, combiner +190, statistics +220, FFTs +200 to +257), for 3%
more cells (105,594 at the placed run's synthesis).

Not checked here: hold, both corners, and the shift mode.
