Mordenite-DRU specification
===========================

Mordenite-DRU is the deformable-attention resampling unit of the
vision-transformer accelerator. For every query it turns each head's logits
into softmax weights, maps each sampling offset into a 256-position feature
window, reads the four bilinear corners of every sample from SRAM and returns
the weighted 32-channel sum of every head as BF16. It is built in ASAP7 at
1.1 GHz with 64 SRAM macros, as three levels: one front end, four copies of
one slice and the top. What is seen at the ports, including the exact
arithmetic, is in the interface page (``doc/interface.rst``); this page covers
how the block is built.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - planned cells
     - routing layers
   * - top
     - ``dru_top``
     - 1
     - 9,000 of its own
     - M1 to M7
   * - front end
     - ``dru_frontend``
     - ``u_frontend``
     - 18,000
     - M1 to M5
   * - slice
     - ``dru_slice``
     - ``u_slice0`` to ``u_slice3``
     - 26,000
     - M1 to M5

Slice s owns heads s and s+4 (head mod 4), so heads 0 to 3 of a query go to
four different slices. The slice is one hardened block placed four times, so
it takes no parameter: its number arrives on the static input ``slice_id``.
``LANES`` (4, or 2 for a smaller slice) is a parameter of ``dru_pkg``.

Clocks and resets
-----------------

``clk`` (0.909 ns) runs the datapath, the SRAMs and the streams; ``ring_clk``
(10 ns, asynchronous) runs the register ring. In scan shift both run at
100 MHz with ``scan_en`` = 1. Chains never mix the two clocks.

Registers use synchronous, active-high resets, since ASAP7 has no scan flop
with an asynchronous reset; datapath registers have no reset. The top
synchronizes each pin reset into both clocks with ``dru_reset_sync`` (three
stages, asynchronous assertion) and sends four registered resets, each two
flops deep, to its own logic and to every partition, so all partitions leave
reset in the same cycle:

.. list-table::
   :header-rows: 1

   * - partition port
     - clock
     - source
   * - ``core_reset``
     - ``clk``
     - ``rst_n``
   * - ``ring_reset``
     - ``ring_clk``
     - ``ring_rst_n``
   * - ``core_reset_ring``
     - ``ring_clk``
     - ``rst_n``
   * - ``ring_reset_core``
     - ``clk``
     - ``ring_rst_n``

The front end and the slice each register ``core_reset`` and ``ring_reset_core``
once more before they fan out, so both partitions leave reset in the same
cycle, one cycle after the top's own logic.

The two sides of every crossing reset on both resets: the ring side on
``ring_reset | core_reset_ring`` and the core side on
``core_reset | ring_reset_core``. A reset of one domain alone therefore
abandons a transfer on both sides. The configuration registers and the
core's copy each reset only with their own domain.

Scan
----

Every flop without an asynchronous reset becomes a scan flop (SDFH, which has only an
inverted output, so each flop inverts the shifted data). The reset synchronizers keep
their asynchronous flops and are in no chain. A chain holds the flops of one clock only,
so no lockup latch is needed, and the stages of each ``dru_sync`` are consecutive, so a
first stage never ends a chain. The top joins the partitions' chains to its own ports:

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flops, from ``scan_in`` to ``scan_out``
   * - 0
     - ``clk``
     - ``u_frontend`` chain 0, then the top's own
   * - 1 to 4
     - ``clk``
     - ``u_slice0`` to ``u_slice3`` chain 0
   * - 5
     - ``ring_clk``
     - chain 1 of ``u_frontend``, ``u_slice0``, ``u_slice1``, ``u_slice2`` and
       ``u_slice3``, then the top's own

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. The clock gates pass the
clock while ``scan_en`` is 1.

Partition interfaces
--------------------

Every partition input is registered in its first stage and every output comes
from a flip-flop, so each path across the top runs from flop to flop. Each
partition has the common ports below; the ring ports carry the same names and
meaning as the top's.

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - port
     - dir
     - function
   * - ``clk``, ``ring_clk``
     - in
     - clocks
   * - ``core_reset``, ``ring_reset``, ``core_reset_ring``, ``ring_reset_core``
     - in
     - resets, as above
   * - ``scan_en``, ``scan_in[1:0]``
     - in
     - scan; chain 0 is on ``clk``, chain 1 on ``ring_clk``
   * - ``scan_out[1:0]``
     - out
     - scan; driven by the last flop of each chain
   * - ``ring_in_data[7:0]``, ``ring_in_valid``, ``ring_in_last``, ``ring_in_ready``
     - in, out
     - ring input
   * - ``ring_out_data[7:0]``, ``ring_out_valid``, ``ring_out_last``, ``ring_out_ready``
     - out, in
     - ring output

Front end, beyond the common ports:

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - port
     - dir
     - function
   * - ``query_data[127:0]``, ``query_valid``, ``query_last``
     - in
     - query beats from the top's input skid
   * - ``query_ready``
     - out
     - query ready
   * - ``query_fill_count[31:0]``
     - in
     - with each beat: fill beats accepted at the port for slice s before this beat, modulo 256, in ``[8s+7:8s]``
   * - ``query_hold``
     - out
     - a transfer is pending; the top takes no beat 0 at its port from the next cycle
   * - ``query_started``
     - out
     - pulse, one cycle after the front end framed a beat 0
   * - ``query_waiting``
     - in
     - the top has taken a beat 0 at its port that the front end has not yet framed
   * - ``cfg_valid``
     - out
     - the core holds a loaded configuration; the top keeps ``query_tready`` at 0 until it is 1
   * - ``coef_valid[3:0]``
     - out
     - one sample for slice s
   * - ``coef_data[104:0]``
     - out
     - the sample, shared by all slices (table below)
   * - ``coef_credit[3:0]``
     - in
     - one pulse per coefficient-queue entry that slice s has freed

Slice, beyond the common ports:

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - port
     - dir
     - function
   * - ``slice_id[1:0]``
     - in
     - static, tied by the top
   * - ``coef_valid``, ``coef_data[104:0]``
     - in
     - a sample for this slice
   * - ``coef_credit``
     - out
     - one pulse per freed queue entry
   * - ``fill_valid``, ``fill_data[255:0]``, ``fill_user[10:0]``
     - in
     - a fill beat for this slice, as at the port
   * - ``fill_ready``
     - out
     - fill ready
   * - ``result_valid``, ``result_data[127:0]``, ``result_head[2:0]``, ``result_last``
     - out
     - a result beat as at the port; ``result_last`` marks beat 3 of a head
   * - ``result_ready``
     - in
     - result ready

The coefficient bus carries one sample:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - ``c[k]`` of corner k in ``[16k+15:16k]``
   * - ``[66:64]``
     - ``x0``
   * - ``[69:67]``
     - ``y0``
   * - ``[71:70]``
     - level
   * - ``[74:72]``
     - head
   * - ``[75]``
     - first sample of the head
   * - ``[76]``
     - last sample of the head
   * - ``[96:77]``
     - ``esum`` of the head
   * - ``[104:97]``
     - fill fence: the query's ``query_fill_count`` byte for this slice, taken at beat 0

The coefficient bus uses credits instead of a ready: the front end starts
with 8 credits per slice (the slice's queue depth), spends one per sample and
gets one back per ``coef_credit`` pulse. The bus has no stall, so it needs no
buffer per slice at each of its register stages in the top. Credits are
reset to 8 on ``core_reset``, which every partition sees in the same cycle.

Front end
---------

The front end frames queries, maps each offset to window coordinates as its
beat arrives (four samples a beat), computes each head's softmax, and issues
samples with their coefficients to the slices at one sample per cycle in all.

A head is held in one of eight slots, two per slice, from its first operand
beat until its last sample issues. A slot holds ``x0``, ``fx``, ``y0``, ``fy``
and ``e`` of 16 samples, the head's ``esum`` and its fill fence (636 bits). The front
end takes a head's operand beats only when its slice has a free slot and the
head's first sample will be ready just as the slice runs out of work,
predicted from the samples still to issue to that slice. Each slice then
works without a gap, and an accepted head waits only a few cycles, which
keeps the latency within budget. Samples of a head issue level-interleaved
(sample order 0, 4, 8, 12, 1, 5, ...), so two consecutive samples never share
a level and always form a pair in the slice.

A configuration transfer is taken only between queries, when no beat of a
query is held and every accepted sample has been mapped. Because mapping
happens as the beats arrive, this is a few cycles after beat 48, and a query
never mixes two configurations.

Slice
-----

Samples wait in an 8-entry coefficient queue. The pair scheduler starts a
pair of the two oldest samples, which belong to one head and lie on two
levels, once the previous pair's reads end, the head's fill fence has passed
and the head's accumulator is free. A pair reads for 32/LANES cycles, eight
at four lanes: in cycle g every corner of both samples reads word g of its
macro (channels 4g to 4g+3). At two lanes each word is read twice and half of
it is used each time.

Sixteen ``dru_sram_256x32`` macros hold the slice's two windows. Macro
``4*level + 2*y[0] + x[0]`` holds the positions of that level and parity, at
word address ``{head[2], y[2:1], x[2:1], g}``. The four corners of a sample
have four different parities, so they fall in four macros of one level, and
the two samples of a pair use eight macros of two levels.

Read data passes the group mux (level select per parity and sample), 32
multipliers (INT8 feature by 16-bit coefficient), an adder tree over the
eight products of each lane, and the accumulator of the head, which is
exact. Two accumulators serve the two heads in flight. While a head
accumulates, a sequential divider forms ``r`` from ``esum``. When the head's
last pair is done, each channel group is scaled by ``r`` and rounded to BF16
as it completes, into a result buffer of one head that drains as four beats.

The fill engine holds four beats and writes up to two macros a cycle, each
in a level that the running pair does not read, one word per macro per
cycle. It retires beats in order and counts written beats modulo 256. To keep
``fill_valid`` off every enable, a slice takes at most one fill beat every other
cycle and sends at most one result beat every other cycle. Four slices take
one fill beat a cycle in all while no two consecutive beats of a slice fall in
one macro. Two that do are written one after the other, so a whole window in
order y, x, level, head takes about 1.13 cycles a beat. A head's four result
beats take eight cycles against the 64 that a head lasts at two lanes. A pair
waits while ``fence - written`` modulo 256 lies in 1 to 15, so a query sees
every beat that the port accepted before its beat 0, even one still in the top.
At most eight such beats are ever unwritten, and the top keeps the fences of
the queries in flight and stops fills to a slice 224 beats past the oldest, so
the written count never runs far enough ahead of a waiting fence to wrap.

Top
---

The top registers every port next to its pin. Query beats pass a skid that
attaches the per-slice fill counts; fill beats pass a skid and the fill
router, which sends each beat on a shared 256-bit bus with a valid per slice.
The query stage frames the port's beats by count as the front end does. It
holds beat 0 at the pins while the front end reports a pending transfer, and
counts the beats 0 that it has taken and the front end has not yet framed. The
front end loads a transfer only after four cycles of pending and with that
count at 0, so every query taken before the hold is mapped under the old
configuration. The stage also keeps the fill counts of each query in flight,
from beat 0 to its last result beat (eight entries, beat 0 waits when all are
taken), and holds fills to a slice 224 beats past the oldest of them.
The coefficient bus crosses the top in two register stages, the credits in
two. The result merge takes heads round robin from slices 0, 1, 2 and 3,
which is the order in which they finish, and streams their beats onto the
128-bit output. The top also holds ring node 0, the ring's closing stage and
the reset synchronizers.

Register ring
-------------

Every node is ``dru_ring_node`` (the byte stream, framing and register
access) with ``dru_ring_regs`` (the common registers, the transfer handshake
and the core's copy). A transfer is a four-phase request and acknowledge:
the ring side copies its registers into a transfer register and raises the
request; the core side, through a three-stage synchronizer, waits for its
safe point, loads the copy and captures its status in one cycle, and raises
the acknowledge; the ring side then drops the request, and the core side its
acknowledge. The transfer register and the status snapshot are stable
whenever the other side reads them, which is what makes the data crossing
safe. After a reset of either side the core side takes a request only once it
has seen the request low, because a request that a ring reset abandons falls
on the core side a few cycles after the reset has reached it.

Memories
--------

Each slice holds 16 ``fakeram7_256x32`` (8.36 x 42 um, pins on the left edge on
M4, one typical Liberty view with 218 ps clock to output and 50 ps setup and
hold) behind ``dru_sram_256x32``. The macro model is typical only, so SRAM
timing and power figures are estimates, and sign-off derates the macro by
10%. The SRAM clock pins get their own branch of the tree, at least 55 ps
earlier than the slice's registers at FF, so hold on the SRAM inputs needs no
buffers; the flops that launch SRAM inputs are not SLVT.
