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
   * - front end 27
     - ``dru_frontend_slots.sv:89``, slot 6's sum enable without ``sum_valid``
     - caught by ``directed``: queries from rest with the first beats of heads 2 and 3
       held back at the port, where head 6's first sample leaves two cycles after its sum
       is written
   * - front end 104
     - ``dru_frontend_slots.sv:89``, slot 3's sum enable without its slot compare
     - open: it shows only when slot 3's first sample leaves 7 or more cycles after its
       sum is written, and we found no stimulus at the ports that delays it by more than 3

Each catch was shown on a scratch copy of the RTL with the mutation applied by hand, and
every run passes on the RTL as committed. The answers "no output changes" are arguments
from the interface rules and the design, not proofs that the sign-off's solver gave.

Front end 27 and 104
--------------------

Both mutants change only what a slot's ``sum_q`` holds after its own sum has been written,
and the slice takes the sum from the head's first sample alone. A first sample granted at
the earliest cycle meets the sum on the bypass, and one granted a cycle later finds it in
``sum_q``. Mutant 27 loads slot 6 in every cycle that ``sum_slot`` is 6, which it still is in
the cycle after the write, when ``sum_value`` holds the sum of one level only. Mutant 104
loads slot 3 with the next head's sum, which comes at least six cycles after its own.

The first sample waits only for a credit or for the round robin. By our reading of the
admission rule, a head is admitted once the previous head of its slice has been granted its
last samples, and it becomes ready about one pair later, as the next pair's credits come
back. It therefore waits at most a cycle for a credit, and each of the other three slices
can pass it over once, so it leaves no later than four cycles after its sum is written,
short of the seven that mutant 104 needs. Slot 6 is passed over twice when slice 3 is still issuing head 3 as
head 6 becomes ready and slices 0 and 1 take samples in the same cycles. ``+test=directed``
now reaches this with 128 queries from rest, which hold back the first beat of head 2 by 0
to 14 cycles in steps of two and the first beat of head 3 by 48 to 63 cycles.

To find the stimulus we bound a monitor into ``dru_frontend_issue`` on a scratch build and
measured, for every head, the cycles from its sum write to the read of its first sample. In
the twelve runs as they were, no first sample came later than one cycle. In searches of
about 32,000 heads per slot, with pauses at the query port, back-to-back queries, held
results let go one head at a time with random gaps, and random back-pressure, no first
sample came later than three cycles, on slot 3 or any other. We read mutant 104 as
unobservable at the ports while ``scan_en`` is 0, and it stays open.

Both mutations were applied by hand to copies of ``rtl/``. With mutant 27,
``+test=directed`` prints ``BENCH FAIL`` after three of the new queries differ on head 6,
the first as ``query 44 head 6 channel 0: got c20c, expected c208``, and the other eleven
runs pass. With mutant 104 all twelve runs print ``BENCH PASS``. On the committed RTL all
twelve runs pass and print the same FIGURE values as before the change. The sign-off's own
mutant check was not rerun.
