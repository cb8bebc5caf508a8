Static drop
===========

The specification holds the static drop to 3% of each rail, measured from the block's boundary, where the parent
feeds the M9 straps at the north and south edges. The flow's own estimate after placement read 4.3% on VDD and 4.5%
on VSS, so the grid looked short of metal before any layout was routed.

The estimate and the workload
-----------------------------

The estimate times the placed netlist at the slow corner with the tool's default activity on every net. That gave
92 mW, about 62 mW of it in logic that the workload barely toggles. Sign-off takes the power of the bench's workload run on
the final netlist at the typical corner, and adds the specification's 2.0 mW budget to each memory::

   power_mw=66.876  macro_power_mw=49.865  sequential_power_mw=10.586  clock_power_mw=4.514
   combinational_power_mw=1.911  leakage_power_mw=1.41

The ten memories draw three quarters of that, and eight of them stand in the two tracker clusters along the south
edge. The estimate overstated the logic's share and understated the memories', so it pointed at the wrong part of
the grid. Its figure is kept as a trend between floorplans and is not compared with the limit.

Run ``ir_1``: the grid as placed
--------------------------------

With the feed points of the current floorplan (see the first sign-off run), the drop met the limit with little to
spare, and its worst point sat inside a memory 40 um from the south feeds::

   PASS  ir           2 of 2 items passed, 1142 s
   drop/VDD  2.7841 % (at most 3), 19.5 mV at u_tracker.u_bank_5.u_sram.u_macro (151.892, 38.88)
   drop/VSS  2.5559 % (at most 3), 17.9 mV at u_tracker.u_bank_5.u_sram.u_macro (151.892, 38.496)

A map of the worst cell drop over 20 um tiles rose evenly from 2 mV at the north edge to 12 mV across the middle,
which is the M9 straps carrying the die's current to the two edges. Over the tracker clusters it jumped to 15 to 19
mV, though the south feeds were close. Each memory draws about 7 mA through its M4 supply stripes, and the core grid
passed over it with three M5 straps, four M6 straps and a single 0.544 um M7 strap for each rail. The M6 straps
carried the current up to 8 um sideways to that one M7 strap, and its crossings with M6 were the narrowest part of
the path.

Fix and run ``ir_2``
--------------------

The memories' grid now has straps of its own over each memory and its halo, twice as dense as the core's: M5 and
M6 at a 2.7 um pitch and M7 at 5.4 um, joined down to the M4 supply stripes and up to the M8 mesh. The M8 and M9
mesh stays at 25% of each layer for each rail, and the feed points stay where the M9 straps meet the north and south
edges. Detailed routing stayed clean and the flow's DRC deck found nothing new::

   PASS  ir           2 of 2 items passed, 1466 s
   drop/VDD  2.0333 % (at most 3), 14.2 mV at u_tracker.u_bank_0.u_sram.u_macro (10.52, 38.88)
   drop/VSS  2.0711 % (at most 3), 14.5 mV at u_tracker.u_bank_5.u_sram.u_macro (151.892, 38.496)

======================  ==========  ==========
Figure                  ir_1        ir_2
======================  ==========  ==========
Power, TT workload      66.9 mW     66.9 mW
Worst drop, VDD         2.78%       2.03%
Worst drop, VSS         2.56%       2.07%
Mean cell drop, VDD     9.1 mV      8.6 mV
Worst over a cluster    19.5 mV     14.2 mV
Router violations       0           0
DRC (flow's deck)       0           0
======================  ==========  ==========

What is left
------------

The rest of the drop is the M9 straps' own resistance over half the die's height (0.4 ohm a square), which only
more metal on M9 or feeds on more edges would lower, and the plan fixes both. The memories' power rests on a typical
Liberty view and a budget, so the figure is an estimate.
