Sign-off of the frozen RTL
==========================

``make signoff`` rebuilt the frozen RTL from synthesis to the merged layout (``route_4``, on the frozen outline of
163.296 by 164.160 um) and ran the whole sign-off command in 69 minutes on 8 threads, beside other work. Every check
passed::

   PASS  slack        45 of 45 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 4130 s
   PASS  routing      6 of 6 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 3109 s
   PASS  lvs          7 of 7 items passed, 984 s
   PASS  power        4 of 4 items passed, 2359 s
   PASS  ir           2 of 2 items passed, 2714 s
   PASS  gatesim      22 of 22 items passed, 3181 s
   SIGNOFF PASS pbu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ============  ============  ============
Figure                     SS            TT            FF
=========================  ============  ============  ============
Setup slack, func          52.6 ps       153.5 ps      207.8 ps
Hold slack, func           23.0 ps       16.1 ps       9.7 ps
Setup slack, shift         733.8 ps      801.5 ps      838.8 ps
Hold slack, shift          23.0 ps       16.1 ps       9.7 ps
Clock arrival, clk mean    233.7 ps      171.3 ps      136.8 ps
Port registers off mean    22.7 ps       16.1 ps       13.1 ps
=========================  ============  ============  ============

The port registers' limit is 47 ps on ``clk`` (5% of the period). Clock slew at the register pins is at most 30.8
ps at TT, against 60 ps. The static drop is 2.05% on VDD and 2.11% on VSS (14.8 mV), at a memory of the east
cluster, with 66.9 mW of workload power, 49.9 mW of it in the memories. The router and the flow's DRC deck found no
marker beside the 55,963 of the kinds that stock blocks show. Wire length is 598 mm, the standard cells take 11,835
um2, and the core is 61.2% full.

The worst setup path at SS runs from the ingress header port ``req_in_hdr[122]`` to the egress insertion's select,
and the worst hold at FF is a scan shift path inside a tracker bank's write buffer. The figures are written to
``runs/signoff.csv`` for the record check of later runs.

The flow's own reports on the same layout agree within a few ps: setup 51.6 ps at SS and hold 9.9 ps at FF on its
extraction, the memories 56 to 66 ps ahead of the flops, and the global route 19 gcell edges over its 25% margin
with none over the raw capacity. The project's own checks ran after the command and are listed in the run table.
