Release 1.2
===========

Release 1.2 adds 54 clusters of spare cells to the base layers and a metal-only ECO stage (the specification's
section *Spare cells*, the integration notes' *Metal-only changes*). The RTL, the outline and the macro placement are
those of release 1.1. The shift constraints now time the hold of ``scan_en`` into chain 15 against ``pclk``
(R5-02).

Run ``release_1_2`` is ``make signoff`` from an empty build folder on commit 950fb7e. It took 34 minutes in all, the
sign-off command 24 of them on 6 threads::

   PASS  slack        45 of 45 items passed, 535 s
   PASS  drc          3 of 3 items passed, 1266 s
   PASS  clocks       16 of 16 items passed, 1403 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All ten of the project's own steps passed: the scan shift flush of all 16 chains and its failure on a chain cut in
two, the four-state reset check and its failure on a bad stand-in, the SLVT share, the floorplan and scan targets,
the clock report, the spare record (farthest site 17.4 um from a cluster, limit 20 um) and the search for
withdrawn shapes. The flow's final figures equal those of the trial run ``spare_1`` on the same flow (74,943 cells,
setup +58.8 ps at SS, hold +10.4 ps at FF), and the figures that moved were recorded in ``signoff.csv`` beforehand
by run ``so_spare_record``. ``make views`` then wrote the hand-off views in 6 minutes and their check passed.

Release 1.1 against 1.2
-----------------------

Both columns are the sign-off command's figures from a release run, except the hold buffers (``make
hold-buffer-report``), the global route's edges (the router's log) and the cell count (the flow's final report).

======================================  =========================  =========================
Figure                                  ``release_1_1``            ``release_1_2``
======================================  =========================  =========================
spare cells                             none                       1,404 in 54 clusters: SDFHx1 216, INVx1
                                                                   216, NAND2x1 162, NOR2x1 162, BUFx2 108,
                                                                   AOI21x1 108, OAI21x1 108, AOI22x1 54,
                                                                   OAI22x1 54, XOR2x2 54, XNOR2x2 54, TIELOx1
                                                                   54, TIEHIx1 54
spare cells' area, leakage at TT        --                         187.4 um2, 1.79 uW
placed cells, with taps                 73,996                     74,943
standard-cell area                      11,324.8 um2               11,531.5 um2 (+206.7)
utilization after routing               59.2%                      59.6%
power at TT with the workload           66.95 mW                   67.37 mW (+0.42)
  leakage, switching, standard cells    1.40, 4.62 mW              1.40, 4.69 mW
routed wire                             602.2 mm                   605.1 mm
global route edges over the margin      9                          7
setup in ``func``, SS, TT, FF           +63.7, +165.1, +214.3 ps   +59.4, +159.4, +209.4 ps
hold in ``func``, SS, TT, FF            +29.0, +17.9, +9.5 ps      +29.4, +17.7, +10.5 ps
setup in ``shift``, SS                  +733.6 ps                  +733.3 ps
``scan_en`` hold into chain 15, FF      not timed                  +137.4 ps (views check)
``clk`` insertion at SS (mean)          233.5 ps                   232.4 ps
``clk`` spread at SS, sign-off          44.2 ps                    26.4 ps
port registers off the mean at SS       28.7 ps                    13.3 ps
clock slew, worst                       34.3 ps                    33.5 ps
hold buffers                            1,735, 105.5 um2           1,523, 91.8 um2 (493 on scan inputs)
static drop, worst rail                 2.11%                      2.12%
router and DRC markers                  0, 0 (58 windows)          0, 0 (170 of 289 windows, 5 draws)
======================================  =========================  =========================

Cost of the spares. The standard-cell area rose by 206.7 um2, against the spares' own 187.4 um2. Hold buffers
fell by 13.7 um2, so 33 um2 of other cells (clock tree, the ``scan_en`` tree to 216 more scan enables, and repair
buffers) came with them; that part was not broken down by cell, and the area exceeds the spares' own cost by 19.3
um2 (0.17%), which is listed as open. Leakage rose by less than the spares' 1.8 uW. Workload power rose by 0.42 mW,
against 1.8 uW of the spares' own leakage: the 216 spare flops are clocked every cycle, and their clock pins and the
leaves that drive them were not measured apart, so this rise is listed as open too. Setup at SS stays above the
release target of +45 ps and hold at SS and FF above +8 ps.

DRC draws (R5-01)
-----------------

Beside the default draw of the release run, four more draws ran on the same layout, each with its own folder
(``signoff run signoff/pbu.toml --only drc --seed N``, N = 2 to 5, 16 to 17 minutes each on 2 threads, four side by
side). Each passed with no marker. ``make drc-windows`` read the windows that each report names::

   drc windows: draw default, 58 windows, 58 not checked by an earlier draw
   drc windows: draw seed2, 58 windows, 43 not checked by an earlier draw
   drc windows: draw seed3, 58 windows, 31 not checked by an earlier draw
   drc windows: draw seed4, 58 windows, 23 not checked by an earlier draw
   drc windows: draw seed5, 58 windows, 15 not checked by an earlier draw
   drc windows: 170 of 289 windows checked by 5 draws, 58.8%

The other 119 windows were not checked. The draws took about an hour of machine time, not the three hours that
R5-01 allowed, because each draw ran three times faster than on release 1.1.

Scan enable into chain 15 (R5-02)
---------------------------------

The shift constraints give ``scan_en`` a minimum input delay of 0 against ``pclk`` as well, so its hold into the
83 flops of chain 15 is timed. The views check read it in plain OpenSTA from ``build/views`` on the flow's
parasitics: hold +225.8 ps at SS, +169.6 ps at TT and +137.4 ps at FF, and setup +5,387.2 ps at SS. The views check
fails where these paths are untimed.

ECO trial
---------

The trial change ``drain_timeout_count`` ran through the ECO stage on this build and its sign-off failed in two
checks; ``eco_trial`` has the record. The change with an asynchronously reset register (``async_register``) failed
in the stage with the message it is meant to give.
