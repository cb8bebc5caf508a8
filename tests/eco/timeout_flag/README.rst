Drain time-out flag
===================

This change keeps a drain time-out visible until the fabric manager has seen it. ``STATUS[4]`` shows whether the
last sequence's drain timed out, so a time-out of one sequence is lost once the next sequence starts. The new flag
holds any time-out until ``STATUS`` is written.


Registers
---------

The flag stands in ``STATUS[6]``, which read 0 before. No port of ``pbu`` changes.

=========  ===================  =====  ===============================================================
Field      Access               Reset  Meaning
=========  ===================  =====  ===============================================================
``[6]``    read, write clears   0      a drain timed out since the last write to ``STATUS``
=========  ===================  =====  ===============================================================

The flag is set at the edge at which a sequence's drain times out, the edge that sets ``STATUS[4]``. Any write to
``STATUS`` clears it, whatever its data, and a time-out at the edge of the clearing write keeps it set. A write to
``STATUS`` still completes without an error and changes nothing else.


Implementation
--------------

The flag is held in the rebind sequencer as ``u_rebind_seq.seq_timeout_seen``, reset synchronously with the
sequencer's other registers and clocked by ``clk`` without a clock gate, so a spare flop can take it. The register
block decodes the clearing write and reads the flag into ``STATUS[6]``.


Running it
----------

Build the change on the spare cells of the base layout, then sign it off, with::

    make eco ECO=tests/eco/timeout_flag
    make eco-signoff ECO=tests/eco/timeout_flag

The testbench checks ``STATUS`` as the released interface gives it, so a run that reads ``STATUS`` after a drain
time-out will find bit 6 set where it expects 0. The testbench was not run on this change.
