Rebank note
===========

The memory release withdrew the 256-deep, 64-wide single-port macro on which the tracker's four banks and the
shadow state's one bank were drawn. The port-binding unit now uses ten ``fakeram7_128x64`` macros, each 16.72 µm by
21.6 µm. Eight of them hold the tracker and two the shadow state, and both decision latencies stay at four cycles.

Macro map
---------

======  ===============================================  =====================  =====================  ===========
Macro   Instance                                         Holds                  Row                    Placement
======  ===============================================  =====================  =====================  ===========
T0      ``u_tracker.u_bank_0.u_sram.u_macro``            tags with [2:0] = 0    ``{host, tag[7:3]}``   south, MY
T1      ``u_tracker.u_bank_1.u_sram.u_macro``            tags with [2:0] = 1    ``{host, tag[7:3]}``   south, R0
T2      ``u_tracker.u_bank_2.u_sram.u_macro``            tags with [2:0] = 2    ``{host, tag[7:3]}``   south, MY
T3      ``u_tracker.u_bank_3.u_sram.u_macro``            tags with [2:0] = 3    ``{host, tag[7:3]}``   south, R0
T4      ``u_tracker.u_bank_4.u_sram.u_macro``            tags with [2:0] = 4    ``{host, tag[7:3]}``   south, MY
T5      ``u_tracker.u_bank_5.u_sram.u_macro``            tags with [2:0] = 5    ``{host, tag[7:3]}``   south, R0
T6      ``u_tracker.u_bank_6.u_sram.u_macro``            tags with [2:0] = 6    ``{host, tag[7:3]}``   south, MY
T7      ``u_tracker.u_bank_7.u_sram.u_macro``            tags with [2:0] = 7    ``{host, tag[7:3]}``   south, R0
SH0     ``u_req_lane.u_shadow.u_bank_0.u_sram.u_macro``  words 0 and 1          ``{bridge, word[0]}``  north, MY
SH1     ``u_req_lane.u_shadow.u_bank_1.u_sram.u_macro``  words 2 and 3          ``{bridge, word[0]}``  north, R0
======  ===============================================  =====================  =====================  ===========

.. code-block:: text

   north   [SH0 MY | shadow channel | SH1 R0]

           [T0 MY][channel A][T1 R0]    [T4 MY][channel B][T5 R0]
           [T2 MY][channel A][T3 R0]    [T6 MY][channel B][T7 R0]
   south

The bridge index is ``{host, virtual bridge}``. The macro's pins lie on its left edge, so every macro faces a
channel, and each has a 2 µm halo.

Interleave
----------

The tracker is interleaved on ``tag[2:0]``. Consecutive tags of one host therefore fall in different banks, and
eight of them share one row across all eight banks. The shadow state is interleaved on the upper bit of the word
index, so a configuration access reads one word from one bank.

Latencies
---------

======================  =====================  =====================  ==================================  =====
Lane                    Before the rebank      After the rebank       Measured                            Bound
======================  =====================  =====================  ==================================  =====
Request lane            4 cycles               4 cycles               4 cycles, 1.000 header a cycle      5
Completion lane         4 cycles               4 cycles               4 cycles, 1.000 header a cycle      5
======================  =====================  =====================  ==================================  =====

The measured figures come from the testbench's workload run in Verilator at the 941 ps period, with
``WINDOW_ENTRIES`` at 12. That run drives both lanes at one header a cycle with memory reads, single and split
completions and posted writes, and prints ``req_decision_cycles`` and ``cpl_decision_cycles``, the cycles from the
edge that accepts a header to the edge that presents its decision, with ``req_headers_per_cycle`` and
``cpl_headers_per_cycle`` over the same window of steady traffic. These lines are from its log:

.. code-block:: text

   FIGURE req_headers_per_cycle 1.000
   FIGURE cpl_headers_per_cycle 1.000
   FIGURE req_decision_cycles 4
   FIGURE cpl_decision_cycles 4

The "before" column is the plan's design figure for the 256-row banks, which were never built, so it is not
measured.

The completion lane keeps its four cycles because the requester ID and source port are compared beside each bank
before the eight-way select. The estimate of that cycle rests on the macro's typical-only Liberty with a 10% derate
and is given in the *Port-binding unit specification*, section "Sizes and margins".

After layout
------------

The figures below come from the release run ``release_1_5c`` (commit 2d5de63), the sign-off of the released block
with the twelfth round's mends and ``WINDOW_ENTRIES`` at 12, laid out anew in the frozen outline, and the read cycle
report was made on its layout with the run's extracted wires. They rest on the macro's typical-only Liberty and are
estimates in that sense. The same run signs off the 16-entry derivative, which has the same ten macros in the same
arrangement and orientations in an outline of its own, and the 1.25 GHz speed grade, which has them at the block's
places. Both lanes take four cycles at one header a cycle on every product, 3.2 ns on the grade. The worst setup at
SS is +59.4 ps on the block, +46.3 ps on the derivative and +34.2 ps on the grade. Releases 1.1 to 1.4 had the same
macro map and latencies (run records *Release 1.1* to *Release 1.4*).

==========================================  ==========================  ============================================
Figure                                      Value                       Source
==========================================  ==========================  ============================================
macro clock lead over the flops             59 to 64 ps at SS,          the clock report on the final layout
                                            31 to 38 ps at FF
tracker read cycle, worst bank              385.8 ps of setup slack     ``make read-cycle-report``, bank 7
                                            at SS
setup slack in ``func`` at SS               59.4 ps                     the sign-off command
hold slack in ``func`` at FF                10.5 ps                     the sign-off command
router violations                           0                           the sign-off command
==========================================  ==========================  ============================================

Every bank's read cycle has between 385.8 and 437.9 ps to spare, and release 1.0's figures are reported path by path
in the run record *Tracker read cycle*. The block's worst setup path lies elsewhere, from a scan row register of
tracker bank 2 into the enable of a valid-bit group's clock gate.

Withdrawn macro
---------------

The list of usable macros is built by script from the installed kit with every 256-deep, 64-wide shape removed.
The build fails on any reference to a removed shape in the RTL, the netlist, the DEF or the GDS. The first synthesis
found none in the RTL or its netlist.
