Rebind sequencer and egress insertion
=====================================

The rebind sequencer (``pbu_rebind_seq``) carries out the fabric manager's bind, move and unbind commands and holds
every binding of the unit. Egress insertion (``pbu_egress_insert``) holds the completer aborts that a tracker scan
builds and the sequencer's MSI writes, and offers them to the completion lane's egress. The commands, result codes
and visible steps are given in the *Port-binding unit interface*, section "Commands". This chapter gives the order of
the steps, the cycle of each visible effect and the rules where a step meets live traffic.


Binding state
-------------

The sequencer owns these flops, and every other unit reads them.

========================  ==========  ===============================================================
Signal                    Width       Contents
========================  ==========  ===============================================================
``port_bound``            16          the port is bound to a virtual bridge
``port_host``             2 a port    host of the port's bridge
``port_vb``               4 a port    virtual bridge of the port
``port_entry``            5 a port    route entry that the port owns while it is bound
``vb_bound``              64          the bridge ``{host, vb}`` has a port
``vb_port``               4 a bridge  port of the bridge
``port_quiesce``          16          also the top's output of that name
``port_late``             16          late-completion wait, read by the completion lane
========================  ==========  ===============================================================

All of them are cleared by the core reset, so after ``rst_n`` no port is bound, no route entry is in use and no
port is quiesced or waiting.


Steps of a sequence
-------------------

``STATUS[11:8]`` shows the step. The step changes at a rising edge of ``clk``, and busy is high in every step but
``IDLE``.

====  ==============  ==============================================================================================
Code  Step            What happens
====  ==============  ==============================================================================================
0     ``IDLE``        waits for a command
1     ``QUIESCE``     ``port_quiesce[p]`` is high. Waits two cycles, then until ``req_port_pending[p]`` is low.
2     ``DRAIN``       waits until ``count[p]`` is 0 and the posted test passes, or until ``DRAIN_TIMEOUT`` tick
                      advances have passed
3     ``SCAN``        the tracker scans for *p*, and the aborts are sent or dropped
11    ``LATE_WAIT``   waits until ``port_late[p]`` is low
4     ``EVENT_OLD``   sets Presence Detect Changed and DLL State Changed in the old bridge and frees that bridge
                      unless it is also the new one, then sends its MSI write if the bridge enables it
5     ``EVENT_NEW``   the same for the new bridge, which is bound to *p*
6     ``LOAD``        reads words 0, 1 and 2 of the new bridge and builds the route entry from them
7     ``SWITCH``      one cycle. The route entry and the port's binding flops change together at its closing edge.
8     ``REFRESH``     writes words 0, 1 and 2 of the new bridge with an empty mask
9     ``UNBIND_OLD``  clears the binding field of the old bridge's word 3
10    ``BIND_NEW``    sets the binding field of the new bridge's word 3 to *p*
====  ==============  ==============================================================================================

Each command runs a fixed subset of these steps in this order.

=========================================  ====================================================================
Command                                    Steps after ``IDLE``
=========================================  ====================================================================
bind of an unbound port                    ``EVENT_NEW``, ``LOAD``, ``SWITCH``, ``REFRESH``, ``BIND_NEW``
move to another bridge                     ``QUIESCE``, ``DRAIN``, (``SCAN``, ``LATE_WAIT``), ``EVENT_OLD``,
                                           ``EVENT_NEW``, ``LOAD``, ``SWITCH``, ``REFRESH``, ``UNBIND_OLD``,
                                           ``BIND_NEW``
bind of a port to the bridge it has        ``QUIESCE``, ``DRAIN``, (``SCAN``, ``LATE_WAIT``), ``EVENT_OLD``,
                                           ``LOAD``, ``SWITCH``, ``REFRESH``, ``BIND_NEW``
unbind                                     ``QUIESCE``, ``DRAIN``, (``SCAN``, ``LATE_WAIT``), ``EVENT_OLD``,
                                           ``SWITCH``, ``UNBIND_OLD``
=========================================  ====================================================================

``SCAN`` and ``LATE_WAIT`` run only after a drain time-out. A bind of an unbound port never raises ``port_quiesce``, because no route
entry points at the port and its completions are already discarded as unexpected.

Every step that touches a shadow word hands one operation to the request lane (``seq_op_*``) and waits for its
response. The lane runs it through its configuration read-modify-write stage in a bubble of its own, so the step
takes as long as the lane needs to make that bubble.


Cycle of each visible effect
----------------------------

Let C be the rising edge of ``clk`` that samples an accepted command on ``cmd_valid``. The chapter on the registers
gives C for a write to ``CMD``.

=================================================  =============================================================
Effect                                             Edge
=================================================  =============================================================
``STATUS[3:1]`` holds the result                   C
``STATUS[0]`` rises, ``STATUS[4]`` and [5] clear   C
``port_quiesce[p]`` rises                          C
end of ``QUIESCE``                                 C + 3 at the earliest, then the first edge with
                                                   ``req_port_pending[p]`` low
end of ``DRAIN`` without a time-out                the first edge in ``DRAIN`` with ``count[p]`` at 0 and the
                                                   posted test passing
drain time-out, ``STATUS[4]`` and                  the second edge in ``DRAIN`` after the ``DRAIN_TIMEOUT``-th
``port_late[p]`` rise                              advance of ``TICK``, with ``count[p]`` above 0 or the posted
                                                   test failing
``scan_start``                                     high for the one cycle after the drain time-out
posted time-out, ``STATUS[5]`` rises               the second edge after the ``POSTED_TIMEOUT``-th advance of
                                                   ``TICK`` while an abort has waited with the flag low
start of ``LATE_WAIT``                             the edge after the scan has ended with every abort sent or
                                                   dropped
end of ``LATE_WAIT``                               the first edge at which ``port_late[p]`` was low in the cycle
                                                   before
a bridge's ``vb_bound`` and ``vb_port`` change     the edge in ``EVENT_OLD`` or ``EVENT_NEW`` where the lane takes
                                                   the step's operation (``seq_op_valid`` and ``seq_op_ready``
                                                   high)
route entry written, port's binding switched       the closing edge of ``SWITCH``
``port_quiesce[p]`` falls, ``STATUS[0]`` falls     the edge of the last shadow operation's response
=================================================  =============================================================

The drain's posted test is a flop that samples at every edge whether ``port_posted_empty[p]`` is high or
``port_link_up[p]`` is low, so it passes in the cycle after such an edge. The drain needs it to pass as well as a
zero count, so on the path without a time-out the events and the new binding come only after it has passed. If it
has not passed by the drain time-out, the time-out path follows even with a zero count, with ``STATUS[4]``, the
scan and the late-completion wait, which ends only when ``port_link_up[p]`` falls or the fabric manager ends it. On
every path of a bound port the sequence therefore sets no event and rewrites no binding before
``port_posted_empty[p]`` was high, ``port_link_up[p]`` was low or an end-wait was accepted. A bind of an unbound
port has no old host and waits for none of them.

A time-out of *N* ticks expires at the second edge after the *N*-th advance of ``TICK`` after its wait began, so it
lasts between *N* - 1 and *N* times 1,024 cycles and two more, and a time-out of 0 expires at once. The drain time-out is loaded while
``QUIESCE`` lasts and counts from the first cycle of ``DRAIN``. The posted time-out is loaded again in every cycle in
which no abort waits, so it measures one unbroken stretch of waiting.

The late-completion wait of a port falls at the first edge at which ``port_link_up[p]`` is sampled low, or at the
edge C of an accepted end-wait command. A drain time-out sets it again at the same edge whatever the link does, so a
port whose link is already down leaves the wait one cycle after it enters it. The sequence holds in ``LATE_WAIT``
until the wait has fallen, so neither host sees the events or the new binding while the port's late completions
are still discarded, and the wait never lasts past its sequence. The sequencer accepts an end-wait command (result
0) only while the sequence is in ``LATE_WAIT`` and the command's port is in its wait, although it is busy. In every
other step, and for any other port, the end-wait is refused as wrong state (result 4). It is refused during
``SCAN`` too, because a completion that the ended wait lets through could meet a scan that is still to act on its
entry, and the abort would then claim the bytes that the completion delivers. A port is never in its wait outside a
sequence, so an end-wait while the sequencer is idle is always refused.


Route entry and binding rewrite
-------------------------------

The route entry of a bind is built from the new bridge's words 0 to 2 as ``LOAD`` reads them, with the valid bit,
the host and the port added. At the closing edge of ``SWITCH`` the entry is written and the port's binding flops
take the new bridge. For an unbind the entry is written invalid and the port becomes unbound at the same edge. The
bridges' own flops (``vb_bound``, ``vb_port``) changed earlier, with their events. A move keeps the port's own
route entry. A bind of an unbound port takes the lowest free entry, which was chosen when the command was accepted.

A host may write its bridge's windows while the bind runs. A write that passes the read-modify-write stage before
``LOAD`` reads that word is in the entry. A write between that read and ``SWITCH`` would be missed, so ``REFRESH``
writes words 0 to 2 again with an empty mask after ``SWITCH``. The lane treats each as a write to a bound bridge and
reloads the entry's fields from the stored word, in order with the host's own writes. From the end of ``REFRESH``
the entry holds every host write to those words, and later writes update it as for any bound bridge. While this
runs on a move, ``port_quiesce[p]`` keeps the entry from matching.

The events and the binding fields of word 3 are written with masks, so a host's write of one to clear in Slot Status
and the sequencer's event set are applied one after the other in the order they pass the read-modify-write stage,
and neither undoes the other.


Events and MSI writes
---------------------

``EVENT_OLD`` and ``EVENT_NEW`` each write word 3 of their bridge with bits 19 (Presence Detect Changed) and 24
(DLL State Changed) set under the same mask. The lane returns the word after the write. If bit 5 of it (Hot-Plug
Interrupt Enable) is set together with bit 3 (Presence Detect Changed Enable) or bit 12 (Data Link Layer State
Changed Enable), the sequencer raises ``msi_valid`` with an MSI write for the bridge's host and waits until the
completion lane takes it. Otherwise the step ends with the response. Revision 1 sends the MSI write whenever bit 5
is set. A bridge that is both the old and the new one gets one event and at most one MSI write.

The bridges' presence and link bits change with the events, ahead of the binding rewrite. At the edge where the
lane takes the old bridge's event operation, that bridge's ``vb_bound`` bit clears, unless it is also the new
bridge. At the edge where it takes the new bridge's operation, that bridge's ``vb_bound`` bit sets and its
``vb_port`` takes *p*. A read samples these flops at its edge 2. A read ahead of the operation in lane order has
passed its edge 2 by the edge that takes the operation, and a read behind it reaches its edge 2 only later. Every
read that passes the read-modify-write stage after the event therefore sees the new state with it, and every read
ahead of it sees the old state without it.

Routing still changes only at ``SWITCH``. Between the events and ``SWITCH`` the bridge flops steer host writes of
words 0 to 2 to the port's route entry only on a move, where ``port_quiesce[p]`` keeps that entry from matching and
``SWITCH`` and ``REFRESH`` then load it whole from the new bridge. On a bind of an unbound port the port owns no
entry yet, and no field write reaches one.

The enables are those of the word that the event writes, so a host's Slot Control write counts for the event only
if it passes the read-modify-write stage first. The rule is a level on the enables, and the status bits that an
earlier event left set do not matter. A host's configuration write never sends an MSI write, also when it sets the
enables while Slot Status bit 3 or 8 is set. The *Port-binding unit interface*, section "Rebind sequence", gives
what a hot-plug driver must do about it.

=========  ===================================================================================
Field      MSI write
=========  ===================================================================================
DW0        ``32'h4000_0001``, a memory write of 32-bit address with one data DW
DW1        requester ``{VS_BUS[h], 1'b0, vb, 3'b000}``, tag 0, Last BE ``0000``, First BE ``1111``
DW2        ``{MSI_ADDR[h][31:2], 2'b00}``
DW3        ``MSI_DATA[h]``
sideband   handle 0, kind ``10``, source port *p*, destination host *h*
=========  ===================================================================================

The scan's completer aborts carry the Completer ID ``{VS_BUS[h0], 1'b0, v0, 3'b000}`` of the old bridge, which the
sequencer gives the tracker on ``scan_completer_id`` for the whole scan.


Egress insertion
----------------

Insertion holds eight abort slots, slot *b* for tracker bank *b*, and passes the sequencer's MSI write through. Each
slot is free, reserved or full.

==================  ===================================================================================
Event               Slot
==================  ===================================================================================
``slot_reserve``    free to reserved. The bank has issued a scan read and holds the slot for its result.
``slot_write``      reserved to full, with the abort's header and sideband
``slot_unreserve``  reserved to free. The row needed no abort.
abort taken         full to free, counted in ``ABORT_SENT``
abort dropped       full to free, counted in ``ABORT_DROPPED``
abort cancelled     full to free, counted in neither
==================  ===================================================================================

``slot_free`` is high only for a slot that is neither reserved nor full, so a scan read never runs without a place
for its abort.

Insertion offers the lowest full slot. It samples ``port_posted_empty`` into flops at every edge, and an abort is
offered (``ins_valid``) only in a cycle whose sampled flag for the abort's port (sideband bits 5 to 2) is high. An
abort therefore enters the completion egress only at an edge that follows an edge at which its port's flag was
high. The MSI write is offered only when no slot is full, and the sequencer raises it only after every abort of
its sequence has been sent or dropped, so every abort leaves before the sequence's MSI writes.

From the posted time-out to the end of the sequence ``drop_aborts`` is high. Insertion then offers no abort and
frees the lowest full slot at each edge, one a cycle, counting each in ``ABORT_DROPPED``. Aborts that the scan
writes later are dropped in the same way.

A non-posted request of host *h* and tag *t* cancels a full slot whose sideband host is *h* and whose header tag
(``hdr[47:40]``) is *t*, and also an abort of that host and tag that is being written into its slot at the same
edge. It does so at the edge that accepts it on ``req_in`` (``req_accept_valid``), whatever its outcome, and a
forwarded request does so again at its edge 4 (``req_alloc_valid``). The host has given up that tag, so the abort
would be taken for its new request.

An abort that is being written into its slot is cancelled too when the request lane holds a non-posted request of
its host and tag in either skid entry or in stages 1 to 3 (``req_held_*``). The scan has then cleared the entry,
and no abort is queued for it. Such a request was accepted before the abort existed, so its acceptance had nothing
to cancel, and without this rule the abort could leave before the request allocates. A forwarded request allocates
one edge after it leaves stage 3. An allocation at the scan's deciding edge or after the scan's read stops the
scan, and one before the read gives the scan the new entry, so no abort of the old request is queued once the unit
holds a newer non-posted request of that host and tag. A request answered without allocating stops covering the
tag when its completion leaves stage 3 for the request egress. An abort queued after that leaves on the completion
egress, and its order against that completion is free.

The sequencer learns the state of the slots from two levels. ``aborts_pending`` is high while any slot is reserved
or full, and the scan step ends only when it is low. ``abort_waiting`` is high while a full slot's sampled flag is
low, and it runs the posted time-out.


Collisions
----------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Meeting
     - Outcome
   * - An abort is taken at the edge of an allocation that cancels it
     - It is sent, and counted in ``ABORT_SENT``.
   * - An abort is written into its slot at the edge of a cancelling allocation
     - It is cancelled before it is ever offered.
   * - An abort is dropped at the edge of a cancelling allocation
     - It is cancelled, and counted in neither counter.
   * - ``port_posted_empty[p]`` falls while an abort is offered
     - The abort may still be taken at the next edge, and not after it.
   * - A drain time-out and ``port_link_up[p]`` low at one edge
     - The wait is set, and it ends at the next edge.
   * - A host writes the new bridge's words 0 to 2 during a bind
     - The route entry holds the write, as given in "Route entry and binding rewrite".
   * - A command arrives while a sequence runs
     - It is refused as busy, except an end-wait, which is accepted in ``LATE_WAIT`` for the port in its wait and
       refused as wrong state otherwise.
   * - An end-wait arrives while the sequence is still in ``SCAN``
     - It is refused as wrong state, and the wait goes on.
   * - An end-wait is accepted at the edge where ``port_link_up[p]`` is sampled low
     - The wait falls at C, and ``LATE_WAIT`` ends at the next edge.
