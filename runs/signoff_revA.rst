Sign-off run S1, revision A
===========================

S1 is ``signoff run signoff/calpe_fdc.toml -j 4`` on the finished database
of run R1 (detailed route, then fill and GDS), at commit 254a0d5. It took
45 minutes. The verdict::

    SIGNOFF FAIL calpe_fdc (not signed off): 23 passed; failed: rtl, ir,
    drc, slack, electrical, record; not applicable: frozen, antenna,
    rebuilt, levels, faults

Passed: lock, design, bench, coverage, mutants, gatesim (24 runs on the
synthesised and final netlists), size, equiv, structure, crossings,
placement, macros, grid, routing (no router marker, no open or short),
power, lvs (metal traced to the cell pins, no device extraction on this
kit), corners, parasitics, clocks, sdc, constrained, exceptions and goals.

=================================  =============  =================================
Figure                             S1             Limit
=================================  =============  =================================
setup slack, func, SS              +22.5 ps       >= 0
setup slack, func, TT / FF         +273 / +358    >= 0
hold slack, func, SS / TT          +7.4 / +3.1    >= 0
hold slack, func and shift, FF     -4.6 ps        >= 0
clock latency at SS                318 ps
clock skew                         48 ps
port registers from the mean       21.5 ps        47.15 ps
clock pin slew at TT               57.8 ps        60 ps
power at the workload              180 mW
macro share of that power          95.5 mW        (estimate, typical view)
IR drop, VSS / VDD                 24.3 / 21.2%   3%
DRC markers judged                 49             0
router violations                  0              0
placed cells                       114,150
wire length                        595,472 um
output rate / latency              795.33 MS/s,   364 cycles
=================================  =============  =================================

Each miss stands in ``signoff/pending``. What we found:

- Hold at FF misses at 7 endpoints by up to 4.6 ps: scan inputs of flops
  in the error buffer and the branch A input buffer, and one write-data
  pin of u_store.u_ram1 (0.8 ps). The flow repaired hold with a 5 ps
  margin on global-route parasitics, and the extracted wires of these
  short links are faster than that estimate.
- Slew: one TIEHIx1 feeds four constant flops spread over the statistics
  unit, which gives their D pins 3.15 ns. The flow never splits tie
  fanout. A scan_out buffer far from the last flop of its chain sees
  0.346 ns.
- IR drop: 180 mW at 0.7 V, half of it in the macros' Liberty power, goes
  through M1/M2 rails that reach the M5 mesh only every 10.8 um, through
  stacks of single cuts. The worst point is the four delay-line macros of
  the south-east arm. The grid needs a denser M5/M6 mesh and more cuts
  between M2 and M5. Note that the statement of work takes 1.5 mW per
  macro, while the check adds the macros' Liberty power on top.
- DRC M6.W.2 (49 markers): each M5-to-M8 via stack of the power grid puts a
  0.12 x 1.536 um patch on M6, and M6 may be at most 640 nm tall there. A
  row limit on those stacks in ``flow/pdn.tcl`` will clear it.
- rtl: 597 registers differ in the check's comparison with the RTL, all
  next to registers that synthesis merged. Equivalence of the final
  netlist with the synthesised one passes, and the bench passes on both
  netlists. We have not found the cause yet.
- record: no ``runs/signoff.csv`` yet.

Not run in S1: the revision B configuration, since its ECO has not been
run on this database.

Port slacks of the same database with extracted parasitics, from
``eco/port_slack.tcl`` on the revision A SDC (ps)::

    group                setup SS   setup FF    hold SS    hold FF
    branch inputs           285.3      407.5       36.5       10.0
    error inputs            233.5      359.3       34.6        8.2
    combined outputs        331.4      437.1       83.9       38.7

Revision B raises the branch input budget by 113 ps and the output budget
by 95 ps, so both port groups keep well over that margin.

Our own checks on the same database (``make checks`` with the hand-off
SPEF)::

    scan-shift   16 of 16 chains passed, 19454 flops      PASS
    vt-share     SLVT 0.19% of 114,150 cells, limit 32%   PASS
    clock-tree   clock slew 57.8 ps at typical (limit 60) PASS

On the clock tree database, with placement estimates, the clock-tree check
had read 70.8 ps at the root buffer input; the extracted wires give 57.8.
