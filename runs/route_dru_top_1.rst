Top to detailed routing, run 1
==============================

After the tree of ``runs/cts_dru_top_1.rst``, the top was taken through global routing
with setup repair only (``FLOW_REPAIR_HOLD = 0``, commit fdf83b2), on the front end's
final views and the slice's global-routing views::

   pre-route repair        setup -249.6 ps (scan_out[4]), hold -209.9 ps
   global routing          11.9% of the derated tracks on M2 to M7, no overflow
   post-route repair       setup -129.7 ps, worst u_resets.u_core_reset_sync.stage[2]/SETN

The worst setup paths are the scan outputs of the slices in functional mode, which run
from a slice's last chain flop to the top's north edge within the 365 ps that the top's
SDC gives every ``scan_*`` port, and the recovery check of the core reset synchronizer.
Detailed routing started and was paused after its first pass reached 20% (8,281
violations), to leave the cores to the slice; it did not finish in this session, so the
top has no GDS and no whole sign-off run yet.
