Shadow state
============

The shadow state (``pbu_shadow``) holds four 64-bit words for each of the 64 virtual bridges, indexed by
``{host, vb}``. It lives inside the request lane and answers the hosts' type 0 configuration accesses, the
sequencer's event and binding updates, and the fabric manager's ``SHADOW_CTRL`` accesses. All three pass through
one read-modify-write stage of the lane, so they are applied one at a time in lane order. The word map is given in
the *Port-binding unit interface*, section "Configuration space of a virtual bridge".


Storage
-------

Word *w* of bridge *b* lives in bank ``w[1]`` at row ``{b, w[0]}``. Each bank is one ``pbu_sram_128x64``
(instances ``u_req_lane.u_shadow.u_bank_0.u_sram`` and ``u_req_lane.u_shadow.u_bank_1.u_sram``) with 128
word-valid flops beside it. A word's valid flop is set when the word is written into the bank and cleared by
reset. A word whose valid flop is clear reads as 0, so the macro's contents after power-up or after ``rst_n``
are never seen. The holding register (64 data bits and the word index, under one clock gate) keeps the last merged
word until its bank is free.

Configuration dwords
~~~~~~~~~~~~~~~~~~~~

A host's CfgWr0 applies First BE and then the write mask of the dword. Slot Status bits 3 and 8 clear where the
host writes a one. Every dword not in this table reads a constant or 0 and ignores writes, and such an access
reads no bank.

The constants are formed in the request lane. Slot Capabilities (dword 0x54) sets bit 18, No Command Completed
Support, because the bridge never sets Command Completed. Revision 1 leaves bit 18 clear, so a host's hot-plug
driver waits for Command Completed after every Slot Control write until its own time-out.

=======  ====  ======  ==========================  ===============================================================
Offset   Word  Half    Write mask                  Read
=======  ====  ======  ==========================  ===============================================================
0x04     w0    low     ``32'h0000_0546``           ``{16'h0010, w0[15:0]}``
0x18     w0    high    ``32'h00FF_FFFF``           ``{8'h00, w0[55:32]}``
0x20     w1    low     ``32'hFFF0_FFF0``           ``w1[31:0]``
0x24     w1    high    ``32'hFFF0_FFF0``           ``w1[63:32] | 32'h0001_0001``
0x28     w2    low     ``32'hFFFF_FFFF``           ``w2[31:0]``
0x2C     w2    high    ``32'hFFFF_FFFF``           ``w2[63:32]``
0x50     w3    high    ``32'h0000_0003``           ``{2'b00, link, 8'h0, link, 3'h0, link, w3[47:32]}``
0x58     w3    low     ``32'h0000_1028``, RW1C     ``w3[31:0]`` with bit 22 replaced by *present*
                       on bits 19 and 24
=======  ====  ======  ==========================  ===============================================================

Here *present* and *link* are ``port_present`` and ``port_link_up`` of the bridge's bound port as they stand in
the cycle before the access's edge 2, and 0 when the bridge is not bound. A sequence binds and frees a bridge
(``vb_bound``, ``vb_port``) with the bridge's event (chapter "Rebind sequencer and egress insertion"). No host write
reaches the binding bits ``w3[63:48]``, and a CfgWr0 with EP set changes nothing.


Read-modify-write stage
-----------------------

The stage uses the lane's stages 1 to 3. The edges count from the access's acceptance, as in the chapter "Request
lane".

====  ======================================================================================================
Edge  What happens
====  ======================================================================================================
1     The access and its word index are in stage 1. The bank's address pins are driven from that register.
2     The bank samples the read, and the word's valid flop is sampled with it.
3     The old word is the holding register's if it holds the same word, else the bank's data, or 0 for a word
      never written. The merged word ``(old & ~mask | data & mask) & ~clear`` enters the holding register. A
      read is formatted into the completion's data. A route entry takes the fields of a merged word 0, 1 or 2
      (chapter "Request lane", section "Route lookup"). ``seq_resp_valid`` or ``fm_resp_valid`` is high in the
      cycle after this edge, with the word in ``seq_resp_data`` or ``fm_resp_data``.
====  ======================================================================================================

The holding register is written into its bank at the first edge where the lane advances and that bank samples no
read. Reads of the held word are forwarded from the holding register until then.

Bubbles
~~~~~~~

The lane leaves stage 1 empty behind every CfgWr0 and every shadow operation (chapter "Request lane", section
"Slots"). That empty slot reaches edge 2 at the same edge as the write's edge 3, so at every edge where a merged
word enters the holding register no bank is read, and the word already held is written into its bank at that same
edge. A merged word is therefore never replaced while it waits, also when writes arrive back to back from a full
skid. The RTL asserts both facts.

The holding register is written into a bank only at an edge where the lane advances. During a stall a read may
wait in stage 2 with its bank data already sampled, and the held word must not move into the bank behind it.

Operations
~~~~~~~~~~

A sequencer or fabric-manager operation names a bridge (``*_op_vbg``), a word (``*_op_word``), ``*_op_write``,
``*_op_data`` and ``*_op_mask``. A write sets the bits of the mask to the data and keeps the others, binding
bits included. A read ignores data and mask. Either way the response is the whole stored word after the operation,
without the constant and live bits that hosts see. A write to word 0, 1 or 2 of a bound bridge updates its route
entry, also when the mask is 0, so the sequencer can reload an entry from the current words by writing them with a
zero mask.


Where events meet
-----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - A host write and a sequencer or fabric-manager write to one word
     - They are merged one after the other in lane order, each into the result of the one before. A write one
       to clear and an event set never undo each other.
   * - A sequencer and a fabric-manager operation offered in the same cycle
     - The sequencer's goes first.
   * - A read of a word whose merged value waits in the holding register
     - The read returns the merged value.
   * - Configuration writes back to back, with or without a full skid
     - Each gets its empty slot, each is merged into the one before, and each reaches its bank.
   * - A configuration write with a parity error, to device 16 or above, or to a function other than 0
     - Nothing is written. The request gets a discard marker or a UR completion.


Reset
-----

A core reset clears the word-valid flops and the holding register's valid flag, so every word reads 0 from the
first access after release, and a merged word that was waiting is dropped. The macros keep their contents, and
no word is read from them as valid until it is written again.
