Transaction tracker
===================

The transaction tracker (``pbu_tracker``) keeps one 64-bit entry for every outstanding non-posted request. Its
1,024 entries are indexed by host and tag and lie in eight banks of one ``fakeram7_128x64`` each
(``u_tracker.u_bank_<b>.u_sram.u_macro``). The bank is ``tag[2:0]`` and the row is ``{host, tag[7:3]}``. The
valid bits and the sixteen outstanding counts are flops. The request lane allocates entries, the completion lane
looks them up and updates them, and the rebind sequencer has them scanned for one port. The entry's fields are
given in the *Port-binding unit interface*, section "Tracker entries".

Each bank (``pbu_tracker_bank``) holds its macro, the registers that drive the macro's pins, a write buffer of six
slots (``pbu_write_buffer``) and its share of the scan. The valid bits sit in ``pbu_valid_array``.


Signals
-------

========================  ====  =========  ===================================================================
Signal                    Dir   Width      Function
========================  ====  =========  ===================================================================
``req_alloc_valid``       in    1          pulse after request edge 3, a forwarded non-posted request allocates
``req_alloc_host``        in    2          its host
``req_alloc_tag``         in    8          its tag
``req_alloc_entry``       in    64         its entry
``wb_space_ok``           out   1          flop, low while a bank holds five or more pending writes
``cnt_tag_reuse``         out   1          pulse, an allocation found its valid bit set
``count``                 out   176        flops, 11 bits a port, port 0 in [10:0]
``scan_start``            in    1          pulse, scan for ``scan_port``
``scan_port``             in    4          the port to scan for, taken with ``scan_start``
``scan_completer_id``     in    16         Completer ID of the aborts, taken with ``scan_start``
``scan_busy``             out   1          flop, high from the edge that samples ``scan_start`` to the scan's end
``slot_free``             in    8          abort slot *b* is empty and not reserved
``slot_reserve``          out   8          bank *b* issues a scan read at this edge and holds slot *b*
``slot_write``            out   8          the abort in ``slot_hdr`` and ``slot_sb`` fills slot *b* at this edge
``slot_hdr``              out   1,024      128 bits a slot
``slot_sb``               out   128        16 bits a slot
``slot_unreserve``        out   8          bank *b*'s scan read needs no abort, and slot *b* is free again
``lookup_*``              both             the completion lane's lookup, in the table below
========================  ====  =========  ===================================================================

The completion lane drives the lookup and the tracker answers in its stage 3.

===========================  ====  =====  ===================================================================
Signal                       Dir   Width  Function
===========================  ====  =====  ===================================================================
``lookup_advance``           in    1      the completion lane moves at this edge
``lookup_go``                in    1      the completion in stage 0 enters stage 1 at this edge
``lookup_host``              in    2      host of the source port, for the completion in stage 0
``lookup_tag``               in    8      tag of the completion in stage 0
``lookup_requester``         in    16     requester ID of the completion in stage 2
``lookup_port``              in    4      source port of the completion in stage 2
``lookup_writeback``         in    1      the completion in stage 3 writes its entry back
``lookup_clear``             in    1      the completion in stage 3 is final and clears its entry
``lookup_byte_count``        in    12     remaining byte count to write back
``lookup_lower_address``     in    7      lower address to write back
``lookup_remaining``         out   12     the entry's remaining byte count, for stage 3
``lookup_issue_time``        out   16     the entry's issue time, for stage 3
``lookup_ok``                out   1      the entry is valid and has not been allocated again since it was read
``lookup_requester_match``   out   1      the entry's requester ID equals the completion's
``lookup_port_match``        out   1      the entry's destination port equals the source port
===========================  ====  =====  ===================================================================


Allocation
----------

The request lane presents an allocation in the cycle after its request edge 3. The tracker registers it at edge 4
and applies it at the next one, so the allocation takes effect at request edge 5. At that edge the
entry's valid bit is set, the entry is written into its bank's write buffer and the port's outstanding count is
raised by one. The request lane decides the allocation late in its cycle, so the extra register keeps that decision
off the tracker's own paths. No completion for the request can arrive before the request has left the unit, so the
delay is not visible at the ports.

If the valid bit is already set, the entry is overwritten and ``cnt_tag_reuse`` pulses in the cycle after the
allocation takes effect. The old entry's port count is not lowered.


Write buffer
------------

Each bank buffers its writes in six slots, because its macro is single ported and the completion lane reads it in
most cycles. A slot is pending from the edge that writes it until the edge at which its word moves into the bank's
macro registers. The macro samples the word one edge later, and during that cycle the write is forwarded from the
macro registers.

* An allocation or a write-back to a row that a pending slot holds overwrites that slot.
* An allocation and a write-back to the same row at one edge keep the allocation, and the write-back is dropped.
* An allocation and a write-back to different rows at one edge take two slots.
* A new row takes a free slot, the lowest for an allocation and the highest for a write-back, so two new rows at
  one edge never share a slot. A slot that drains for certain at that edge counts as free. Only the writes made
  at the edge are compared with the slots for this, so a held completion lane, which still presents its stage 3
  row, holds back no slot.
* A slot leaves for the macro, lowest index first, in a cycle where the bank has no completion read and no
  completion in stages 0 to 2 needs the slot (the slot is pinned, see below).

``wb_space_ok`` is a flop. It is low in the cycle after an edge at which any bank holds five or more pending
slots. While it is low, the completion lane stalls and the request lane holds its ready low. A stalled completion
lane neither reads a bank nor writes one back, and at most one allocation arrives in a cycle. A bank with three
or more pending slots then drains one every cycle, since at most two of its slots are pinned by a stalled lane. A
bank therefore never holds more than six pending slots, and every write finds a slot without any reservation at
acceptance. A slot that is certain to drain at an edge can take a new row at that same edge.

In the sustained workload (random tags, single and split completions, one completion and one request a cycle) the
flag stays high. Traffic that sends every completion to one bank does make it fall, because that bank then has
to serve a read nearly every cycle.


Bank access
-----------

A bank performs one access a cycle, in this order:

#. the read of a completion that enters stage 1 at the next edge and does not skip its read,
#. the lowest pending slot that is not pinned,
#. a scan read.

A completion skips its read when its row is pending in the bank's write buffer, or when the completion one stage
ahead holds the same entry. A completion that skips pins the slot it hit, and every completion in stages 1 and 2
pins the pending slot of its own row. A pinned slot does not drain, so a word that a completion will take from the
buffer is still there in its read cycle, whatever the spacing of two completions of one request. A scan read waits
for a cycle in which no completion enters the bank and no completion of the bank is in stage 1 or 2, so a stalled
stage 2 never loses its macro word to a scan read. A completion of the scanned row in stage 3 needs no such wait.
The scan sees its write-back or its clear if it moves by the scan's deciding edge (section "Scan"), and if it is
held past that edge it finds its entry cleared and is discarded as unexpected.


Lookup pipeline
---------------

Edges are numbered from the completion's acceptance into the ingress register at edge 0. A stall of the
completion lane holds every stage, and the edges below count only the edges at which the lane moves.

====  ====================================================================================================
Edge  What the tracker does
====  ====================================================================================================
1     The host and tag give bank and row. The bank is arbitrated, the write buffer is probed for the skip
      decision, and the read address is registered beside the bank.
2     The macro samples the address. The valid bit of the entry is read into the stage's copy.
3     The read cycle ends. The word is forwarded, compared with the requester ID and source port beside its
      bank, and the match bits and the entry pass the eight-way select into the stage 3 registers.
4     The completion's write-back enters the write buffer, or its final clear takes effect on the valid bit
      and its port's count.
====  ====================================================================================================

The word of the read cycle is the newest one of these, in this order:

#. the result of the completion one stage ahead, after its own edge 4, when it holds the same entry and no
   allocation has replaced that entry since it was read,
#. a pending slot of the row,
#. the word on its way into the macro, from the bank's macro registers,
#. the macro's output.

Every stage from 1 to 3 keeps a copy of its entry's valid bit and follows every set and clear of that entry, so
the valid bit seen in stage 3 is the bit as it stands at the completion's last stage. An allocation of the entry
after the read cycle marks the completion's copy as replaced, and the completion lane then discards it as
unexpected. If a stall holds a completion in its read cycle, the result of the first read cycle is kept, because
the next read of the same bank replaces the macro's output.

The result of the completion one stage ahead is taken whatever that completion's outcome and source port. A
completion that is discarded writes nothing back, so its result is the entry as it read it, which is the entry as
it stands unless an allocation has replaced it since. A completion that skipped its read therefore always finds
its word. A skip on the stage ahead finds that completion's result, or, if an allocation replaced the entry just
before the read cycle, the allocation's pinned slot. A skip on the buffer finds its pinned slot. A completion whose
read cycle comes after an allocation reads the new entry and is checked against it, so an old completion never
writes its count into the new entry. It fails the port compare unless the host reused the tag toward the same
port, which no switch can tell apart.


Entry ownership
---------------

The valid bit is the one point of ownership, and the rules of the *Port-binding unit interface*, section
"Collisions", apply at the edge where each event takes effect.

=========================================================  =========================================================
Events on one entry                                        Outcome
=========================================================  =========================================================
allocation and a completion's final clear at one edge      The bit stays set for the new request. The completion
                                                           is forwarded and its port's count is lowered.
allocation and a completion's write-back at one edge       The allocation's entry is kept.
allocation and the scan's clear at one edge                The bit stays set and no abort is queued.
a completion's final clear and the scan's clear at one     The completion is forwarded and the scan queues no
edge                                                       abort.
allocation at the edge that ends a completion's read       The completion is discarded and counted as unexpected.
cycle, or while it is in stage 3                           The new entry is untouched.
allocation before the end of a completion's read cycle     The completion is checked against the new entry.
=========================================================  =========================================================


Scan
----

``scan_start`` starts a scan for ``scan_port`` when none is running, and ``scan_busy`` rises at that edge. Each
bank walks its 128 rows from row 0, one row a cycle. A row whose valid bit is clear is passed over. For a valid
row the bank issues a read in a cycle when the bank is idle (see "Bank access"), its abort slot is free and none
of its own scan reads is still in flight. ``slot_reserve[b]`` is high in the cycle before the edge that registers
the read, and the slot is held from that edge.

The scan read's word is forwarded in the same way as a completion's. It takes the result of the completion in
stage 3 only when the completion lane moves at the end of that cycle. Two edges after the macro samples the
address the bank decides. It acts on the entry only if all of these hold:

* the entry's destination port is ``scan_port``,
* the valid bit was set when the row was read and has not been cleared since,
* no allocation of the entry took effect after the read cycle,
* no completion clears the entry and no allocation takes effect at the deciding edge.

When it acts, the valid bit is cleared and the completer abort fills slot *b* at that edge (``slot_write[b]``).
If the completion in stage 3 writes the same entry back at that edge, the abort takes the byte count and lower
address that it writes, so an abort always carries the entry as it stands when the scan clears it.
Otherwise ``slot_unreserve[b]`` frees the slot. The abort follows the *Port-binding unit interface*, section
"Generated headers", with the Completer ID taken from ``scan_completer_id``. Its tag is ``{row[4:0], b}`` and its
host is ``row[6:5]``. Egress insertion cancels the abort as it is written when the request lane holds a newer
non-posted request of that host and tag, so the entry is then cleared with no abort (chapter "Rebind sequencer and
egress insertion").

The scan ends at the edge after every bank has passed row 127 and has no read in flight. At that edge
``count[scan_port]`` becomes 0 and ``scan_busy`` falls. A single abort does not lower the count. A scan of banks
with no valid entry takes 129 cycles. Each valid entry, of any port, adds four cycles to its bank's walk, and more
while the bank is busy with live traffic or its abort slot is full.


Outstanding counts
------------------

``count[p]`` rises by one when an allocation for port *p* takes effect and falls by one when a final completion
of port *p* clears its entry. It never falls below 0. Both at one edge leave it unchanged. A scan's end sets it
to 0 for the scanned port, which is exact because the scan has just removed every entry of that port.


Clock gating
------------

The valid bits form 32 groups of 32 by ``{host, tag[7:5]}``, each behind a clock gate that opens for an
allocation in the group, for a completion in stage 3 of the group when the lane moves, for a scan decision in the
group, and during reset. Each write-buffer slot's row and word sit behind a gate that opens only when the slot is
written. ``scan_mode`` forces every gate open.

With every gate open, each gated register takes its input at every edge. For the valid bits, the route entries and
the shadow holding register that input is their own value, or a word that leaves at the next edge, so test mode
changes none of them. A write-buffer slot that no write selects at an edge takes the row and word of stage 3 of the
lookup pipeline instead: ``stage3_index[9:3]`` and the entry as stage 3 would write it back, whether or not it
holds a completion. A pending slot therefore keeps its write only until the first edge with ``scan_mode`` high at
which the slot is neither written nor drained. The allocation that it held never reaches the macro, whose row keeps
its earlier entry, and the slot drains the stage-3 word into the stage-3 row in its place. This is the capture
behaviour that a stuck test enable on any one slot would hide. The testbench shows it with allocations that wait
behind completion reads of their own bank while ``scan_mode`` is high: their later completions are checked against
the entries that the macro held before, and are discarded as not matching.
