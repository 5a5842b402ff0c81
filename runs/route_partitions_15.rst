Slice: guides kept by the row ECO; B0 on the slice of record
============================================================

The first B0 round of the slice of commit e8fb6bb (``make b0-eco-dru_slice``) stopped with
``b0: nets left unrouted``: its whole reroute from the guides routed 10,180 um of wire in
all. ``flow/eco_row.tcl`` clears the guides of every net that it holds while it routes its
own nets, and wrote the database without them, so the B0 step, which destroys every wire
and routes the level again from its guides, found guides only on the nets that it had
changed itself.

``flow/eco_row.tcl`` now gives the held nets their guides back before it writes the
database. The slice's ECO stage ran again (``make eco-dru_slice``, eight threads): its DEF,
SPEF and netlist are the same, byte for byte, as those of the run that was signed off
(``SIGNOFF PASS dru_slice``, ``runs/route_partitions_14.rst``); only the database's guides
differ.

A first try of this ECO stage ran twice at once, since ``make eco-dru_top`` also builds the
slice's ECO stage, and its report step stopped on a SPEF that the other run was writing
(STA-1670). It was stopped and run again alone.
