Tracker read cycle
==================

The design review's DR-13 asks for the tracker read cycle to be reported path by path on the placed and routed
layout. ``make read-cycle-report`` (``scripts/read_cycle_report.tcl``) loads the final layout of run
``signoff_final`` at the slow corner with the sign-off run's extracted wires, and reports the worst path through the
read data of each of the eight tracker banks::

   bank     slack ps  start                                          end
   0           423.1  u_tracker.u_bank_0.u_sram.u_macro/rd_out[0]    u_tracker.stage3_entry[0]
   1           433.9  u_tracker.u_bank_1.u_sram.u_macro/rd_out[0]    u_tracker.stage3_entry[0]
   2           432.3  u_tracker.u_bank_2.u_sram.u_macro/rd_out[46]   u_tracker.stage3_port_match
   3           444.3  u_tracker.u_bank_3.u_sram.u_macro/rd_out[51]   u_tracker.stage3_requester_match
   4           431.4  u_tracker.u_bank_4.u_sram.u_macro/rd_out[47]   u_tracker.u_bank_4.scan_port_match
   5           433.4  u_tracker.u_bank_5.u_sram.u_macro/rd_out[43]   u_tracker.stage3_entry[43]
   6           421.8  u_tracker.u_bank_6.u_sram.u_macro/rd_out[55]   u_tracker.stage3_requester_match
   7           430.8  u_tracker.u_bank_7.u_sram.u_macro/rd_out[38]   u_tracker.stage3_entry[38]

Every bank's read cycle has over 420 ps to spare at the slow corner, against the plan's estimate of about 720 ps in
LVT for the whole cycle. The compare beside each bank, the select of a match bit and the memories' clock lead of
54 to 72 ps (``cts_memory_clocks``) leave the read cycle far from the block's worst path, which runs from the
ingress header port ``req_in_hdr[122]`` to the egress insertion's select (52.6 ps). The figures rest on the memory's
typical-only Liberty with its 10% derate, so they are estimates.

Run ``signoff_rebuild`` rebuilt the same layout from the committed checkout, and the report on its final layout and
extracted wires gave the same eight figures to the tenth of a ps.
