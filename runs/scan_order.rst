Scan chains ordered along the clock tree
========================================

Release 1.0 carried 7,646 hold buffers, 611 um2 or 5.2% of the standard-cell area, and 6,783 of them stood on scan
paths, driving a scan input or another hold buffer. ``make hold-buffer-report`` counts them on the final database
(``scripts/hold_buffer_report.tcl``), 5,793 BUFx2 and 1,853 BUFx4. The earlier record's query (``hold_buffers``)
counted 6,787 on the same layout, with the loads taken in another order. This record
follows the trials that took them out for release 1.1 without a change to the RTL, the outline or the macros.

Where the skew comes from
-------------------------

The measurement used the clock tree stage of release 1.0 (``4_cts.odb``), with its 6,210 hold buffers removed and
``scan_en`` free, as the flow times it, on placement parasitics at FF. Every one of the 13,526 hops from one scan
flop's QN to the next flop's SI was timed for hold, and its two flops' clock nets were read from the tree:

==================================  =======  ===============================
Hops                                Count    Below the 12 ps repair margin
==================================  =======  ===============================
both flops on one leaf net          5,694    6
flops on different leaf nets        7,832    4,711
==================================  =======  ===============================

A hop's hold slack follows ``K + early(launch) - late(capture) + credit``, where the credit is the late less early
arrival at the deepest tree net that both clock paths share (common-path pessimism) and ``K`` is the launch flop's
clock-to-output and wire less the scan input's hold and the 8 ps uncertainty. Fitted over all hops, ``K`` was 16.6
ps at the tenth percentile and 19.9 ps at the median. Two flops on one leaf net see almost no skew and keep about
20 ps. Two flops whose paths part near the root lose the 5% derate on about 130 ps of tree on each side, some 13
ps, before any difference in mean arrival, and a step into a clock gate's branch adds the gate's delay. The chains
were stitched by location after global placement, before the tree existed, so 58% of all hops crossed between leaf
nets.

A global sort of each chain by arrival would have crossed its strip about seven times. Ordering by leaf group needs
far less. An offline model of each chain, with its own members kept, walked the leaf groups from the scan input,
each time to the cheapest next group, where a step costs its wire and each ps of hold that it lacks beyond 5 ps is
priced at 1.5 um of wire. It predicted 7,081 buffers falling to 668, for 6 mm more scan wire (27.1 to 33.1 mm).

The flow's clock stage now does this (``flow/scan_order.tcl``). After the tree is built and the memories are hung
on it, it groups each core chain's flops by leaf net, orders the groups by the cheapest step, moves single groups to
cheaper places until no move gains, walks each group from the flop nearest the last, and threads the chain again.
Chain membership, lengths, ends and pins stay as the placement stage stitched them, and both orders are recorded
(``scan_chains_place.txt`` and ``scan_chains.txt``). Chain 15 on ``pclk`` keeps its order.

Trials
------

``scan_order_1`` added the ordering alone. ``hold_cells_1``, in a folder of its own from the release's placement,
let hold repair take the kit's LVT delay cells (HB1xp67 to HB4xp67), which the platform's bar on every ``xp`` cell
keeps out. The platform gives its bar as an aid to congestion and pin access. The delay cells' A and Y pins have
the shapes and M2 access of BUFx2's, and at a scan input's load they give twice BUFx2's hold delay per area at a
third of its leakage (HB1xp67 14.6 ps at FF for 0.058 um2, BUFx2 12.4 ps for 0.073 um2). They are too weak for
setup, so ``flow/hold_repair.tcl`` frees them for the hold pass alone, at the clock stage and after global route.
Their trial routed with no violation and no pin without access. ``scan_order_2`` joined both and lowered the hold
margin from 12 to 11 ps, and ``scan_order_3`` took 11.5 ps instead (see the margin below). Figures are from the
flow's final reports and a query of each final database, with sign-off's where marked:

================================  ============  ==============  ==============  ==============  ==============
Figure                            release 1.0   scan_order_1    hold_cells_1    scan_order_2    scan_order_3
================================  ============  ==============  ==============  ==============  ==============
ordering, delay cells, margin     no, no, 12    yes, no, 12     no, yes, 12     yes, yes, 11    yes, yes, 11.5
hold buffers at the clock stage   6,210         1,164           5,720           not counted     970
hold buffers, final               7,646         1,716           7,745           1,702           1,735
  on a scan input                 5,501         512             5,527           492             495
  on another hold buffer          1,282         383             1,311           328             342
hold buffer area                  611.4 um2     140.5 um2       472.0 um2       103.1 um2       105.5 um2
cell area                         11,835.0 um2  11,373.8 um2    11,695.6 um2    11,357.4 um2    11,324.4 um2
edges over the 25% margin         19            14              6               15              9
setup at SS, flow / sign-off      +51.6 / +52.6 +52.2 / +52.3   +59.7 / +59.6   +66.4 / +64.9   +62.2 / +63.7
hold at FF, flow / sign-off       +9.9 / +9.7   +11.5 / +11.2   +9.6 / +9.5     +9.9 / +9.2     +9.9 / +9.5
================================  ============  ==============  ==============  ==============  ==============

The ordering took out most of the buffers, and the delay cells shrank those that were left. The delay cells alone
saved 139 um2 but added buffers after global route. The scan wire grew from 27.3 to 32.5 mm in the flow's own
estimate, and the global route's total from 764.5 to 768.0 mm in ``scan_order_2``. ``scan_order_2`` also passed the
sign-off command's electrical, DRC, power and drop checks: 66.98 mW on the workload at TT against 67.12 mW, and the
DRC deck found no marker in its 58 windows. ``scan_order_3`` passed placement, routing, timing, electrical, power
and the drop (run ``so_order_3``): 66.95 mW, 2.11% of drop, 602.2 mm of routed wire against 598.4 mm, and 73,996
placed cells against 79,842. It became the layout of release 1.1. The saving in power is small. The macros take
49.9 mW of the total, and the scan input nets, now on longer wires, still toggle with the data in ``func``.

The hold margin
---------------

The flow repairs hold to ``HOLD_SLACK_MARGIN`` at the clock stage and on the global route's estimate, and sign-off
must then read at least +8 ps at FF, the figure that release 1.0 met. Each end's hold at FF on the global route's
estimate was compared with the same end on the sign-off command's FF extraction, in the flow's libraries:

=============================================  ================  ================
Ends within 3 ps of the margin                 ``scan_order_1``  ``scan_order_2``
=============================================  ================  ================
ends                                           592               164
most that sign-off read below the estimate     2.2 ps            3.1 ps
median                                         0.0 ps            -0.1 ps
=============================================  ================  ================

The margin is therefore 8 ps plus 3.1 ps, taken up to 11.5 ps. On ``scan_order_2`` two route-table scan inputs
lost 3.1 and 5.0 ps, and its worst end read +9.2 ps at sign-off. On ``scan_order_1`` the flow's own extraction read
at most 1.4 ps above sign-off's on the ends within 16 ps. The half ps between 11 and 11.5 moved the result less than
the repairs' own scatter from one trial to the next, as the table shows.

Not tried
---------

A lockup latch at each hop that still passes from an early leaf to a later one was not tried. About 500 such hops
remain with about 840 delay cells on them (``scan_order_3``), and a DLLx1 latch takes 0.219 um2 against 0.058 um2
for an HB1xp67, besides a clock pin on the tree, so latches would cost more area than the cells that they replace.
Chains that trade members between strips, so that a leaf group is never split, were not tried either.
