Release 1.3
===========

Release 1.3 makes revision 2 of the block in the metal layers alone, on the base layers of release 1.2. The four
changes (``ID`` version 2, Slot Capabilities bit 18, MSI writes only for enabled events, and ``UNEXPECTED_SOURCE``)
are given in the *Port-binding unit interface*, section "Revisions". The RTL and testbench changes are
``eco/revision_2/rtl.patch`` and ``tb.patch``, and the ECO stage builds the layout from the routed base on spare
cells and new wiring.

Run ``release_1_3`` is ``make signoff`` from an empty build folder in a clean clone. The clone was at commit a2808ed
when the run started and was moved on to 88f9aee while the base sign-off ran, before the ECO step began. 88f9aee
changes only ``scripts/eco_patch.py``, which no base step reads, and the rebuilt base equals the release 1.2 layout by
its fingerprint. The run took 91 minutes: the base flow 7, the base sign-off 24 (6 threads), the project's own steps
on the base 8, the ECO stage 22.5 (18.5 of them proving and mapping the patch, under half a minute rerouting and
writing the GDS, and 3.5 extracting and timing both layouts), the revision's sign-off 24.5 and its own steps 4.

Base, revision 1
----------------

The base sign-off gave SIGNOFF PASS with 29 checks, and every figure equals release 1.2's (``release_1_2c``):
setup +58.6 ps at SS, hold +25.9 ps at SS and +10.4 ps at FF, 67.33 mW, IR drop 2.12%. The record check compared
them with ``runs/signoff.csv`` and passed. All ten own steps passed, and so did the fingerprint of the base layout
against release 1.2's final DEF (158,324 components, 769 pins, 1,136 rows) and its failure on a copy with
``_067322_`` moved by one site::

   fingerprint: PASS, .../base/6_final.def equals release 1.2 (commit 48c4e8c, run release_1_2c) in components,
   pins, rows and die area
   fingerprint: components differ in buckets [111] and cross buckets [28]
   fingerprint fails on a base with one cell moved, as it should

Revision 2
----------

The revision's sign-off inside ``make signoff`` passed 29 checks and failed one, the record check, because
``runs/signoff.csv`` had no rows yet for the new configuration::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pbu_revision_2: run once with --record, and commit it
   SIGNOFF FAIL pbu_revision_2 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt,
   levels, faults

Run ``record_1_3`` then ran the command on the same build and layout with ``--record`` (``signoff run
signoff/pbu_revision_2.toml -j 6 --record``, 24 minutes), which wrote the 17 figures of ``pbu_revision_2`` into
``runs/signoff.csv`` and gave SIGNOFF PASS with every check, its function included::

   PASS  frozen       6 of 6 items passed, 185 s
   PASS  slack        45 of 45 items passed, 237 s
   PASS  equiv        6 of 6 items passed, 751 s
   PASS  gatesim      24 of 24 items passed, 1374 s
   PASS  mutants      2 of 2 items passed, 1432 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS pbu_revision_2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Both runs measured the same figures. ``frozen`` found no change to the base layers, pins, pin order, outline, ports
or clock tree, and the goals held cells added, removed, resized and moved at 0 with 199 nets rerouted. The bench
ran the patched testbench (coverage 99.7% of lines and 99.6% of branches, mutants 30 of 30 and 20 of 20), and
``equiv`` and ``rtl`` proved the layout against the resynthesized patched RTL. All five own steps on the revision
passed: the scan flush of all 16 chains on the revision's netlist (911 or 912 flops on each ``clk`` chain and 83
on chain 15, so the new registers' spare flops kept their chain places), the four-state reset check of the patched
RTL, the floorplan and scan targets, the spare record (97 of 1,404 spares taken) and the withdrawn-shape search.
``make views-eco`` then wrote revision 2's hand-off views into ``build/views_revision_2`` in 6 minutes (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC), and their check passed::

   views: abstract is 163.296 x 164.16 um, as the die
   views: abstract has all 767 ports of the netlist
   views: build/views_revision_2/pbu_ss.lib largest clock-to-output in its tables 681.9 ps
   views check: PASS

The base's views were not written again in this run; ``make views`` builds them as in release 1.2.

The ECO stage
-------------

The patch step compared the resynthesized netlist with the routed base: 10,719 endpoints differed from the base in
structure. The solver proved all but 139 of them equal in the first pass, and found a case for each of those 139
where they differ, although no random pattern had shown it (the 136 flops of the route entry being written, whose
clear follows the exit from the event step, and ``bus_error`` and bits 24 and 25 of ``bus_rdata``, which differ only
on a read of ``ID``; the sequencer's step and state bits are among the endpoints that random patterns showed, as the
run record *Release 1.4* found on the same build). With
those cases as patterns the netlists were classed twice more, and 151 endpoints and 10 new registers were left to
patch. From the step's log::

   eco patch: patch point 1: 1 loads of net2457 mend 141 endpoints (required on 144 of 4147 patterns),
   new function _030058_ at cost 1, proved at every endpoint it reaches
   eco patch: mended u_regs.bus_rdata\[2\]$_SDFFE_PP0P_/D on its base net with a product of 3 literals,
   1 new functions against 26 for its whole cone
   eco patch: proving 154 claims: ... every claim proved (round 1, see proof_1.txt)
   eco patch: mapped: 87 gates, 10 flops
   eco patch: mapped patch proved equal to the patch logic at 17 outputs

One base pin, ``_088893_/A2``, takes the new exit condition of the event step, and the 141 endpoints behind it are
proved equal to the changed netlist. That is the review's R7-01: mended endpoint by endpoint, the same change would
have taken about 272 cells. The report groups the patch by change before mapping:

=======================================  =========  ============  =========  =====  =====
Change                                   Endpoints  Patch points  Functions  Gates  Flops
=======================================  =========  ============  =========  =====  =====
MSI rule (step exit, ``msi_valid``)      142        1             2          4      0
``UNEXPECTED_SOURCE`` held bit and port  5          0             9          25     5
``UNEXPECTED_SOURCE`` clear              1          0             5          5      1
``UNEXPECTED_SOURCE`` source port        4          0             0          0      4
``UNEXPECTED_SOURCE`` read, ``pslverr``  6          0             6          20     0
``ID`` version, bits 24 and 25           2          0             16         28     0
Slot Capabilities bit 18                 1          0             2          5      0
total                                    161        1             40         87     10
=======================================  =========  ============  =========  =====  =====

The stage reports 16 groups, since it joins endpoints only where they share a function or a patch point; the table
joins them by the change that they serve. The spares came from ten clusters: ``spare_22`` 22, ``spare_53`` 19,
``spare_16`` 19, ``spare_26`` 16, ``spare_17`` 10, ``spare_21`` 6, ``spare_31`` 2, and one each from ``spare_25``,
``spare_32`` and ``spare_36``. By kind: INV 18, NOR2 15, AOI21 11, OAI21 10, NAND2 10, SDFH 10, OAI22 7, XNOR2 6,
AOI22 6 and XOR2 4. The routing step changed 187 nets (11 endpoint pins moved), rerouted them with no router marker
and no antenna fault, and confirmed that no cell was added, removed, moved or resized.

Slack before and after, by the stage and by the sign-off command (extracted wires, functional mode, worst over all
endpoints):

==========  ===========  ===========  ==============  ==============
Corner      stage, base  stage, rev2  sign-off, base  sign-off, rev2
==========  ===========  ===========  ==============  ==============
SS setup    +58.6 ps     +56.2 ps     +58.6 ps        +56.2 ps
SS hold     +25.9 ps     +25.9 ps     +25.9 ps        +25.9 ps
TT setup    --           --           +161.3 ps       +160.5 ps
TT hold     --           --           +16.9 ps        +16.9 ps
FF setup    +212.2 ps    +212.2 ps    +212.2 ps       +212.2 ps
FF hold     +10.4 ps     +9.4 ps      +10.4 ps        +9.4 ps
==========  ===========  ===========  ==============  ==============

On the paths through the changed nets the stage read +75.9 ps of setup at SS (``u_apb_bridge.bus_addr[6]`` to
``u_regs.bus_rdata[1]``) and +9.4 ps of hold at FF (``u_cpl_lane.stage3_sb[1]`` into the spare flop that carries the
source port). The router's own timing, which the stage used before R6-01, read +52.0 ps at SS on the same layout
and the same worst path, 23.9 ps short (run ``eco_rev2_6``).

Attempts
--------

Five attempts before the release run fell short, each on the release 1.2 build, and the sixth is the release run's
patch:

* ``eco_rev2_1``: the stage as release 1.2 left it found only 12 changed endpoints by random patterns and would
  have left the 136 route-entry flops wrong. The solver's proof of the structure-only endpoints, with its cases fed
  back as patterns, found them, and the patch point then mended them with one function.
* ``eco_rev2_2``: 109 gates and 9 flops, routed, missed setup at SS by 487.6 ps. The clear of
  ``UNEXPECTED_SOURCE`` went through the decode of every mapped address (``write_access``) and nine levels of
  spare gates. The RTL then decoded the clear from the bus alone, since a write to this word is always mapped.
* ``eco_rev2_3``: 76 gates, still 51.4 ps short at SS on the same cone. The RTL then registered the clear, so that
  the decode and the capture each get a cycle; the clear acts one edge after the write is decoded, which no port
  shows because the write crosses from ``pclk``.
* ``eco_rev2_4``: 79 gates, +56.7 ps at SS, but sign-off's ``equiv`` and ``rtl`` failed on ``bus_rdata[0]`` and
  ``bus_rdata[1]``. The patch-point search had counted two endpoints as mended that lay outside the point's reach,
  because they matched on every pattern; the stage now takes only endpoints in reach and fails if one is missing.
* ``eco_rev2_5``: with the old cone's nets first as literals, the read-data bits were mended with products of 10 to
  20 address literals, which missed setup at SS by 277.7 ps. The new cone's decoded nets come first again.
* ``eco_rev2_6`` is the same patch as the release run's (the spares taken are identical, and the rerouted DEF equals
  the release's byte for byte); sign-off's ``equiv``, ``rtl`` and ``frozen`` passed on it.

R6-02, DRC windows
------------------

``make drc-windows-classes`` on release 1.2's nine draws placed its 89 undrawn windows: 38 over macros, 2 in halos
or channels (0,2 and 16,2, between the stacked tracker banks at the west and east edges) and 49 over standard-cell
rows, of which 26 lie on the die's edge, where 15 to 40% of each window is core margin, 9 beside a macro or halo, and
14 wholly over rows (3,868 cells). The sign-off command favours windows with more signal wire when it draws, which
is why macro windows are rarely taken.

On the revision 2 layout, the sign-off run's own draw and twelve further draws (``signoff run
signoff/pbu_revision_2.toml --only drc --seed N``, seeds 2 to 13 on 2 threads each, 16 minutes a draw, about 3.2
hours of draw time, two and then four side by side) found no marker. Seeds 2 to 9 took the same windows as on the
base, since a seed's draw depends on the layout's wire and the two layouts differ by 187 nets, so seeds 10 to 13
were run to reach new ones. ``make drc-windows-eco`` on the union::

   drc windows: 220 of 289 windows checked by 13 draws, 76.1%
   class          windows  checked  unchecked  cells checked  cells unchecked
   macro               46       13         33            924              147
   halo/channel         4        2          2            222                0
   rows               239      205         34          71114             2653
   drc windows: 184 nets with wires cross 44 windows, 42 of them checked; 640 of 650 net and window pairs checked
   drc windows: crossed and unchecked: 9,7 (rows) 7,10 (rows)

The routing step changed 187 nets. Three of them were left with one pin (the old nets of the moved patch-point pin
and of two mended endpoints) and have nothing to route; the wires of the other 184 cross 44 windows, and 42 of
those were drawn on the revision 2 layout. Windows 9,7 and 7,10, both over rows, were crossed and not drawn. The
net list comes from the routing step's own list, which ``flow/eco.tcl`` writes from commit ea27b7c on; for this
run it was taken from the same step run again on the build of ``release_1_2c``, whose DEF equals the release
run's byte for byte.

Revision 1 against revision 2
-----------------------------

Both columns are the sign-off command's figures from run ``release_1_3``, on the base layout and on revision
2's, except the spares taken (the stage's report) and the synthesized cells (each RTL's synthesis).

======================================  =========================  =========================
Figure                                  revision 1 (base)          revision 2
======================================  =========================  =========================
spare cells taken                       none                       87 gates, 10 flops
placed cells, standard-cell area        75,060, 11,494.6 um2       75,060, 11,494.6 um2
synthesized cells                       66,721                     67,226
nets rerouted                           --                         199 by sign-off's count
                                                                   (187 changed by the stage)
routed wire                             605.7 mm                   608.8 mm
power at TT with the workload           67.330 mW                  67.323 mW
leakage at TT                           1,400.38 uW                1,400.41 uW
setup in ``func``, SS, TT, FF           +58.6, +161.3, +212.2 ps   +56.2, +160.5, +212.2 ps
hold in ``func``, SS, TT, FF            +25.9, +16.9, +10.4 ps     +25.9, +16.9, +9.4 ps
setup in ``shift``, SS                  +729.1 ps                  +729.1 ps
static IR drop, VDD and VSS             2.06%, 2.12%               2.06%, 2.12%
bench, both lanes                       1 per cycle, 4 cycles      1 per cycle, 4 cycles
coverage, lines and branches            99.7%, 99.6%               99.7%, 99.6%
mutants, all and control                30 of 30, 20 of 20         30 of 30, 20 of 20
======================================  =========================  =========================

The taken spares were already placed and leaking in revision 1, so leakage moves only with their input states
(+0.03 uW), and workload power falls by 7 uW. The worst FF hold of revision 2 is the new path from
``u_cpl_lane.stage3_sb[1]`` into the spare flop that carries the source port, +9.4 ps against the bar of +8 ps.

What the clusters still hold for a next change is the generated record *Spare cell clusters* of revision 2
(``eco/spare_cells_revision_2.rst``): 1,307 of the 1,404 cells are free, and ``spare_22`` (22 taken of 26), ``spare_53``
and ``spare_16`` (19 each) are nearly used up around the register block, where a next change of the registers would
have to reach further.

CI
--

A CI trial (``.ci/run`` on a clean clone of commit ea27b7c, with an empty home folder) passed all 19 steps in
about 9 minutes of step time, among them the revision's bench on its patched copies (``--only design,bench`` on
``signoff/pbu_revision_2.toml``, 29 s) and the failing case of the DRC window count. A second trial on commit 467ff81, after the record of this release,
passed all 19 steps in 438 s.

Unchecked and open
------------------

* Two endpoints that differ from the base in structure only were left undecided by the solver within 20 s (stage
  log); they stay as the base has them, and only sign-off's ``equiv`` and ``rtl`` prove them, which passed.
* The stage joins the patch into groups by shared functions, not by the change request's four changes, so its
  report gives 16 groups where the table above gives the changes.
* The bench case of a clearing write in the same cycle as an unexpected completion cannot tell a design whose clear
  always wins from one whose clear lands one edge later; the bench checks the edge it finds.
* The ``ID`` version bit 24 takes 15 functions (25 gates). The solver did find and prove a product of base nets
  for it, but the stage dropped those literals for new-cone ones whose matches it then refuted (run record
  *Release 1.4*, section "R8-02, the ID bits of revision 2").
* R6-03 (the fall of the global route's setup during the downsizing pass) was not traced: the base flow is frozen.
