Partitions on the RTL of commit 55559ea
=======================================

The fill-fence, configuration-order and ring-reset mends of commit 55559ea change the
slice (fence compare, ring registers, skid port), the front end (three new query
ports, the transfer hold, ring registers) and the top, so every level is laid out
again from synthesis with the committed flow (``make abstract-dru_slice`` at eight
threads and ``make abstract-dru_frontend`` at four, side by side).

Flow figures
------------

::

   level         global route (SS)      detailed route              finish
   dru_slice     setup -1.55 ps,        0 markers after 20 passes   see the ECO below
                 hold +11.0 ps          (49 min)
   dru_frontend  setup -0.82 ps,        0 markers                   setup -1.27 ps at SS
                 hold +11.0 ps                                      (signoff, one endpoint)

Front end
---------

The first whole ``signoff run`` of the front end failed one check, slack:
``setup/func/SS: -0.001265 ns, query_data[89] to skid_data[89]$_DFF_P_/D; 1 of 16302
endpoints``. The front end had no sign-off ECO (it was outside ``FLOW_ECO_LEVELS``), so
it now gets the flavour swaps of ``flow/eco_vt.tcl`` as the slice and the top do. On
its own extraction they read setup +5.13 ps at SS and hold +7.82 ps at FF, with no
transition or capacitance violation.

Slice
-----

The first whole ``signoff run`` of the slice failed two checks. The design check
counted 14 bench runs against the command's bound of 12, which the bench then met by
running the fence and configuration-order cases as one run (``ordering``) and the
ring-reset case after ``reset_ring``. Electrical read two pins over 160 ps at SS:
``place8630/A`` at 166.8 ps and ``_36101_/B`` at 166.2 ps, both loads of ``net8629``,
which a ``BUFx5_ASAP7_75t_SL`` at x = 25.9 um drives to loads at x = 108 to 111 um
(85 um). The swaps had found 26 pins over the limit on their own extraction and left
these two, since the driver is already of the fastest flavour. In a scratch session on
the final database a larger driver alone gave 161.1 ps (``BUFx6f``), 155.5 ps
(``BUFx8``) and 151.7 ps (``BUFx10``).

The slice's sign-off ECO therefore starts with a transition repair of its own
(``flow/eco.tcl`` with ``repair_design`` alone, 4% under the limit), which put 4
buffers on 2 nets. Attempts of its route:

::

   reroute                       result
   changed nets and neighbours   98 nets; 484 markers after 20 passes, spread along
   within 0.3 um                 the net's path (241 shorts, 132 end-of-line keep-outs);
                                 a marker round raised them to 2,758; stopped
   whole level                   routed clean; setup -2.42 ps at SS, hold +6.43 ps at
                                 FF on its own extraction; 31 pins over the limit, and
                                 after the swaps (30 cells) 19, up to 186.6 ps
                                 (_58082_/B2, place9404/A) and 176.5 ps at the SRAM
                                 clock buffers' inputs; not kept

None of the three reached the limit, so the slice keeps the swaps alone (the first
attempt, 12 cells swapped, 2 pins over by 6.8 ps and 6.2 ps) as its layout of record, and
``dru_slice:electrical`` stands in ``signoff/pending`` with that figure. The transition
step stays in ``flow/eco.tcl`` and ``flow/flow.mk`` (``FLOW_ECO_SLEW_MARGIN_LEVEL``,
``ECO_REPAIRS``), set for no level. The two routes that it gave are what a larger driver
or buffers on that 85 um net cost here: the net crosses the fill engine's dense region
between x = 8 and 50 um, where its new wires met 241 shorts against held wires.

Sign-off
--------

Whole ``signoff run`` of each partition (``make signoff-LEVEL``, layouts that ``make``
builds at commit 97f9fa8)::

   SIGNOFF PASS dru_frontend: 27 passed
   SIGNOFF OPEN dru_slice (not signed off): 27 passed; open: electrical

::

   figure                        front end     slice
   setup at SS                   +5.5 ps       +5.9 ps
   hold at FF                    +7.8 ps       +3.4 ps
   port skew, clock-pin slew     19.3, 30.9 ps 11.4, 30.7 ps
   IR drop                       0.24%         0.51%
   cells after synthesis         31,105        34,557
   SLVT share                    9.7%          5.7%
   utilization at placement      59.3%         55.7%
   scan shift, chains            PASS          PASS
   SRAM clock lead at FF, SS                   59.3 ps, 133.1 ps

The slice's first whole run, before the bench met the bound on its runs, also failed the
design check (14 runs against 12); the run above is the one after that change.
