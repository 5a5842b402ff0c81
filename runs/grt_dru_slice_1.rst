Slice global routing, run 1
===========================

The second flow run of the slice (commit ad2476a, placement density 0.66) came through the
tree and the pre-route repair at -9.4 ps of setup and -3.0 ps of hold, with the SRAM
branch built as planned::

   [INFO FLW-0732] SRAM branch: 8 buffers for 16 macros.
       final |  15 |  213 |  18 | 0 | 2 | +0.0% |   -9.379 | -3178.6 | -14.8 | 4 | scan_out[0]
       final |   0 |    2 |   0 | +0.8% |  -3.012 |  -5.883 | u_fill.g_entry[0].data[234]$_DFF_P_/D

Global routing then ran 30 rounds of overflow removal, disabled the tree's non-default
rules and started another 30. We stopped it after 25 minutes and routed the tree database
in a session of our own with one round, to read the congestion::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              334107        218406           65.37%             8 /  1 / 12206
   M3              437640        270773           61.87%             1 /  8 / 6905
   M4              345313        216624           62.73%             8 /  1 / 9376
   M5              314672        104953           33.35%             1 /  5 / 2805
   Total          1431732        810756           56.63%            18 / 15 / 31292
   [INFO GRT-0018] Total wirelength: 557158 um

Summed over 16 x 10 um bins of the congestion report, the overflow is nearly all in the
south-east corner (x from 144 to 192 um, y below 30 um), with up to 4,306 in one bin, and
the nets there are the accumulators' data and gated clocks, the result data and the
scaling logic. The placement picture shows cells at the same density everywhere in the
logic band, so the corner holds the most wire-heavy logic rather than the most cells.
About 4,500 further entries are in gcells that a macro blocks on M2 to M4, on SRAM data and
address nets at the macro edges.

The front end from the same commit routed globally without overflow (M2 40%, M3 49%).

Fixes, in commit 23e870e: the slice's placement density goes from 0.66 to 0.56, so the
placer spreads the corner over the band, and its result pins span 100 to 190 um instead
of 125 to 190 um. Global routing gets ten rounds and goes on with what overflow is left,
so that the detailed router's count decides. A first run of the B0 measurement on the
earlier placement also found ``scan_en`` unbuffered, one net of about 7,000 SE pins with
54 ns of transition at FF, because the SDC holds it constant and the placement repair
skips constant nets. The repair now runs with its case analysis lifted.

Not checked: whether the macro-edge entries are real congestion or only the way global
routing counts pin access.
