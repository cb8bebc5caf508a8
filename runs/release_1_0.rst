Release run
===========

Run ``release_1_0`` is ``make signoff`` from an empty build folder on commit 17b54a8, followed by ``make views``.
That commit holds the frozen RTL and outline with everything that changed since run ``signoff_handoff``: the locked
limits of RTL freeze (the frozen die area as a goal, a ceiling of 100,000 synthesised cells), ``scan_en`` timed in
``shift`` (``scan_enable``), the run ``test=capture`` in the testbench, the hand-off constraints that stand alone,
and the CI step list. Synthesis and the flow rebuilt the layout in 5 minutes, and its final DEF is byte for byte
that of run ``signoff_handoff``. The sign-off command took 40 minutes on 8 threads::

   PASS  bench        16 of 16 items passed, 455 s
   PASS  gatesim      24 of 24 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1781 s
   PASS  constrained  19 of 19 items passed, 2377 s
   PASS  exceptions   3 of 3 items passed, 2377 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``goals`` now holds the die area (26,806.7 um2, at most 26,807) with the bench's four figures, and ``size`` the
ceiling of 100,000 cells (66,721). The figures that the timed shift enable moved (timed and excepted endpoints, the
longest delay bound) were recorded beforehand in run ``so_rec`` on the same layout, so ``record`` compared them and
passed.

======================================  =========================  =========================
Figure                                  ``signoff_handoff``        ``release_1_0``
======================================  =========================  =========================
setup in ``func``, SS, TT, FF           +52.6, +153.5, +207.8 ps   +52.6, +153.5, +207.8 ps
hold in ``func``, SS, TT, FF            +23.0, +16.1, +9.7 ps      +23.0, +16.1, +9.7 ps
setup in ``shift``, SS                  +733.8 ps                  +733.8 ps
``scan_en`` setup at SS, hold at FF     not timed                  +5,264.7 ps, +85.2 ps
timed endpoints                         56,563                     70,105
bench runs                              11                         12
gatesim items                           22                         24
mutants, default draw                   30 of 30, 20 of 20         30 of 30, 20 of 20
coverage, lines and branches            99.74%, 99.60%             99.74%, 99.60%
power at TT with the workload           67.12 mW                   67.12 mW
static drop, VDD and VSS                2.06%, 2.11%               2.06%, 2.11%
======================================  =========================  =========================

The project's own steps all passed, nine of nine: the scan shift flush of all 16 chains and its failure on a chain
cut in two, the four-state reset check and its failure on a stand-in with unreset readies, the SLVT share (0.7%),
the floorplan and scan targets, the clock report and the search for withdrawn shapes.

``make views`` then wrote the hand-off views in 10 minutes and their check passed. The hand-off constraints count
``clk``'s budgets from ``u_tracker.u_bank_5.u_buffer.gen_slot[3].data_value[60]$_DFF_P_/CLK``, within 0.1 ps of the
mean arrival at SS, TT and FF (233.9, 171.2 and 136.4 ps), and ``pclk``'s from
``u_apb_slave.apb_addr[11]$_DFFE_PP_/CLK`` (81.4, 60.3 and 48.7 ps). The plain OpenSTA session read both modes at
every corner from ``build/views`` with the flow's parasitics:

==========  ============  ============  =============  =============
Corner      ``func``      ``func``      ``shift``      ``shift``
            setup         hold          setup          hold
==========  ============  ============  =============  =============
SS          +50.7 ps      +23.0 ps      +728.5 ps      +23.0 ps
TT          +152.8 ps     +16.1 ps      +797.6 ps      +16.1 ps
FF          +207.9 ps     +9.9 ps       +836.1 ps      +9.9 ps
==========  ============  ============  =============  =============

These lie within 6 ps of the sign-off command's figures, which use its own extraction. The abstract is 163.296 by
164.16 um with all 767 ports, and the largest clock-to-output delay in the timing models falls from 684.0 ps at SS to
489.2 ps at TT and 387.4 ps at FF.

A CI trial, ``.ci/run`` on a clean clone of 17b54a8 with an empty home folder, passed all 15 steps in 11 minutes.
A trial on the commit before it had failed the bench step, whose goals check found no die area without a layout,
and that finding gave the CI step list its change.

The same layout then passed the release bars as well: run ``release_bars``, ``signoff run --release`` on the build
of ``release_1_0``, gave SIGNOFF PASS with 29 checks passed and the same figures. Not run again here: the other
draws of DRC windows (``drc_seed2`` to ``drc_seed5``), which found no marker on the same layout before.
