Asynchronously reset register
=============================

This patch adds a flag to ``STATUS[6]`` that is set when a late-completion wait ends because the port's link fell,
rather than by op 2, and cleared when the next sequence is accepted. The flag is written with an asynchronous clear
from the sequencer's synchronised reset (``always_ff @(posedge clk or negedge rst_sync_n)``), so synthesis maps it
to a flop with an asynchronous reset pin.

Every spare flop is a scan flop on the core clock with no set or reset pin, so no spare can take this register. The
patch exists to show the ECO stage failing on it with a message that names the register, rather than building a
change that does not match the RTL. It is not meant to be taped out.


Running it
----------

Run the stage on it as on any other change::

    make eco ECO=tests/eco/async_register

The stage must stop with an error that names ``u_rebind_seq.seq_wait_link_down`` and says that no spare serves it.
A run that ends without that error is a fault of the stage.

=====================  ==========================================================================
Item                   Value
=====================  ==========================================================================
Files changed          ``rtl/pbu.sv``, ``rtl/pbu_rebind_seq.sv``, ``rtl/pbu_regs.sv``
New register           ``u_rebind_seq.seq_wait_link_down``, asynchronously reset
Cell after synthesis   ``DFFASRHQNx1_ASAP7_75t_L``, with ``RESETN`` on the synchronised reset
Registers              13,554 to 13,555 against the netlist of release 1.1
Ports of ``pbu``       unchanged
=====================  ==========================================================================
