DRC on other window draws
=========================

Sign-off's drc check runs the deck on 114 of the die's 567 windows, drawn
by a seed, and S8 and RB8 judged the default draw. We ran the check alone
on other seeds against the same final databases, each in its own output
folder at ``-j 3`` or ``-j 4``, beside the rebuild runs X1 and X2
(``rebuild.rst``)::

    signoff run signoff/calpe_fdc.toml --only drc --seed N -j 4 --out build/drc-seedN

==========  ==========  =======  ========  =========================
Revision    Seed        Windows  Markers   Markers of stock rules
==========  ==========  =======  ========  =========================
A (S8)      default     114      0         58,728 in 19 rules
A           2           114      0         57,809 in 19 rules
A           3           114      0         58,086 in 18 rules
A           4           114      0         59,591 in 19 rules
A           5           114      0         56,658 in 19 rules
A           6           114      0         58,103 in 19 rules
A           7           114      0         59,143 in 19 rules
A           8           114      0         61,744 in 19 rules
B (RB8)     default     114      0         58,742 in 19 rules
B           2           114      0         57,838 in 19 rules
B           3           114      0         58,090 in 18 rules
B           4           114      0         59,595 in 19 rules
B           5           114      0         56,665 in 19 rules
B           6           114      0         58,122 in 19 rules
==========  ==========  =======  ========  =========================

Every draw passes with 0 markers in the judged rules. The counts of
markers in the rules that stock blocks break too differ from draw to
draw, so each seed drew other windows. The draws overlap, so together
they cover fewer windows than 114 times their number, and part of the die
has still not been checked by the deck. These runs are not recorded in
``signoff.csv``.
