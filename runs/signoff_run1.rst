First whole sign-off run
========================

The first routed layout (``route_1``) went through the whole sign-off command, both modes at SS, TT and FF, in 56
minutes on 8 threads while other work shared the machine. Every check of the layout passed but the static drop,
which could not run. The bench, coverage, mutants and gate simulation failed on the RTL and testbench of that day,
which were being changed at the time::

   PASS  slack        45 of 45 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 3351 s
   PASS  electrical   13 of 13 items passed, 621 s
   PASS  routing      6 of 6 items passed, 1775 s
   PASS  drc          3 of 3 items passed, 2392 s
   PASS  lvs          7 of 7 items passed, 486 s
   PASS  equiv        6 of 6 items passed, 476 s
   PASS  power        4 of 4 items passed, 1597 s
   ERROR ir           0 of 2 items passed, 1599 s
           error drop/VDD: power.sources: ['M9', 7.36, 165.42] lies on no wire of VDD
   SIGNOFF FAIL pbu (not signed off): 23 passed; failed: bench, coverage, mutants, gatesim, ir, record

=====================  ============  ============  ============
Figure                 SS            TT            FF
=====================  ============  ============  ============
Setup slack, func      65.7 ps       159.0 ps      205.2 ps
Hold slack, func       22.9 ps       16.6 ps       8.7 ps
Setup slack, shift     683.3 ps      767.0 ps      812.3 ps
Hold slack, shift      22.9 ps       16.6 ps       8.7 ps
Clock arrival, clk     242.6 ps      179.2 ps      144.6 ps
=====================  ============  ============  ============

The worst setup path runs from the completion lane's carried byte count to a port's outstanding count. The worst
hold at FF is 8.7 ps, after the flow's hold margin of 12 ps on estimated wires. Power at TT with the bench's
workload was 66.9 mW, of which 49.9 mW is the ten memories (their Liberty's clock energy and the specification's
2.0 mW budget each). The router and the flow's DRC deck found nothing, with 58,304 markers of the kinds that stock
blocks also show.

Cause and fix
-------------

The drop check failed because the feed points in the sign-off configuration were written from an earlier
floorplan, whose die was 2.16 um taller. The flow writes the feed points of every floorplan it builds
(``feed_points.toml`` among the results), and the sign-off configuration must take them from there whenever the
outline moves. With the current points the drop could be measured, as the run record on the static drop shows.

The record check needs ``runs/signoff.csv``, which a run with ``--record`` writes.
