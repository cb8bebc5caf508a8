Routing
=======

Signals route on M2 to M7 and the supply mesh takes M8 and M9. Global routing runs with the platform's 25% margin on
every layer for detailed routing, and with the repair of setup and hold on its parasitics. Two routes were made, the
second after the RTL had changed under the same floorplan (``route_2``), and both were judged at global route first.

Global route
------------

The first routes overflowed 8,915 tracks on 6,066 gcell edges, and the extra rounds took that to nothing on the
raw capacity. A few edges still take one track of the 25% margin::

   [INFO GRT-9010] 11 gcell edges exceed the adjusted capacity by 11 tracks; all have free tracks.
   Total          3434216       1022674           29.78%             4 /  2 / 23
   [INFO GRT-9011] Tightest area (23.9, 114.0) (26.2, 116.3) um: 112% of what detailed routing can fill

The congestion report puts those edges in two places. Most lie on the gcells beside the halos of the east tracker
cluster, where 74 memory pins on M4 leave each macro's channel side (x of 102 and 119 um, y of 12 to 44 um). The
rest lie in the request lane's ingress logic about 24 um in from the west pins (y of 114 to 119 um). Usage is 30% of
the derated capacity over the die, 42% on M4 and M6.

Detailed route
--------------

Detailed routing closed in six rounds with no violation, in 19 s on 8 threads, and the antenna check found nothing
(the kit states no antenna rules). Sign-off's own router check and the flow's DRC deck agree.

==========================  =========================  =========================
Figure                      route_1                    route_2
==========================  =========================  =========================
Global route edges over     10, one track each         11, one track each
the 25% margin
Router violations           0                          0
Wire length (sign-off)      590 mm                     not measured
Setup slack, slow           57.7 ps (extracted)        60.4 ps (extracted)
Hold slack, fast            9.3 ps (extracted)         9.7 ps (extracted)
Cell area                   11,752 um2                 11,777 um2
==========================  =========================  =========================

Routes after the memories' grid
-------------------------------

The memories' own supply straps (see the run record on the static drop) put M6 straps over each memory at twice the
core's density. On the frozen RTL (``route_4``) the edges over the margin rose to 19, twelve of them in a row of
gcells at y of 27 um, in the 4.3 um gap between the two stacked memories of the east cluster's west column. The
gap's M2 and M4 tracks take the horizontal wires that no longer fit on M6 over the memories::

   [INFO GRT-9010] 19 gcell edges exceed the adjusted capacity by 19 tracks; all have free tracks.
   bbox = (104.8800, 26.7900) - (105.4500, 27.3600) ... (111.1500, 26.7900) - (111.7200, 27.3600)

A trial build (``route_5``, in a folder of its own) kept the memories' M5 and M7 straps and put their M6 straps
back at the core's 5.4 um pitch. Its global route left 3 edges over the margin, one track each, and detailed routing
closed with no violation. The static drop at the same workload power rose from 2.11% to 2.31%::

   drop/VDD  2.2446 % (at most 3), 15.7 mV at u_tracker.u_bank_5.u_sram.u_macro (152.756, 38.88)
   drop/VSS  2.3136 % (at most 3), 16.2 mV at u_tracker.u_bank_5.u_sram.u_macro (152.756, 38.496)

==========================  ====================  ===================
Figure                      route_4, signed off   route_5, trial
==========================  ====================  ===================
M6 over the memories        2.7 um pitch          5.4 um pitch
Edges over the 25% margin   19                    3
Router violations           0                     0
Setup slack, slow           51.6 ps               53.4 ps
Hold slack, fast            9.9 ps                9.8 ps
Static drop (sign-off)      2.11%                 2.31%
==========================  ====================  ===================

What is left
------------

No route so far has overflowed the raw capacity, and detailed routing never needed a second try. The signed-off
layout keeps the denser M6 straps. The trial's grid would clear most of the edges over the margin for 0.2 points of
drop, and needs a whole sign-off run before it replaces the signed-off one. The remaining edges lie at the
memories' pin faces, where a gcell is mostly memory and its few M4 tracks take the pins' wires.
