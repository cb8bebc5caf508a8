Release 1.1
===========

Release 1.1 takes most of the hold buffers off the scan paths of release 1.0 (``scan_order``). The RTL, the
constraints, the outline and the macro placement are those of release 1.0. The clock stage threads each core chain
again by leaf net of the built tree, hold repair takes the kit's LVT delay cells for its hold pass alone, and the hold
margin is 11.5 ps in place of 12, from the measured gap between the global route's estimate and sign-off's
extraction.

Run ``release_1_1`` is ``make signoff`` from an empty build folder on commit 0c6952b, followed by ``make views``.
Synthesis and the flow rebuilt the layout in 9 minutes, and its final DEF is byte for byte that of run
``scan_order_3``. The sign-off command took 55 minutes on 8 threads::

   PASS  slack        45 of 45 items passed, 754 s
   PASS  drc          3 of 3 items passed, 2452 s
   PASS  clocks       16 of 16 items passed, 3283 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures that the new layout moved (cell area, wire length, power and the slacks) were recorded beforehand in run
``so_order_3`` on the same layout, so ``record`` compared them and passed.

Release 1.0 against 1.1
-----------------------

Both columns are the sign-off command's figures from a release run, except the hold buffers (``make
hold-buffer-report`` on the final database) and the global route's edges (the router's log).

======================================  =========================  =========================
Figure                                  ``release_1_0``            ``release_1_1``
======================================  =========================  =========================
hold buffers                            7,646, 611.4 um2           1,735, 105.5 um2
  driving a scan input                  5,501                      495
  driving another hold buffer           1,282                      342
  driving a data input                  308                        459
  driving a memory pin                  8                          286
  driving a buffer or delay cell        537                        137
  driving another cell                  10                         16
hold buffer cells                       BUFx2 5,793, BUFx4 1,853   HB1xp67 1,528, HB2xp67 60,
                                                                   HB3xp67 77, HB4xp67 4, BUFx2
                                                                   65, BUFx4 1
placed cells, with taps                 79,842                     73,996
standard-cell area                      11,835.4 um2               11,324.8 um2
utilization after routing               61.2%                      59.2%
power at TT with the workload           67.12 mW                   66.95 mW
  leakage, switching, standard cells    1.41, 4.66 mW              1.40, 4.62 mW
routed wire, vias                       598.4 mm, 921,643          602.2 mm, 895,203
global route edges over the margin      19                         9
setup in ``func``, SS, TT, FF           +52.6, +153.5, +207.8 ps   +63.7, +165.1, +214.3 ps
hold in ``func``, SS, TT, FF            +23.0, +16.1, +9.7 ps      +29.0, +17.9, +9.5 ps
setup in ``shift``, SS                  +733.8 ps                  +733.6 ps
``clk`` insertion at SS (mean)          233.7 ps                   233.5 ps
``clk`` spread at SS, sign-off          42.8 ps                    44.2 ps
port registers off the mean at SS       27.1 ps                    28.7 ps
clock slew, worst                       30.8 ps                    34.3 ps
static drop, worst rail                 2.11%                      2.11%
router and DRC markers                  0, 0 (58 windows)          0, 0 (58 windows)
======================================  =========================  =========================

The hold buffers on scan paths fell from 6,783 to 837, by 88%, and all hold buffers by 77%. The buffers that remain
on scan inputs stand at the steps where a chain has to pass from an early leaf group to a later one. Hold cells
that drive a memory pin rose from 8 to 286 while those that drive a buffer or delay cell fell from 537 to 137, so
the memories' 50 ps of input hold is now padded mostly at the pins. Power fell by 0.17 mW only. The macros take 49.9
mW of it, and the scan input nets, now on longer wires, still toggle with the data in ``func``. Hold at FF stays at
+9.5 ps, inside the +8 ps that the margin keeps.

The project's own steps all passed, nine of nine: the scan shift flush of all 16 chains in their new order and its
failure on a chain cut in two, the four-state reset check and its failure on a stand-in with unreset readies, the
SLVT share (0.8%), the floorplan and scan targets, the clock report and the search for withdrawn shapes.

Hand-off views
--------------

``make views`` then wrote the hand-off views in 13 minutes and their check passed. The hand-off constraints count
``clk``'s budgets from ``u_req_lane.u_route_lookup.table_entry[3].stored[115]$_DFFE_PP_/CLK``, within 0.1 ps of the
mean arrival at SS, TT and FF (232.9, 170.5 and 135.9 ps), and ``pclk``'s from ``u_apb_slave.apb_addr[7]$_DFFE_PP_/CLK``
(80.5, 59.7 and 48.3 ps). The plain OpenSTA session read both modes at every corner from ``build/views`` with the
flow's parasitics:

==========  ============  ============  =============  =============
Corner      ``func``      ``func``      ``shift``      ``shift``
            setup         hold          setup          hold
==========  ============  ============  =============  =============
SS          +60.3 ps      +29.1 ps      +727.5 ps      +29.1 ps
TT          +165.6 ps     +18.4 ps      +796.8 ps      +18.4 ps
FF          +214.9 ps     +9.8 ps       +835.7 ps      +9.8 ps
==========  ============  ============  =============  =============

These lie within 7 ps of the sign-off command's figures. The same session on the sign-off command's own SS and FF
parasitics, run by hand as for release 1.0 (``scan_enable``), gave the sign-off command's worst setup and hold in
``shift`` (+733.6 ps at SS, +9.5 ps at FF), and for ``scan_en`` +5,374.3 ps of setup at SS (into chain 15 on
``pclk``) and +93.6 ps of hold at FF. The abstract is 163.296 by 164.16 um with all 767 ports, and the largest
clock-to-output delay in the timing models falls from 674.9 ps at SS to 469.9 ps at TT and 357.8 ps at FF.

CI
--

A CI trial, ``.ci/run`` on a clean clone of 0c6952b with an empty home folder, passed all 15 steps in 14 minutes.
Its bench step now runs after placement and judged the goals on the placed layout::

   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PARTIAL pbu (not signed off): 6 passed; not run: mutants, gatesim, ...

The same layout then passed the release bars as well: run ``release_bars_1_1``, ``signoff run --release`` on the
build of ``release_1_1``, gave SIGNOFF PASS with 29 checks passed in 42 minutes. A CI trial on commit 2b8b882, which
adds only this record and the documents, also passed all 15 steps. Not run on release 1.1: the other draws of DRC
windows that cleared release 1.0.
