Drain time-out count
====================

This change counts the rebind sequences whose drain timed out. ``STATUS[4]`` shows a time-out of the last sequence
only, so a fabric manager that moves several ports between two reads of ``STATUS`` cannot tell how many of the
moves had to scan the tracker and abort completions. The count gives it that number without a read after every
command.


Registers
---------

The count stands in ``STATUS[15:12]``, which read 0 before. No port of ``pbu`` changes.

=============  ===================  =====  ==============================================================
Field          Access               Reset  Meaning
=============  ===================  =====  ==============================================================
``[15:12]``    read, write clears   0      drain time-outs since the last write to ``STATUS``, up to 15
=============  ===================  =====  ==============================================================

The count rises at the edge at which a sequence's drain times out, which is the edge that sets ``STATUS[4]``. Any
write to ``STATUS`` clears it, whatever its data, and a time-out at the edge of the clearing write is counted after
the clear, as with the event counters. The other fields of ``STATUS`` stay read only, and a write to ``STATUS``
still completes without an error.


Implementation
--------------

The count is held in the rebind sequencer as ``u_rebind_seq.seq_timeout_count[3:0]``. Its four registers are
reset synchronously with the sequencer's other registers and clocked by ``clk`` without a clock gate, so spare
flops can take them. The register block decodes the clearing write and reads the count into ``STATUS``.

Synthesis of the patched RTL with ``WINDOW_ENTRIES`` at 12 gives these differences from the netlist of release
1.1.

======================================  ===========================================================
Item                                    Change
======================================  ===========================================================
Registers                               13,554 to 13,558, the four bits of ``seq_timeout_count``
Gates used only by the count            15 (increment, saturation, clear and reset)
Read path                               the count joins the read multiplexer of ``bus_rdata[15:12]``
Cells of the whole netlist              66,731 to 66,452
======================================  ===========================================================

The whole netlist shrinks although the change adds logic, because synthesis restructures unrelated cones when its
input changes. The size of the metal change is what the patch extractor finds against the base layout.


Running it
----------

Build the change on the spare cells of the base layout with::

    make eco ECO=tests/eco/drain_timeout_count

The testbench checks ``STATUS`` as the released interface gives it, so every run that reads ``STATUS`` after a drain
time-out fails on ``STATUS[15:12]``. In Verilator these are ``test=rebind``, ``test=timeout``,
``test=contention``, ``test=errors`` and ``test=random`` with seeds 1 and 2, and every fault that they report lies
in those four bits. The other six runs pass.
