ECO trial on release 1.2
========================

The trial change ``tests/eco/drain_timeout_count`` adds a four-bit count of drain time-outs to the rebind sequencer
and reads it in ``STATUS[15:12]``. It is not released. It ran three times, each as ``make eco
ECO=tests/eco/drain_timeout_count`` and then ``make eco-signoff`` with the same folder (sign-off output in
``build/signoff/pbu_eco_drain_timeout_count``):

* run ``eco_dtc`` on the build of run ``release_1_2`` (commit 950fb7e), whose sign-off failed ``equiv`` and
  ``rtl`` because the stage's mending step took a wrong term on random patterns alone (below, *First run*);
* run ``eco_dtc_2`` with the stage of commit 9fc8e98, which proves every patched endpoint with an SMT solver, on
  the build of run ``release_1_2b`` (the same layout, rebuilt on commit c568774);
* run ``eco_dtc_3`` with the same stage on the build of the release run ``release_1_2c`` (commit 48c4e8c), whose
  layout has the downsizing pass. This is the trial of release 1.2.

Both proved runs built the same patch, and every check that the ECO configuration runs passed in both.

Proved patch, run ``eco_dtc_3``
-------------------------------

The patch step now proves what it builds before it maps it. It writes the cones of both netlists into one SMT
problem, with every register, port, clock gate and memory pin as a shared variable, and asks the solver (z3) for
each claim. A claim stands only where the solver answers unsat; a refuted or undecided claim is never used.

* A new net is taken as an existing base net only after the solver proves the two equal. On this change it tried
  38 base nets of equal signature and refuted 36 of them.
* A changed endpoint is mended on its base net only where the change only adds cases (or only takes them away).
  The step proves that one-sidedness, takes literals of the new cone that hold on every added case (found from
  eight solver models and then proved one by one), proves that their product stays within the new function, drops
  the dearest literals while that stays proved, and proves the mended endpoint equal to the new one. The four
  read-data bits were each mended with a product of three literals (the read decode, the read enable and the new
  count bit) and one new function each, against 11 or 12 for the whole cone.
* Every other endpoint's whole cone and each new register's input are proved at the end, and the gates that come
  back from mapping are proved equal to the patch logic at every output.

From the step's log and ``build/eco/drain_timeout_count/patch/report.txt``::

   eco patch: mended u_regs.bus_rdata\[12\]$_SDFFE_PP0P_/D on its base net with a product of 3 literals, 1 new
              functions against 12 for its whole cone
   eco patch: patch logic: 22 new functions for 8 endpoints, 2 inputs taken from base nets equal on all patterns
   eco patch: every claim proved (round 1, see proof_1.txt)
   eco patch: mapped patch proved equal to the patch logic at 8 outputs
   eco patch: 35 gates and 4 flops on spares, 4 endpoints moved

The 22 functions mapped onto 35 gates in clusters ``spare_17`` (18 gates and two flops), ``spare_22`` (14 gates and
two flops), ``spare_26`` (2) and ``spare_16`` (1), at 6.3 to 19.7 um from their places in the cone. Twelve gates
took a wider kind than they need (four XNOR2 or XOR2 and one NOR2 as inverters, OAI22 and AOI22 as two-input and
three-input gates). The count registers took ``spare_22_flop_3``, ``spare_17_flop_2``, ``spare_17_flop_0`` and
``spare_22_flop_1``. 60 nets changed pins, 25 of which had wires. The router rerouted them incrementally, left 4 and
then no violation (5, 1 and 0 in ``eco_dtc_2``), and found no antenna fault, and the stage found all instances
unmoved, none added, removed or resized (158,324 with the fill of the release layout). ``make eco`` took 170 s.

Slack before and after, by the flow's report and by the sign-off command (extracted wires, both modes), on the
release layout:

==========  ===========  ===========  ==============  ==============
Corner      flow, base   flow, ECO    sign-off, base  sign-off, ECO
==========  ===========  ===========  ==============  ==============
SS setup    +58.7 ps     +35.5 ps     +58.6 ps        +54.6 ps
SS hold     +25.5 ps     +25.5 ps     +25.9 ps        +25.9 ps
TT setup    --           --           +161.3 ps       +161.4 ps
TT hold     --           --           +16.9 ps        +16.9 ps
FF setup    +213.4 ps    +213.4 ps    +212.2 ps       +212.3 ps
FF hold     +10.3 ps     +10.3 ps     +10.4 ps        +10.4 ps
==========  ===========  ===========  ==============  ==============

On the layout of ``release_1_2b`` (run ``eco_dtc_2``) the same patch gave +39.0 ps by the flow and +54.5 ps by the
sign-off command at SS, from +58.8 and +59.4 ps. The flow's worst path after the change runs from
``u_rebind_seq.seq_port[2]`` through the time-out detection to the count flop on ``spare_17_flop_2``, a wire of
about 13 um from the cone to the cluster. The sign-off command's extraction puts that path 19 ps higher; the two
were not compared path by path.

``make eco-signoff`` ran 23 checks on 6 threads in 24 minutes, every one of which passed::

   PASS  frozen       6 of 6 items passed, 255 s
   PASS  lvs          7 of 7 items passed, 444 s
   PASS  slack        45 of 45 items passed, 555 s
   PASS  routing      6 of 6 items passed, 880 s
   PASS  power        4 of 4 items passed, 938 s
   PASS  equiv        6 of 6 items passed, 996 s
   PASS  ir           2 of 2 items passed, 1037 s
   PASS  rtl          6 of 6 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1176 s
   PASS  clocks       16 of 16 items passed, 1439 s
   SIGNOFF PARTIAL pbu_eco (not signed off): 23 passed; not applicable: antenna; not run: design, bench, coverage,
   mutants, gatesim, rebuilt, levels, goals, faults, record

The verdict is PARTIAL because the configuration runs only the checks that judge the layout, as the stage intends:
the testbench, coverage and mutants judge the released function and were not run on the trial. The changed layout's
figures: 0 cells added, removed, resized or moved, workload power 67.33 mW, static drop 2.12%, no router or DRC
marker in the default draw of windows.

Stage timing against sign-off, run ``eco_timing_1``
---------------------------------------------------

The stage's slack on the changed path was 19 ps short of sign-off's (+35.5 against +54.6 ps at SS in ``eco_dtc_3``),
while both read the base alike. Run ``eco_timing_1`` compared the worst changed path point by point, on the layouts
of ``eco_dtc_3``, from each tool's SPEF and path report (``u_rebind_seq.seq_port[2]`` to ``spare_17_flop_2/D``):

===============================  =============  =============  ================  ==================
Stage output                     C, stage / so  R, stage / so  delay, ps         arrival difference
===============================  =============  =============  ================  ==================
launch clock tree (6 buffers)    about equal    about equal    sum -0.3 ps       +0.3 ps
``seq_port[2]/QN``               5.77 / 5.39    862 / 874      103.0 / 101.6     +1.8 ps
``_074467_/Y`` (INVx1)           3.18 / 2.81    725 / 733      38.2 / 36.1       +4.4 ps
``remap6671/Y`` (OR3x2)          7.78 / 7.00    1746 / 1779    62.6 / 60.0       +7.0 ps
six more base cells              +11 to +29%    -1 to -2%      +0.3 to +1.1      +14.1 ps
four rerouted spare nets         +1 to +2%      -1%            +0.4 to +1.0      +18.4 ps
===============================  =============  =============  ================  ==================

Capacitance is in fF and resistance in ohms. 14.1 of the 18.4 ps build up on unchanged base nets. The stage read
the router's own extraction, which put 10.4% more wire capacitance on the block's nets than sign-off's extraction
(+18% on the median net), while the derates, corners, clocks and SPEF reads matched. With sign-off's SPEF, both
timers gave +54.62 ps on this path. Over all changed endpoints the router's timer still differed by up to 16 ps on
some complex cells, and its port budgets took another reference register, so moving only the extraction was not
enough. The old method's agreement on the base was a coincidence of one port path; over sign-off's 200 worst base
endpoints it was 10.7 ps pessimistic on average.

The stage now extracts both layouts with the open extractor that sign-off runs (``flow/eco_extract.tcl``, from the
DEF, with the platform's via resistances) and times each at SS and FF in a session of its own, as sign-off does
(``flow/eco_timing.tcl``). Its SPEF is byte for byte sign-off's apart from the date line.

==========================  =========  =========  ========
Figure                      old stage  new stage  sign-off
==========================  =========  =========  ========
SS setup, worst changed     +35.5 ps   +54.62 ps  +54.62 ps
SS setup, worst overall     +35.5 ps   +54.6 ps   +54.6 ps
SS hold, worst changed      --         +52.1 ps   +52.1 ps
FF hold, worst changed      --         +21.4 ps   +21.4 ps
FF hold, worst overall      +10.3 ps   +10.4 ps   +10.4 ps
==========================  =========  =========  ========

Endpoint by endpoint, the new stage equals sign-off's ``sta.tsv`` at SS and FF, setup and hold, on all 402 changed
endpoints and every other one. It was seen to fail on a clock of 880 ps (SS setup -6.4 ps, exit 2), on the two
layouts given the wrong way round, and on a platform file without via resistances. The four timing sessions take
about three minutes on four threads. The stage times the functional mode at SS and FF only; the shift mode and TT
are left to sign-off.

First run, ``eco_dtc``
----------------------

The stage, first run
~~~~~~~~~~~~~~~~~~~~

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

Sign-off of the first run
~~~~~~~~~~~~~~~~~~~~~~~~~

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
placed. The four count registers and their logic were not among the failing registers. The sign-off command's own
equivalence check caught the fault. The stage now proves every mended endpoint before it maps it (run
``eco_dtc_2`` above). A version of the stage that kept the old search and proved its first 40 one- and two-term
choices for each bit found none that stood (160 refuted), since the added cases need three literals. That is why the
stage now builds the term as a proved product of literals.

A patch the spares can't take
-----------------------------

``make eco-patch ECO=tests/eco/async_register`` stopped as intended, on the build of ``release_1_2`` (run
``eco_async``) and again with the proving stage on the build of ``release_1_2b``. The second time its patch of 27
gates and one register was proved first, and then::

   eco patch: no spare serves u_rebind_seq.seq_wait_link_down$_DFFE_PP0P_ (DFFASRHQN, asynchronous set or reset)
   within 40 um of (115.1, 83.9); free kinds within reach: AOI21 15, AOI22 4, BUF 18, INV 34, NAND2 17, NOR2 21,
   OAI21 12, SDFH 32, XNOR2 3, XOR2 4

It also named three OAI22 gates of the same cone with no OAI22 left within 40 um, because each cluster holds one.
The stage does not map again without OAI22 when a register has no spare, so those three were reported as they stood.

The smaller trial ``tests/eco/timeout_flag`` (one flag register read in ``STATUS[6]``) went through the patch step
alone on the same build: one endpoint mended with a product of three literals, 7 functions on 9 gates and one flop,
every claim proved. It was not routed or signed off.

Weaknesses found
----------------

* The step left about 11,000 endpoints as they were because they were equal to the base on all 4,096 random
  patterns while their structure differed, and only sign-off's equivalence check proved them. From release 1.3 the
  step proves each with the solver, and a case that the solver finds becomes a pattern (run record *Release 1.3*).
* A patch that no product of cone literals mends takes its whole cone, which for a read-data bit is 11 or 12
  functions a bit and can exhaust the clusters near it.
* The mapper may take a wider kind for a function (twelve times in ``eco_dtc_2`` and ``eco_dtc_3``), which uses
  up the scarce kinds.
* One OAI22 and one AOI22 a cluster run out first on and-or cones.
* The flow's timing and the sign-off command's disagreed on the count path by 19 ps (+35.5 against +54.6 ps at SS).
  Run ``eco_timing_1`` traced it to the router's extraction, and the stage now equals sign-off.
