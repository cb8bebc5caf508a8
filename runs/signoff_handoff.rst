Sign-off with the final testbench
=================================

The testbench gained a check of review finding R3-07 in ``test=errors`` after run ``signoff_rebuild``, so ``make
signoff`` ran again from an empty build folder on commit 7551ba0, whose RTL, constraints and flow are those of the
earlier run. The flow rebuilt the same layout in 12 minutes, and the sign-off command took 44 minutes on 8 threads::

   PASS  bench        15 of 15 items passed, 590 s
   PASS  coverage     3 of 3 items passed, 625 s
   PASS  gatesim      22 of 22 items passed, 2051 s
   PASS  mutants      2 of 2 items passed, 2251 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS pbu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals that of ``signoff_rebuild``: setup +52.6 ps at SS, hold +9.7 ps at FF, 67.12 mW, a static drop
of 2.11%, coverage of 99.74% of lines and 99.60% of branches, and 30 of 30 and 20 of 20 mutants caught. The bench's
four figures are unchanged.

The project's own steps then passed, all nine: the scan shift flush of all 16 chains and its failure on a chain cut
in two, the four-state reset check and its failure on a stand-in with unreset readies, the SLVT share (0.7%), the
floorplan and scan targets, the clock report and the search for withdrawn shapes.

``make views`` then wrote the hand-off views of this layout and their check passed. The abstract is 163.296 by
164.16 um, as the die, with all 767 ports of the netlist. The largest clock-to-output delay in the timing models'
tables is 684.0 ps at SS, 489.2 ps at TT and 387.4 ps at FF, so each corner's model carries its own delays.
