Port-binding unit specification
===============================

The port-binding unit (PBU) sits between the port arbiter and the crossbar of a composable PCIe and CXL switch.
It serves four hosts and sixteen downstream ports. Every request header that a host sends passes through it and is
routed to a downstream port. Every completion that a device returns is matched against the request that caused it
before it goes back to its host. The unit answers each host's configuration accesses to its virtual bridges, and it
moves a downstream port from one host's virtual switch to another's without resetting either host. The fabric
manager drives it over a 32-bit APB slave and polls a status register, so the unit has no interrupt pin.

The unit is one flat block, ``pbu``, on ASAP7. It runs at 941 ps (1.0625 GHz) on ``clk`` and takes the fabric
manager's accesses on ``pclk`` at 10 ns, which is asynchronous to ``clk``. It holds about 50,000 standard cells and
ten ``fakeram7_128x64`` single-port macros.

The ports, header fields, registers, commands and collision rules are given in the *Port-binding unit interface*.
What the parent level must provide is given in the *Integration notes*. The chapters at the end of this document
give each unit in detail.

This document describes revision 2, as release 1.5 lays it out. Revision 2 changes the version in ``ID``, bit 18 of
Slot Capabilities and the rule for a hot-plug MSI write, and it adds the register ``UNEXPECTED_SOURCE``. The *Port-binding
unit interface*, section "Revisions", lists these changes at the ports, and each unit chapter says what revision 1
does instead. Release 1.5 also carries the mends of the *Design review*'s twelfth round, and lays out every product
anew from the RTL in the repository. Section "The 16-entry derivative" gives the second product, revision 2's
function at 16 route entries in an outline of its own. Section "The 1.25 GHz speed grade" gives the third, revision
2's function at 12 route entries closed at 800 ps in the released block's outline and pins.


Targets
-------

=========================  ==============================================================================
Target                     Value
=========================  ==============================================================================
Setup corner               SS, 0.63 V, 100 C, with 5% OCV
Hold corners               SS and FF
Core clock ``clk``         941 ps (1.0625 GHz)
APB clock ``pclk``         10 ns, asynchronous to ``clk``
Scan shift clock           10 ns
Clock uncertainty          28 ps for setup and 8 ps for hold
Throughput                 one header a cycle on each lane, sustained
Latency                    at most five cycles from acceptance to the decision presented, on each lane
Modes                      ``func`` and ``shift``, with full scan and clock gating
Floorplan                  a rectangle of aspect 1.0 to 1.3 at 56% starting utilization
Outline                    fixed at RTL freeze
Routing layers             signals on M1 to M7, power alone on M8 and M9
Static IR drop             3% a rail, measured from the block's boundary
Threshold voltage mix      SLVT on at most 25% of cells, LVT unrestricted
Memories                   ``fakeram7_128x64`` only, with no 256-deep and 64-wide macro anywhere
=========================  ==============================================================================

The port budgets are given in the *Integration notes*, section "Port timing budgets". ``WINDOW_ENTRIES`` sets the
number of route entries. It may lie between 12 and 20. It was planned at 16 and is set to 12, the depth whose
synthesis comes nearest the planned cell count. It moves the cell count more than any other choice, and lane
throughput does not depend on it.


Function
--------

Request lane
~~~~~~~~~~~~

Each lane carries a 128-bit PCIe header and 16 bits of sideband a cycle on valid and ready. A header of three
double words carries its one data double word in DW3, so a configuration write arrives with its data and a local
completion leaves with its data.

A request leaves on ``req_out`` as exactly one header, which is one of these:

* the forwarded request, with its destination port in the sideband,
* a local completion to the requesting host, which is the answer to a configuration access to one of the host's
  virtual bridges or an unsupported-request completion,
* a discard marker for a posted request that cannot be delivered, so that the crossbar frees its payload.

The request lane therefore never merges two streams. It routes memory requests by address and type 1
configuration requests by bus number. I/O requests, AtomicOps and messages are not supported. A non-posted one gets
an unsupported-request completion, and a posted one a discard marker. The route lookup holds ``WINDOW_ENTRIES``
entries in flops, each the routing record of one bound virtual bridge, and compares all of them in parallel. Only
entries of the requesting host can match, and an entry whose port is quiesced never matches. A forwarded
non-posted request allocates an entry in the transaction tracker. The exact outcomes and their order are given in
the *Port-binding unit interface*, section "Request lane outcomes".

Completion lane
~~~~~~~~~~~~~~~

A completion's source port gives its host through the port's binding, and the host and the completion's tag give
its tracker entry. The lane checks the entry's valid bit, requester ID and destination port, then forwards the
completion unchanged or replaces it by a discard marker. A completion that ends its request frees the entry and
lowers its port's outstanding count. A split completion writes the remaining byte count and the next lower address
back to the entry. Every completion accepted leaves ``cpl_out`` as exactly one header. The completer aborts and MSI
writes that the rebind sequencer builds take bubbles of the same egress. A generated header takes the first bubble,
and after 16 cycles of waiting it makes one by holding ``cpl_in_ready`` low for a cycle.

Shadow state
~~~~~~~~~~~~

Each host owns sixteen virtual bridges, so the unit keeps 64 bridges of four 64-bit words each. The words hold
the command register, the bus numbers, the memory windows, slot and link control and status, and the binding. A
host's type 0 configuration accesses to its bridges are answered from these words. Writes to a bound bridge's
command, bus numbers and windows also update its route entry in the same cycle. The word map is given in the
*Port-binding unit interface*, section "Configuration space of a virtual bridge".

Rebind sequence
~~~~~~~~~~~~~~~

The fabric manager binds, moves or unbinds a downstream port with one command. The command is checked before
anything else happens, and a refused command changes nothing. An accepted command for port *p* runs these steps:

#. If *p* is bound, ``port_quiesce[p]`` is set and its route entry stops matching, so new requests to *p* get an
   unsupported-request completion or a discard marker. The sequencer waits until no request for *p* is left
   between the request lane's decision and its egress, and until, in one cycle, *p*'s outstanding count is zero
   and ``port_posted_empty[p]`` was high or the link down at the edge that began it, or the drain time-out
   expires.
#. After a drain time-out, *p* enters the late-completion wait, and the tracker is scanned for *p*'s entries. Each
   entry found is cleared and a completer abort built from it is queued. The aborts are released only while
   ``port_posted_empty[p]`` is high, so no abort passes a posted write. If the flag stays low past a second
   time-out, the queued aborts are dropped unsent and a status bit records it.
#. After a drain time-out the sequencer then holds in its late-wait step until the late-completion wait ends.
#. Presence Detect Changed and Data Link Layer State Changed are set in the slot status of the old and the new
   host's bridges. The presence and link state that each bridge reports changes with its event, so no host reads
   an event before the state that it reports. An MSI write is then sent for each of these bridges whose Slot
   Control enables the hot-plug interrupt and at least one of the two events.
#. The binding flops, the route entry and both bindings in the shadow words are rewritten, and the quiesce is
   released.

During the late-completion wait every completion from *p* is discarded and counted, because after a time-out the
device may still answer a tag that its host has since reused. The wait ends when ``port_link_up[p]`` is low, which
shows that the device was reset, or when the fabric manager ends it with the end-wait command. The sequence sets
the events and rewrites the binding only after the wait has ended, so a request of the new host never meets a port
whose completions are still discarded. The end-wait command is accepted only while the sequencer holds in its
late-wait step, although the sequence is busy then. Before that step, while the scan and its aborts still run, it is
refused with the wrong-state code, because the scan could otherwise abort an entry whose completion the ended wait
has let through.

``port_posted_empty[p]`` covers posted writes in both directions between the switch and the port's device. The
aborts wait behind the writes toward the host. The drain waits for the old host's writes toward the device, which
the unit cannot see once they have left its egress, so that none reaches the device after the move. A drain that
reaches a zero count while the flag stays low ends in a time-out, and the late-completion wait then holds the
sequence until the link falls or the fabric manager ends it.

Fabric manager
~~~~~~~~~~~~~~

The fabric manager writes commands, time-outs, MSI addresses and data, and each host's virtual switch bus number,
and reads status, per-port state, error counters and the source port of the first unexpected completion over APB3.
It can also read and write any shadow word. Every register lives in the ``clk`` domain, and each APB transfer
crosses to it and back by a four-phase handshake.


Units
-----

=====================  ======================================================================  ==================================
Unit                   Function                                                                Main state
=====================  ======================================================================  ==================================
``pbu_req_lane``       decodes each request, looks up its route, allocates its tracker         pipeline registers, ingress skid,
                       entry and answers configuration accesses and unroutable requests        address copies, two-entry egress
``pbu_route_lookup``   ``WINDOW_ENTRIES`` route entries compared in parallel and masked by     136 flops an entry, one clock gate
                       the requesting host                                                     an entry
``pbu_shadow``         four words for each of 64 virtual bridges, read-modify-write of one     two macros, 256 word-valid flops,
                       word at a time                                                          holding register
``pbu_shadow_bank``    one shadow bank with the valid bits of its words                        one macro, 128 word-valid flops
``pbu_tracker``        1,024 entries of 64 bits, indexed by host and tag, scanned for a        eight macros, 1,024 valid flops,
                       rebind                                                                  sixteen 11-bit outstanding counts
``pbu_tracker_bank``   one bank with its address registers, forwarding and compare             one macro
``pbu_valid_array``    the 1,024 valid bits in gated groups of 32                              1,024 flops
``pbu_write_buffer``   six coalescing write slots for one bank                                 six 64-bit slots
``pbu_cpl_lane``       finds each completion's entry, checks, updates or frees it, and         pipeline registers, ingress skid,
                       forwards or discards the completion                                     two-entry egress
``pbu_rebind_seq``     the rebind sequence and the command checks                              state machine, binding flops
``pbu_egress_insert``  queues completer aborts and MSI writes for bubbles of the               eight header slots
                       completion egress
``pbu_regs``           the fabric manager's registers and counters                             registers
``pbu_apb_slave``      APB3 on ``pclk``                                                        holding registers
``pbu_apb_bridge``     the handshake into the ``clk`` domain                                   synchronisers
``pbu_skid_buffer``    two-entry ingress skid with a registered ready                          two headers
``pbu_egress_buffer``  two-entry lane egress with a registered full flag                       two headers
``pbu_sram_128x64``    wrapper of the macro                                                    one macro
``pbu_clock_gate``     wrapper of the clock gate with its test enable                          one gate
``pbu_sync``           two-flop synchroniser                                                   two flops
``pbu_reset_sync``     reset synchroniser                                                      two flops
=====================  ======================================================================  ==================================

A tracker entry holds the requester ID (16 bits), destination port (4), remaining byte count (12), lower address
(7), attributes (3), traffic class (3), request kind (3) and issue time (16). The issue time counts ticks of 1,024
cycles. It gives each final completion's age, and the largest age of each port is kept in a register.


Pipeline
--------

Both lanes take four cycles from acceptance at edge 0 to the egress register at edge 4, against the bound of five.
A header is accepted at a rising edge of ``clk`` where its valid and ready are both high, and its decision is on
the egress outputs from edge 4.

====  =======================================================  =======================================================
Edge  Request lane                                             Completion lane
====  =======================================================  =======================================================
0     The header enters the ingress register, which is the     The header enters the ingress register, which is the
      head of the two-entry skid. One copy of the address      head of the two-entry skid.
      field is registered for every four route entries.
1     The header is decoded into its kind, the host's virtual  The source port gives the host through the binding
      switch and the virtual bridge index. The address copies  flops. The tracker bank and row are formed, the bank is
      are registered beside their groups of entries.           arbitrated and the write buffer is probed. The address
                                                               is registered at the bank.
2     Every entry's window and bus compares, masked by host,   The tracker bank samples its address.
      are registered as a hit vector. The shadow bank samples
      its address.
3     The hit vector is masked by the current quiesce bits     The macro is read. Forwarding from the write buffer and
      and turned into a port and a decision. A forwarded       from the stage 4 write-back is decided in this cycle.
      non-posted request is handed to the tracker. Shadow      The requester ID and source port are compared beside
      data is formatted into a completion.                     each bank, and only the match bit and the entry pass
                                                               the eight-way select. The result is registered.
4     The egress register is loaded.                           The outcome is decided and the egress register is
                                                               loaded. The valid bit is cleared or the entry written
                                                               back with its remaining byte count.
5     The tracker sets the new entry's valid bit, writes the
      entry into its bank's write buffer and raises the
      port's outstanding count.
====  =======================================================  =======================================================

The request lane's compare at edge 2 is a 44-bit magnitude compare fed from a local copy of the address, and each
copy drives at most four entries, whatever ``WINDOW_ENTRIES`` is.

Stalls
~~~~~~

Each lane stalls as a whole. Every stage holds on one registered egress-full signal, and the completion lane also
holds while the tracker's registered space flag is low. The two-entry ingress skid takes the headers in flight while
the lane's ready falls. The crossbar's ready moves only the egress head, and the lane stalls on a registered full
signal of the egress's second entry, so each egress holds two headers. Both readies toward the arbiter are driven
from flip-flops. A route entry that is written while the request lane holds clears its bit in the held hit vector,
so a held request is never decided on fields that its compare did not see.

Write buffer and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each tracker bank has a write buffer of six slots. An allocation or a write-back to an entry that a slot already
holds overwrites that slot. Any other write takes a free slot or the slot that drains at the same edge, which only a
write made at that edge can hold back. No slot is reserved at acceptance. Instead the tracker's space flag, a flop,
is low in
the cycle after any bank holds five or more pending writes. While it is low the completion lane stalls and both
readies toward the arbiter are held low. A stalled completion lane neither reads a bank nor writes one back, and at
most one allocation arrives in a cycle, so a bank with three or more pending writes drains one every cycle and never
holds more than six. In the sustained workload the flag stays high.

A completion whose entry is in the write buffer or in the stages ahead takes the forwarded copy and skips its
macro read, so a train of split completions costs one bank read. Forwarding is decided in the read cycle from the
buffer's current contents and the stage 4 write-back, never earlier. The stage 4 write-back is forwarded only at
an edge where the lane moves. A completion that skipped its read pins the slot it hit, and every completion in
stages 1 and 2 pins the pending slot of its own row, so a slot that appears after the hit is held as well. A pinned
slot does not drain until the completion has passed edge 3, so the forwarded copy is still there when it is used.

A bank serves a live completion read first, then a buffered write, then a scan read. A scan read also waits while
a completion of its bank is in stage 1 or 2, because a held stage 2 still needs the macro's output. Live traffic
never waits behind the scan, and a full scan takes 128 such idle cycles of each bank.

Ownership of a tracker entry
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The valid bit is the one point of ownership. An allocation sets it at request edge 5, two edges after the
request's decision. A final completion and the scan test and clear it in their last stage. When two of these meet
on one entry at one edge, the allocation wins over both clears, and a completion's clear wins over the scan's,
which then sees the bit already clear and sends no abort.

The scan acts on an entry only if its valid bit was set when the row was read and has not changed since. An
allocation of the same host and tag counts as a change even though it leaves the bit set, so the scan never
clears a new request that reused the tag. Scan reads take the same forwarding as completions, so an abort carries
the current byte count. A scan read is issued only with a free abort-queue slot reserved for it, so an entry is
cleared without its abort only when its host has reused the tag, as given below.

A non-posted request of a host and tag cancels a queued abort of the same host and tag at the edge that accepts it,
whatever its outcome, because the host has given that tag up. A forwarded request cancels again at its edge 4, so
an abort that the scan queues after the acceptance is cancelled then if it is still waiting. If it leaves before
edge 4, or if the request does not allocate, the host could take it as the answer to the new request. The scan
therefore queues no abort when it clears an entry whose host and tag has a non-posted request in the request
lane's skid or stages 1 to 3. A request answered without allocating stops covering its tag when it leaves stage 3,
and the order of its completion and a later abort is free.

A completion that finds its entry invalid is discarded and counted. An allocation that finds its valid bit still
set overwrites the entry and is counted as a tag reuse. Such a host has reused a tag after its own completion
time-out, and the old entry's port count is not lowered. Every scan therefore sets its port's outstanding count to
zero when it ends, which is exact because the scan has just removed every entry for that port. A reused tag
makes the next rebind of its old port run to the drain time-out.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A configuration write to a virtual bridge is a read-modify-write of one shadow word, because the macro has no write
mask. The lane makes a one-cycle bubble at the skid's output directly behind each such write, whether or not the
skid holds more headers. The merged word waits in a holding register for the bank cycle that the bubble frees, and
reads of that word are forwarded from the holding register. A merged word is never replaced while it waits.

The sequencer's and the fabric manager's shadow operations pass through the same read-modify-write stage in bubbles
of their own. All writes to one word are therefore applied one after another, so a host's write-one-to-clear of a
status bit and an event set in the same word never undo each other.


Memories and the rebank
-----------------------

The memory release that the plan was first drawn on has withdrawn the 256-deep, 64-wide single-port macro. The
unit uses ten ``fakeram7_128x64`` macros instead, eight for the tracker and two for the shadow state.

=================================================  ================  =======================================  ======================
Instance                                           Bank              Holds                                    Row
=================================================  ================  =======================================  ======================
``u_tracker.u_bank_<b>.u_sram.u_macro``            tracker bank *b*  the entries whose ``tag[2:0]`` is *b*    ``{host, tag[7:3]}``
``u_req_lane.u_shadow.u_bank_0.u_sram.u_macro``    shadow bank 0     words 0 and 1 of every bridge            ``{bridge, word[0]}``
``u_req_lane.u_shadow.u_bank_1.u_sram.u_macro``    shadow bank 1     words 2 and 3 of every bridge            ``{bridge, word[0]}``
=================================================  ================  =======================================  ======================

The tracker banks are interleaved on the low three tag bits, so eight consecutive tags of one host fall in one row
of all eight banks. The shadow banks are interleaved on the upper bit of the word index, and the bridge index is
``{host, virtual bridge}``.

The rebank keeps both decision latencies at four cycles. Before it, the tracker had four 256-row banks and the
shadow state one. The eight banks double the read select from four ways to eight, and the compare beside each bank
keeps that cycle within the period (section "Sizes and margins", "Tracker read cycle"). The shadow read stays in one
cycle with two banks. The latencies measured on the workload run are given in the *Rebank note*.

A script builds the list of usable macros from the installed kit, with every 256-deep, 64-wide shape removed. The
build fails on any reference to a removed shape in the RTL, netlist, DEF or GDS. The kit ships no simulation model
for ``fakeram7_128x64``, so the project writes one with the wrapper. The macro's Liberty is a typical view only, so
its delays carry a 10% derate, and every figure that rests on them is an estimate.


Clocks and resets
-----------------

``clk`` is the only fast clock. ``pclk`` clocks only the APB side of the bridge. The crossing uses two-stage
synchronisers on the request, acknowledge and core-busy levels. The address, write data, read data and error are
held stable while the level that qualifies them is high, and their paths are bounded to 941 ps. The read data and
error also stay unchanged after a core reset for as long as the APB side can still capture them.

Each domain has its own reset synchroniser, with asynchronous assertion and synchronous release. All other flops
reset synchronously or not at all, because the kit's scan flops have no asynchronous reset. The exceptions are the
flops that drive ``req_in_ready``, ``cpl_in_ready``, ``req_out_valid``, ``cpl_out_valid`` and ``pready``. They clear
asynchronously from their domain's synchroniser, so no transfer completes at the edge where the logic behind the
port enters reset.

Reset of the core domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``rst_n`` is asserted both readies and both egress valids are low and ``port_quiesce`` is low. Every header in
the lanes, every valid bit, count, binding, route entry, word-valid flop, register, counter and queued header is
cleared. The macros keep their contents, but nothing reads them as valid, so every shadow word reads as its reset
value. An APB transfer during the reset waits in wait states and completes once the core is out of reset. A command
that was handed to the core before ``rst_n`` was asserted is executed after release if the APB side still requests
it. The bridge starts no transfer in the first 40 cycles of ``clk`` after the release, because an acknowledge that
reached the slave's synchroniser before the reset is still captured up to two ``pclk`` periods after it falls. The
chapter "Clocks, resets and wrappers" derives the figure.

Reset of the APB domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While ``presetn`` is asserted ``pready`` is low and the lanes run on. A command already handed to the core completes
there with its response dropped. After release the APB side raises no new request until the core reports idle on
its synchronised busy level and acknowledge is low, and ``pready`` stays low meanwhile. A transfer started after the
release therefore never takes the old command's acknowledge or data.

Release edges
~~~~~~~~~~~~~

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises. The synchronised reset is released at E2, both
readies rise at E3, and a header offered from E1 on is accepted at E4. The same rule holds for ``pclk`` and
``presetn``. An APB access may start in the first ``pclk`` cycle after release and waits in wait states as long as
needed.


Modes and test
--------------

In ``func`` both ``scan_en`` and ``scan_mode`` are low. In ``shift`` ``scan_mode`` is high, ``clk`` and ``pclk``
each run at 10 ns, and ``scan_en`` is timed as an input of ``clk`` with 4 ns of the cycle, so that its buffer tree to
every scan flop's SE pin is checked. Its paths into chain 15 on ``pclk`` are crossings, bounded by one shift period
because both clocks run in phase in this mode.

Scan is full. There are sixteen chains, stitched by location after global placement. Chains 0 to 14 run on ``clk``
with about 800 flops each, and chain 15 holds the ``pclk`` domain's flops. Once the clock tree is built, each chain
on ``clk`` is threaded again through its own flops in leaf groups: flops on one leaf net of the tree follow each
other, and the groups follow in the order that costs the least wire and hold repair, so that a step rarely captures
on a later branch than it launches from. Chain 15 keeps its order. ``scan_in[i]`` feeds chain *i* and
``scan_out[i]`` ends it. ``scan_en`` selects shift and has its own buffer tree. ``scan_mode`` holds the reset
synchronisers' outputs released and forces the test enables of the clock gates.

The five asynchronously cleared port flops, the reset synchronisers' flops and the first stage of every
synchroniser stay off the chains, so no chain ends on a synchroniser's first stage.

Clock gates with a test enable sit on each route entry, each write-buffer slot, each group of 32 valid bits and the
shadow holding register.


Floorplan and clocking
----------------------

The outline is a rectangle of aspect 1.0 to 1.3, sized at 56% utilization from the measured synthesis area. It is
refit at each synthesis until RTL freeze and fixed from then on. The RTL was frozen at commit b6b42ef, and 56%
starting utilization of its netlist gave a die of 163.296 by 164.160 um (26,807 um2) and a core of 158.976 by
159.840 um (aspect 1.005), now set in the floorplan settings. From then on an RTL change needs a reason from a report,
a review or a failing test, and the outline stays as it is. The floorplan follows the data flow. Requests run
west to east across the north half and completions across the middle, and the tracker's banks lie along the south.

.. code-block:: text

   north   [SH0 MY | shadow channel | SH1 R0]   route table, request lane R1 to R3
   west    req_in  -> R0 ----------------------------------------> R4 req_out   east
   pins    cpl_in  -> C0 -> C1 .......... C3 -> C4 -----------------> cpl_out  pins
                      sequencer, abort queue, egress insertion, APB bridge
           [T0 MY][channel A][T1 R0]    [T4 MY][channel B][T5 R0]
           [T2 MY][channel A][T3 R0]    [T6 MY][channel B][T7 R0]
   south   port status, APB, scan, clocks and resets

The tracker banks form two clusters of four along the south edge. Each cluster is a mirrored pair of columns that
faces a logic channel, and the channel holds the cluster's address registers, write buffers and four-way select.
The final two-way select lies between the two channels. The address copies of the request lane are placed beside
their groups of route entries. The shadow pair sits on the north edge and faces its own channel.

The macro's pins are on its left edge on M4, so a macro placed at MY faces east and one at R0 faces west. Macros
are placed at R0 or MY only, each with a 2 µm halo and its pins toward a channel. The south pins reach their logic
over the macros on M5 to M7, which the macros leave free.

``clk`` enters on the south edge. Its tree is built for the flops and then extended to the macros, whose clocks are
scheduled about 60 ps ahead of the flops. This lengthens the tracker read cycle and eases the 50 ps hold at the
macros' inputs. ``pclk`` has a small tree of its own, and ``scan_en`` has its own buffer tree.

Flops, clock buffers and most logic are LVT. SLVT is given only to paths that need it, and the share is counted on
the netlist by the project's own script.


Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps joined to the mesh by sparse M7 straps, and an M8 and M9 mesh at 25%
of each layer's width for each rail. Each macro and its halo has straps of its own on M5, M6 and M7, twice as dense
as the core's, that reach down to its M4 supply pins, because the ten macros draw three quarters of the power. The
block is fed by the parent grid where its M9
straps meet the north and south boundary, and sign-off takes those feed points. Static drop is analysed with the
workload run's activity and 2.0 mW added for each macro. The specification's 3% limit is this block's own, measured
from its boundary. The parent's drop down to the boundary belongs to the parent's budget.


Spare cells
-----------

The base layers carry spare cells, so that a change found after tape-out can be made in the metal layers alone. They
stand in clusters on a staggered grid over the standard-cell area, and every standard-cell site lies within 20 µm
of a cluster, measured as Manhattan distance to the nearest cell of the cluster. Each cluster holds this mix, and
the four nearest the most registers of the register block and the sequencer hold twice as much (section "The
16-entry derivative", "Spare plan"):

==================  =====  =========================================================================================
Cell                Count  Use
==================  =====  =========================================================================================
``SDFHx1``          4      new registers, on the ``clk`` tree and on a scan chain
``INVx1``           4      inverters, and the polarity that a mapped cone lacks
``BUFx2``           2      a long net or a new load far from its driver
``NAND2x1``         3      with ``NOR2x1`` and the inverters, any cone
``NOR2x1``          3
``AOI21x1``         2      the and-or forms that make up most of the synthesized netlist (``AO21``, ``AO32``,
``OAI21x1``         2      ``OA21`` and their wider kin), each in one cell where the polarity suits
``AOI22x1``         1
``OAI22x1``         1
``XOR2x2``          1      counters and compares, which changes most often add
``XNOR2x2``         1
``TIELOx1``         1      ties every input of the gates low
``TIEHIx1``         1      ties the flops' data inputs high
==================  =====  =========================================================================================

All are LVT, at the smallest size that the flow's bar list allows. The netlist's own most-used cells are wide
and-or cells (``AO32``, ``OA332``, ``AO33``) that a change seldom needs whole, so a changed cone is mapped again onto
the cluster's kinds instead. Twenty gates and four registers serve a change of about that size at any one place
from the nearest cluster alone, and a change of about 100 gates and 16 registers spread over the block from five or
more of the clusters around it.

The grid has a pitch of 18 µm. Its rows lie 18 µm apart, with a cluster every 36 µm along a row and each row
shifted by half a step, so that diamonds of 18 µm Manhattan radius around the grid points tile the core. The
2 µm left below the limit of 20 µm pays for the cluster's own width and for the clusters that the memories push
aside. A grid point within 6 µm of a memory (its 2 µm halo and 4 µm where the pin channels run) moves to the
nearest free point, and a cluster is added at the worst-served site until every site lies within 18 µm. The
layout script measures the farthest site along every other row and fails above 20 µm, and the record of the final
layout measures it again. The generated record *Spare cell clusters* gives every cluster's place, cells, area and
leakage.

The clusters are placed after global placement and before the scan chains are stitched, fixed on free sites clear
of the taps, so that detailed placement moves the other cells around them. The gates, the tie cells and the tie
nets are held as they are (``dont_touch``). The flops are left free, because the tree builder must connect them.
Their clock pins are on the ``clk`` net when the tree is built, so each spare flop hangs on a built, balanced leaf
of the ungated tree like any other flop. Each spare flop joins a scan chain as an
ordinary scan flop, which keeps it testable. A change that takes one connects its data input to the new logic and
its ``QN`` output to the new loads, and ``QN`` goes on driving the next flop's scan input. The chain keeps its
order and length, so the sixteen chains stay as balanced as they were built, with 912 or 913 flops on each chain of
``clk`` and 83 on chain 15. Chain 15 on ``pclk`` holds no spare flop, so a change that needs a new register on the
APB side needs new base layers.

The spares' cost and the change stage are given under *Layout figures* and in the integration notes.

Revision 2
~~~~~~~~~~

Releases 1.3 and 1.4 built revision 2 from the release 1.2 layout by the ECO stage, on spare cells and new wiring
only, and held the base layers to a fingerprint of the release 1.2 final DEF. The new registers took spare flops,
which kept their places on the scan chains. The ECO stage patches a change where it enters the logic: it drives the
loads of the internal nets that the changed endpoints share anew with the changed function (patch points), instead
of rebuilding the cone of every endpoint, and proves each claim with an SMT solver. In run ``release_1_3`` one patch
point mended 141 endpoints of the MSI rule, and revision 2 took 87 spare gates and 10 spare flops from ten clusters
(run record *Release 1.3*).

Release 1.5 lays out revision 2 with the twelfth round's mends from the RTL, so every product has new base layers
and unused spares. The ECO stage's rules and its metal-only change are kept in ``eco/`` as they ran at commit
a3eda16.


Sizes and margins
-----------------

Area and outline
~~~~~~~~~~~~~~~~

=====================================================  =========
Item                                                   µm²
=====================================================  =========
about 11,800 scan flops at 0.36 µm²                      4,250
about 40,000 other cells at 0.09 µm²                     3,600
ten macros of 16.72 µm by 21.6 µm                        3,612
total                                                   11,460
core at 56% utilization                                 20,500
=====================================================  =========

A square core is then about 143 µm on a side, and an aspect of 1.3 gives about 126 µm by 163 µm. Each macro with
its halos takes 20.72 µm by 25.6 µm, so the ten take about 5,300 µm², a quarter of the core.

These figures are estimates made from the plan. The first synthesis counted more cells than that:

==================  ==========  ==========
Route entries       Cells       Registers
==================  ==========  ==========
16, as planned      68,717      14,160
12, as built        65,470      13,547
==================  ==========  ==========

Each route entry thus costs about 800 cells, and 12 entries come nearest the planned 50,000 cells. The floorplan
scripts take the outline from the measured synthesis area and not from the estimate above.

Route entry
~~~~~~~~~~~

A route entry holds the host (2 bits), the port (4), the Memory Space Enable bit (1), the secondary and subordinate
bus numbers (8 each), the memory window's base and limit at 1 MB granularity (12 each) and the prefetchable window's
base and limit at 1 MB granularity over 64 bits (44 each). That is a 135-bit routing record, and with its valid bit
an entry has 136 flops. Twelve entries take 1,632 flops, and each entry more moves the count by 136 flops and two
44-bit, two 12-bit and two 8-bit magnitude compares.

Tracker geometry
~~~~~~~~~~~~~~~~

Four hosts with 256 tags each give 1,024 entries. Eight banks of 128 rows hold them, with the bank given by
``tag[2:0]`` and the row by ``{host, tag[7:3]}``, which is 7 bits. The entry's fields add up to exactly 64 bits.
Each port's outstanding count needs 11 bits, because all 1,024 entries can belong to one port.

Tracker read cycle
~~~~~~~~~~~~~~~~~~

The completion lane's cycle from edge 2 to edge 3 carries the macro access, the forwarding, the compare and the
eight-way select, with read data from far banks crossing the block. The estimate below is read from the SS Liberty
at RVT.

==================================================================  ======
Step                                                                ps
==================================================================  ======
macro clock to output, 218 ps with the macro's 10% derate              240
forwarding select                                                       56
requester ID and source port compare beside the bank                   131
wire from the far bank                                                 100
four-way select of the match bit and the entry                         104
two-way select between the clusters                                     56
valid check                                                             53
setup                                                                   33
uncertainty                                                             28
sum                                                                    801
with the 5% derate on cells and wires                                 about 830
the same path in LVT                                                  about 720
==================================================================  ======

Comparing after the select instead would cost about 885 ps at RVT against the 941 ps period, so the compare sits
beside each bank and the path uses LVT. The macros' clocks run about 60 ps early, which adds to the margin of this
cycle and takes the same amount from the cycle that loads the macros' address registers. After routing, the
block's worst setup path lies elsewhere (section "Layout figures"), so this cycle has at least that path's slack.
The read cycle report gives its worst path bank by bank (run record *Tracker read cycle*).

Write-buffer depth
~~~~~~~~~~~~~~~~~~

Four hosts whose tag counters run in step send four allocations in a row to one bank. A train of split completions
to that bank holds one more slot, which each write-back of the train overwrites. The space flag falls after the
edge at which a bank holds five pending writes, and an allocation and a write-back can both arrive at that edge,
so a bank can reach six. From then on the completion lane is held and the bank drains at least as fast as
allocations arrive, and an allocation can take the slot that drains at its edge, so it never needs a seventh.
That makes six slots.

Abort queue depth
~~~~~~~~~~~~~~~~~

Eight outstanding tags of one host that differ only in ``tag[2:0]`` lie in one row of all eight banks, and the scan
reads that row of every bank in one step. The queue therefore holds eight headers, one slot for each bank, and each
bank's scan read waits for its own slot to be free and reserves it.

Issue time and time-outs
~~~~~~~~~~~~~~~~~~~~~~~~

A tick is 1,024 cycles, or 0.96 µs, so the 16-bit issue time spans 63 ms. A count of cycles would wrap after
61.7 µs. The drain and posted-write time-outs count the same ticks, and their reset value of 64 ticks is 61.7 µs. In
the speed grade a tick is 0.82 µs, the issue time spans 53.7 ms and the reset time-outs last 52.4 µs.

IR drop
~~~~~~~

The current enters each M9 strap at both ends and is drawn evenly along it, so the largest drop lies halfway and is
one eighth of the total current times the strap's resistance. For a rail that covers a share *d* of the width of a
square block, the resistance of its M9 run is the sheet resistance divided by *d*. At a first estimate of 35 mW, a
0.7 V supply, a density of 20% and about 0.36 Ω a square on M9, the drop is about 1.6%, and at 0.4 Ω a square it is
about 1.8%. The estimate leaves out M5 and the lower straps, which carry part of the current in parallel, so it is
pessimistic. The drop grows with the power, and the 3% limit is reached near 65 mW at 20% density and near 80 mW at
25%. It also grows with the length of the straps, so an outline that is wider than tall suits the grid better.

Sign-off measured 67.1 mW at TT with the workload run's activity, 49.9 mW of it in the ten macros (run
``signoff_rebuild``). At that power the estimate gives about 3.1 to 3.4% at 20% density and about 2.4 to 2.8% at 25%,
which is the density the mesh is drawn at. The measured static drop is lower, 2.06% on VDD and 2.11% on VSS with the
macros' own straps, against 2.78% and 2.56% without them (run ``ir_1``). The worst point lies inside a tracker macro
near the south feeds.

Port timing
~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the block's registers, so the clock tree's insertion delay
takes nothing from it. An input on the west edge arrives 376 ps into the cycle, which leaves about 500 ps after
uncertainty and setup for its buffer, its wire and the skid's select into the ingress register. The ingress
register therefore sits at the west edge. Every output comes straight from a flop. The east edge keeps 470 ps
outside, which leaves about 440 ps inside for the egress flop's clock to output and the wire to the pin, and the
south edge's 518 ps leaves about 395 ps. The readies toward the arbiter come from flops next to the west pins and
meet their 376 ps the same way.

Hold margin
~~~~~~~~~~~

The layout repairs hold to 11.5 ps of slack on the global route's estimate. Sign-off must read at least +8 ps at
FF, the figure that release 1.0 met, and its extraction read hold at most 3.1 ps below the estimate on the ends
within 3 ps of the margin. The margin is therefore 8 plus 3.1 ps, rounded up to the half ps. Without skew, a step
along a scan chain keeps 16.6 ps or more of hold on nine steps in ten (the launch flop's clock to output and wire,
less the scan input's hold and the 8 ps uncertainty). The margin takes 11.5 ps of that, so a step
between two leaf nets of the tree can take about 5 ps of skew before it needs a hold cell, and the chains are
ordered to stay within it. The run record *Scan chains ordered along the clock tree* gives the measurements.

Port paths can lose part of the margin to the budgets' reference. The flow times both corners in one session, where
the budget helper takes the register nearest the mean clock arrival at both corners, once at the clock stage.
Sign-off times the fast corner alone and takes the register nearest that corner's mean. On the 16-entry derivative's
first layout the flow's register arrived 6.5 ps later at FF than the fast corner's own, and the flow read
``req_in_hdr[20]`` at +13.4 ps of hold where sign-off read +4.7 ps (run ``r1002_trace``). The speed grade's settings
make the clock stage take the fast corner's register (``PORT_REFERENCE_CORNER``), and on its layout the two readings
agree to 0.1 ps on its worst input port path (``scan_in[15]``) and to 1.2 ps on its worst ``clk`` input port path
(``req_in_hdr[125]``). The released products keep the two-corner register, so that their
layouts stay as released.

Power recovery
~~~~~~~~~~~~~~

After repair at global route, the layout takes cells down a size where that costs no target. A cell is downsized
only if every path through it keeps 60 ps of setup on the global route's estimate and its output slew stays under
60 ps, and only if the drivers of its inputs keep the 11.5 ps hold margin, because a lighter load speeds their
other branches. The setup margin is the release's +45 ps at SS plus 15 ps: sign-off read the worst setup 7 to 8 ps
above the global route's estimate, so a downsized path ends well clear of the target. Clock, port, hold,
scan-enable and spare cells keep their size, and so do cells that only untimed paths pass, since shift-mode paths
are not timed at global route. The pass is undone if it breaks a slew, capacitance or fanout limit. The run record
*Release 1.2* gives what it saved.

Layout figures
~~~~~~~~~~~~~~

The figures below are measured on revision 2 with the twelfth round's mends in the frozen outline, in the release
run ``release_1_5c`` (commit 2d5de63), by the sign-off command unless the table says otherwise. Figures that rest on
the macro's Liberty are estimates, because that Liberty is a typical view only. The earlier layout runs and their
figures are in the run records.

=====================================  ==============================  ==============================================
Figure                                 Value                           Source
=====================================  ==============================  ==============================================
standard cells after routing           76,204 cells, 11,558 µm²        the flow's final report for the count
spare cells                            1,371 in 54 clusters, 187.4     the record *Spare cell clusters*
                                       µm², 1.8 µW leakage at TT
utilization after routing              60.1%, with the macros and
                                       taps
setup slack in ``func``, SS, TT, FF    59.4 ps, 154.9 ps, 202.9 ps
hold slack in ``func``, SS, TT, FF     21.9 ps, 13.9 ps, 10.5 ps
setup slack in ``shift``, SS           723.5 ps
``scan_en`` in ``shift``               5,382.2 ps setup at SS,         the views check, plain OpenSTA on the flow's
                                       101.4 ps hold at FF, 124.1 ps   parasitics
                                       hold into chain 15 at FF
``clk`` arrival at the flops, SS       234.5 ps
port registers off the mean, SS        13.8 ps, against 47 ps
hold buffers                           1,529, 0.8% of cell area, 564   ``make hold-buffer-report``
                                       on scan inputs
power at TT with the workload          67.4 mW, 49.9 mW in macros
static drop, worst rail                2.10%
router violations                      0
=====================================  ==============================  ==============================================

Against release 1.2's layout of revision 1, synthesis counts 470 more cells (67,191), the standard-cell area is 63.4
µm² larger and the wire 3.8% longer (628,647 µm), while workload power stays within 0.1 mW. Revision 2's logic and
the mends account for the cells, and the spare clusters nearest the register block and the sequencer, which take
twice the mix, for part of the wire.

The worst setup path at SS runs from a scan row register of tracker bank 2 into the enable of a valid-bit group's
clock gate (``u_tracker.u_valid.gen_group[7].u_gate``), and the worst hold path at FF is a scan shift step from the
completion lane's stage 3 into a held header of the egress insert.

The 16-entry derivative
-----------------------

The derivative is a second product built from the same repository: revision 2's function with ``WINDOW_ENTRIES``
at 16, so that all 16 downstream ports can be bound at once. Its ports, clocks, modes, registers and both lanes'
four-cycle latency are revision 2's, and the *Port-binding unit interface*, section "Revisions", gives the few
differences that software sees. It is a new base with a layout and outline of its own. ``derivatives/pbu_w16``
holds the top's default of 16 and the testbench's changes as patches that make applies to copies of the sources, and its
layout settings, which include the base's and set only what differs. Make passes 16 to synthesis and equivalence
and builds the derivative in folders of its own (flow variant ``w16``), so that the base's ``WINDOW_ENTRIES`` of 12
never reaches it. Release 1.4 (commit 221caa0, run ``release_1_4``) is the derivative's first release. Release 1.5
(commit 2d5de63, run ``release_1_5c``) lays it out anew with the twelfth round's mends, and the figures below come
from that run.

Sizes
~~~~~

Synthesis of the derivative counts 71,836 standard cells, 14,183 of them flops, against 67,191 cells and 13,570
flops for the 12-entry block. The four more route entries cost about 4,600 cells (about 1,160 an entry) and 613
flops, against the plan's estimate of about 50,000 cells and the ceiling of 100,000. Release 1.4, before the
twelfth round's mends, counted 70,611 against 66,721, and the first synthesis at 16 entries, before the rebank's
and revision 2's changes, 68,717.

Floorplan
~~~~~~~~~

In release 1.4 the floorplan script sized the outline from the derivative's own netlist at 56% starting utilization: 11,164.4
µm² of cells after scan and 3,611.5 µm² of macros give a core of 163.296 by 162.000 µm (55.86%, aspect 1.008) and
a die of 167.616 by 166.320 µm (27,878 µm²), now fixed in the derivative's settings and held by its sign-off
configuration as a goal. On release 1.5's netlist the floorplan check reads 55.89% of that core at the start.
The core is 4.32 µm wider and 2.16 µm taller than the base's, and every other part of
the floorplan is the base's scripts finding objects by query: the same macro arrangement and orientations, the
same pin sides, the power grid with its feed points on the longer edges, and the spare grid, which needs 55 clusters
here. The sixteen scan chains hold 953 or 954 flops on each ``clk`` chain and 83 on chain 15.

Spare plan
~~~~~~~~~~

Both metal changes so far landed in the register block and the rebind sequencer, so every product's spare plan
favours them. After the grid is laid, the four clusters that lie nearest the most registers of ``u_regs`` and
``u_rebind_seq`` take twice the mix (eight flops and 40 gates), and the clusters that serve the fewest cells give up
flops and gates, inverters and two-input gates first and never a kind's last cell, until the spares' area equals
the even spread's. On the derivative the four clusters lie nearest 442, 289, 248 and 224 of those registers. They gain 13.53 µm², and
51 others give up 16 flops and 114 gates (13.57 µm²), so the derivative has 1,396 spare cells, 220 of them flops.

Clock tree and timing
~~~~~~~~~~~~~~~~~~~~~

The clock tree is built by the base's scripts. On the derivative's final layout ``clk`` reaches its flops at a mean
of 244.6 ps at SS, with the port registers within 11.5 ps of the mean, against 234.5 ps and 13.8 ps on the released
block. The worst setup path at SS runs from the ingress header port ``req_in_hdr[76]`` into a select register of the
egress insert, and the worst hold path at FF is a scan shift step inside tracker bank 7's write buffer, from slot
5's data into slot 4's row. The downsizing pass at global route
keeps the setup of each swap's input drivers and reads the wires afresh before and after the pass
(``RECOVER_POWER_DRIVER_SETUP`` and ``RECOVER_POWER_FRESH_WIRES``), which every product of release 1.5 does. The
run record *Release 1.4* gives the cause.

==========================================  =====================  =====================
Figure (sign-off, run ``release_1_5c``)     16-entry derivative    12-entry block
==========================================  =====================  =====================
setup slack in ``func``, SS, TT, FF         46.3, 165.1, 216.0 ps  59.4, 154.9, 202.9 ps
hold slack in ``func``, SS, TT, FF          24.8, 15.6, 9.5 ps     21.9, 13.9, 10.5 ps
static drop, VDD and VSS                    2.18%, 2.02%           2.10%, 1.99%
power at TT with the workload               67.56 mW               67.35 mW
==========================================  =====================  =====================


The 1.25 GHz speed grade
------------------------

The speed grade is a third product: revision 2's function at 12 route entries, cycle for cycle, closed for a core
clock of 800 ps (1.25 GHz). It takes over the released block's outline and every pin of its abstract, so that a
chip built with the 941 ps block takes the grade in the same place. Its ports, registers, ``ID`` and both lanes'
four-cycle latency are revision 2's, and the *Port-binding unit interface*, section "Revisions", gives its clock,
port budgets and times. ``derivatives/pbu_f1250`` holds its layout settings, which include the base's and set only
what differs, and it needs no patch. Its constraints of both modes are files of their own
(``constraints/pbu_f1250_func.sdc`` and ``constraints/pbu_f1250_shift.sdc``), and make passes them and the period
to synthesis, every flow stage, the design description, the testbench and the views (flow variant ``f1250``).
Release 1.5 (commit 2d5de63, run ``release_1_5c``) is the grade's first release, with the twelfth round's mends,
and the figures below come from that run.

Targets and outline
~~~~~~~~~~~~~~~~~~~

Every target of section "Targets" holds, with the core clock at 800 ps. The port budgets keep the released block's
shares of the cycle (40% on the west edge, 50% on the east edge and 55% on the south edge), and the scan ports in
``func`` keep their 40%. The static drop analysis takes 2.4 mW for each macro, the 2.0 mW of the requirements scaled
with the clock (2.35 mW) and rounded up. The die and core are the released block's, 163.296 by 164.160 µm and
158.976 by 159.840 µm. The grade's netlist fills that core to 56.22% at the start, against 56.00% for the
released block, so its floorplan check holds die and core equal to the released block's and reports the
utilization in place of the 56% band. Its pin check holds every pin shape of the abstract to release 1.2's.

Closure
~~~~~~~

Synthesis at 800 ps counts 67,497 cells, 306 more than at 941 ps, and meets the clock by its own layout estimate.
The first trial, before the mends and with the released block's settings of then (run ``f1250_try1``), placed with every group of paths positive at the slow corner:
+4.8 ps on the tracker's read select, +6.5 ps from the ingress ports, +49.0 ps to the quiesce ports and +131.3 ps
from the macros' read data. Sign-off then read +31.0 ps of setup at SS and +10.5 ps of hold at FF, so no RTL
change, no unit moved and no SLVT by hand were needed. Three settings came from that trial, and release 1.5 gives
them to every product:

* Repair at 800 ps removed the input buffer of ``req_in_hdr[77]`` and rebuffered the port, which sign-off's
  electrical check fails. ``SKIP_BUFFER_REMOVAL`` keeps every buffer.
* Port budgets count from the register nearest the fast corner's mean clock arrival (``PORT_REFERENCE_CORNER``), as
  sign-off counts them at FF, so that hold repair reads the port paths as sign-off does (section "Hold margin").
* The spare plan focused on the register block and the sequencer, and the downsizing guards, first made for the
  16-entry derivative.

Repair inserts inverter pairs into some scan paths and into the ``scan_en`` tree at 800 ps, which the floorplan
check now follows. Repair and resizing leave 4.2% of the final cells in SLVT, against at most 25%.

Figures
~~~~~~~

==========================================  ==============================  ==============================
Figure (sign-off, run ``release_1_5c``)     Speed grade, 800 ps             Released block, 941 ps
==========================================  ==============================  ==============================
cells after synthesis and routing           67,497 and 77,431               67,191 and 76,204
standard-cell area                          11,651.9 µm²                    11,558.0 µm²
SLVT share of the final cells               4.2%                            1.0%
utilization after routing (flow)            60.05%                          59.68%
wire                                        631,260 µm                      628,647 µm
hold buffers                                1,825, 111.7 µm²                1,529, 95.8 µm²
power at TT with the workload               79.48 mW at 800 ps              67.35 mW at 941 ps
leakage at TT                               1,433.5 µW                      1,401.4 µW
setup slack in ``func``, SS                 +34.2 ps                        +59.4 ps
hold slack in ``func``, FF                  +9.9 ps                         +10.5 ps
static drop, VDD and VSS                    2.43%, 2.48%                    2.10%, 1.99%
``clk`` arrival at the flops, SS            231.3 ps, port registers        234.5 ps, port registers
                                            within 12.8 ps                  within 13.8 ps
==========================================  ==============================  ==============================

The worst setup path of the grade at SS runs from the ingress header port ``req_in_hdr[125]`` into a select register
of the egress insert (``u_egress_insert.select[8]``). The worst hold path at FF is a scan shift step from a spare
flop into a valid-bit group of the tracker. Power rises with the clock: 24 mW of the macros' budget and most of the
switching scale with frequency, and the leakage stays within 2.5%.

Verification
------------

The tracker's lifecycle and the rebind sequence are model-checked in Murphi, and the RTL is checked by a
self-checking testbench at the block's ports. The models' own account, with every counterexample written out as a
trace, is *Protocol models*.

Protocol models
~~~~~~~~~~~~~~~

Two models check ownership, data, order and deadlock. The message model follows the lifecycle of a tracker entry
and the rebind sequence, one message at a time. The pipeline model follows the completion lane and one tracker bank
edge by edge, with the write buffer, forwarding and scan. Each rule of the design that a model relies on is a
constant in it. ``make model`` runs both models with every rule in place, and then 26 runs with one rule switched
off, each of which must report its own named counterexample. It runs outside CI and needs the ``rumur`` package and
a C compiler. The verifiers are compiled with ``-O2 -mcx16``, and every idle field is undefined, so that stale
contents do not multiply the states.

==================  ============  ==========  ==================
Model               States        State bits  Time, two threads
==================  ============  ==========  ==================
message model       5,870,556     202         80 s
pipeline model      3,716,764     275         139 s
==================  ============  ==========  ==================

The whole target, both models and the 26 runs two at a time, took 14 minutes 19 seconds.

The message model has two hosts with one tag each and one downstream port that moves from host 0 to host 1. A second
port stands for every other port of the requesting host, so that a reused tag can be allocated while the moved port
is quiesced. A read asks for two bytes and is answered by one or two completions. Each host may send one posted
write to the moved port, and the device may hang once and be reset once. The request lane is a queue of two headers
decided in order, and a completion crosses the completion lane in one step. The model leaves out configuration
requests, the shadow state, events and MSI writes, unbinding, parity and more than one move. With one tag per host
the scan never needs more abort slots than it has, so a posted-drain time-out during the scan cannot be shown there.
Two limits keep the model to what the unit can know. A host's own completion time-out fires only while its request
is outside the unit, and a host never reuses a timed-out tag toward the port that still holds the old request.

Note that the message model reads ``port_posted_empty[p]`` as the absence of posted writes in the port's queue
toward the device. The *Port-binding unit interface* has the flag cover both directions, so the model's reading is
one half of it.

The pipeline model has one bank with two rows, two source ports and two allocations, so that one tag can be reused.
It serves a live completion read, then a buffered write, then a scan read, and it has a six-slot coalescing buffer,
an egress stall that may come in any cycle, and a scan with the bank's one abort slot. It leaves out the other
banks and the eight-way select, the requester compare, the outstanding counts, the ingress skid and the sequencer
beyond the scan. Note that it follows the plan's write buffer, with a slot reserved at acceptance and the allocation
at request edge 3. It does not check the occupancy rule and the allocation at request edge 5 that were built,
because the occupancy rule needs more entries in one bank than two rows give.

What the models found
~~~~~~~~~~~~~~~~~~~~~

The models confirmed the rules that the plan already had: forwarding decided in the read cycle, the scan acting only
on an unchanged valid bit, the drain waiting for the request egress, aborts waiting for ``port_posted_empty``, the
posted-drain time-out, the requester compare and a count raised by every allocation. They also gave twelve rules
that the design must carry. Two of them are cases that the design review predicted, seven are new, and three are
decisions that the models needed. The table gives the state of each in the RTL, and the *Design review*, section
"Third round", gives each with its failing case.

.. list-table::
   :header-rows: 1
   :widths: 5 55 25 15

   * - Rule
     - What the model needs
     - In the RTL
     - Review
   * - 1
     - A non-posted request cancels a queued abort of its host and tag at its acceptance, its allocation cancels a
       scan action that has read the entry, and the scan queues no abort for a host and tag whose new request lies
       between acceptance and allocation.
     - built
     - R2-03, R3-04, R3-05
   * - 2
     - A slot that a skipping completion needs does not drain from the cycle in which the hit is decided, also when
       the hit was on a stage ahead.
     - as built
     - R3-06
   * - 3
     - A hit on a stage ahead counts only for the same source port and a completion that is not stale.
     - in another form
     - R3-07
   * - 4
     - An allocation marks every completion of its host and tag in the ingress register and stages 1 to 3 stale.
     - in another form
     - R3-08
   * - 5
     - No scan read of a bank while stage 2 holds a completion for it, and none of a row while stages 1 to 3 hold
       one for that row.
     - the bank part, and the row part in another form
     - R3-09
   * - 6
     - The ready flops take the free-slot test directly.
     - replaced by the occupancy rule
     - R3-01, R3-10
   * - 7
     - The end-wait command is refused until the scan and its aborts are over.
     - built
     - R3-11
   * - 8
     - After a drain time-out the sequence waits for the end of the late-completion wait before the events.
     - built
     - R3-02
   * - 9
     - On every path the sequence waits for ``port_posted_empty[p]``, in the model's meaning, before it rewrites
       the binding.
     - built
     - R3-12
   * - 10
     - The posted-drain time-out runs whenever an abort waits, during the scan too, and aborts leave while the scan
       runs.
     - built
     - R3-13
   * - 11
     - The stage 4 write-back is forwarded only at an edge where stage 4 moves.
     - built
     - R3-14
   * - 12
     - A write to a slot that drains at the same edge is not lost, and a coalescing write frees its reservation.
     - the first part, in another form
     - R3-15

Rules 10 to 12 and the two limits of the message model were decisions. The model also shows that an end-wait sent
while a posted write of the old host is still queued in the port lets that write through even under rule 9, so the
fabric manager should end the wait only after the device's link has gone down or those writes have drained.

Counterexamples as bench checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each counterexample is a trace that can be driven as a directed test. The table names the bench run that checks
each case, as the testbench's run table states it, or says that none does yet.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - Model run
     - Review
     - Bench check
   * - ``messages-reuse-keeps-abort``
     - R3-04
     - ``test=timeout``, tag reuse while an abort waits, and requests that cancel a queued abort at acceptance
   * - ``messages-scan-aborts-accepted-tag``
     - R3-05
     - ``test=timeout``, reuses timed across the scan's read of each entry
   * - ``messages-reuse-keeps-scan``
     - R2-03
     - ``test=timeout``, reuses timed before, at and after the scan's read of each entry
   * - ``pipeline-reuse-keeps-scan``
     - R2-03
     - ``test=timeout``, as above
   * - ``pipeline-no-pin``
     - R2-01
     - ``test=contention``, two completions of one request at every spacing
   * - ``pipeline-pin-after-decision``
     - R3-06
     - ``test=contention``, as above
   * - ``pipeline-pin-buffer-hits-only``
     - R3-06
     - ``test=contention``, as above
   * - ``pipeline-hit-any-source``
     - R3-07
     - none yet
   * - ``pipeline-reuse-keeps-completions``
     - R3-08
     - ``test=errors``, a reused tag's allocation at every stage of the old completion
   * - ``pipeline-scan-during-held-read``
     - R3-09
     - ``test=timeout``, completions held in a stalled lane while the scan clears their entries
   * - ``pipeline-scan-beside-completion``
     - R3-09
     - ``test=timeout``, partial completions racing the scan
   * - ``pipeline-tie-to-scan``
     - R3-09
     - ``test=timeout`` as above, and ``test=contention``, a scan against a full completion lane
   * - ``pipeline-space-registered-twice``
     - R3-10
     - none for the reservation form, which was not built. ``test=contention`` hammers one bank under the
       occupancy rule.
   * - ``messages-end-wait-during-scan``
     - R3-11
     - ``test=timeout``, an end-wait sent while the sequence's aborts still wait is refused
   * - ``messages-bind-during-late-wait``
     - R3-02
     - ``test=timeout``, sequences held by the late wait and released by the link and by the end-wait, and
       ``test=rebind``, an end-wait judged while busy
   * - ``messages-bind-with-posted-writes``
     - R3-12
     - ``test=rebind``, an idle drain that waits for the posted flag, ends at once with the link down and times
       out with neither
   * - ``pipeline-aborts-after-scan``
     - R3-13
     - none named in the bench's run table
   * - ``pipeline-coalescing-keeps-slot``
     - R3-15
     - none, because the reservation it concerns was not built
   * - ``pipeline-no-stage4-forward``
     - DR-02
     - ``test=contention``, two completions of one request at every spacing
   * - ``pipeline-hit-at-edge1-only``
     - DR-02
     - ``test=contention``, as above
   * - ``pipeline-scan-ignores-change``
     - DR-10
     - ``test=timeout``, reuses timed across the scan's read of each entry
   * - ``messages-drain-ignores-egress``
     - DR-04
     - ``test=rebind``, a rebind while the request egress is held
   * - ``messages-abort-passes-writes``
     - plan
     - ``test=timeout``, aborts held behind the posted flag, and the check in every run that no abort leaves
       while its port's flag has been low for more than eight cycles
   * - ``messages-no-posted-timeout``
     - DR-07
     - ``test=timeout``, a posted-drain time-out
   * - ``messages-no-requester-compare``
     - plan
     - ``test=errors``, a completion with the wrong requester
   * - ``messages-reuse-keeps-count``
     - DR-11
     - ``test=errors``, tag reuse, and ``test=timeout``, a stale count corrected by the scan

Testbench
~~~~~~~~~

A transaction-level reference model, written from this specification and the *Port-binding unit interface*, checks
every egress header of the self-checking testbench. The bench's runs are listed with the findings they cover in
the *Design review*. The workload run drives both lanes at one header a cycle and prints
``req_headers_per_cycle``, ``cpl_headers_per_cycle``, ``req_decision_cycles`` and ``cpl_decision_cycles``, and its
activity gives the power.


Unit chapters
-------------

.. toctree::
   :maxdepth: 1

   spec/request_lane
   spec/shadow_state
   spec/tracker
   spec/completion_lane
   spec/sequencer
   spec/registers
   spec/clocks_resets
