Release 1.1's trial lists
=========================

These are the keepout and reroute lists that the closing ECO and revision
B read on release 1.1's route (runs E19 to E23 and B9 to B12,
``runs/release_1_1.rst``). They name places and nets of that route only,
so release 1.2's flow starts from empty lists. They run at commit
d724636, where the flow reads them as ``flow/close_keepouts.txt``,
``flow/close_reroute.txt``, ``eco/revb_keepouts.txt`` and
``eco/revb_reroute.txt``. No make target reads this folder.
