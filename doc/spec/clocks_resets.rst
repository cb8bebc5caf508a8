Clocks, resets and wrappers
===========================

The unit has two clocks and two resets. ``clk`` runs every lane, the tracker, the sequencer and every register.
``pclk`` runs only the APB slave. ``rst_n`` and ``presetn`` are asserted low and asynchronous at the pins, and each
reaches its own domain only through a reset synchroniser. This chapter gives the synchronisers, the exact edges of a
reset's release, the handshake between the clocks and the wrappers that every unit uses for memories, clock gates
and synchronisers.


Reset synchronisers
-------------------

``pbu_reset_sync`` is two flops that clear at once when the pin falls and take a 1 through both stages on the next
two rising edges. Its output is the second stage ORed with ``scan_mode``, so in test mode the domain never sees a
reset.

=======================  ===========  ===============  ================
Instance                 Clock        Pin              Output
=======================  ===========  ===============  ================
``u_core_reset_sync``    ``clk``      ``rst_n``        ``rst_sync_n``
``u_apb_reset_sync``     ``pclk``     ``presetn``      ``prst_sync_n``
=======================  ===========  ===============  ================

Every other flop resets synchronously on its domain's output, or not at all where a valid bit qualifies it. Five
port flops clear asynchronously from that output instead, so that no transfer completes at an edge where the logic
behind the port is already held in reset.

==================  ==============================  ================================
Port                Flop                            Cleared by
==================  ==============================  ================================
``req_in_ready``    request ingress skid            ``rst_sync_n``
``cpl_in_ready``    completion ingress skid         ``rst_sync_n``
``req_out_valid``   request egress                  ``rst_sync_n``
``cpl_out_valid``   completion egress               ``rst_sync_n``
``pready``          ``u_apb_slave.pready``          ``prst_sync_n``
==================  ==============================  ================================

These five flops and the four flops of the reset synchronisers have an asynchronous clear, which the kit's scan
flops lack, so they stay off the scan chains.


Release edges
-------------

Let E1 be the first rising edge of ``clk`` after ``rst_n`` rises.

=====  ================================================================================================
Edge   Event
=====  ================================================================================================
E1     the synchroniser's first stage takes 1, and ``rst_sync_n`` is still low
E2     ``rst_sync_n`` rises. Every synchronously reset flop is reset for the last time at this edge.
E3     ``req_in_ready`` and ``cpl_in_ready`` rise, because their flops leave their clear only after E2
E4     a header offered from E1 on is accepted on each lane
=====  ================================================================================================

The write-buffer space flag resets to 1, so nothing holds the readies low at E3. ``presetn`` follows the same rule
on ``pclk``. ``prst_sync_n`` rises at the second ``pclk`` edge after ``presetn`` rises, and an APB access may start
in the first ``pclk`` cycle after it. The access then waits in wait states for as long as the core needs.

When ``rst_n`` falls, the four lane port flops clear at once and every other core flop is reset at the first rising
edge of ``clk`` after the fall. When ``presetn`` falls, ``pready`` clears at once and the slave's other flops are
reset at the first rising edge of ``pclk``.


Crossing between the clocks
---------------------------

Each transfer crosses as a four-phase handshake of levels. Every level passes a two-flop synchroniser
(``pbu_sync``) in the domain that reads it. The data that go with a level are held stable while it is high, and the
receiving side takes them only when the synchronised level says so.

=============  ===============  ===============================  ==============================================
Level          From             Synchroniser                     Data it qualifies
=============  ===============  ===============================  ==============================================
``apb_req``    slave, ``pclk``  ``u_apb_bridge.u_req_sync``      ``apb_addr``, ``apb_write``, ``apb_wdata``
``core_ack``   bridge, ``clk``  ``u_apb_slave.u_ack_sync``       ``core_rdata``, ``core_error``
``core_busy``  bridge, ``clk``  ``u_apb_slave.u_busy_sync``      none
=============  ===============  ===============================  ==============================================

The handshake runs in this order.

#. The slave raises ``apb_req`` with the transfer held, but only when its synchronised ``core_ack`` and
   ``core_busy`` are both low.
#. The bridge sees the request, raises ``core_busy``, takes the transfer into ``clk`` flops and presents it to the
   registers.
#. When the registers are done, the bridge holds their answer and raises ``core_ack``.
#. The slave sees the acknowledge, captures the answer, raises ``pready`` for one cycle and drops ``apb_req``.
#. The bridge sees the request fall and drops ``core_ack`` and ``core_busy`` together.

``core_busy`` is high from step 2 to step 5. The slave waits for it as well as for the acknowledge, because after a
reset of the APB side alone the core may still be working on a transfer that the slave has forgotten. Its
acknowledge would otherwise answer the slave's next transfer.

The synchroniser flops have no reset. They keep following the other side through a reset of either domain, so the
first level that a domain reads after its release is already true. The first stage is named ``sync_first_stage``
and the second ``sync_second_stage``. The constraints bound every path between the clocks to one ``clk`` period,
which the handshake exceeds at every step by at least two edges of the receiving clock.

A core reset drops ``core_ack`` at the first ``clk`` edge in reset, and the slave may already hold the acknowledge
in its synchroniser's first stage. It then captures ``core_rdata`` and ``core_error`` at most two ``pclk`` periods
and one crossing path after that edge, 20.8 ns at 800 ps. The two are loaded only when a transfer finishes, and the
bridge starts no transfer in the first 40 cycles after the release. The answer therefore changes no earlier than 44
``clk`` edges after the edge that dropped ``core_ack`` (one release edge, the 40 cycles and three edges from a start
to the loaded answer), 35.2 ns at 800 ps and 41.4 ns at 941 ps. This leaves at least 14.4 ns, more than one
``pclk`` period, so the capture sees a value that the register held.


Reset of one domain alone
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``rst_n`` while no transfer is under way
     - The core resets as given in the *Port-binding unit interface*, section "Resets". The slave is untouched.
   * - ``rst_n`` while the slave waits for an acknowledge
     - The bridge forgets the transfer. If the acknowledge had already reached the slave's synchroniser, the slave
       completes the transfer with the answer given before the reset. Otherwise the bridge sees the request still
       high after its 40-cycle hold-off and runs the transfer
       again, which the slave then completes. A write to ``CMD`` that was already executed is executed again.
   * - ``rst_n`` while an APB access starts
     - The slave raises its request, because the bridge reports idle in reset. The transfer waits in wait states
       and completes after release.
   * - ``presetn`` while the core runs a transfer
     - The core finishes it, and its answer is dropped. After release the slave starts nothing until it sees
       ``core_busy`` and ``core_ack`` low, and ``pready`` stays low until then.
   * - ``presetn`` while the lanes carry traffic
     - The lanes, the tracker, the sequencer and the registers are not affected.


Test mode
---------

``scan_mode`` holds both reset synchronisers' outputs released and raises the test enable of every clock gate, so
every gated flop sees every edge in shift and capture. ``scan_en`` and ``scan_in`` reach the flops only after the
chains are stitched in the layout, and ``scan_out`` is tied low in the RTL until then.


Wrappers
--------

Every memory, clock gate and synchroniser is instantiated through a wrapper, so the kit's cells appear in four
files only.

======================  =======================================  ===================================================
Wrapper                 Holds                                    Ports
======================  =======================================  ===================================================
``pbu_sram_128x64``     ``fakeram7_128x64`` as ``u_macro``       ``clk``, ``ce_in``, ``we_in``, ``addr_in[6:0]``,
                                                                 ``wd_in[63:0]``, ``rd_out[63:0]``
``pbu_clock_gate``      ``ICGx1_ASAP7_75t_L`` as ``u_cell``      ``clk``, ``enable``, ``test_enable``, ``gated_clk``
``pbu_sync``            two flops                                ``clk``, ``async_in``, ``sync_out``
``pbu_reset_sync``      two flops with asynchronous clear        ``clk``, ``async_reset_n``, ``scan_mode``,
                                                                 ``sync_reset_n``
======================  =======================================  ===================================================

The memory is single-port and synchronous. With ``ce_in`` high at a rising edge it writes ``wd_in`` to ``addr_in``
when ``we_in`` is high, and otherwise reads ``addr_in``. Read data appear after the edge that samples the read and
hold until the next read. A write leaves ``rd_out`` unchanged, so a write never shows on the read port. The kit
ships no simulation model for this macro, so the project has its own, and its timing view is a typical one, which
the constraints derate by 10% on each side.

The clock gate latches ``enable`` OR ``test_enable`` while ``clk`` is low and passes ``clk`` while the latch holds a
1. A flop behind a gate therefore takes an edge only if the gate's enable was high in the cycle before that edge.
A flop that resets through a gate needs the enable high while the reset is asserted.
