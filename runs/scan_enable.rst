Timing the shift enable
=======================

Until commit bbc4eed the mode ``shift`` held ``scan_en`` at 1 and ``func`` held it at 0, so the buffer tree from
``scan_en`` to the SE pin of every scan flop was timed in neither mode. The flow cuts the enable's paths too, since
it times the 941 ps clock only. ``shift`` now holds only ``scan_mode`` and gives ``scan_en`` the specification's
4 ns input budget of the shift clock.

With that change alone, ``signoff run --only slack`` on the signed-off layout (run ``so_shift``) failed in
``shift``::

   fail setup/shift/SS: -3.7946 ns (at least 0), scan_en to u_apb_slave.prdata[11]$_DFFE_PP_/SE; 83 of 41459 endpoints miss, by 314.5 ns in all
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

With that fix, every check of the sign-off command passed in the release run ``release_1_0`` (commit 17b54a8), whose
timing counts 70,105 timed endpoints against 56,563 before. The sign-off report gives each mode's worst paths, not
the enable's own, so the views check's plain OpenSTA session was run once more by hand on the release layout, with
the hand-off constraints of ``shift`` and the sign-off command's own SS and FF parasitics. It gave the same worst
setup and hold in ``shift`` as the sign-off command (+733.8 ps at SS, +9.7 ps at FF), and these for ``scan_en``:

==========  =================  ==================  ===============
Corner      Setup, to ``clk``  Setup, to ``pclk``  Hold, to ``clk``
==========  =================  ==================  ===============
SS          +5,305.0 ps        +5,264.7 ps         +153.2 ps
FF          +5,610.9 ps        +5,603.8 ps         +85.2 ps
==========  =================  ==================  ===============

The worst hold path at FF runs from the port through four buffers of the enable's tree to route entry 8::

   0.0  125.4 v input external delay
  14.3  140.5 v scan_enable_port_buffer/Y (BUFx3_ASAP7_75t_L)
  38.3  178.8 v scan_enable_buffer_2_0/Y (BUFx2_ASAP7_75t_L)
  26.7  205.5 v scan_enable_buffer_1_10/Y (BUFx6f_ASAP7_75t_L)
  42.3  247.8 v scan_enable_buffer_0_334/Y (BUFx4_ASAP7_75t_L)
   1.0  248.9 v u_req_lane.u_route_lookup.table_entry[8].stored[75]$_DFFE_PP_/SE (SDFHx1_ASAP7_75t_L)
       163.6   data required time
        85.2   slack (MET)

The worst setup paths end at SE pins of chain 15 (``u_apb_slave.prdata``) under the 10 ns bound. With the flow's
own parasitics, as ``make views`` reads them, the same session gives within 25 ps of these figures at every
corner. The worst setup in ``shift`` stays a capture path of the shift clock and is unchanged at +733.8 ps.

Nothing in the layout changed. The enable's tree was built by the chain stitching step with no timing target, and it
meets the shift cycle by more than 5 ns, so no repair was needed.
