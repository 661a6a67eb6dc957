Routing run R1
==============

R1 is ``make groute route`` on the clock tree database of run C2 (113,933
cells). Global routing uses M2 to M7 for signals and M4 to M7 for clocks,
with M2 derated by half and the other layers by a quarter for the pin
access and the supply rails.

The first global route had no overflow, and M2 carried the most::

    Layer  Resource  Demand   Usage    Overflow
    M2      603630   288263   47.75%   0
    M3     1312627   404068   30.78%   0
    M4      997426   244442   24.51%   0
    M5     1009205    57633    5.71%   0
    M6      692581    37201    5.37%   0
    M7      740449     1422    0.19%   0
    [INFO GRT-0018] Total wirelength: 790910 um

With global-route parasitics the tree's timing lost 38 ps of setup and
4 ps of hold against the placement estimate. Repair resized 151 cells (101
of them to SLVT) and added 6 buffers for setup and 197 for hold:

=======================  ==============  ==============
Figure                   before repair   after repair
=======================  ==============  ==============
setup WNS at SS          -32.3 ps        5.5 ps
setup TNS at SS          -1,484 ps       0
hold WNS at FF           -4.0 ps         5.0 ps
SLVT cells               159             222
=======================  ==============  ==============

Register clock arrival spans 337 to 384 ps at SS and 201 to 237 ps at FF,
port registers lie within 21.4 ps of the mean, and the clock pin slew is at
most 54.6 ps. Global routing and repair took 635 s on 8 threads.

Detailed routing of R1 took 2 h 44 min on 10 threads and peaked at 47.8 GB,
as much as the machine holds; a 40 GB swap file was added while it ran, and
other tool runs were held back. It ended clean after eight iterations::

    iteration          violations   elapsed
    0                  27,364       29 min
    1                   3,323       41 min
    2                   2,114       33 min
    3                      84       21 min
    4 (guides tiles)       12       14 min
    5, 6 (guides)          11        2 min each
    7 (stubborn tiles)      0       22 min

The last 11 were three nets at (24, 115 to 117) um, an M4 end-of-line and
cut spacing against VSS and a clock net, and an M2 end-of-line pair; the
stubborn-tiles pass cleared them. The routed design has 595,471 um of wire
and 1,133,511 vias, 41% of it on M3, and nothing above M7.

The router's memory grows with its thread count: the revision B run B1,
on the same design with 2 threads, left the machine with about 7 GB in
use during its first iteration. A later full run should route on fewer threads
or with swap in place. The later routes A2, X2 and the release run kept
10 threads with swap in place, and ``resources.rst`` gives the memory the
route needs.
