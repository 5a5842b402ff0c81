Integration notes
=================

Mordenite-DRU is delivered as one hard block, ``dru_top``, with its own
hardened front end and four slices inside. The accelerator places eight
copies between the on-chip buffer (west) and the matrix engine (east). This
page lists what the parent design must provide. The ports, formats and
register map are in the interface page.

Placement and pins
------------------

The outline is 2.2:1 with its long axis west to east. Query and fill ports
are on the west edge, result ports on the east edge, and the ring, scan,
reset and clock ports on the north edge. The block routes on M1 to M7, so
the parent may route over it on M8 and above.

Clocks and resets
-----------------

``clk`` is 1.1 GHz (0.909 ns) in functional mode, and ``ring_clk`` is 100 MHz
and asynchronous to it. Both run at 100 MHz in scan shift. Port budgets are
measured from the mean clock arrival at the block's registers: query and
result ports have 365 ps outside the block, fill ports 455 ps and ring ports
4 ns. Every input is timed with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and must be held
low for at least 40 ns. ``rst_n`` is the ARESETn of the query, fill and result
streams, so their partners must be reset with it. ``ring_rst_n`` must also
reset the ring's master and the receiver of ``ring_out``.

Power
-----

The block's top straps are on M6 and M7. The parent feeds them where its M8
straps cross the block's M7 straps, every 20 um in both directions. The
block's static drop budget is 3% per rail in all: 1% inside the front end and
each slice, and 2% in the top. Each SRAM macro is taken as 2.5 mW, which is
an estimate because the macro model is typical only.

Configuration sequence
----------------------

After power-up the host loads the feature window over the fill stream,
writes ``GEOMETRY[0..3]`` of the front end (node 1) over the ring, writes
``CONTROL.SYNC`` and waits until ``STATE.BUSY`` reads 0. Queries can then be
sent. To move the window later the host repeats the ring sequence between
queries; a query whose beat 0 follows the BUSY = 0 read uses the new values.

Scan
----

Six chains: chain 0 runs through the top's ``clk`` registers and the front
end, chains 1 to 4 through slices 0 to 3, and chain 5 through every
``ring_clk`` register. Chains do not mix the two clocks, so no lockup latches
are needed. The reset synchronizers keep their asynchronous flops and are not
on a chain. Every scan flop has only an inverted output, so a chain of n flops
returns its input inverted when n is odd. The order of the flops in each chain is in
``scan_chains.txt`` beside each level's database (the top's own flops first, then each
partition's in the order of the table in the specification). In shift mode ``scan_en``
is 1, both clocks run at 100 MHz, and ``rst_n`` and ``ring_rst_n`` are held at 1.
