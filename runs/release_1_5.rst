Release 1.5
===========

Release 1.5 adds a third product, the 1.25 GHz speed grade of the 12-entry block, and lays out every product anew
with the mends of seven faults found at the ports of revision 2 (the run record *Seven faults at the ports of
revision 2*). The grade is revision 2's function at ``WINDOW_ENTRIES`` = 12, closed at 800 ps in the released
block's outline and with every pin of its abstract where it was. ``derivatives/pbu_f1250`` holds its layout
settings, and its constraints of both modes are ``constraints/pbu_f1250_func.sdc`` and
``constraints/pbu_f1250_shift.sdc``.

The first release commit, 08e6b3b, still built the base and revision 2 as released and failed two steps of its
release run ``release_1_5`` (section "First release run"). The second, de7f309, failed the derivative's record check in run
``release_1_5b``. The release commit is 2d5de63, and its release run is ``release_1_5c`` (section "Mends and the new
layouts").

Periods that each step read
---------------------------

Make passes each product's constraints and period to every step (R11-01, R11-02). On the grade:

* the derivative rule: ``derivative: pbu_f1250 clock period 0.800 ns, constraints constraints/pbu_f1250_func.sdc and
  constraints/pbu_f1250_shift.sdc``;
* synthesis: ``the clock of 800 ps is met with 6 ps to spare, by an estimate of the layout``;
* the design description: ``clk`` at ``period_ns`` 0.8, and sign-off's bench runs print ``clock period 0.800 ns``
  (CI step ``bench_f1250``);
* the flow's stages read ``constraints/pbu_f1250_func.sdc`` as ``SDC_FILE`` and ``CONSTRAINTS_SDC``, and the
  import wrote ``create_clock -name clk -period 800.0000`` into ``1_synth.sdc`` in run ``release_1_5``;
* the views: ``make views-f1250`` on that run's build wrote ``create_clock -name clk -period 800`` into the hand-off
  ``pbu_func.sdc`` (next section).

Trial at 800 ps with the base's settings
----------------------------------------

``f1250_try1`` placed the grade's netlist in the 12-entry outline with the base's settings, scan flops, clock gates,
OCV and uncertainty in, at 4 threads. Synthesis at 800 ps counted 67,175 cells (454 more than at 941 ps) and
11,365 µm² after placement. ``make f1250-slack-profile`` read the slow corner on the placed layout with ideal
clocks, by unit (worst slack, then endpoints in the bins below -100, -50, -20, 0, 20, 50, 100, 200 ps and above)::

   (ports)                      358     49.0  0 0 0 0 0 0 1 5 172 180
   u_cpl_lane                  2274     56.4  0 0 0 0 0 0 0 16 262 1996
   u_egress_insert             2386      6.5  0 0 0 0 0 7 8 19 646 1706
   u_rebind_seq                1498     68.6  0 0 0 0 0 0 0 2 80 1416
   u_regs                      1842     28.5  0 0 0 0 0 0 15 7 360 1460
   u_req_lane                  6929     40.9  0 0 0 0 0 0 1 18 1542 5368
   u_tracker                  12672      4.8  0 0 0 0 0 4 81 1033 4192 7362

and by group, with the worst path of each::

   port to register:       409 ends, worst   6.5 ps  req_in_hdr[121] -> u_egress_insert.select[3]
   register to port:       358 ends, worst  49.0 ps  u_rebind_seq.port_quiesce[1] -> port_quiesce[1]
   register to register: 27831 ends, worst   4.8 ps  u_tracker.stage2_index[1] -> u_tracker.stage3_entry[32]
   memory read:           2112 ends, worst 131.3 ps  shadow bank 1 rd_out[41] -> a route entry's stored word

No endpoint was negative and no unit held a tail of failing paths: the tracker's select into its stage-3 entry and
the egress insert's slot select from the ingress header were the tightest, and the macros' read data had over
130 ps. At global route the worst was +18.2 ps (tracker scan row into a valid-bit group's clock gate), with 5
endpoints under 20 ps. So none of the levers (units moved along the data flow, SLVT by hand, the tree's skew, an RTL
change) had a path that asked for it. The trial went on to GDS and to a full sign-off in a folder of its own:

=====================================  ==================================================================
Check                                  ``f1250_try1``
=====================================  ==================================================================
setup at SS, TT, FF (``func``)         +31.0, +120.1, +165.0 ps
hold at SS, TT, FF (``func``)          +27.4, +15.4, +10.5 ps
static drop                            2.36% on the worst rail at 2.4 mW a macro
electrical                             FAIL: ``req_in_hdr[77]`` meets logic with no buffer between
exceptions                             FAIL: three hold exceptions read without their comments
record                                 ERROR: no rows for ``pbu_f1250`` yet
=====================================  ==================================================================

Causes and fixes:

* ``req_in_hdr[77]``: repair at 800 ps removed the port's input buffer and rebuffered the port net itself, whose
  loads then included two AO22 gates. The grade's settings set ``SKIP_BUFFER_REMOVAL``, so that repair keeps every
  buffer, the ports' among them.
* The exceptions failure came from the run, not the constraints: the grade's functional SDC was edited while the
  trial ran (the port reference branch below, seven lines), so the check matched the old line numbers of three
  ``set_false_path -hold`` lines to the new file. Runs on the unchanged file passed the check.
* The project's floorplan check failed the final layout twice where the scan flush of all 16 chains passed. Repair
  had put ``CKINVDCx11`` into one chain's path, which the check did not count as an inverter, and an inverter pair
  into the ``scan_en`` tree, which it did not follow. The check now counts ``CKINV`` cells as inverters and follows
  inverter pairs in the enable tree, where an enable pin behind an odd count stays a fault.
* The flow read the worst input port hold path 5.9 ps below a reading of the fast corner alone (next section).

Port hold, the flow against sign-off (R10-02)
---------------------------------------------

``r1002_trace`` rebuilt the derivative's first layout ``w16_try1`` in a scratch clone, with the derivative's outline
and none of its later settings, at 8 threads. It reproduced that layout's figures exactly: the flow's +50.9 ps of
setup and +10.9 ps of hold, and sign-off's +66.4 ps and +4.7 ps (``--only slack``). ``make w16-port-hold-report``
then read hold at FF on the input port paths on sign-off's own extraction, once with both corners loaded and the
stage's constraints, as the flow reads it, and once with the fast corner alone and the constraints read afresh:

======================================  ============  ===========  ============
``req_in_hdr[20]`` into the ingress     flow          fast alone   sign-off
======================================  ============  ===========  ============
hold at FF                              +13.37 ps     +6.86 ps     +4.7 ps
reference register's arrival at FF      6.5 ps late   (the base)   2.2 ps early
======================================  ============  ===========  ============

The capture clock was the same in every reading and the data path within 0.1 ps. What differed was the register
from whose clock arrival the port budgets count (the reference columns are against the fast session's register). The budget helper takes the register nearest the mean clock arrival at every
corner loaded. The flow loads both corners, and takes that register once, at the clock stage. There it took a
register behind a route entry's clock gate (``table_entry[10].stored[35]``), which on the final layout arrived 6.5 ps
after the fast corner's own register. Sign-off
times the fast corner alone and takes the register nearest its mean. Driver cells, loads, input transitions and
extraction did not make the gap: the flow's two-corner session finds the ports' ``BUFx4_ASAP7_75t_L`` in the SS
library first, and its input delay at the port reads 4.0 ps where sign-off's reads 6.5 ps, but the rest of the data
path makes that up to within 0.1 ps. The 2.2 ps between the fast session and sign-off is the two
helpers' own measure of the mean, since sign-off's helper and the flow's fall-back version take slightly different
registers (``u_cpl_lane.u_skid.spare_data[44]`` against ``u_tracker.u_bank_1.u_buffer.gen_slot[5].data_value[44]``).

On the grade's trial the same cause had the other sign: the flow read ``req_in_sb[9]`` at +10.75 ps and the fast
corner alone +16.69 ps. The grade's settings now set ``PORT_REFERENCE_CORNER = fast``: the clock stage sources
``flow/port_reference.tcl``, and the grade's own constraints then count every port budget from the register nearest
the fast corner's mean, as sign-off does at FF. The hook runs only where that setting is given, so the base,
revision 2 and the derivative keep their settings and layouts, which their fingerprints check. On ``record_f1250``
the readings of the grade's worst input port paths at FF are:

==================================================  ==========  ===========  ==========
Path                                                flow        fast alone   sign-off
==================================================  ==========  ===========  ==========
``scan_in[15]`` into ``u_apb_slave.apb_addr[0]``    +13.52 ps   +13.20 ps    +13.41 ps
(the worst input port path)
``req_in_hdr[125]`` into the ingress skid           +17.73 ps   +15.84 ps    +18.94 ps
(the worst on ``clk``)
``req_in_hdr[92]`` into the ingress skid            +13.77 ps   +11.88 ps    +23.73 ps
==================================================  ==========  ===========  ==========

The first two agree to 0.1 and 1.2 ps. The third shows a second difference, found by reading that path in both tools
and not traced further: behind the delay cell that buffers the port, with a 66 ps input transition, the flow's
delay calculation gives the AO32 arc 12.9 ps where sign-off gives 21.6 ps. The flow is the pessimistic side there,
so it adds hold cells that sign-off does not need, and never the other way on the paths read.

Record run
----------

``record_f1250`` rebuilt the grade from an empty folder of its own (``make f1250-signoff-build``, 8 threads, on
commit d25ea78, whose layout files equal the release commit's) and ran the sign-off command with ``--record``:
SIGNOFF PASS with 28 checks, the rows committed as 6578341 before the release run. Its figures against the 941 ps
block are in the specification's section "The 1.25 GHz speed grade". Its flow read +23.9 ps of setup at SS and
+10.4 ps of hold at FF after extraction, and sign-off +34.6 ps and +10.1 ps. Global routing left 21 gcell edges one
track into the 25% margin (4 on the base), and detailed routing was clean.

One sign-off of the grade peaked at 30.3 GB of the machine's 48 GB (``f1250_try1``), so two sign-offs side by side
would not fit, and ``make signoff`` keeps running them one at a time.

Spares of the grade
-------------------

The grade carries the 16-entry derivative's spare plan on the released block's grid: 54 clusters and 1,371 cells,
187.4 µm² and 1.805 µW of leakage at TT, as much area as the released block's even spread, with the farthest
standard-cell site 17.4 µm from a cluster against the limit of 20 µm. The four clusters nearest the most registers of
the register block and the sequencer (386, 326, 245 and 165 of them) hold the larger mix. ``doc/spare_cells_f1250.rst``
is the generated record of run ``record_f1250``.

DRC draws on the grade
----------------------

Besides the default draw, eight draws (``signoff run signoff/pbu_f1250.toml --only drc --seed N -j 2``, seeds 2 to 9,
two side by side, 18 to 22 minutes each, about 80 minutes of machine time beside the release run) ran on the layout
of ``record_f1250``. None found a marker outside the 15 rules that stock blocks break too. With the default draw they
took 202 of the die's 289 windows (69.9%), and the last draw added one new window. By ``make drc-windows-classes``:

=============  =======  =======  =========
Class          Windows  Checked  Unchecked
=============  =======  =======  =========
macro          46       7        39
halo/channel   4        2        2
rows           239      193      46
total          289      202      87
=============  =======  =======  =========

First release run
-----------------

Run ``release_1_5`` was one ``make signoff`` from an empty build folder in a clean clone that stayed at 08e6b3b, with
8 threads for the flow and the sign-off command. It took 127 minutes and passed 42 of its 44 steps. The base gave
SIGNOFF PASS with 29 checks and passed release 1.2's fingerprint, revision 2 gave SIGNOFF PASS with 30 checks and
passed release 1.3's fingerprint with nets and wires, the rebuilt derivative passed release 1.4's new fingerprint with
nets and wires (R11-04), and every own step passed on all four layouts, the grade's pin check among them. Each
fingerprint's moved-cell or moved-wire copy failed as intended.

Two steps failed at once, ``signoff_w16`` and ``signoff_f1250``::

   signoff run signoff/pbu_w16.toml -j
   signoff run: error: argument -j: expected one argument

The product rules of ``mk/derivative.mk``, rewritten for two products in this release, are expanded where make reads
that file, before ``mk/signoff.mk`` sets ``SIGNOFF_THREADS``, so the products' sign-off targets ran with an empty
``-j``. CI does not run those targets, so its trial on 08e6b3b passed. Commit 4ca5297 makes those variables expand
when the rule runs. So release 1.5 has no ``make signoff`` that passed every step yet, and its release commit must be
made again, CI run on it and the release run repeated (R10-01).

The derivative's and the grade's sign-offs were then run by hand on the same build, one at a time (``signoff run
signoff/pbu_w16.toml -j 6`` beside the run's last steps, then ``signoff/pbu_f1250.toml -j 8``). The grade's final DEF
is byte for byte that of ``record_f1250``.

Views of the grade
------------------

``make views-f1250`` on the build of run ``release_1_5`` wrote the grade's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF and the two modes' SDC into ``build/views_f1250`` at 800 ps, and their check and the pin check
passed. The hand-off constraints, read with the views alone in plain OpenSTA::

   handoff check: pbu_func.sdc at ss, worst setup slack 25.6 ps, worst hold slack 28.9 ps
   handoff check: pbu_func.sdc at tt, worst setup slack 123.7 ps, worst hold slack 18.1 ps
   handoff check: pbu_func.sdc at ff, worst setup slack 169.3 ps, worst hold slack 10.4 ps
   handoff check: scan_en hold slack 213.9 ps at u_req_lane.s3_hdr[115]$_DFFE_PP_/SE
   views: abstract is 163.296 x 164.16 um, as the die
   views check: PASS
   lef pins: PASS, every pin at the same place, layer and size

The views' setup at SS reads 9 ps below sign-off's +34.6 ps and near the flow's own +23.9 ps, since they carry the
flow's extraction, not sign-off's. These views belong to the grade alone, with ``clk`` at 800 ps.

Sign-off of each product in the first release run (R10-03)
----------------------------------------------------------

The base and revision 2 are from the steps of run ``release_1_5``, and the derivative and the grade from their
sign-offs by hand on the same build. Each product's worst setup is in ``func`` at SS and its worst hold in ``func``
at FF, the mode and corner that close last; ``shift`` has the same worst hold path in every product.

==============  ===========================  ==========================================================================
Product         Verdict                      Worst setup at SS, worst hold at FF
==============  ===========================  ==========================================================================
base            SIGNOFF PASS, 29 checks      +58.6 ps, ``req_in_hdr[122]`` into ``u_egress_insert.select[7]``;
                                             +10.4 ps, a scan step from ``u_regs.prescale[5]`` into
                                             ``u_cpl_lane.stage1_sb[10]``
revision 2      SIGNOFF PASS, 30 checks      +56.2 ps, the same setup path; +9.4 ps, ``u_cpl_lane.stage3_sb[1]`` into
                                             the spare flop ``spare_26_flop_1``
derivative      SIGNOFF PASS, 29 checks      +54.8 ps, ``cpl_out_ready`` into ``u_cpl_lane.u_egress.head_data[41]``;
                                             +9.0 ps, a scan step from ``spare_24_flop_1`` into a valid-bit group
speed grade     SIGNOFF PASS, 29 checks      +34.6 ps, ``u_tracker.stage3_entry[33]`` into ``u_tracker.count[120]``;
                                             +10.1 ps, a scan step between route entries 3 and 0 of the route table
==============  ===========================  ==========================================================================

The derivative's and the grade's verdicts include the record check, which compared each with its committed rows
and passed. The grade's figures equal ``record_f1250``'s in every item, since its layout is the same. These two
verdicts come from sign-offs run by hand after ``make signoff`` had failed those steps, so they do not make
``release_1_5`` a passing release run.


Mends and the new layouts
-------------------------

The seven mends lie in RTL that every product shares, so the released block could no longer stay a metal-only
change on release 1.2's layers. Revision 2's patches were folded into ``rtl/`` and ``tb/``, the mends made there,
and the ECO stage and the layout fingerprints taken out of the build (``eco/README.rst``). With every layout new,
the fixes that only the derivative and the grade had carried went into the base's settings: the downsizing guards
(R6-03), the spares focused on the register block and the sequencer, every port buffer kept, and port budgets
counted at the fast corner's reference register in the flow (R10-02, with the branch in the block's constraints).

Trials at 8 threads, flow figures after extraction:

==================  ============================  ==========  ==========  =========  ============
Run                 Layout                        Setup, SS   Hold, FF    GRT edges  Cell area
==================  ============================  ==========  ==========  =========  ============
``fold_try``        revision 2 before the mends,  +48.9 ps    +9.8 ps     143        11,497.9 µm²
                    the old base settings, 4
                    threads
``base_mend_try``   mended block, new settings    +48.8 ps    +11.0 ps    111        11,552.9 µm²
``w16_mend_try``    mended derivative             +47.9 ps    +10.2 ps    46         12,151.3 µm²
``f1250_mend_try``  mended grade                  +26.5 ps    +10.8 ps    64         11,646.7 µm²
==================  ============================  ==========  ==========  =========  ============

GRT edges are the gcell edges that the global route's last pass leaves over its 25% margin, and detailed routing
was clean on every trial. The base's new layout differs from release 1.2's by 3.8% in wire length (628,647 against
605,670 µm), more than the record check's 2%, so ``record_base_15`` and ``record_f1250_15`` signed off the base and
grade trials with ``--record`` (SIGNOFF PASS, 28 checks each) and their rows were committed before the release run.
The derivative's were not recorded again: its wire length moved 0.1% and its synthesized cells 1.75%, inside the 2%.

Run ``release_1_5b`` was one ``make signoff`` from an empty build folder in a clean clone that stayed at de7f309,
with 8 threads for the flow and the sign-off command. It took 234 minutes and passed 31 of 32 steps; the derivative's sign-off failed its record check alone, on ``excepted_endpoints`` (29,205 against 29,193), because its rows had not been recorded again. Each final DEF equals its trial's byte for
byte. ``.ci/run`` on another clean clone of de7f309, with an empty ``HOME``, passed all 33 steps in 36 minutes beside
the release run's first steps.

==============  ===========================  ==========================================================================
Product         Verdict                      Worst setup at SS, worst hold at FF
==============  ===========================  ==========================================================================
base            SIGNOFF PASS, 29 checks      +59.4 ps, tracker bank 2's scan row into the enable of a valid-bit
                                             group's clock gate; +10.5 ps, a scan step from
                                             ``u_cpl_lane.stage3_carried[2]`` into the egress insert
derivative      SIGNOFF FAIL, record only    +46.3 ps; +9.5 ps
speed grade     SIGNOFF PASS, 29 checks      +34.2 ps, ``req_in_hdr[125]`` into ``u_egress_insert.select[8]``;
                                             +9.9 ps
==============  ===========================  ==========================================================================

Each sign-off now takes 39 to 55 minutes, most of it in one single-threaded exception audit of the ``shift`` mode
at SS (35 minutes on the grade's record run), so the release run took 234 minutes against 127 for run
``release_1_5``. The mutant check on the base caught 30 of 30 and 20 of 20. On the record runs, whose testbench
predates the hold-off check, it caught 29 of 30, the survivor being the hold-off decrement that phase
``apb_core_reset`` now checks.

Derivative's record and release run ``release_1_5c``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``record_w16_15`` ran ``signoff run signoff/pbu_w16.toml -j 8 --record`` on the build of ``release_1_5b``, in a
worktree at db0cd22 whose design and layout files equal de7f309's. It gave SIGNOFF PASS with 28 checks, the record
check writing the 17 figures rather than comparing them, in 58 minutes. Its figures equal ``release_1_5b``'s
derivative in every item that both report: setup at SS +46.3 ps (``req_in_hdr[76]`` into
``u_egress_insert.select[7]``), hold at FF +9.5 ps (a scan step inside tracker bank 7's write buffer, from slot 5's
data into slot 4's row) and +24.8 ps at SS, 29,205 excepted endpoints of 73,918 timed, 71,836 synthesized cells,
12,156.6 µm² of cells, 649,962 µm of wire, 67.56 mW, static drop 2.18% on VDD and 2.02% on VSS, 99.75% of lines and
99.61% of branches, and mutants 30 of 30 and 20 of 20. Its rows replace release 1.4's in ``runs/signoff.csv``
(2d5de63). Against those rows the derivative's cells moved by 1.7%, its setup by 8.5 ps and its hold by 0.4 ps.

Run ``release_1_5c`` is ``make signoff`` from an empty build folder in a clean clone of 2d5de63, with 8 threads for
the flow and the sign-off command. It took 239 minutes and passed all 32 steps: the block, the derivative and the
grade each gave SIGNOFF PASS with 29 checks, the derivative's record check comparing its 19 items with the new rows
and passing, and every own step and both pin checks passed. Each final DEF equals ``release_1_5b``'s byte for byte,
and every figure in the three sign-off reports equals that run's but the bench's simulation time (14.6, 17.6 and
14.9 s against 12.9, 17.7 and 13.8 s), so the verdict table above holds for
``release_1_5c`` with the derivative's verdict now SIGNOFF PASS, 29 checks. ``.ci/run`` on another clean clone of
2d5de63, with an empty ``HOME``, passed all 33 steps in 40 minutes beside the run's first steps.

The block's checks, as its sign-off report of ``release_1_5c`` lists them, and the three verdicts from the run's
log::

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        16 of 16 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  size         2 of 2 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  structure    6 of 6 items passed
   PASS  crossings    7 of 7 items passed
   N/A   frozen       not applicable
   PASS  placement    4 of 4 items passed
   PASS  macros       7 of 7 items passed
   PASS  grid         7 of 7 items passed
   PASS  routing      6 of 6 items passed
   N/A   antenna      not applicable
   PASS  power        4 of 4 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  sdc          21 of 21 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   N/A   rebuilt      not applicable
   N/A   levels       not applicable
   PASS  goals        5 of 5 items passed
   N/A   faults       not applicable
   PASS  record       19 of 19 items passed

   signoff| SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff_w16| SIGNOFF PASS pbu_w16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff_f1250| SIGNOFF PASS pbu_f1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   32 passed, 0 failed

Views and DRC draws
~~~~~~~~~~~~~~~~~~~

``make views``, ``make views-w16`` and ``make views-f1250`` ran on the trial builds, whose final DEFs equal the
release run's. The base's hand-off constraints, read with the views alone in plain OpenSTA::

   handoff check: pbu_func.sdc at ss, worst setup slack 49.2 ps, worst hold slack 22.7 ps
   handoff check: pbu_func.sdc at ff, worst setup slack 203.2 ps, worst hold slack 10.6 ps
   handoff check: scan_en setup slack 5382.2 ps at u_apb_slave.apb_addr[10]$_DFFE_PP_/SE
   handoff check: scan_en to clk hold slack 101.4 ps at u_tracker.u_valid.gen_group[9].group_valid[27]$_SDFF_PP0_/SE
   handoff check: scan_en to pclk hold slack 124.1 ps at u_apb_slave.prdata[0]$_DFFE_PP_/SE
   views check: PASS

The grade's views check and pin check passed. ``make views-w16`` wrote the derivative's views in a worktree of
de7f309 on the build of trial ``w16_mend_try``, whose final DEF equals ``release_1_5b``'s and ``release_1_5c``'s, and
their check passed. Its hand-off constraints, read with the views alone::

   handoff check: pbu_func.sdc at ss, worst setup slack 44.8 ps, worst hold slack 22.8 ps
   handoff check: pbu_func.sdc at ff, worst setup slack 216.9 ps, worst hold slack 9.3 ps
   handoff check: pbu_shift.sdc at ff, worst setup slack 803.7 ps, worst hold slack 9.3 ps
   handoff check: scan_en to clk hold slack 108.7 ps at u_req_lane.s3_sb[1]$_DFFE_PP_/SE
   handoff check: scan_en to pclk hold slack 149.9 ps at u_apb_slave.apb_req$_DFFE_PP_/SE
   views: abstract is 167.616 x 166.32 um, as the die
   views check: PASS

Each sign-off's default DRC draw took 58 of the die's 289 windows and found no marker outside the rules that stock
blocks break too. More draws ran with ``signoff run ... --only drc --seed N -j 2`` on the trial builds, whose final
DEFs equal the release runs', two side by side beside the release runs, about 40 minutes each. None found a marker.
By ``make drc-windows`` with each draw's folder:

==============  ==================  =========================
Product         Draws               Windows checked of 289
==============  ==================  =========================
block           default, seeds 2-8  200 (69.2%)
derivative      default, seeds 2-7  192 (66.4%)
speed grade     default, seeds 2-7  189 (65.4%)
==============  ==================  =========================

