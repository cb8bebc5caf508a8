Registers and APB access
========================

Every register of the unit lives in ``pbu_regs`` on ``clk``. The fabric manager reaches them over APB3 through the
APB slave (``pbu_apb_slave``, on ``pclk``) and the core side of the bridge (``pbu_apb_bridge``), which hand each
transfer across by a four-phase handshake. The register map, fields and reset values are given in the *Port-binding
unit interface*, section "Registers". This chapter gives the timing of an access and the rules for the registers
that change on their own. ``ID[31:24]`` tells the revisions apart, and revision 1 reads 8'h01 there.


An APB transfer
---------------

The slave starts a transfer in its access phase (``psel`` and ``penable`` high) when the core reports idle and its
acknowledge is low. It then holds the address, direction and write data in ``pclk`` flops and raises ``apb_req``.
The bridge takes them into ``clk`` flops at the third ``clk`` edge after the request level rises, and presents them
to the registers for one cycle on ``bus_valid``. When the registers answer on ``bus_done``, the bridge holds the read
data and error and raises ``core_ack``. At the third ``pclk`` edge after that, the slave captures them into
``prdata`` and ``pslverr``, drops its request and raises ``pready`` for one cycle.

With ``pclk`` at 10 ns and ``clk`` at 941 ps, an access that the registers answer at once takes six ``pclk`` edges
from the edge that starts the setup phase to the edge that completes the transfer, one setup cycle and five cycles of
access. The next transfer may start its setup phase at once and takes the same time, because the core has dropped
its acknowledge and busy levels before the slave looks at them again. A ``SHADOW_CTRL`` transfer takes longer, as
given below.

``prdata`` holds 0 after a write. An address that names no register, or whose ``paddr[1:0]`` is not 0, completes
with ``pslverr`` high, reads 0 and writes nothing.


Register bus
------------

=================  =========  ====================================================================================
Signal             Width      Meaning
=================  =========  ====================================================================================
``bus_valid``      1          one cycle, a transfer is presented
``bus_write``      1          the transfer is a write
``bus_addr``       12         byte address, held from ``bus_valid`` until the transfer is done
``bus_wdata``      32         write data, held as the address
``bus_done``       1          one cycle, the transfer is done
``bus_rdata``      32         read data, valid with ``bus_done``
``bus_error``      1          the address names no register, valid with ``bus_done``
=================  =========  ====================================================================================

Let B be the edge that closes the ``bus_valid`` cycle. A write takes effect at B. A read returns the values that the
registers held just before B, and for ``PORT_STATUS`` that includes the port pins sampled at B. ``bus_done`` is high
in the cycle after B, except for a ``SHADOW_CTRL`` operation.


Commands
--------

A write to ``CMD`` stores its fields at B and presents the command to the sequencer on ``cmd_valid`` in the next
cycle, so the command is sampled at C = B + 1. The sequencer's result is stored in ``STATUS[3:1]`` at C, and the
sequence starts at C. A write to ``CMD`` is presented while a sequence runs too. The sequencer then refuses it as
busy, except an end-wait, which it accepts only in its late-wait step (chapter "Rebind sequencer and egress
insertion"). ``CMD`` keeps ``op``, ``port``, ``host`` and ``vb`` and reads 0 in every other bit.


Shadow word access
------------------

A write of 1 or 2 to ``SHADOW_CTRL`` starts an operation on the word that ``SHADOW_INDEX`` names, at B. The
registers raise ``fm_op_valid`` in the cycle after B and hold it until the request lane takes the operation on
``fm_op_ready``. The lane runs it through its configuration read-modify-write stage in a bubble of its own, and
answers on ``fm_resp_valid`` with the word after the operation. A read loads that word into ``SHADOW_LO`` and
``SHADOW_HI`` at the edge of the response. A write sends ``{SHADOW_HI, SHADOW_LO}`` with a full mask, so all 64 bits,
the binding field included, are replaced. ``bus_done`` follows in the cycle after the response, so the APB transfer
waits in wait states while the lane is stalled. Any other value written to ``SHADOW_CTRL`` starts nothing and
completes at once.


Time base
---------

A ten-bit prescaler counts every ``clk`` cycle, and the 16-bit ``TICK`` advances at the edge where the prescaler
wraps. Both are cleared by the core reset. With E1 the first rising edge of ``clk`` after ``rst_n`` rises, ``TICK``
first reads 1 after edge E1026, and it advances every 1,024 edges after that. The request lane stamps each tracker
entry with it, the completion lane takes ages from it, and the sequencer counts its time-outs in its advances.


Counters and ages
-----------------

Each counter adds one at the edge that samples its event pulse and stops at 16'hFFFF. The units raise at most one
pulse a counter a cycle, and insertion drops at most one abort a cycle so that ``ABORT_DROPPED`` loses none. A
write to a counter at B clears it, and an event sampled at B is counted after the clear, so the counter then reads 1.

``PORT_AGE[p]`` takes the age of a final completion from port *p* (``age_valid``) when it is larger than the value
held. A write at B clears it, and an age of the same port sampled at B is stored after the clear.

``UNEXPECTED_SOURCE`` keeps the source port of the first completion counted in ``UNEXPECTED`` since it was last
cleared. The completion lane gives that port on ``cnt_unexpected_port`` in the cycle of the ``cnt_unexpected``
pulse (chapter "Completion lane"). At an edge that samples the pulse while bit 31 is clear, the register takes the
port and sets bit 31, and later pulses leave it as it is. A write decoded at B is registered and clears it at the
next edge, B + 1, and a pulse sampled at B + 1 is taken after the clear, so the register then holds that
completion's port with bit 31 set. The extra edge keeps the decode and the capture in cycles of their own, and no
port shows it, since the write crosses from ``pclk``. The clear, the held bit and the port take six flops. Revision
1 has no such register, and an access to 0x128 completes with ``pslverr`` high.


Reset
-----

The core reset returns every register to the value that the interface gives. ``presetn`` resets only the slave. A
transfer that the slave started before ``presetn`` is finished by the core with its answer dropped, as given in the
chapter on clocks and resets.
