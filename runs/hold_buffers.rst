Hold buffers on the scan paths
==============================

The routed layout of the frozen RTL carries 7,646 hold buffers, about a tenth of its 79,842 placed cells, with 611
um2 or 5.2% of the standard-cell area. A query of the final database (``route_4`` as rebuilt for
``signoff_rebuild``) shows where they go:

==========================================  =======
Load of a hold buffer                       Count
==========================================  =======
a scan flop's scan input ``SI``             5,503
another hold buffer                         1,284
a scan flop's data input ``D``              306
a buffer or inverter                        537
==========================================  =======

The scan inputs need them in the mode ``shift`` at FF. Two sampled hops without a buffer have 14.0 and 15.5 ps of
hold slack, because the flop's clock-to-output (30 to 42 ps at FF) covers the scan input's hold time (6 to 7 ps) and
the 8 ps of uncertainty. Eight hops sampled among the buffered ones capture 19 to 31 ps after they launch, on
branches of the tree that part early, so that only 4 to 13 ps of that skew comes back as common-path pessimism. The
first of them launches from a request-lane flop and captures behind a route entry's clock gate, and takes three
buffers::

   119.4 ^ u_req_lane.s3_byte_count[6]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   149.5 v u_req_lane.s3_byte_count[6]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   184.2 v hold8261/Y (BUFx4_ASAP7_75t_L), after hold8259 and hold8260
   149.9 ^ u_req_lane.u_route_lookup.table_entry[8].stored[16]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    23.9   slack (MET)

Trial ``hold_margin_6``
-----------------------

The flow repairs hold to a margin of 12 ps above the 8 ps uncertainty. The trial repaired to 6 ps instead, from the
same placement, in a build folder of its own:

==============================  ==============  ==============
Figure, flow's own extraction   12 ps margin    6 ps margin
==============================  ==============  ==============
Hold buffers                    7,646           5,336
Cells                           79,833          77,538
Standard cell area              11,835.0 um2    11,645.6 um2
Setup at SS                     +51.6 ps        +55.2 ps
Hold at FF                      +9.9 ps         +5.2 ps
Global route edges over margin  19              12
Router DRC markers              0               0
==============================  ==============  ==============

It saved 1.6% of the cell area and left hold at FF with 5 ps where the sign-off run of the 12 ps margin read 0.2 ps
less than the flow. It was not adopted, since the buffers cost no target and the margin protects hold at FF.

The cause is the chains' order. Chains are stitched by location after global placement, before the tree exists,
so neighbours on a chain can sit on branches of different delay. Ordering each chain by clock arrival after the tree
would remove most of these buffers, but a chain sorted by arrival crosses its strip of the core once for each step
of arrival. At steps of 15 ps that is about seven passes, which would add roughly 100 mm to the 760 mm of signal wire
at the global route, on a layout whose global route already takes 19 gcell edges one track into the 25% margin. It
was not tried.

Release 1.1 took the ordering up after all, per leaf group of the built tree rather than by a global sort, and it
needed 5 mm of extra scan wire rather than the 100 mm estimated above. The run record *Scan chains ordered along the
clock tree* follows it.
