Timing the shift enable
=======================

Until commit bbc4eed the mode ``shift`` held ``scan_en`` at 1 and ``func`` held it at 0, so the buffer tree from
``scan_en`` to the SE pin of every scan flop was timed in neither mode. The flow cuts the enable's paths too, since
it times the 941 ps clock only. ``shift`` now holds only ``scan_mode`` and gives ``scan_en`` the specification's
4 ns input budget of the shift clock.

With that change alone, ``signoff run --only slack`` on the signed-off layout (run ``so_shift``) failed in
``shift``::

   fail setup/shift/FF: -3.4557 ns (at least 0), scan_en to u_apb_slave.prdata[4]$_DFFE_PP_/SE; 83 of 41459 endpoints miss, by 286.3 ns in all
   figures: period_ns=0.941 setup_slack_ns=-3.7946 hold_slack_ns=0.009747

``scan_en`` is constrained on ``clk``, and it also reaches the 83 flops of chain 15 on ``pclk``. Those paths are
crossings, and they met the bound of one core period that the constraints put on every path from ``clk`` to
``pclk`` for the APB handshake, with the enable arriving 4 ns after the edge.

A first fix (run ``so_shift2``) gave ``scan_en`` an input delay on ``pclk`` too and cut its launch on each clock
toward the other clock's flops. Timing passed, but two other checks of the sign-off command failed::

   FAIL  constrained  18 of 19 items passed, 2254 s
           fail crossings/shift: clk to pclk: no bound on the paths to u_apb_slave.apb_addr[0]$_DFFE_PP_/SE, ...
   FAIL  exceptions   2 of 3 items passed, 2254 s
           fail paths: 2 of 21 exceptions match no path in any mode: set_false_path at constraints/pbu_shift.sdc:77, ...

A false path leaves a crossing unbounded, and the audit found no path through a false path's ``-through`` on the
port that starts it. The fix that stands keeps the enable's input delay on ``clk`` alone and bounds its paths into
``pclk``'s flops by one shift period (``set_max_delay 10000 -ignore_clock_latency``), because the enable is a level
that the tester sets within its budget after a core clock edge, and both clocks run in phase at 10 ns in this
mode. The crossings' hold stays unchecked, as for every path between the two clocks, so the 83 SE pins of chain 15
are held to setup only.

With that fix the views check read the hand-off constraints in plain OpenSTA with the flow's parasitics (before the
release run) and reported the enable's own worst paths:

==========  =================  ==================  ===============
Corner      Setup, to ``clk``  Setup, to ``pclk``  Hold, to ``clk``
==========  =================  ==================  ===============
SS          +5,280.2 ps        +5,251.1 ps         +157.9 ps
TT          +5,492.3 ps        +5,477.6 ps         +114.2 ps
FF          +5,600.4 ps        +5,598.9 ps         +87.6 ps
==========  =================  ==================  ===============

The worst setup path into ``clk``'s flops ends at an SE pin in bank 4's write buffer after six buffers, and the
worst hold path at an SE pin of route entry 8. Worst setup in ``shift`` overall moved from +733.8 ps to +728.5 ps at
SS, because the capture paths are now timed in that mode too. Hold in ``shift`` is +9.9 ps at FF, on the same paths
as in ``func``.

Nothing in the layout changed. The enable's tree was built by the chain stitching step with no timing target, and it
meets the shift cycle by more than 5 ns, so no repair was needed.
