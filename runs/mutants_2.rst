Mutant check, run 2
===================

With the variable-offset part-select writes of ``dru_slice_schedule`` and
``dru_frontend_issue`` written as compares against each constant offset (commit
55559ea, same logic), both modules are mutated again; only the latch clock gate is kept
as written. The check passes its bars at every level in each run below, and each
survivor was read and answered with a test where one exists.

Draws
-----

::

   draw                         level         caught (all, control)   survivors
   commit 55559ea, 11 runs      dru_top       bars met                5, 12, 22, 92
   CI dry run, commit b7069cf   dru_frontend  29/30, 18/20            27, 98, 104
                                dru_slice     28/30, 18/20            9, 18, 106, 111
                                dru_top       bars met                5

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - draw
     - mutant
     - answer
   * - top 5
     - ``dru_slice_schedule.sv:179``, ``older[70]`` inverted in ``level == 2'(macro_level)``
     - no output changes: every pair of a slice is levels 0 and 1 or levels 2 and 3 of one
       head, and where the compare goes wrong the newer sample's assignment later in the
       same block sets the same read bit and base address
   * - top 12
     - query skid bit 160 (slice 3's fence bit 7) stuck at 0
     - caught by ``ordering``: a change that the port holds just before beat 0 of a query
       with a fence of 128 or more, for each slice
   * - top 22
     - ``dru_top_query_in.sv:116``, the fence store's write select inverted
     - caught by ``ordering``: eight hold rounds of 300 rewrites against held results
   * - top 92
     - ``request_seen_low`` inverted in slice 1
     - caught by ``reset_ring`` (ring reset after SYNC with CLEAR)
   * - slice 9
     - ``dru_slice.sv:114``, ``reset_from_ring`` stuck at 0
     - caught by ``reset_ring``: 200 fills after a ring reset that follows a SYNC with
       CLEAR on slice 1 must all be counted
   * - slice 111
     - ``dru_ring_regs.sv:190``, ``acknowledge`` stuck at 0 in ``core_pending``
     - caught by ``reset_ring``: a SYNC with CLEAR under load, whose snapshot and the next
       must add up to the port counts on the top, slice 1 and the front end
   * - slice 18, 106
     - a macro's ``ce`` stuck at 1
     - no output changes: a write already sets ``ce``, so the mutant adds only reads in
       idle cycles, whose data the design never uses (the SRAM model returns noise there)
   * - front end 98
     - ``dru_frontend_softmax.sv:195``, the reset of ``unit_valid`` stuck at 0
     - no output changes under a legal reset: the valid pipeline is five stages long and
       its input is reset, so it is empty within the 44 ``clk`` cycles of the shortest reset
   * - front end 27, 104
     - ``dru_frontend_slots.sv:89``, a slot's sum enable without its valid (slot 6) or
       without its slot compare (slot 3)
     - open: they show only when the head's first sample is granted 2 (slot 6) or 7 (slot
       3) cycles after its sum is written, which no run reaches; in random runs of seeds 1
       to 90 the delay was at most 2 cycles, and never on slot 6

Each catch was shown on a scratch copy of the RTL with the mutation applied by hand, and
every run passes on the RTL as committed. The answers "no output changes" are arguments
from the interface rules and the design, not proofs that the sign-off's solver gave.
