Request lane
============

The request lane (``pbu_req_lane``) takes every request header that a host sends and turns it into exactly one
egress header: the request forwarded to its port, a local completion for the host, or a discard marker. It holds
the route lookup (``pbu_route_lookup``) and the shadow state (``pbu_shadow``, chapter "Shadow state"). The outcomes
are given in the *Port-binding unit interface*, section "Request lane outcomes", and the lane decides them in that
order. This chapter gives the cycle of every effect and the rules where two events meet.


Signals
-------

==================================  ====  =====  ==================================================================
Signal                              Dir   Width  Function
==================================  ====  =====  ==================================================================
``req_in_*``                        both         ingress, see the *Port-binding unit interface*, section "Ports"
``req_out_*``                       both         egress, as above
``port_present``                    in    16     live presence bit of configuration dword 0x58
``port_link_up``                    in    16     live link bit of configuration dword 0x50
``req_alloc_valid``                 out   1      pulse, a forwarded non-posted request allocates its entry
``req_alloc_host``                  out   2      its host
``req_alloc_tag``                   out   8      its tag
``req_alloc_entry``                 out   64     the tracker entry (section "Tracker allocation")
``req_accept_valid``                out   1      a non-posted request is accepted on ``req_in`` at this edge
``req_accept_host``                 out   2      its host, from ``req_in_sb[1:0]``
``req_accept_tag``                  out   8      its tag, from ``req_in_hdr[79:72]``
``req_held_valid``                  out   5      a non-posted request is held in a position, see below
``req_held_host``                   out   10     its host, 2 bits a position
``req_held_tag``                    out   40     its tag, 8 bits a position
``wb_space_ok``                     in    1      the tracker's write buffers have room, gates ``req_in_ready``
``port_quiesce``                    in    16     masks route entries at stage 3
``vb_bound``, ``vb_port``           in    320    binding of each bridge, 1 and 4 bits a bridge
``port_bound``, ``port_entry``      in    96     binding of each port and its route entry, 1 and 5 bits a port
``rt_write_*``                      in    142    whole route entry written by the sequencer
``seq_op_*``, ``fm_op_*``           both         shadow operations (chapter "Shadow state")
``seq_resp_*``, ``fm_resp_*``       out   65     pulse and the word after the operation, for each
``req_port_pending``                out   16     a request forwarded to the port is in stage 3 or the egress
``vs_bus``, ``bridge_id``           in    64     completer bus numbers and configuration dword 0x00
``cnt_unsupported``                 out   1      pulse for ``UNSUPPORTED``
``cnt_parity_req``                  out   1      pulse for ``PARITY_REQ``
==================================  ====  =====  ==================================================================


Pipeline
--------

A request is accepted at edge 0 when ``req_in_valid`` and ``req_in_ready`` are both high. Without a stall its
egress header is on ``req_out`` from edge 4, and a crossbar that holds ``req_out_ready`` high takes it at edge 5.
The lane takes one header a cycle, so the sustained workload runs at one header a cycle with no bubble.

====  ======================================================================================================
Edge  What the lane does
====  ======================================================================================================
0     The header and sideband enter the two-entry ingress skid, whose head is the ingress register.
1     The head moves into stage 1. The parity of each double word, the Fmt and Type, the type 0 target
      (bridge, dword and shadow word) and the route key are registered. The route key (host, kind, 44-bit
      address, bus) is registered once for every four route entries, each copy beside its group.
2     Every route entry compares its windows and bus range with its group's copy of the key, and the hits are
      registered as a hit vector. The shadow bank samples its read address. The byte count, lower address,
      completer ID, constant dwords and the bridge's live bits are registered.
3     The hit vector is masked by ``port_quiesce`` as it stands in the cycle before this edge, and the lowest
      live index gives the port. The outcome is registered. The shadow word is formatted into the completion's
      data, and a merged shadow word enters the holding register. ``req_alloc_valid``, the counter pulses
      and the operation responses are high in the cycle after this edge.
4     The egress header enters the two-entry egress. ``req_out_valid`` is high from this edge.
====  ======================================================================================================

``req_alloc_valid`` is a flop loaded at edge 3, and the tracker first samples it at edge 4 (chapter "Transaction
tracker", section "Allocation"). The request stays in the egress until edge 5 at the earliest, so
``req_port_pending`` and the port's outstanding count never leave a gap between them.

Stalls
~~~~~~

The lane stalls as a whole on one registered signal, the egress's second entry being full. Every stage holds while
it is high, and the skid takes the headers that arrive while ``req_in_ready`` falls. ``req_out_ready`` only loads
the egress head and never reaches the pipeline. ``req_in_ready`` is a flop. It is high in a cycle when
``wb_space_ok`` was high in the cycle before and the skid holds at most one header after the edge that starts the
cycle. An egress that the crossbar drains every cycle and a tracker that keeps ``wb_space_ok`` high therefore
never lower it.

Slots
~~~~~

At each edge where the lane advances, stage 1 takes one of these, in this order:

#. an empty slot, if the slot before it was a type 0 configuration write or a shadow operation,
#. a shadow operation, the sequencer's ahead of the fabric manager's,
#. the head of the skid.

The empty slot follows every CfgWr0, whatever its outcome, and is made at the skid's output. It follows the write
even when the skid is full, so it never depends on ``req_in_ready``. ``seq_op_ready`` and ``fm_op_ready`` are
high in the cycle before the edge that takes the operation. An operation leaves no egress header.

Decode and outcomes
-------------------

The parity check covers all four double words, also those of a 3-DW header, so you must give DW3 even
parity whatever it holds. The lane decides these cases, which the outcome table does not list:

* A Cpl or CplD on the request lane gets a discard marker and counts in ``UNSUPPORTED``.
* An AtomicOp (Fmt 010 or 011 with Type 01100, 01101 or 01110) is non-posted and gets a UR completion.
* ``UNSUPPORTED`` counts every request that gets a UR completion or a discard marker, except for a parity error.
  A request to a quiesced port counts too.
* A discard marker carries the request header as received, with ``{2'b00, host}`` in ``req_out_sb[3:0]``.
* A type 0 configuration request ignores its bus number. Dword offsets with a nonzero extended register number read
  0 and ignore writes.
* A configuration write takes its data from DW3, byte *i* in bits ``[8i+7:8i]`` enabled by First BE bit *i*. A
  read returns its dword in DW3 in the same order.

A poisoned CfgWr0 (rule 3) reads its word like any other write, but stage 2 drops its merge, so neither the shadow
word nor a route entry takes its data. The empty slot still follows it. The refusal of devices 1 to 31 on a
secondary bus (rule 4) takes the device test straight from the stage 2 register, so only the winner's secondary-bus
match is late in the decision at edge 3, as it already is for the type 0 conversion.

Route lookup
------------

A route entry holds ``valid``, ``host``, ``port``, ``mse``, the secondary and subordinate bus, the memory window
base and limit (``address[31:20]``) and the prefetchable window base and limit (``address[63:20]``), 136 flops
under one clock gate. An entry hits when it is valid, its host is the requesting host, and either the request is
a memory request, ``mse`` is set and a window holds the address, or the request is a type 1 configuration request
whose bus lies from the secondary to the subordinate bus. The memory window holds only addresses below 4 GB. A
window whose base is above its limit holds nothing. The window compares are balanced trees of greater and equal
terms, so the 44-bit compare fits the cycle from edge 1 to edge 2.

At stage 3 an entry whose port has its ``port_quiesce`` bit set is removed, and the lowest remaining index wins.
The type 0 conversion and the refusal of devices 1 to 31 use the winner's secondary bus as compared at edge 2.

An entry is written in two ways, both at an edge:

* ``rt_write_valid`` writes the whole entry ``rt_write_entry`` at index ``rt_write_index``.
* A shadow write to word 0, 1 or 2 of a bound bridge loads the fields of that word into the bridge's entry at the
  edge that captures the merged word (chapter "Shadow state"). Word 0 gives ``mse`` (Command bit 1) and the
  secondary and subordinate bus, word 1 the 32-bit window and the low 12 bits of the prefetchable window, word 2
  the upper 32 bits of the prefetchable window. The entry is found from ``vb_bound``, ``vb_port``,
  ``port_bound`` and ``port_entry`` as they stand in the cycle before the write's edge 2.

Tracker allocation
------------------

Every forwarded non-posted request (MRd, CfgRd1, CfgWr1) gives exactly one ``req_alloc_valid`` pulse, in the cycle
after its edge 3, in lane order. No other request reaches the tracker. The lane reserves no write-buffer slot at
acceptance, because the tracker bounds its pending writes by occupancy and lowers ``wb_space_ok`` in time (chapter
"Transaction tracker", section "Write buffer"). The entry
holds the fields listed in the *Port-binding unit interface*, section "Tracker entries", with the port of the
winning route entry, kind 0 for MRd, 1 for CfgRd1 and 2 for CfgWr1, and as issue time the ``tick`` of the cycle
after edge 3.

``req_port_pending[p]`` is high while a request forwarded to port *p* is in the stage 3 register or either egress
entry. It is combinational from those flops.

``req_held_*`` name every non-posted request that the lane holds from its acceptance until it leaves stage 3,
whatever its outcome. Position 0 is the head of the skid, 1 the skid's second entry, and 2 to 4 the stage 1 to 3
registers. Each valid bit is combinational from that position's flops, and host and tag come from
``req_in_sb[1:0]`` and ``req_in_hdr[79:72]`` as accepted. Egress insertion uses them to queue no abort for a host
and tag that the host has reused (chapter "Rebind sequencer and egress insertion"). A forwarded request leaves
stage 3 one edge before its allocation takes effect, and the tracker covers that edge itself.

Where events meet
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - ``port_quiesce[p]`` rises at edge *Q*
     - A request decided at edge *Q* or earlier keeps its route and shows in ``req_port_pending[p]`` from
       edge *Q* until it leaves the egress. A request decided after edge *Q* gets a UR completion or a discard
       marker. A stall in between changes nothing, because the mask is applied at the edge that decides.
   * - A route entry written at the edge that registers a request's hit vector, or while a stall holds it
     - The entry takes no part in that request's lookup, so a request held across an unbind or a move is not
       forwarded by it.
   * - ``rt_write`` and a shadow field write to one entry at one edge
     - The whole entry is written, and the fields of the shadow word are laid over it.
   * - A configuration write to a bound bridge's window followed by a request to the new window
     - Every request behind the write in lane order is routed with the new fields, because the empty slot
       behind the write puts the next request's compare after the update.
   * - A shadow operation and a waiting header
     - The operation goes first. Headers wait in the skid, and ``req_in_ready`` falls if the skid fills.
   * - Back-pressure on the egress in any cycle
     - The whole lane holds, and no header is lost or repeated.

Reset
-----

While ``rst_sync_n`` is low ``req_in_ready`` and ``req_out_valid`` are low, cleared asynchronously, so no header
is taken or offered at an edge where the lane is held in reset. Every header in the skid, the stages and the
egress is dropped, and every route entry becomes invalid. ``req_in_ready`` rises at the first edge after
``rst_sync_n`` rises, since the tracker holds ``wb_space_ok`` high from its reset.

The RTL asserts that the skid and the egress never overflow and that no route field write comes from word 3.
