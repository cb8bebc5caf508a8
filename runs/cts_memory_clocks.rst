Memory clocks ahead of the flops
================================

The plan clocks the ten memories about 60 ps ahead of the flops, so that the tracker read cycle gains that time and
the memories' 50 ps input hold is eased. The memories' clock pins are taken off the clock before the tree is built
and hung on the register tree after it. Three runs of the clock tree stage decided how they are hung. Every run built
the same register tree: 832 LVT buffers on ``clk``, depth 4 to 6, and a mean arrival of about 236 ps at the slow
corner with placement estimates.

Run ``cts_leaf_hang``
---------------------

Each memory's clock pin was joined to the tree net with a load near it whose arrival came closest to the target
of 176 ps. The leads came out far from it::

   clock finish: u_req_lane.u_shadow.u_bank_0.u_sram.u_macro clock at 291.3 ps, -55.7 ps ahead of the flops
   clock finish: u_tracker.u_bank_1.u_sram.u_macro clock at 230.4 ps, 5.3 ps ahead of the flops
   clock finish: u_tracker.u_bank_4.u_sram.u_macro clock at 167.3 ps, 68.3 ps ahead of the flops

The memory's clock pin loads 25 fF, against about 0.5 fF for a flop, so a leaf buffer that takes one on slows by 40
to 80 ps, and two memories sat on the same leaf net. The fix gives the memories buffers of their own.

Run ``cts_buffer_each``
-----------------------

One buffer beside each memory, fed from the tree net within 45 um that brought it closest to the target, tried net
by net with the arrival measured after each try. Eight of the ten buffers ended on the root net, each with up to 45
um of its own wire, and that load moved the flops' mean from 236 to 255 ps. The two shadow banks on the north edge
found no net earlier than 212 ps within reach, since the root buffer stands by the clock pin on the south edge. The
stage measured the leads by the late arrival (11 to 42 ps) and the clock report midway between early and late, as
sign-off does (45 to 77 ps), so the two disagreed. The stage now measures as the report does.

Fix and run ``cts_group_buffers``
---------------------------------

The memories whose clock pins face one channel now share one buffer at the centre of their pins: one for each
tracker cluster and one for the shadow pair. The search widens its reach where no near net is early enough, and
takes smaller buffers where the earliest net still arrives too soon. The port's own net is left out. The memories'
buffers are kept from repair, and the leads are measured again after repair::

   clock finish: memory_clock_buffer_0 as BUFx8_ASAP7_75t_L fed from clknet_0_clk after 30 nets, memories at 174.6 ps
   clock finish: memory_clock_buffer_1 as BUFx12f_ASAP7_75t_L fed from clknet_0_clk after 30 nets, memories at 192.3 ps
   clock finish: memory_clock_buffer_2 as BUFx12f_ASAP7_75t_L fed from clknet_0_clk after 2 nets, memories at 190.4 ps

=====================  ==================  ==================  ==================
Figure                 cts_leaf_hang       cts_buffer_each     cts_group_buffers
=====================  ==================  ==================  ==================
Flops' mean, slow      236 ps              255 ps              246 ps
Memory lead, slow      -58 to 68 ps        45 to 77 ps         54 to 72 ps
Port register spread   not measured        -18 to 28 ps        -7 to 6 ps
Setup slack, slow      15 ps               40 ps               53 ps
Hold slack, fast       10 ps               12 ps               12 ps
=====================  ==================  ==================  ==================

The clock report holds every later run to a lead of 40 to 80 ps at the slow corner and to port registers within 30
ps of their clock's mean. After routing and extraction (``route_2``) the leads were 60 to 66 ps at the slow corner and
36 to 40 ps at the fast one.

What is left
------------

All three groups feed from the root net, the shadow pair over about 150 um of wire. Hold repair after the tree
added about 6,800 buffers (3.6% of cell area), most of them on scan paths between flops on different leaves. A
chain order that follows the tree's leaves would save most of them and has not been tried.
