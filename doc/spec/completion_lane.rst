Completion lane
===============

The completion lane (``pbu_cpl_lane``) takes every completion that a device returns, finds the host from the
source port's binding, checks the completion against its tracker entry, and sends it on to the crossbar or
replaces it with a discard marker. It also puts the completer aborts and MSI writes of egress insertion into
bubbles of its egress. The outcomes are given in the *Port-binding unit interface*, section "Completion lane
outcomes", and the lane applies them in that order.


Signals
-------

=============================  ====  =====  ====================================================================
Signal                         Dir   Width  Function
=============================  ====  =====  ====================================================================
``cpl_in_*``                   both         ingress, see the *Port-binding unit interface*, section "Ports"
``cpl_out_*``                  both         egress, as above
``port_bound``                 in    16     binding flops of the sequencer
``port_host``                  in    32     2 bits a port
``port_late``                  in    16     late-completion wait of each port
``ins_valid``                  in    1      egress insertion offers a generated header
``ins_hdr``, ``ins_sb``        in    144    the header and its sideband
``ins_take``                   out   1      the lane takes the header into its egress at this edge
``cnt_parity_cpl``             out   1      pulse for ``PARITY_CPL``
``cnt_unexpected``             out   1      pulse for ``UNEXPECTED``
``cnt_unexpected_port``        out   4      source port of the completion that raised ``cnt_unexpected``
``cnt_late``                   out   1      pulse for ``LATE``
``cnt_requester_mismatch``     out   1      pulse for ``REQUESTER_MISMATCH``
``cnt_port_mismatch``          out   1      pulse for ``PORT_MISMATCH``
``age_valid``                  out   1      pulse, a final completion's age is in ``age_value``
``age_port``, ``age_value``    out   20     its port and age in ticks
``wb_space_ok``                in    1      write pressure flag of the tracker
``lookup_*``                   both         the tracker lookup, see the chapter "Transaction tracker"
=============================  ====  =====  ====================================================================


Pipeline
--------

A completion is accepted at edge 0 when ``cpl_in_valid`` and ``cpl_in_ready`` are both high. Without a stall it
reaches the egress register at edge 4, and ``cpl_out_valid`` is high from that edge.

====  ======================================================================================================
Edge  What the lane does
====  ======================================================================================================
0     The header and sideband enter the two-entry ingress skid, whose head is the ingress register, together
      with the source port's ``port_late`` bit as it stands in the cycle before this edge.
1     The source port gives the host through ``port_host``. The tag gives the tracker bank and row, and the
      tracker registers the read address beside its bank.
2     The parity of each double word, the Fmt and Type, the bytes carried and the next lower address are
      registered. The tracker's macro samples the address.
3     The tracker's read cycle ends with the entry, its valid bit and the two match bits registered.
4     The outcome is decided from ``port_bound`` as it stands in the cycle before this edge, the late bit taken
      at edge 0, the entry and its valid bit. The header enters the egress, the write-back or clear takes
      effect in the tracker, and the counter pulse is registered.
====  ======================================================================================================

A completion accepted after the source port's late-completion wait began is discarded and counted in ``LATE``. A
completion that was already in the lane when the wait began follows the other rules. If the scan has cleared its
entry by then it is discarded as unexpected, and if it writes its entry back at the edge where the scan acts, the
abort carries the byte count that it wrote.


Stalls
------

The lane moves as a whole. It stalls in every cycle in which the egress holds two headers or ``wb_space_ok`` is
low, and both are flops, so the crossbar's ready reaches only the egress. The skid takes the headers that arrive
while ``cpl_in_ready`` falls. ``cpl_in_ready`` is a flop that is high in the cycle after an edge at which the skid's
second entry is empty, ``wb_space_ok`` was high and no forced bubble was pending. It clears as soon as the core
reset asserts, and ``cpl_out_valid`` does the same.

The egress holds two headers. Its head drives ``cpl_out_*`` and moves on at every edge where ``cpl_out_ready`` is
high, so a crossbar that keeps ``cpl_out_ready`` high sees one header a cycle with no bubble.


Generated headers
-----------------

A generated header takes a bubble. At an edge where the lane moves and stage 3 holds no completion, the offered
header enters the egress and ``ins_take`` is high in the cycle before that edge. A completion is never displaced.

When ``ins_valid`` has been high for 16 cycles without ``ins_take``, the lane forces a bubble. For one cycle, held
longer only while the lane stalls, the head of the skid does not enter stage 1 and ``cpl_in_ready`` is driven low
at the following edge. The bubble is in stage 3 two edges after it enters stage 1, and the waiting header takes it.


Byte counts and the final test
------------------------------

The bytes carried are Length times 4 less ``LowerAddress[1:0]``, with Length 0 meaning 1,024 double words. They
are computed in stage 1 from the header alone, together with the next lower address,
``(LowerAddress + bytes carried) mod 128``. In stage 3 the completion is final if its status is not SC, if it is a
Cpl without data, or if the bytes carried are at least the remaining count (0 meaning 4,096). A forwarded
completion that is not final writes back the remaining count less the bytes carried and the next lower address.


Counters and age
----------------

Each counter pulse is high in the cycle after the completion's edge 4, one pulse for each discarded completion,
under the rule that decided its outcome. Rules 2, 3 and 5 all pulse ``cnt_unexpected``.

The source port has left stage 3 by the time the registers count the pulse, so it travels one cycle beside it.
``cnt_unexpected_port`` is loaded at every edge from stage 3's source port, and in the cycle of a pulse it holds
the port of the completion that raised it. Its four flops have no reset, because the registers read it only with
the pulse. Revision 1 has neither the signal nor its flops.

A final completion's age is taken two edges after its edge 4. ``age_valid`` is high in the cycle after edge 5,
with ``age_port`` the source port and ``age_value`` the tick at edge 4 less the entry's issue time, modulo
2\ :sup:`16`.


Egress header
-------------

A forwarded completion leaves with its header unchanged. A discard marker also carries the header unchanged, so
the crossbar can free the payload that the handle names. The sideband is built as below.

=============  ============================================================================================
Bits           Value
=============  ============================================================================================
[15:8]         the payload handle, ``cpl_in_sb[11:4]``
[7:6]          00 forwarded, 11 discard marker
[5:2]          the source port, ``cpl_in_sb[3:0]``
[1:0]          the host that ``port_host`` named for the source port at edge 1
=============  ============================================================================================
