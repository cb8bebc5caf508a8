Integration notes
=================

The port-binding unit ``pbu`` is one flat hard block with ten ``fakeram7_128x64`` macros inside. It has two clocks,
two asynchronous resets, two header lanes, sixteen ports' status and quiesce lines, an APB3 slave and sixteen scan
chains. This note gives what you need to place it in its parent. The ports, fields and registers are given in the
*Port-binding unit interface*.


Hand-off views
--------------

``make views`` writes the hand-off views of the released block's routed layout into ``build/views`` and checks them,
``make views-w16`` and ``make views-f1250`` those of the other two products (section "Products and their views").
``make views`` rebuilds the layout first if the checkout has changed. The run record *Release 1.5* gives the
figures of release 1.5's views.

====================  ==========================================================================================
File                  Content
====================  ==========================================================================================
``pbu.gds``           The merged layout, with the pins drawn on metal
``pbu.lef``           The abstract, with every layer that the block uses blocked over the die
``pbu_ss.lib``        Timing model at SS (0.63 V, 100 C), in ps and fF
``pbu_tt.lib``        Timing model at TT (0.70 V, 25 C)
``pbu_ff.lib``        Timing model at FF (0.77 V, 0 C)
``pbu.v``             The final netlist, with fillers and taps left out
``pbu.spef``          The routed wires' parasitics, extracted with the kit's rules
``pbu_func.sdc``      The constraints of the mode ``func``, standing alone
``pbu_shift.sdc``     The constraints of the mode ``shift``, standing alone
====================  ==========================================================================================

The project's own constraints take each port budget from the mean clock arrival at the registers, through a helper
of the sign-off installation. The hand-off constraints do not need it. Each budget counts from one register's
clock pin, the one whose arrival lies nearest the mean of every register at SS, TT and FF on the routed layout, and
the comment above it gives that pin's latency and the mean at each corner. They also set the clocks propagated,
since the netlist holds the built tree. Read them with the netlist and the SPEF for flat timing of the parent.

The kit's clock gate (``ICGx1_ASAP7_75t_L``) carries a ``when`` condition on its clock arc. Under it, OpenSTA passes
no edge through a gate whose test enable is held high, so in ``shift`` every register behind a gate would go
untimed. Read a copy of the kit's sequential Liberty without that condition, as the check below does.

Each timing model is written in a session that loads only its own corner's cells, from the ``func`` constraints
without their input drivers, because a driver would be counted into every arc. The models therefore hold the mode
``func`` only, with ``scan_en`` and ``scan_mode`` low. The model writer leaves out the two bounds between ``clk``
and ``pclk``, which apply only to paths between the two clocks' registers inside the block. The memory has a typical view only, so
its delays are the same in all three models, with the 10% derate of the constraints. The check that follows
compares the abstract with the die and the netlist's ports, and requires the largest clock-to-output delay to fall
from SS to TT to FF. It then reads each mode's hand-off constraints at each corner in a plain OpenSTA session, with
the netlist and SPEF of ``build/views`` and the kit's Liberty of that corner. The session fails on a constraint
file that sources or loads anything, on any warning while reading, on a budget reference pin that the netlist
lacks, on an unclocked or unconstrained endpoint, and on an input without a delay other than the two asynchronous
resets. It prints the worst setup and hold slack of each mode and corner and, in ``shift``, the worst paths of
``scan_en``.


Outline and pins
----------------

The outline is a rectangle, fixed at RTL freeze. Pins are placed by the data flow:

===========  ===========================================================================================
Edge         Pins
===========  ===========================================================================================
west         ``req_in_*`` and ``cpl_in_*``, from the port arbiter
east         ``req_out_*`` and ``cpl_out_*``, to the crossbar
south        ``port_present``, ``port_link_up``, ``port_posted_empty``, ``port_quiesce``, the APB ports,
             the scan ports, ``clk``, ``pclk``, ``rst_n`` and ``presetn``
===========  ===========================================================================================

Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh, so route no wire of the parent across
it.


Clocks
------

=========  =============  ==============  =================================================================
Clock      ``func``       ``shift``       Use
=========  =============  ==============  =================================================================
``clk``    941 ps         10 ns           both lanes, the tracker, the shadow state, every register
``pclk``   10 ns          10 ns           the APB side of the bridge and scan chain 15
=========  =============  ==============  =================================================================

The two clocks are asynchronous, and the block synchronises every signal that crosses between them. The timing
views give each clock's insertion delay to the block's registers. Every port budget counts from the mean clock
arrival at those registers, so balance the parent's flops on each lane to that arrival.


Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both are asserted low and asynchronous.
You may assert and release either at any time, because each passes its own synchroniser inside the block. Most
flops are cleared by clock edges while the synchronised reset is low, so keep the clock running through a reset.
The synchronised reset is released only at the second rising edge after the pin rises, so even a short pulse clears
the domain.

=================  ==================================================================================
Reset              Effect
=================  ==================================================================================
``rst_n`` alone    Both readies and both egress valids fall at once, and no header transfer completes
                   while the core is in reset. Every header in flight and all tracker, binding, route,
                   register and counter state are lost. APB transfers wait and complete after release,
                   and the core takes none in the first 40 cycles of ``clk`` after it.
``presetn`` alone  ``pready`` falls at once. The lanes and the registers run on, and a command that the
                   core already took completes with its response dropped.
=================  ==================================================================================

After ``rst_n`` rises, both readies rise at the third rising edge of ``clk``, and a header offered from the first
edge on is accepted at the fourth. Because ``rst_n`` clears every outstanding request, reset the port arbiter and
the crossbar's lanes with it.


Port timing budgets
-------------------

Each budget is the share of the cycle taken outside the block, counted from the mean clock arrival at the block's
registers. Minimum delays are 0 ps, so hold each input until that arrival and expect no output to change before it.
Every input is timed as driven by ``BUFx4_ASAP7_75t_L`` and every output as loaded by 10 fF.

=====  ==================================================  ======  =====  ============  =============
Edge   Ports                                               Dir     Clock  ``func``      ``shift``
=====  ==================================================  ======  =====  ============  =============
west   ``req_in_valid``, ``req_in_hdr``, ``req_in_sb``,    in      clk    376 ps        4 ns
       ``cpl_in_valid``, ``cpl_in_hdr``, ``cpl_in_sb``
west   ``req_in_ready``, ``cpl_in_ready``                  out     clk    376 ps        4 ns
east   ``req_out_valid``, ``req_out_hdr``,                 out     clk    470 ps        4 ns
       ``req_out_sb``, ``cpl_out_valid``,
       ``cpl_out_hdr``, ``cpl_out_sb``
east   ``req_out_ready``, ``cpl_out_ready``                in      clk    470 ps        4 ns
south  ``port_present``, ``port_link_up``,                 in      clk    518 ps        4 ns
       ``port_posted_empty``
south  ``port_quiesce``                                    out     clk    518 ps        4 ns
south  ``paddr``, ``psel``, ``penable``, ``pwrite``,       in      pclk   4 ns          4 ns
       ``pwdata``
south  ``prdata``, ``pready``, ``pslverr``                 out     pclk   4 ns          4 ns
south  ``scan_en``, ``scan_mode``, ``scan_in[14:0]``       in      clk    376 ps        4 ns
south  ``scan_out[14:0]``                                  out     clk    376 ps        4 ns
south  ``scan_in[15]``                                     in      pclk   376 ps        4 ns
south  ``scan_out[15]``                                    out     pclk   376 ps        4 ns
=====  ==================================================  ======  =====  ============  =============

Every output except ``scan_out`` comes straight from a flop. ``scan_out`` is low in the RTL, and the layout joins
each bit to the last flop of its chain.


Sideband
--------

The port arbiter must drive every sideband bit. It computes even parity over each header double word into
``req_in_sb[15:12]`` and ``cpl_in_sb[15:12]``, gives a payload handle, and names the source host of a request or the
source port of a completion. A header that fails parity is replaced by a discard marker, so the arbiter need not
recheck it.

The crossbar acts on the egress kind:

======================  ===========  =============================================================================
Lane                    Kind         Crossbar action
======================  ===========  =============================================================================
``req_out``             00           send the request and its payload to the port in ``req_out_sb[3:0]``
``req_out``             01           send the local completion to the host in ``req_out_sb[1:0]``
``req_out``             10           free the payload of the handle, send nothing
``cpl_out``             00           send the completion and its payload to the host in ``cpl_out_sb[1:0]``
``cpl_out``             01           send the completer abort to the host, with no payload
``cpl_out``             10           send the MSI write, whose data is in DW3, to the host
``cpl_out``             11           free the payload of the handle, send nothing
======================  ===========  =============================================================================


Port status
-----------

``port_present``, ``port_link_up`` and ``port_posted_empty`` are sampled on ``clk`` with no synchroniser, so drive
them from flops on ``clk``. ``port_posted_empty[p]`` must be high only when no posted write is on its way between the
switch and port *p*'s device in either direction. The block releases completer aborts for *p* only while it is high,
and a rebind of *p* rewrites the binding only after it was high or the link was down. ``port_quiesce[p]`` is high
while a move or an unbind of port *p* runs.


Scan
----

In ``shift``, ``scan_mode`` is high and ``clk`` and ``pclk`` run at 10 ns. ``scan_en`` is high while the chains
shift. The mode times it as an input of ``clk`` with the 4 ns budget, so that its buffer tree to every scan flop's
SE pin is checked against a shift cycle, and bounds its paths into chain 15 on ``pclk`` by one shift period.
``scan_in[i]`` feeds chain *i* and ``scan_out[i]`` ends it. Chains 0 to 14 run on ``clk`` with about 800 flops
each, and chain 15 runs on ``pclk``. The chains are stitched in the layout, so ``scan_out`` is low in the RTL.
Placement stitches them by location, and the clock tree stage threads each chain on ``clk`` again through its own
flops by leaf net of the tree. The layout's results hold each chain's length and final order in
``scan_chains.txt``, which is the order that a tester's patterns must follow, and the placement order in
``scan_chains_place.txt``. In ``func`` hold ``scan_en`` and ``scan_mode`` low.


Metal-only changes
------------------

The base layers of every product hold 54 clusters of spare cells (55 on the 16-entry derivative), each with four
scan flops on the ``clk`` tree and twenty gates (the specification's section *Spare cells*). A change to the RTL
after a layout is released can be built on them in the metal layers alone, and the base layout stays as it is.
Revision 2 was built so on the layout of release 1.2, by the ECO stage of ``eco/eco.mk`` (``eco/README.rst``).
Release 1.5 lays out every product anew, so the stage is no longer part of the build. Its rules ran last at commit
a3eda16, and they have not been run on a release 1.5 layout.

The stage takes the change as ``rtl.patch`` (and ``tb.patch`` for the testbench) in a folder of its own, synthesizes
a patched copy as the base was synthesized, and compares the new netlist with the routed base register by register.
Every endpoint whose cone differs in structure is proved equal to the base with an SMT solver (z3 must be on the
path), or shown to differ by a case that joins the simulation patterns. Where several changed endpoints share an
internal net whose new function mends them all, the stage drives that net's loads anew (a patch point). The patch
is mapped onto the spare kinds, each gate takes the nearest free spare within 40 µm, and the mapped gates are proved
equal to the patch. The stage then reconnects the spares on the routed base, reroutes only the nets whose pins
changed, and times both layouts as sign-off does, failing on any negative slack, since its repair may only take
spares. It fails with a message that names the gate when no spare serves it, for example a register with an
asynchronous reset, a register on ``pclk`` (chain 15 has no spares) or a cone too large for the clusters around it.
Such a change needs new base layers. A change that ships gets a sign-off configuration of its own with a
``[frozen]`` table that keeps the base layers, pins, outline, ports and clock tree, as ``signoff/pbu_revision_2.toml``
did.


Products and their views
------------------------

Release 1.5 builds three products, each laid out from the RTL with revision 2's function and the twelfth round's
mends. The released block has 12 route entries. The 16-entry derivative has 16, so that a switch can bind all 16
downstream ports at once, in a layout and outline of its own. The 1.25 GHz speed grade is the released block's
function closed for an 800 ps core clock in the released block's place: its outline and the place, layer and size of
every pin of its LEF abstract are the block's, and ``make pins`` and ``make f1250-pins`` hold both abstracts to
``signoff/pbu_pins.txt``. A chip carries one product, and the views of one never stand in for another's. ``make
signoff`` builds and signs off all three from a clean checkout.

=====================  ============================  ============================  ============================
Item                   Released block                16-entry derivative           1.25 GHz speed grade
=====================  ============================  ============================  ============================
build                  ``make gds``                  ``make w16-gds``              ``make f1250-gds``
layout                 ``build/flow/results/         ``build/flow/results/         ``build/flow/results/
                       asap7/pbu/base/``             asap7/pbu/w16/``              asap7/pbu/f1250/``
views                  ``make views``, into          ``make views-w16``, into      ``make views-f1250``, into
                       ``build/views``               ``build/views_w16``           ``build/views_f1250``
sign-off               ``signoff/pbu.toml``          ``signoff/pbu_w16.toml``      ``signoff/pbu_f1250.toml``
constraints            ``constraints/pbu_func.sdc``  as the released block         ``constraints/
                       and ``pbu_shift.sdc``                                       pbu_f1250_func.sdc`` and
                                                                                   ``pbu_f1250_shift.sdc``
outline                163.296 by 164.160 µm         167.616 by 166.320 µm         163.296 by 164.160 µm
``ID``                 ``{8'h02, 8'd16, 8'd4,        ``{8'h02, 8'd16, 8'd4,        ``{8'h02, 8'd16, 8'd4,
                       8'd12}``                      8'd16}``                      8'd12}``
``clk``                941 ps                        941 ps                        800 ps
port budgets           376, 470 and 518 ps on the    as the released block         320, 400 and 440 ps
                       west, east and south edges
tick, reset time-outs  0.96 µs, 61.7 µs              0.96 µs, 61.7 µs              0.82 µs, 52.4 µs
power at TT            67.4 mW                       67.6 mW                       79.5 mW
static drop            2.10% on VDD, 1.99% on VSS    2.18% on VDD, 2.02% on VSS    2.43% on VDD, 2.48% on VSS
=====================  ============================  ============================  ============================

The derivative's pins stand on the same edges and in the same order as the released block's, on longer edges, and
its M9 feed points are listed in ``signoff/pbu_w16.sources.toml``. Read ``ID[7:0]`` in software to tell the
derivative apart. The grade reads the released block's ``ID``, so software learns it from the clock that the system
gives it. The grade's hand-off constraints time ``clk`` at 800 ps, and its timing views belong to that clock alone.
Power is from run ``release_1_5c`` with the workload's activity at the product's clock, and includes 2.0 mW for each
macro (2.4 mW on the grade, the requirements' 2.0 mW scaled with the clock). The *Port-binding unit interface*,
section "Revisions", gives the grade's port budgets and times.


Power
-----

The block has one supply, VDD, and its ground, VSS. Its M8 and M9 mesh covers 25% of each layer for each rail, and
the parent feeds it where the block's M9 straps meet its north and south boundary. Connect every M9 strap of both
rails at both edges. The specification's 3% static drop is the block's own, measured from those feed points, so the
parent's drop to the boundary belongs to the parent's budget. Sign-off measured 67.4 mW at TT with the workload
run's activity (run ``release_1_5c``), 49.9 mW of it in the ten macros, which includes 2.0 mW added for each macro.
The static drop measured from those feed points is 2.10% on VDD and 1.99% on VSS.
