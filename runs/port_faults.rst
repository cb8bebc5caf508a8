Seven faults at the ports of revision 2
=======================================

Seven faults were found at the ports of revision 2 with ``WINDOW_ENTRIES`` at 12 and 20, and one of them on its
synthesized netlist. Each lies in RTL that the released block, the 16-entry derivative and the speed grade share, so
release 1.5 mends the RTL and lays out all three products again. The design review's twelfth round (R12-01 to
R12-07) gives each case with its fix.

Each fault got a test first, written from the interface and the fault's case by an engineer who did not write the
mend. The sign-off bench allows twelve runs, so the seven tests are phases of four existing runs, and a run of a
phase's own name (``+test=NAME``) runs it alone. Run ``bench_premend`` ran them on revision 2's RTL and
``bench_mended`` on the mended RTL, both in Verilator at 941 ps.

Before and after
----------------

======================  ======================  ==========================================  ===================
Phase                   Run                     ``bench_premend``                           ``bench_mended``
======================  ======================  ==========================================  ===================
``write_buffer_slots``  ``test=contention``     the unit's assertion "write buffer has no   pass, 0.5 s
                                                slot for an allocation" at 7,045 ns, seeds
                                                1 to 6
``unbind_stall``        ``test=rebind``         writes of host 3 forwarded to port 0 after  pass, 0.4 s
                                                ``port_quiesce[6]`` rose, in 4 of 12
                                                unbinds
``link_registers``      ``test=config``         0x4C reads 00000000, 171 reads break the    pass, 0.2 s
                                                link rules
``slot_status_order``   ``test=rebind``         4 to 9 reads of each command show the       pass, 0.2 s
                                                events without presence (01081028), and
                                                the old bridge's events with the port
                                                still present (01481028)
``poisoned_config``     ``test=config``         each poisoned write answered SC and         pass, 0.1 s
                                                applied, ``UNSUPPORTED`` reads 5 not 22
``secondary_devices``   ``test=config``         devices 1 to 31 forwarded as type 0,        pass, 0.2 s
                                                ``UNSUPPORTED`` reads 0 not 93
``apb_core_reset``      ``test=reset_core``     with the slave's new assertion added, "APB  pass, 0.1 s
                                                answer changed in the cycle before its
                                                capture" at 1,199 ns, in 9 of 10 trials
======================  ======================  ==========================================  ===================

The log lines behind the first rows::

   [7045000] %Error: pbu_write_buffer.sv:191: Assertion failed in pbu_tb.dut.u_tracker.u_bank_5.u_buffer:
   write buffer has no slot for an allocation
   ERROR edge 6228 time 5866776: a request of host 3 accepted at edge 6212 was forwarded to port 0 at edge 6229
   [1199000] %Error: pbu_apb_slave.sv:109: Assertion failed in pbu_tb.dut.u_apb_slave: APB answer changed in
   the cycle before its capture

Causes and mends
----------------

The write buffer withheld from an allocation every slot that the write-back's row compare hit, whether a write-back
came or not. While the completion lane holds, its stage 3 row still names the slot that drains for certain at that
edge, so with six slots pending the allocation found none. The compare now withholds that slot only when a
write-back comes. The write-back's valid is late, so both picks are made and the valid chooses at the end.

The route lookup loaded its hit vector only when the lane advanced, so an entry rewritten while a request waited in
stage 2 kept its hit bit, and stage 3 read the rewritten entry's port (0) and quiesce bit. A write to an entry while
the lane holds now clears its bit.

The bridges' PCI Express capability read 0 in Link Capabilities and in Link Status's width and speed. The unit does
not see a link's width or speed, so every bridge now reports x1 at 2.5 GT/s, the one link that needs no bandwidth
notification, with the fields that the PCI Express Base Specification hardwires for a hot-plug capable switch
downstream port.

The live bits of Slot Status and Link Status followed the binding flops, which ``SWITCH`` rewrites after the events.
The bridges' binding flops now change at the edge where the request lane takes each bridge's event operation, so a
read behind the event sees the new state. The port's binding and route entry still change at ``SWITCH``.

A poisoned CfgWr0 was merged and answered SC, and CfgRd1 to devices 1 to 31 of a secondary bus were forwarded. Both
now get UR completions, counted in ``UNSUPPORTED``.

After a core reset the APB bridge ran a read that the slave had already acknowledged again, and reloaded its answer
up to 834 ps before the slave's capture. The bridge now starts no transfer for 40 ``clk`` cycles after the release,
which keeps the answer stable at least 14.4 ns past the slave's last capture at 800 ps, and an assertion in the
slave holds the answer stable in the ``pclk`` cycle that ends in its capture. A zero-delay run can't show the torn
read at ``prdata``, so the phase fails on revision 2's RTL only with that assertion added.

Checks after the mends
----------------------

On the mended RTL all twelve runs passed in Verilator (13.7 s of runs) and in the simulator (28.0 s), and the
16-entry derivative's bench passed its twelve runs (17.2 s). Sign-off's lock, design, bench and coverage checks
passed with 99.75% of lines and 99.61% of branches. Its mutant check passed, with 29 of 30 drawn over all modules and 20 of 20
in control logic caught. The survivor was bit 2 of the hold-off count's decrement stuck at 0, which ends the
hold-off early, so the phase ``apb_core_reset`` then got a check of the hold-off's length.
