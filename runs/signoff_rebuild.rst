Sign-off rebuilt from the checkout
==================================

``make signoff`` rebuilt the frozen RTL from an empty build folder to the merged layout on commit 0458135, which
holds the same RTL, constraints, flow settings and testbench as ``signoff_final``, and ran the whole sign-off
command on 8 threads in 50 minutes, then the project's own steps. The flow took 12 minutes from synthesis to GDS.
Every check passed, and the record check, which compares the main figures with ``runs/signoff.csv``, ran this time
and passed too::

   PASS  slack        45 of 45 items passed, 795 s
   PASS  mutants      2 of 2 items passed, 2762 s
   PASS  clocks       16 of 16 items passed, 2961 s
   PASS  drc          3 of 3 items passed, 2409 s
   PASS  lvs          7 of 7 items passed, 729 s
   PASS  ir           2 of 2 items passed, 2169 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its placement read +33.8 ps of setup slack at SS after detailed placement, with ideal clocks and placement
parasitics, from ``u_tracker.u_bank_5.scan_row[4]`` to ``u_tracker.stage3_requester_match``. The layout came out
the same as ``route_4``: 79,842 placed cells, 11,835.4 um2 of standard cells, 598,419 um of
wire and the same slack at every corner to the ps. Power on the workload read 67.12 mW against 66.92 mW, within the
record check's 2%.

=========================  ============  ============  ============
Figure                     SS            TT            FF
=========================  ============  ============  ============
Setup slack, func          52.6 ps       153.5 ps      207.8 ps
Hold slack, func           23.0 ps       16.1 ps       9.7 ps
Setup slack, shift         733.8 ps      801.5 ps      838.8 ps
Hold slack, shift          23.0 ps       16.1 ps       9.7 ps
Clock arrival, clk mean    233.7 ps      171.3 ps      136.8 ps
Port registers off mean    22.7 ps       16.1 ps       13.1 ps
=========================  ============  ============  ============

The bench of this commit catches all 30 mutants of the draw over all modules and all 20 in control logic, where
``signoff_final``'s bench caught 28 and 20. Coverage is 99.74% of lines and 99.60% of branches. The three lines
and two branches not reached are the default arms of the sequencer's state case and of the route entry's field
update.

The static drop is 2.06% on VDD and 2.11% on VSS (14.8 mV) at the tracker memory ``u_tracker.u_bank_5``, with 49.9 mW
of the 67.1 mW in the memories. These rest on the memory's typical-only Liberty and the 2.0 mW a macro of the
specification, so they are estimates. The DRC deck ran on 58 of the die's 289 windows of 10 um, as the sign-off
command samples a die of this size, and found no marker beside the 55,963 of the 16 rules that stock blocks break.
The router left no marker. Four more draws of windows (``signoff run --only drc --seed N`` with N from 2 to 5, runs
``drc_seed2`` to ``drc_seed5``) ran the deck on another 58 windows of the same GDS each and found no marker either,
beside 57,262 to 59,300 of the stock rules. The draws may overlap, and which of the 289 windows they covered
together was not worked out.

The project's own steps all passed: the scan shift flush of all 16 chains and its failure on a chain cut in two,
the four-state reset check, the SLVT share (550 cells, 0.7%), the floorplan and scan targets on the final layout,
the clock report and the search for withdrawn shapes in the netlists, DEF and GDS.

Release bars
------------

``signoff run signoff/pbu.toml --release`` then ran on the same build, with the checkout at commit 749278c, whose
RTL, testbench, constraints and sign-off configuration are those of commit 0458135 (run ``signoff_release``). With
the release bars applied and nothing open, it gave the same verdict and figures in 46 minutes::

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
