Release 1.4
===========

Release 1.4 adds a second product, the 16-entry derivative: revision 2's function with ``WINDOW_ENTRIES`` at 16,
built as a new base in an outline of its own, while the released 12-entry block, the release 1.2 base layers and
revision 2 on them, keeps building and signing off from the same checkout. ``derivatives/pbu_w16`` holds the top's
default of 16 and the testbench's mends as patches that make applies after revision 2's, and the layout settings
that differ from the base's.

Run ``release_1_4`` is one ``make signoff`` from an empty build folder in a clean clone of commit 221caa0, which
stayed at that commit with no file changed. It took 120 minutes and passed all 31 steps: the base flow (7 minutes)
and sign-off (19), the nine own steps and two fingerprint steps on the base (7), the ECO stage on revision 2 (25),
revision 2's sign-off (19.5), its five own steps (4) and its two fingerprint steps (under a minute), the
derivative's synthesis and flow (6), its sign-off (24) and its eight own steps (9), with 8 threads for the flow and
the sign-off command while DRC draws ran beside it. ``make views-w16`` then wrote the derivative's views from the same build.

=====================  ==================================  ==================================  ==================================
Step                   Base, revision 1                    Revision 2                          16-entry derivative
=====================  ==================================  ==================================  ==================================
sign-off               SIGNOFF PASS, 29 checks             SIGNOFF PASS, 30 checks             SIGNOFF PASS, 29 checks
setup at SS            +58.6 ps                            +56.2 ps                            +54.8 ps
hold at FF             +10.4 ps                            +9.4 ps                             +9.0 ps
record check           passed, 19 items                    passed, 19 items                    passed, 19 items
layout check           fingerprint of release 1.2 passed,  fingerprint of release 1.3's        floorplan and scan targets passed,
                       and failed on one moved cell        revision 2 passed, and failed on    die 27,878 µm² within its goal
                                                           one moved wire
own steps              nine passed                         five passed                         eight passed
=====================  ==================================  ==================================  ==================================

Revision 2 came out byte for byte as release 1.3's (``cmp`` of the two final DEFs), and so did its figures, so the
ECO stage rebuilt the revision that release 1.3 handed off (R9-03). The derivative's final DEF equals that of
``record_w16`` byte for byte, and its GDS differs only in the date stamps of its structure records. The own steps
on the derivative were the scan flush of all 16 chains (953 or 954 flops on each ``clk`` chain and 83 on chain 15)
and its failure on a chain cut in two, the four-state reset check of its RTL, the SLVT share (0.9% of the final
netlist's cells), the floorplan and scan targets, the clock report, the spare record (55 clusters, 1,396 cells,
190.8 µm², the farthest site 16.9 µm from a cluster) and the withdrawn-shape search. The gate-level runs of
sign-off's ``gatesim`` check read ``ID[7:0]`` as 16 on the final netlist in ``test=errors`` (R9-02).

Views of the derivative
-----------------------

``make views-w16`` on the release run's build wrote the derivative's GDS, LEF, Liberty at SS, TT and FF, netlist,
SPEF and the two modes' SDC into ``build/views_w16`` in 6 minutes, and the views check passed. The hand-off
constraints, read with the views alone in plain OpenSTA, give the sign-off command's figures to within 4 ps (the
``scan_en`` lines are from the shift mode at FF, and at SS its setup slack is 5,053.4 ps)::

   handoff check: pbu_func.sdc at ss, worst setup slack 51.2 ps, worst hold slack 18.6 ps
   handoff check: pbu_func.sdc at tt, worst setup slack 166.1 ps, worst hold slack 13.0 ps
   handoff check: pbu_func.sdc at ff, worst setup slack 215.7 ps, worst hold slack 8.7 ps
   handoff check: scan_en setup slack 5449.5 ps at u_apb_slave.apb_addr[9]$_DFFE_PP_/SE
   handoff check: scan_en hold slack 14.6 ps at u_tracker.u_bank_6.u_buffer.gen_slot[0].data_value[53]$_DFF_P_/SE
   views: abstract is 167.616 x 166.32 um, as the die
   views: abstract has all 767 ports of the netlist
   views check: PASS

These views belong to the derivative alone. The released block's views are those of release 1.2 (revision 1) and
release 1.3 (revision 2), which this run did not write again.

The derivative against the 12-entry block
-----------------------------------------

Both columns are from run ``release_1_4`` and the sign-off command, except the routed cell count (the flow's final
report) and the hold buffers (``make hold-buffer-report`` and ``make w16-hold-buffer-report``). Leakage is the sum of
the power check's instance leakage at TT, 1,289 µW of it in the ten macros in both.

=====================================  ====================  ====================
Figure                                 16-entry derivative   12-entry base
=====================================  ====================  ====================
cells after synthesis                  70,611                66,721
cells after routing                    79,319                74,943
standard-cell area                     12,050.1 µm²          11,494.6 µm²
die                                    27,877.9 µm²          26,806.7 µm²
wire                                   650,652 µm            605,670 µm
hold buffers                           1,321, 80.1 µm²       1,523, 91.8 µm²
workload power at TT                   67.397 mW             67.330 mW
leakage at TT                          1,406.4 µW            1,400.4 µW
setup at SS, hold at FF                +54.8 ps, +9.0 ps     +58.6 ps, +10.4 ps
static drop, worst rail                2.22%                 2.12%
=====================================  ====================  ====================

Four more route entries cost 3,890 synthesized cells and 556 µm² of standard cells, and the die grows by 4.0%. The
workload power barely moves, because the workload binds the same ports and the added entries' compares switch
little. The derivative's spares (``doc/spare_cells_w16.rst``) cost 190.8 µm² and 1.837 µW, what an even spread of
55 clusters costs, and the four clusters near the register block and the sequencer hold 50 cells each where the
others hold 22 to 26. ``spare_22``, the fullest cluster after revision 2, stands at the same place in the derivative
and now holds twice the mix.

.. image:: release_1_4_w16_layout.png
   :width: 400
   :alt: routed layout of the 16-entry derivative

The picture shows the derivative's routed layout with its clock tree, drawn by ``make w16-picture-final`` from the
final DEF of ``record_w16``, which equals the release run's.

The derivative's layout
-----------------------

Synthesis of the derivative's patched copy (``make w16-synth``, which runs make again with ``WINDOW_ENTRIES=16``)
counted 70,611 standard cells and 14,177 registers, and its log states the count it used::

   synthesis of pbu with WINDOW_ENTRIES=16 on 4 threads into build/w16/synth
   Note: [FLOW-040] 70621 cells, 14177 of them registers, area 13571.6; ...

With no outline set, the floorplan script sized the core from that netlist at 56% starting utilization::

   outline: cells 11164.4 um2 after scan, macros 3611.5 um2
   outline: core 163.296 by 162.000 um, utilization 55.86%, aspect 1.008

which is a die of 167.616 by 166.320 µm (27,877.9 µm²). The derivative's settings fix that outline, and its sign-off
configuration holds the die area to 27,878 µm² as a goal, for the locked limits to take up. Three layouts decided
the settings, each from the same netlist and outline:

==============  ===========================================  ===============================================
Run             What changed                                 Outcome
==============  ===========================================  ===============================================
``w16_try1``    the base's settings and scripts as they      flow +50.9 ps setup at SS, +10.9 ps hold at FF;
                are                                          sign-off +66.4 ps and +4.7 ps (below the
                                                             project's +8 ps at FF), and the bench failed
                                                             ``test=reset_apb`` at 16 entries
``w16_trace4``  the spare plan that favours the register     global route only, 4 threads: worst setup
                block and the sequencer, the downsizing      +40.76 ps at the pass's start and +41.4 ps at
                pass with its trace                          its end, with no fall during the pass
``record_w16``  both downsizing guards on, 8 threads         SIGNOFF PASS with 28 checks: +54.8 ps setup at
                                                             SS, +9.0 ps hold at FF
==============  ===========================================  ===============================================

``w16_try1``'s bench failure was the bench's: at 12 entries the shared setup leaves port 14 unbound, so the test's
unexpected completion from port 14 is discarded under rule 3, and at 16 entries port 14 is bound. The derivative's
bench patch takes the completion from port 11, unbound at any entry count, and mends the edge probes (R9-04). Its
worst hold at FF, +4.7 ps on the input port path ``req_in_hdr[20]`` into the ingress skid, lay below the
project's +8 ps at FF, where the flow read +10.9 ps. The next layouts changed the spare plan and the downsizing
pass, which took 624 cells down a size where ``w16_try1`` took 1,082. On ``record_w16`` that path is no longer the
worst, and the worst hold at FF is +9.0 ps, a scan step from a spare flop into a valid-bit group. The change was not
traced to a single cell. No RTL change was needed, so both lanes keep their four cycles (R9-01).

The derivative's spare plan (R8-03) gave these clusters the larger mix::

   spare cells: cluster at (137.2, 101.2) lies nearest 386 registers of u_regs and u_rebind_seq and takes the larger mix
   spare cells: cluster at (119.2, 119.2) lies nearest 362 registers of u_regs and u_rebind_seq and takes the larger mix
   spare cells: cluster at (137.2, 137.2) lies nearest 178 registers of u_regs and u_rebind_seq and takes the larger mix
   spare cells: cluster at (119.2, 83.2) lies nearest 158 registers of u_regs and u_rebind_seq and takes the larger mix
   spare cells: 4 clusters take 13.53 um2 more, 16 flops and 114 gates taken from 51 other clusters (13.57 um2)
   spare cells: farthest standard-cell site (40.3, 38.5) lies 16.9 um from a cluster, limit 20 um
   spare cells: 55 clusters, 1396 cells

On ``record_w16`` the downsizing pass with both guards (R6-03 below) read the worst setup afresh at its start and
end::

   power recovery: 5182 cells could take a smaller size, margin 60 ps
   power recovery: 0 swaps undone on the worst paths after the wires were read again
   power recovery: 624 cells downsized, 21.9 um2 saved, worst setup 41.4 ps, 40.8 ps at the start

R9-05, the derivative's settings
--------------------------------

The derivative's settings (``derivatives/pbu_w16/config.mk``) set the repository's root and include the base's, and
the stage keys read the base's settings and then the derivative's. Run ``r905_rerun`` on the derivative's development build (4 threads)
first ran ``make w16-place`` with nothing changed, which redid no stage, then set ``SPARE_FOCUS_CLUSTERS`` to 3 and
ran it again, and then set it back::

   flow: inputs of Placement changed
   flow: place
   spare cells: 3 clusters take 10.15 um2 more, 12 flops and 92 gates taken from 52 other clusters (10.15 um2)
   ---- setting restored
   flow: inputs of Placement changed
   flow: place
   spare cells: 4 clusters take 13.53 um2 more, 16 flops and 114 gates taken from 51 other clusters (13.57 um2)

R9-03, revision 2's fingerprint
-------------------------------

``signoff/revision_2_layout.fingerprint`` holds release 1.3's revision 2 (commit 88f9aee, run ``release_1_3``), with
the base fingerprint's components, pins, rows and die area and, for each of its 75,432 nets, its pins and a digest of
its wires. It was written from a DEF byte-identical to that run's. ``make revision-fingerprint`` checks the rebuilt
revision against it, and ``make revision-fingerprint-test`` moves one wire of one net by one unit in a copy and
shows the check failing and naming that net::

   fingerprint: section nets differs, count 75432 in the fingerprint and 75432 in the DEF
   fingerprint: nets differ in buckets [227] and cross buckets [58]
   fingerprint: FAIL, nets of build/fingerprint_case_revision_2/6_final.def differ from release 1.3 revision 2
   (commit 88f9aee, run release_1_3)
   fingerprint fails on a revision with one wire moved, as it should

R6-03, the downsizing pass at global route
------------------------------------------

Release 1.2's downsizing pass read the worst setup at +50.4 ps at its end, where repair had left +52.7 ps, although
each swap had to keep 60 ps of setup at the swapped cell's output. ``RECOVER_POWER_TRACE`` makes the pass read the
worst setup after every swap and report each swap after which it falls, with the worst path before and after. Run
``r603_trace`` ran the global route stage of the release 1.2 base again from its clock-tree database, with the
trace on and every decision as before (the same 1,129 cells downsized, 36.9 µm² saved), and found two falls::

   power recovery trace: worst setup 52.72 ps at the start
   power recovery trace: u_egress_insert.select\[7\]$_SDFF_PP0_ SDFHx3_ASAP7_75t_L to SDFHx1_ASAP7_75t_L,
   worst setup 52.74 to 51.97 ps at u_egress_insert.select[7]$_SDFF_PP0_/D, drivers on the worst path: _114071_/Y
   power recovery trace: _085123_ INVx4_ASAP7_75t_L to INVx3_ASAP7_75t_L, worst setup 52.01 to 50.41 ps at
   u_tracker.u_bank_6.memory_data[44]$_DFFE_PP_/D, drivers on the worst path: none

The first is a flop on the worst path's end. Its output kept 60 ps, but the smaller flop's setup time is 0.64 ps
longer (21.85 to 22.49 ps) and its data input 0.03 fF heavier, and the pass never looked at the endpoint on its own
input. The second is not caused by the swap that shows it: with the old inverter put back, the path into
``memory_data[44]`` still read +50.41 ps. That path runs through two hold buffers that hold repair had inserted just
before the pass, and the pass's own swaps had left the wires of the nets around them partly re-estimated, so the
timer read them from a mix of old and new wire estimates. The stage's own report after the pass, on wires read
afresh, gave +51.4 ps.

The derivative's settings turn on two guards, which the base leaves off so that its layout stays as released:

* ``RECOVER_POWER_DRIVER_SETUP``: a swap stands only while the driver of each of its inputs keeps its setup slack
  or the 60 ps margin, whichever is less. A flop's own endpoint and every branch of its input nets lie behind those
  drivers.
* ``RECOVER_POWER_FRESH_WIRES``: the pass reads the wires of the global routes before it starts and again when it
  ends, and while the worst setup lies below the start it undoes the swaps on the nets of the worst path.

Run ``r603_fixed`` repeated ``r603_trace`` with both guards on:

=================================  =====================  =====================
Release 1.2 base, global route     ``r603_trace``         ``r603_fixed``
=================================  =====================  =====================
cells downsized                    1,129                  1,122
area saved                         36.9 µm²               36.8 µm²
worst setup at the start           +52.72 ps              +52.72 ps
worst setup at the end             +50.4 ps               +52.7 ps, wires read again
swaps undone at the end            --                     0
=================================  =====================  =====================

The inverter's fall appeared again in ``r603_fixed`` during the pass (at ``rebuffer5338``) and was gone when the
wires were read again, so no swap had to be undone. On the derivative (``record_w16``) the pass with both guards read +40.8 ps at
its start and +41.4 ps at its end on fresh wires, undid no swap, and took 624 cells down a size (21.9 µm²), against
1,082 cells (34.4 µm²) without the guards in ``w16_try1``. The driver guard refuses many more swaps than it needs
to, since it holds every branch of each input net to its own slack or the margin, so the pass saves less area.

R8-02, the ID bits of revision 2
--------------------------------

Revision 2 changes the version field of ``ID`` from 1 to 2 (*Port-binding unit interface*, section "Revisions"), so
bits 24 and 25 of the read data change only when the ID word is read. The ECO stage spent 16 functions and 28 spare
gates on the two bits, 15 functions and 25 gates on bit 24 alone.

No base net equals a read of ``ID``, because synthesis split its decode. ``_034804_`` (OR2 ``_088035_``, buffered as
``net6468``) is low during a valid read of the low register region, and ``_027321_`` (OR2 ``_080603_``) is high when
``bus_addr[6:2]`` is not 0. Their NOR is the read of ``ID``. The solver proves, on the base netlist and the
resynthesized one, that the new D input of each bit equals the base's XOR that NOR, and that bit 24 also equals the
base with pin E of ``_088802_``, which carries the ID term, tied high. Both bits could therefore be mended with one
NOR2 and two XOR2, or with the tie, one NOR2 and one XOR2.

The stage missed this for three reasons:

* None of the 4,096 random patterns reads address 0, so both bits and ``bus_error`` were found only by the solver's
  proof of the structure-only endpoints. The 139 endpoints of that proof are the 136 route-entry flops and these
  three, not the step and state bits that the run record *Release 1.3* had named, which it now corrects.
* The patch-point search gives every load of a net one function, a constant or a net of the changed netlist. It
  refuted both halves of the decode and stopped at its third refused point::

     eco patch: patch point at 6 loads of net6468: const 1 refuted at 13 of 156 endpoints
     eco patch: patch point at 4 loads of _027321_: const 1 refuted at 5 of 181 endpoints
     eco patch: patch point at 1 loads of scan_mode reaches 3406 endpoints, over 600; not tried

  It never offers one load of a net alone, nor the XOR of an old bit with a select.
* The mend of bit 24 on its base net collected 94 literals and, to keep the old cone's late inner nets off the read
  path (run ``eco_rev2_5``), dropped the 24 old-cone literals first, ``_027321_`` among them. It kept seven clauses
  of the new read multiplexer, whose matches to base nets the solver then refuted (120 refuted matches in
  ``proof_1.txt``), so building them cost no fewer functions than the whole cone, which the stage took.

A rerun of the patch step on the release 1.3 build (run ``r802_patch``, the structure-only proofs answered as equal
except for these three endpoints) gave the same 40 functions and showed the literals.

=========================  ===============================  ============================  ===========
Mend                       Bit 24                           Bit 25                        Spare gates
=========================  ===============================  ============================  ===========
release 1.3                whole cone, 25 gates             2 literals, 3 gates           28
select, XOR form           XOR2                             XOR2, with a shared NOR2      3
select, tie and XOR        ``_088802_/E`` tied, no gate     NOR2 and XOR2                 2
=========================  ===============================  ============================  ===========

No layout was built with either mend, so the timing of the added XOR2 stage, its routing and sign-off are
unchecked. The stage's search is unchanged, so revision 2 rebuilds as released, which its fingerprint now checks
(R9-03). A search that offers single loads with constants and an XOR of an old bit with a proved difference term
would find both mends. It would run only under an option that revision 2's build does not set.

DRC draws on the derivative
---------------------------

Besides the release run's own draw, fourteen draws (``signoff run signoff/pbu_w16.toml --only drc --seed N -j 2``,
seeds 2 to 15, two side by side, 16 to 18 minutes each, about two hours of machine time beside the release run)
ran on a copy of ``record_w16``'s layout, whose DEF equals the release run's. None found a marker outside the
classes that stock blocks break too. The union by class (``make drc-windows-classes`` on the release run's DEF)::

   drc windows: 228 of 289 windows checked by 15 draws, 78.9%
   class          windows  checked  unchecked  cells checked  cells unchecked
   macro               46       12         34            584              230
   halo/channel         4        2          2             99                0
   rows               239      214         25          77072             1453

61 windows of the derivative stay unchecked, 34 of them over macros, where the command draws least.

R8-04, DRC windows of revision 2
--------------------------------

Release 1.3 drew 13 DRC samples on the revision 2 layout, and two windows that its rerouted nets cross (9,7 and 7,10)
were among the 69 that none took. Ten more draws (``signoff run signoff/pbu_revision_2.toml --only drc --seed N -j
2``, seeds 14 to 23, two side by side, 16 to 19 minutes each) ran on the layout of run ``release_1_3`` in spare
machine time, with the union taken after each pair, until both windows were drawn. Seed 20 drew 7,10 and seed 22
drew both. No draw found a marker outside the classes that stock blocks break too. The union of the 23 draws
(``make drc-windows-nets`` with the routing step's list of 187 changed nets)::

   drc windows: 235 of 289 windows checked by 23 draws, 81.3%
   class          windows  checked  unchecked  cells checked  cells unchecked
   macro               46       18         28           1046               25
   halo/channel         4        2          2            222                0
   rows               239      215         24          73058              709
   drc windows: 184 nets with wires cross 44 windows, 44 of them checked; 650 of 650 net and window pairs checked
   drc windows: crossed and unchecked: none

Every window that revision 2's wires cross has now been drawn. 54 windows stay unchecked, 28 of them over macros.

CI
--

``make ci`` now runs the derivative's synthesis, placement, bench with coverage, locked limits and goals, floorplan
and scan targets, spare record, equivalence of the placed netlist and early sign-off run after the base's steps. A
trial of ``.ci/run`` on a clean clone of 221caa0 with an empty home folder passed 24 steps and failed the
derivative's bench and early steps, because the rule named the placed layout through a path fixed before the
derivative's settings were read. With the path expanded late (ab7d2d1), a trial on 2aff54a passed all 26 steps in
11.5 minutes, the derivative's seven steps taking 2.5 minutes of it.

Unchecked and open
------------------

* DRC is sampled: 61 of the derivative's windows and 54 of revision 2's were drawn by none of the draws.
* The worst hold at FF of ``w16_try1`` (+4.7 ps on an input port path) was not traced to a single cause; the final
  layout reads +9.0 ps on another path.
* The derivative's downsizing pass, with its driver guard, refuses swaps that a narrower guard would allow, and saves
  21.9 µm² where the unguarded pass saved 34.4 µm².
* The ECO stage's search is unchanged, so R8-02's three-gate mend of the ``ID`` bits was not built or signed off.
* The base's own downsizing pass is unchanged, to keep its released layout, so R6-03's guards run on the derivative
  only.
* ``make views`` and ``make views-eco`` were not run again in this release; the released block's views are those of
  releases 1.2 and 1.3.
