ECO trial on release 1.2
========================

The trial change ``tests/eco/drain_timeout_count`` adds a four-bit count of drain time-outs to the rebind sequencer
and reads it in ``STATUS[15:12]``. It is not released. It ran on the build of run ``release_1_2`` (commit
950fb7e), first ``make eco ECO=tests/eco/drain_timeout_count`` and then ``make eco-signoff`` with the same folder
(run ``eco_dtc``, sign-off output in ``build/signoff/pbu_eco_drain_timeout_count``).

The stage
---------

The stage took 130 s: synthesis of the patched RTL 11 s, the patch about 90 s, rerouting 5 s, and the final
report, GDS and timing the rest. From its report (``build/eco/drain_timeout_count/patch/report.txt``):

* changed endpoints: the D inputs of ``u_regs.bus_rdata[15:12]``, each mended on its base net with one more term;
* new registers: ``u_rebind_seq.seq_timeout_count[3:0]`` on ``spare_22_flop_1``, ``spare_17_flop_2``,
  ``spare_22_flop_3`` and ``spare_22_flop_0``, at 12.9 to 16.2 um from their places in the cone;
* 18 new functions, mapped onto 24 gates in clusters ``spare_17`` (16 gates), ``spare_22`` (7) and ``spare_53``
  (1), at 3.5 to 17.1 um. Seven gates took a kind of wider function than they need (an OAI22, two AOI22, an AOI21
  and an OAI21 as NOR2, a NAND2 as inverter, an OAI22 as AOI21);
* 44 nets changed pins, 20 of which had wires; the router rerouted them incrementally with no violation and no
  antenna fault, and the stage found all 157,483 instances unmoved, none added, removed or resized.

Slack before and after, by the flow's report on extracted wires (the sign-off command's slack check of the changed
layout passed all 45 items; its figures were not compared here):

==========  =================  =================
Corner      base               changed
==========  =================  =================
SS setup    +58.8 ps           +58.8 ps
SS hold     +28.8 ps           +28.8 ps
FF setup    +210.5 ps          +210.5 ps
FF hold     +10.4 ps           +10.4 ps
==========  =================  =================

Sign-off of the change
----------------------

``signoff run signoff/pbu_eco.toml`` with the layout's checks took 21 minutes on 5 threads and gave SIGNOFF FAIL::

   PASS  frozen       6 of 6 items passed, 172 s
   PASS  lvs          7 of 7 items passed, 253 s
   PASS  slack        45 of 45 items passed, 434 s
   PASS  routing      6 of 6 items passed, 756 s
   FAIL  equiv        5 of 6 items passed, 804 s
   PASS  drc          3 of 3 items passed, 1084 s
   FAIL  rtl          5 of 6 items passed, 1147 s
   PASS  clocks       16 of 16 items passed, 1231 s
   SIGNOFF FAIL pbu_eco (not signed off): 19 passed; failed: equiv, rtl, power, ir

``frozen`` passed: the base layers, pins, pin order, outline, ports and clock tree are those of the base layout.
Placement, structure, crossings, macros, grid, LVS, parasitics, electrical, slack, corners, routing, DRC (default
draw), clocks, exceptions, constrained and the SDC checks passed too.

``equiv`` and ``rtl`` failed: the next states of ``u_regs.bus_rdata[12]`` to ``[15]`` differ from the changed
RTL's netlist and from the changed RTL. ``power`` and ``ir`` failed because the workload run on the changed
netlist read ``STATUS`` as 0xF000 where 0 was due. The cause is in the stage's mending step: it took the same
existing base net as the added term of all four read-data bits, accepted because the term covered every case that
the change adds on the 4,096 random patterns of the extractor, and nothing proved the mended function before it was
placed. The four count registers and their logic were not among the failing registers. The stage must prove a mended
endpoint (or fall back to its whole cone) before it maps it; that fix is open. The sign-off command's own
equivalence check caught the fault, which is what the stage's record says its safety rests on.

A patch the spares can't take
-----------------------------

``make eco-patch ECO=tests/eco/async_register`` on the same build stopped as intended::

   eco patch: no spare serves u_rebind_seq.seq_wait_link_down$_DFFE_PP0P_ (DFFASRHQN, asynchronous set or reset)
   within 40 um of (105.3, 87.5); free kinds within reach: AOI21 8, AOI22 4, BUF 10, INV 20, NAND2 11, NOR2 12,
   OAI21 8, SDFH 19, XNOR2 3, XOR2 4

It also named three OAI22 gates of the same cone with no OAI22 left within 40 um, because each cluster holds one.
The stage does not map again without OAI22 when a register has no spare, so those three were reported as they stood.

Weaknesses found
----------------

* The extractor matches about 11,000 endpoints on random patterns alone, because the router restructured their
  cones. Those stay as they are; only sign-off's equivalence proves them.
* A mended endpoint is not proved (above), and this trial shows it wrong.
* The mapper may take a wider kind for a function (seven times above), which uses up the scarce kinds.
* One OAI22 and one AOI22 a cluster run out first on and-or cones.
