Runs
====

Each run that decided something is listed below, failed ones too, with a record of its cause and fix where it has
one. WNS and TNS are setup at the slow corner (SS) and hold is the worst at either corner, on placement estimates
before routing and on extracted wires after it. Overflow counts the global route's gcell edges over the 25% margin
that it keeps for detailed routing, and none was over the raw capacity. DRC counts the router's markers, and for a
sign-off run the flow's DRC deck beside them. Area is the standard cells' area without fillers and taps.

==================  ================  =========  ======  ========  ===========  =====  ==========  ======================
Run                 Stage reached     WNS        TNS     Hold      Overflow     DRC    Area (um2)  Record
==================  ================  =========  ======  ========  ===========  =====  ==========  ======================
place_w12           placement         +49 ps     0       not run   not run      --     11,027      (ideal clocks)
cts_leaf_hang       clock tree        +15 ps     0       +10 ps    not run      --     not kept    cts_memory_clocks
cts_buffer_each     clock tree        +40 ps     0       +12 ps    not run      --     not kept    cts_memory_clocks
cts_group_buffers   clock tree        +53 ps     0       +12 ps    not run      --     11,617      cts_memory_clocks
route_1             GDS               +58 ps     0       +9 ps     10           0      11,752      route
signoff_run1        sign-off, whole   +66 ps     0       +9 ps     10           0, 0   11,752      signoff_run1
route_2             GDS               +60 ps     0       +10 ps    11           0      11,777      route
ir_1                sign-off, drop    --         --      --        11           --     11,777      ir_drop
route_3             GDS               +54 ps     0       +10 ps    7            0      11,803      ir_drop
ir_2                sign-off, drop    --         --      --        7            0, 0   11,803      ir_drop
route_4             GDS               +52 ps     0       +10 ps    19           0      11,835      signoff_final
signoff_final       sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      signoff_final
route_5             GDS, trial        +53 ps     0       +10 ps    3            0      11,782      route
ir_3                sign-off, drop    --         --      --        3            --     11,782      route
signoff_rebuild     sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      signoff_rebuild
hold_margin_6       GDS, trial        +55 ps     0       +5 ps     12           0      11,646      hold_buffers
drc_seed2           sign-off, DRC     --         --      --        19           0      11,835      signoff_rebuild
drc_seed3 to 5      sign-off, DRC     --         --      --        19           0      11,835      signoff_rebuild
signoff_handoff     sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      signoff_handoff
signoff_release     sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      signoff_rebuild
so_shift            sign-off, timing  -3,795 ps  315 ns  +10 ps    19           --     11,835      scan_enable
so_shift2           sign-off, SDC     +53 ps     0       +10 ps    19           --     11,835      scan_enable
so_rec              sign-off, SDC     +53 ps     0       +10 ps    19           --     11,835      scan_enable
release_1_0         sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      release_1_0
release_bars        sign-off, whole   +53 ps     0       +10 ps    19           0, 0   11,835      release_1_0
scan_order_1        GDS, trial        +52 ps     0       +12 ps    14           0      11,374      scan_order
so_order_1          sign-off, timing  +52 ps     0       +11 ps    14           --     11,374      scan_order
hold_cells_1        GDS, trial        +60 ps     0       +10 ps    6            0      11,696      scan_order
scan_order_2        GDS, trial        +66 ps     0       +10 ps    15           0      11,357      scan_order
so_order_2          sign-off, parts   +65 ps     0       +9 ps     15           0, 0   11,357      scan_order
scan_order_3        GDS               +62 ps     0       +10 ps    9            0      11,324      scan_order
so_order_3          sign-off, parts   +64 ps     0       +9 ps     9            0      11,325      scan_order
release_1_1         sign-off, whole   +64 ps     0       +9 ps     9            0, 0   11,325      release_1_1
release_bars_1_1    sign-off, whole   +64 ps     0       +9 ps     9            0, 0   11,325      release_1_1
spare_1             GDS               +59 ps     0       +10 ps    7            0      11,526      release_1_2
so_spare_record     sign-off, whole   +59 ps     0       +10 ps    7            0, 0   11,532      release_1_2
release_1_2         sign-off, whole   +59 ps     0       +10 ps    7            0, 0   11,532      release_1_2
drc_seed2 to 5      sign-off, DRC     --         --      --        7            0      11,532      release_1_2
eco_dtc             ECO, sign-off     +59 ps     0       +10 ps    --           0, 0   11,532      eco_trial
eco_async           ECO, patch        --         --      --        --           --     --          eco_trial
release_1_2b        sign-off, whole   +59 ps     0       +10 ps    7            0, 0   11,532      release_1_2
eco_dtc_2           ECO, sign-off     +54 ps     0       +10 ps    --           0, 0   11,532      eco_trial
rebuild_1_1         sign-off, power   +62 ps     0       +10 ps    9            0      11,324      release_1_2
recover_1           GDS, trial        +59 ps     0       +10 ps    7            0      11,526      release_1_2
recover_2           GDS, trial        +59 ps     0       +10 ps    7            0      11,526      release_1_2
downsize_1          GDS, trial        +59 ps     0       +10 ps    4            0      11,489      release_1_2
so_downsize         sign-off, parts   +59 ps     0       +10 ps    4            --     11,495      release_1_2
release_1_2c        sign-off, whole   +59 ps     0       +10 ps    4            0, 0   11,495      release_1_2
drc_seed2 to 9      sign-off, DRC     --         --      --        4            0      11,495      release_1_2
eco_dtc_3           ECO, sign-off     +55 ps     0       +10 ps    --           0, 0   11,495      eco_trial
eco_timing_1        ECO, timing       +55 ps     0       +10 ps    --           --     11,495      eco_trial
eco_rev2_1          ECO, patch        not run    --      --        --           --     --          release_1_3
eco_rev2_2          ECO, timing       -488 ps    -2,375  +10 ps    --           0      11,495      release_1_3
eco_rev2_3          ECO, timing       -51 ps     -60     +10 ps    --           0      11,495      release_1_3
eco_rev2_4          ECO, sign-off     +57 ps     0       +10 ps    --           0      11,495      release_1_3
eco_rev2_5          ECO, timing       -278 ps    -948    +9 ps     --           0      11,495      release_1_3
eco_rev2_6          ECO, sign-off     +56 ps     0       +9 ps     --           0      11,495      release_1_3
release_1_3         sign-off, whole   +59 ps     0       +10 ps    4            0, 0   11,495      release_1_3
record_1_3          sign-off, whole   +56 ps     0       +9 ps     4            0, 0   11,495      release_1_3
drc_rev2_seed2-13   sign-off, DRC     --         --      --        --           0      11,495      release_1_3
w16_try1            sign-off, whole   +66 ps     0       +5 ps     13           0, 0   12,064      release_1_4
w16_trace4          global route      +41 ps     0       +12 ps    not kept     --     12,045      release_1_4
r603_trace          global route      +50 ps     0       +12 ps    4            --     11,489      release_1_4
r603_fixed          global route      +53 ps     0       +12 ps    4            --     11,489      release_1_4
record_w16          sign-off, whole   +55 ps     0       +9 ps     14           0, 0   12,050      release_1_4
r905_rerun          placement         --         --      --        --           --     --          release_1_4
r802_patch          ECO, patch        not run    --      --        --           --     --          release_1_4
release_1_4         sign-off, whole   +59 ps     0       +10 ps    4            0, 0   11,495      release_1_4
release_1_4 rev 2   sign-off, whole   +56 ps     0       +9 ps     --           0, 0   11,495      release_1_4
release_1_4 w16     sign-off, whole   +55 ps     0       +9 ps     14           0, 0   12,050      release_1_4
drc_rev2_seed14-23  sign-off, DRC     --         --      --        --           0      11,495      release_1_4
drc_w16_seed2-15    sign-off, DRC     --         --      --        14           0      12,050      release_1_4
f1250_try1          sign-off, whole   +31 ps     0       +10 ps    --           0, 0   11,543      release_1_5
r1002_trace         sign-off, slack   +66 ps     0       +5 ps     --           --     12,059      release_1_5
record_f1250        sign-off, whole   +35 ps     0       +10 ps    21           0, 0   11,636      release_1_5
release_1_5         sign-off, whole   +59 ps     0       +10 ps    4            0, 0   11,495      release_1_5
release_1_5 rev 2   sign-off, whole   +56 ps     0       +9 ps     --           0, 0   11,495      release_1_5
drc_f1250_seed2-9   sign-off, DRC     --         --      --        21           0      11,636      release_1_5
bench_premend       bench, phases     --         --      --        --           --     --          port_faults
bench_mended        bench, 12 runs    --         --      --        --           --     --          port_faults
fold_try            GDS, trial        +49 ps     0       +10 ps    143          0      11,498      release_1_5
base_mend_try       GDS, trial        +49 ps     0       +11 ps    111          0      11,553      release_1_5
w16_mend_try        GDS, trial        +48 ps     0       +10 ps    46           0      12,151      release_1_5
f1250_mend_try      GDS, trial        +27 ps     0       +11 ps    64           0      11,647      release_1_5
record_base_15      sign-off, whole   +59 ps     0       +10 ps    111          0, 0   11,558      release_1_5
record_f1250_15     sign-off, whole   +34 ps     0       +10 ps    64           0, 0   11,652      release_1_5
release_1_5b        sign-off, whole   +59 ps     0       +10 ps    111          0, 0   11,558      release_1_5
release_1_5b w16    sign-off, whole   +46 ps     0       +9 ps     46           0, 0   12,157      release_1_5
release_1_5b f1250  sign-off, whole   +34 ps     0       +10 ps    64           0, 0   11,652      release_1_5
record_w16_15       sign-off, whole   +46 ps     0       +9 ps     46           0, 0   12,157      release_1_5
release_1_5c        sign-off, whole   +59 ps     0       +10 ps    111          0, 0   11,558      release_1_5
release_1_5c w16    sign-off, whole   +46 ps     0       +9 ps     46           0, 0   12,157      release_1_5
release_1_5c f1250  sign-off, whole   +34 ps     0       +10 ps    64           0, 0   11,652      release_1_5
drc_1_5_seeds       sign-off, DRC     --         --      --        --           0      --          release_1_5
==================  ================  =========  ======  ========  ===========  =====  ==========  ======================

``route_2`` was built from changed RTL on the same floorplan. ``route_3`` adds the memories' own supply straps.
``route_4`` is the frozen RTL on the frozen outline, built by ``make signoff``. ``route_5`` is a trial of a sparser
M6 over the memories, built in a folder of its own and not signed off. The static drop was 2.78% on
``route_2`` (``ir_1``), 2.07% on ``route_3`` (``ir_2``) and 2.11% on ``route_4``, against the specification's 3%.
On ``route_4`` the project's own checks passed: the scan shift flush of all 16 chains (and its failure on a chain cut
in two), the four-state reset check, the SLVT share, the floorplan and scan targets, the clock report and the search
for withdrawn shapes. The layout picture ``pbu_layout.png`` shows the layout of ``release_1_1`` with its clock
tree: the tracker clusters along the south edge, the shadow pair on the north edge, and the clock port in the middle
of the south edge.

``signoff_rebuild`` is ``make signoff`` again from an empty build folder on commit 0458135. It rebuilt ``route_4``
exactly and gave the same verdict, with every own step passing. ``hold_margin_6`` repaired hold to a 6 ps margin in
place of 12 ps from the same placement, in a folder of its own, and was not adopted (``hold_buffers``).
``signoff_handoff`` is ``make signoff`` once more from an empty build folder, on commit 7551ba0 with the final
testbench, and gave the same verdict and figures.

``so_shift``, ``so_shift2`` and ``so_rec`` ran parts of the sign-off command on the layout of ``signoff_handoff``
while ``scan_en`` was being brought into the timing of ``shift``. ``so_shift`` failed 83 endpoints in ``shift`` by
3.8 ns, and its TNS is theirs. ``so_shift2`` passed timing and failed the crossing and exception checks, and
``so_rec`` passed and recorded the moved figures (``scan_enable``). ``release_1_0`` is ``make signoff`` from an
empty build folder on commit 17b54a8, then ``make views``, and gave SIGNOFF PASS with every own step passing
(``release_1_0``). Its layout is that of ``route_4``. ``release_bars`` is ``signoff run --release`` on the same build,
and passed.

``scan_order_1`` to ``scan_order_3`` and ``hold_cells_1`` were built from the placement of release 1.0 in folders
of their own, with the scan chains threaded again by leaf net after the clock tree, hold repair with the kit's delay
cells, or both (``scan_order``). ``so_order_1`` ran the sign-off command's timing and electrical checks on
``scan_order_1``, ``so_order_2`` added DRC, power and the static drop on ``scan_order_2``, and ``so_order_3`` ran
placement, routing, timing, electrical, power and the drop on ``scan_order_3`` and recorded its moved figures
(cell area, wire length, power and slacks) in ``signoff.csv``. ``release_1_1`` is ``make signoff`` from an empty
build folder on commit 0c6952b, then ``make views``, and gave SIGNOFF PASS with every own step passing
(``release_1_1``). Its layout is that of ``scan_order_3``. ``release_bars_1_1`` is ``signoff run --release`` on the
same build, and passed.


``spare_1`` is the layout with the spare clusters, built in a folder of its own on the flow of commit 950fb7e, and
``so_spare_record`` ran the whole sign-off command on it with ``--record`` (SIGNOFF PASS, 28 checks) to record the
moved figures. ``release_1_2`` is ``make signoff`` from an empty build folder on commit 950fb7e, then ``make views``,
and gave SIGNOFF PASS with every own step passing; its layout equals ``spare_1`` by every figure of the flow's
report. ``drc_seed2`` to ``drc_seed5`` are four more draws of DRC windows on that layout (``release_1_2``).
``eco_dtc`` is the trial change ``drain_timeout_count`` through the ECO stage and its sign-off on the build of
``release_1_2``: the stage passed and the sign-off failed ``equiv``, ``rtl``, ``power`` and ``ir`` (``eco_trial``).
``eco_async`` is the patch step on ``async_register``, which stopped as it should. Earlier trials of the stage on
the ``spare_1`` build (a patch without the mending step that missed setup by 102.5 ps, and a mix of more OAI22 that
was not adopted) are not recorded beyond this line.

``release_1_2b`` is ``make signoff`` from an empty build folder on commit c568774, whose layout equals
``release_1_2``'s, and ``eco_dtc_2`` the trial change through the proving ECO stage of commit 9fc8e98 on that build,
whose sign-off passed every check it ran (``eco_trial``). ``rebuild_1_1`` built release 1.1 again in a folder of its
own on commit 0c6952b and ran the sign-off command's power check on it, to count both releases' cells and power by
role. ``recover_1`` and ``recover_2`` tried the router's power recovery at global route, which resized no cell, and
``downsize_1`` the project's own downsizing pass, which took 36.9 um2 off; ``so_downsize`` ran the power, slack,
electrical and clock checks on it (``release_1_2``). The figures of those three are the flow's. ``release_1_2c`` is
``make signoff`` with ``--record`` from an empty build folder on commit 48c4e8c, then ``make views``, and gave SIGNOFF
PASS with every own step passing; it is release 1.2. ``drc_seed2`` to ``drc_seed9`` are eight more draws of DRC
windows on that layout (``release_1_2``). ``eco_dtc_3`` is the trial change through the ECO stage
on the build of ``release_1_2c`` (``eco_trial``).

``eco_timing_1`` timed the layouts of ``eco_dtc_3`` again with the open extractor and timer, one corner a session,
and equalled sign-off at every endpoint (``eco_trial``). ``eco_rev2_1`` to ``eco_rev2_6`` are the ECO stage's
attempts at revision 2 on the build of ``release_1_2c``, with the ECO stage's own figures: the first found too few
changed endpoints and was not routed, the second and third missed setup on the clear of ``UNEXPECTED_SOURCE`` (by
the router's timing then), the fourth failed sign-off's equivalence check, the fifth missed setup on read-data
mends, and the sixth is the patch of the release run. ``release_1_3`` is ``make signoff`` from an empty build folder
on commits a2808ed and 88f9aee: its first figures are the base's, and revision 2 read +56.2 ps of setup at SS and +9.4 ps of hold at FF. Its sign-off failed only the record check for want of rows in ``signoff.csv``, and ``record_1_3`` ran it again with ``--record`` on the same build and gave SIGNOFF PASS.
``drc_rev2_seed2`` to ``drc_rev2_seed13`` are further DRC draws on the revision 2 layout (``release_1_3``).

``w16_try1`` is the 16-entry derivative's first layout in its fixed outline with the base's settings, signed off in a
folder of its own, and ``record_w16`` the layout with the derivative's final settings, signed off with ``--record``.
``w16_trace4`` ran the derivative's flow to global route at 4 threads with the downsizing pass traced. ``r603_trace``
and ``r603_fixed`` ran the global route stage of the release 1.2 base again from its clock-tree database, in a build
folder of their own, without and with the downsizing pass's guards; their setup figures are the pass's own at its
end. ``r905_rerun`` changed one derivative setting and saw its stage rerun. ``r802_patch`` ran the ECO stage's patch
step again on the release 1.3 build to show how it mended the ``ID`` bits. ``release_1_4`` is ``make signoff`` from an
empty build folder on commit 221caa0, with three rows for the base, revision 2 and the derivative, then ``make
views-w16``. ``drc_rev2_seed14`` to ``drc_rev2_seed23`` are further DRC draws on the revision 2 layout of
``release_1_3``, and ``drc_w16_seed2`` to ``drc_w16_seed15`` draws on the derivative's layout, which equals the
release run's (``release_1_4``).

``f1250_try1`` is the 1.25 GHz speed grade's trial: its netlist synthesized at 800 ps and placed and routed in the
12-entry outline with the base's settings at 4 threads, then signed off in a folder of its own (it failed the
electrical check on one port without a buffer). ``r1002_trace`` rebuilt the derivative's first layout ``w16_try1`` in a
scratch clone and read its slack with ``--only slack`` to trace R10-02. ``record_f1250`` is the grade with its own
settings, rebuilt from an empty folder at 8 threads and signed off with ``--record``. ``release_1_5`` is ``make signoff`` from an empty build folder on 08e6b3b: the base and revision 2 signed off,
and its derivative and grade sign-off steps failed on an empty thread count (mended in 4ca5297), so they were run by
hand on its build.

``bench_premend`` ran the seven new bench phases on revision 2's RTL before the mends, and ``bench_mended`` all
twelve runs on the mended RTL (``port_faults``). ``fold_try`` laid out revision 2 before the mends at 4 threads as a
base of its own, and ``base_mend_try``, ``w16_mend_try`` and ``f1250_mend_try`` the three mended products at 8
threads. ``record_base_15`` and ``record_f1250_15`` signed off the base and grade trials with ``--record``, and
``release_1_5b`` is ``make signoff`` from an empty build folder on de7f309, with a row for each product. ``record_w16_15``
signed off the derivative on ``release_1_5b``'s build with ``--record`` to take its rows. ``release_1_5c`` is ``make signoff``
from an empty build folder on 2d5de63, the release run of release 1.5, with a row for each product; every product
gave SIGNOFF PASS with 29 checks. ``drc_1_5_seeds`` are the extra DRC draws on the three new layouts (seeds 2 to 8
on the block, 2 to 7 on the derivative and the grade).

