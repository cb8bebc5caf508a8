Design review
=============

The plan was reviewed before any design work, against the requirements and the plan alone. Each case below was
worked step by step through the plan, and each finding was shown with the case that fails. The plan was then fixed,
and the *Port-binding unit specification* carries every fix as a rule of the design. The third round gives the
cases that the first build, its testbench and the protocol models brought, with the changes they led to and the
rules that are still open. The fourth round gives the faults found in the signed-off block and its hand-off views.
The fifth and sixth rounds review releases 1.1 and 1.2, and the seventh reviews revision 2, the change that
release 1.3 makes in the metal layers only. The eleventh round reviews the plan of the 1.25 GHz speed grade of
release 1.5, and the twelfth gives seven faults found at the ports of revision 2, whose mends every product of
release 1.5 carries in a new layout. Nothing in the review eases a requirement.

Bench runs are named by their plusargs. Model checks are named by the run of ``make model`` that switches the rule
off and must then report the failing case. The seeded runs ``test=random`` with ``+seed=1`` and ``+seed=2`` mix
every case below. Layout runs are named as in their run records.


First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - DR-01
     - A 512-byte read comes back as eight completions to one bank. Each reads the bank and queues a write-back,
       a four-entry buffer fills while the registered ready still admits headers, and write-backs are
       lost. Four hosts whose tag counters run in step add four allocations in a row to the same bank.
     - serious
     - Six coalescing slots a bank. A write-back to a buffered entry overwrites its slot, and a completion
       whose entry is buffered or ahead in the pipeline takes the forwarded copy and skips its read. The plan
       reserved a slot at acceptance, and R3-01 replaces the reservation by a limit on pending writes.
     - ``test=workload``, ``test=contention``
   * - DR-02
     - The write-buffer hit was decided at edge 1. A second completion of one request, two or three headers
       behind the first, reads the macro while the first's write-back is still buffered. It sees the old
       byte count, never frees the entry and leaks the port's count.
     - serious
     - Forwarding is decided in the read cycle, from the buffer's current contents and the stage 4 write-back.
     - ``test=contention``, model runs ``pipeline-hit-at-edge1-only`` and ``pipeline-no-stage4-forward``
   * - DR-03
     - Three configuration writes in a row to one shadow bank get no bank cycle for their merged words. The
       sequencer's event set and a host's write-one-to-clear in the same word can undo each other.
     - serious
     - Each configuration write gets a one-cycle bubble. Its merged word waits in a holding register for
       the freed bank cycle and is forwarded to reads. Sequencer and fabric-manager updates use the same
       read-modify-write stage in bubbles of their own.
     - ``test=config``, ``test=rebind``
   * - DR-04
     - The crossbar holds the egress not ready and the pipeline has no hold. A read already decided for
       port p waits in stage 2 while a rebind of p waits a fixed four cycles, sees a zero count and
       rewrites the binding. The read, and a posted write still in the egress, then reach a device that
       another host now owns.
     - serious
     - Each lane stalls as a whole on a registered egress-full signal, with a two-entry skid and a two-entry
       egress. The hit vector is masked by the current quiesce bits at stage 3, and the sequencer
       waits until no request for the port is left between the decision and the egress.
     - ``test=backpressure``, ``test=rebind``, model run ``messages-drain-ignores-egress``
   * - DR-05
     - Eight outstanding tags of one host to a timed-out port lie in one row of all eight banks. The scan
       clears all eight in one step, and a four-header insertion queue drops four aborts whose valid bits
       are already clear.
     - serious
     - A scan read is issued only with a free abort slot reserved for it, and the queue holds eight
       headers, one for each bank.
     - ``test=timeout``
   * - DR-06
     - ``rst_n`` falls between edges. A ready flop with a synchronous reset stays high to the next edge,
       where the arbiter counts a header sent into a reset ingress. After release, ready rises one edge
       after the internal reset, so acceptance in the first cycle does not hold.
     - serious
     - The ready and egress valid flops and ``pready`` clear asynchronously from their domain's
       synchroniser and stay off the chains. The release edges are stated exactly, and the bench checks
       them.
     - ``test=reset_core``, ``test=reset_apb``
   * - DR-07
     - ``port_posted_empty`` never rises for a hung device. The abort queue never drains, the scan stops
       for good, and every later command for every port is refused as busy.
     - serious
     - A second programmed time-out ends the posted-drain wait. The port's aborts are then dropped unsent,
       a status bit is set and the sequence goes on. Aborts never pass posted writes.
     - ``test=timeout``, model run ``messages-no-posted-timeout``
   * - DR-08
     - After a drain time-out the host frees the aborted tag and reuses it to the same port. The device's
       late completion for the old request passes the valid, requester and port checks and is delivered as
       the new request's data.
     - serious
     - From the scan on, completions from the timed-out port are discarded and counted until
       ``port_link_up`` falls or the fabric manager ends the wait. The new host's events and the binding
       follow only then. R3-02 gives the late-wait step that holds them.
     - ``test=timeout``, ``test=errors``, the message model's ownership check
   * - DR-09
     - The shadow macros hold unknown data after power-up, so a bind before the host has written its
       windows loads X into the route entry and every compare goes unknown. After ``rst_n`` alone the
       macros keep stale bindings.
     - serious
     - 256 word-valid flops are cleared by reset. A word never written reads as its reset value, and a
       read-modify-write merges into that value.
     - ``test=config``, ``test=rebind``, ``test=reset_core``
   * - DR-10
     - The scan reads a stale row of a completed entry, and a new allocation of that tag sets the valid bit
       before the scan's last stage, so the scan aborts the new request with stale data. A scan read during
       a partial completion's write-back builds an abort with a stale byte count.
     - serious
     - The scan acts only if the valid bit was set when its row was read and has not changed since. Scan
       reads take the same forwarding as completions.
     - ``test=contention``, ``test=timeout``, model run ``pipeline-scan-ignores-change``
   * - DR-11
     - A host reuses a tag after its own completion time-out, for another port. The allocation overwrites
       the entry, the old port's count stays one too high, and every later rebind of that port waits the
       full time-out.
     - serious
     - An allocation tests the valid bit and counts a reuse. Every scan sets its port's count to zero when
       it ends, which is exact because the scan has removed every entry for that port.
     - ``test=timeout``, ``test=errors``, model run ``messages-reuse-keeps-count``
   * - DR-12
     - With ``WINDOW_ENTRIES`` below 16, a bind of one port more than the table holds runs the whole
       sequence and tells the new host, and only then finds no free route entry.
     - serious
     - A bind is refused with a result code when the command arrives and no route entry is free. R2-02
       narrows the rule.
     - ``test=rebind``
   * - DR-13
     - The tracker read cycle, read from the SS Liberty with derates and with the select before the
       compare, takes about 885 ps at RVT against 941 ps.
     - serious
     - The requester ID and source port are compared beside each bank, so only a match bit and the entry
       cross the eight-way select. The path uses LVT, for about 720 ps.
     - the read cycle reported path by path on the final layout of run ``signoff_rebuild``
       (``make read-cycle-report``), every bank at 421.8 ps of setup slack or more at SS
   * - DR-14
     - The parent grid feeds the block at its boundary, and its own drop adds to the block's, so a cell in
       the middle band could see the parent's drop plus 3%.
     - serious as raised
     - None. The 3% is this block's own limit, measured from its boundary, and the parent's drop to the
       boundary is the parent's budget. The M8 and M9 mesh is set at 20 to 25% a rail, with a first
       estimate of 1.6% at 20%.
     - static drop at the workload's power, 2.11% on the worse rail in run ``signoff_rebuild``
   * - DR-15
     - About 10,000 flops and an average gate of 0.09 µm², not 9,000 and 0.075, make the first 134 µm
       outline too small.
     - minor
     - The estimate is about 11,800 flops and a 20,500 µm² core, about 143 µm square. The floorplan takes
       its outline from the measured synthesis area.
     - first synthesis, 65,470 cells at 12 route entries, and the floorplan check
   * - DR-16
     - At ``WINDOW_ENTRIES`` of 20, four address copies drive five entries each.
     - minor
     - One address copy for every four route entries.
     - routed setup at SS in run ``signoff_rebuild``, with 12 route entries
   * - DR-17
     - Setup was given for LVT while no threshold voltage was named, sixteen chains of 600 flops did not
       match the flop count, and the scan ports' 376 ps in ``func`` looked like a broken edge rule.
     - minor
     - LVT is the main threshold voltage. Fifteen chains of about 800 flops on ``clk`` and one short chain
       on ``pclk``. Test ports are held to 40% of their clock in either mode.
     - floorplan and scan check, and timing of both modes in run ``signoff_rebuild``
   * - DR-18
     - A 16-bit issue time in cycles wraps after 61.7 µs, so a slow completion reports a wrapped age.
     - minor
     - The issue time counts ticks of 1,024 cycles, which span 63 ms.
     - ``test=errors``, ages
   * - DR-19
     - The claim that the shadow interleave keeps sequencer words apart from host words fails, since the
       windows take two words and the binding needs room.
     - minor
     - The claim is dropped. The word map follows the bridge's configuration header and is given in the
       *Port-binding unit interface*.
     - ``test=config``


Second round
------------

A second review of the plan worked five more cases through it. Each held for the plan, and each is fixed in the
specification.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R2-01
     - Split completions C1 and C2 of one tag are accepted at edges 0 and 4. C2 hits C1's buffered write-back
       and skips its read, the idle bank then takes the buffered write and frees the slot, and when
       C2's forwarding is decided in cycle 6 to 7 neither the buffer nor stage 4 holds the entry. C2 is
       checked against unrelated data, and the host's read never finishes.
     - serious
     - A completion that skipped its read pins the slot it hit, and the slot does not drain until that
       completion has passed edge 3. R3-06 gives the stricter form that the models asked for.
     - ``test=contention``, model run ``pipeline-no-pin``
   * - R2-02
     - Every route entry is in use, with sixteen bound ports at the planned depth or twelve at the
       smallest. A move of port 3 from host 0 to host 1 is refused for lack of a free entry, though the
       move needs none.
     - serious
     - A bind is refused for lack of an entry only when the port owns none. A move reuses the port's own
       entry.
     - ``test=rebind``
   * - R2-03
     - The scan clears host 0's tag 5 to port 3 and queues its abort behind a low ``port_posted_empty``.
       The host times out and reuses tag 5 for a read to port 7, and the old abort is then delivered as
       port 7's answer. If the reuse falls between the scan's read and its clear, the scan clears port 7's
       new entry.
     - serious
     - A non-posted request of the same host and tag cancels the queued abort (R3-04), and the scan queues none
       while such a request is in the request lane (R3-05). An allocation counts as a change for a scan that has
       read the entry and not yet acted.
     - ``test=timeout``, model runs ``messages-reuse-keeps-abort``, ``messages-reuse-keeps-scan`` and
       ``pipeline-reuse-keeps-scan``
   * - R2-04
     - The crossbar stalls the request lane with configuration write W1 in the ingress register and W2 and
       W3 of other hosts in the skid, all to one shadow bank. After the stall the skid feeds W2 and W3 at
       once, so no bubble follows W1, W2's merged word replaces W1's, and W1 is lost although its host got
       a successful completion.
     - serious
     - The bubble is made at the skid's output behind each configuration write, whatever the skid holds,
       and a merged word is never replaced while it waits.
     - ``test=config``, ``test=backpressure``
   * - R2-05
     - The core takes a shadow write while the request lane is stalled, and ``presetn`` pulses for 50 ns.
       After release, write B raises the request level while the old command still waits. The old command's
       acknowledge then completes B, which is never executed, and a read B would return the old command's
       data.
     - serious
     - The core returns a synchronised busy level. After ``presetn`` is released the APB side holds
       ``pready`` low and raises no request until the core is idle and its acknowledge is low.
     - ``test=reset_apb``


Third round
-----------

Each row gives the case that fails without its rule. Where a rule is built in another form than the model's, the
row says how the design meets the case. A row marked open names what is not yet done and the reason. The model runs are those of ``make model``, and the *Port-binding unit specification*, section
"Verification", gives the bench check of each model run.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-01
     - The reservation rule held a write-buffer slot for every header from its acceptance and dropped both
       readies while any bank had fewer than four free, unreserved slots. A cycle-level estimate of that rule
       with random traffic on both lanes, with half or all requests non-posted and half the completions writing
       back, holds the readies low in 21 to 41% of cycles. The lanes then cannot take one header a cycle.
     - serious
     - No reservations. The tracker's space flag is low in the cycle after an edge at which any bank holds five
       or more pending writes, counting that edge's allocation and write-back. It stalls the completion lane and
       holds both readies low. While the flag is high a bank holds at most four pending writes, and only two can
       land before it falls, so six slots suffice. While it is low a held lane pins at most two slots and only an
       allocation arrives, so the bank drains at least as fast as allocations arrive.
     - ``test=workload``, 1.000 header a cycle on both lanes, ``test=contention``, one bank hammered, and model
       run ``pipeline-occupancy``
   * - R3-02
     - After a drain time-out the first build raised the events and rewrote the binding while the port's
       late-completion wait went on. The new host's read was forwarded to the port, and the device's completion
       was discarded as late, so the read never finished.
     - serious
     - The sequence holds in a late-wait step until ``port_link_up[p]`` falls or the end-wait command arrives,
       and that command is accepted in that step although the sequence is busy. The wait never outlives its
       sequence.
     - ``test=timeout``, ``test=rebind``, model run ``messages-bind-during-late-wait``
   * - R3-03
     - A FetchAdd, Swap or CAS has Fmt[1] set, and the first decode took it as posted and gave it a discard
       marker. The host gets no completion for a non-posted request, and its tag stays in use until its own
       completion time-out.
     - serious
     - AtomicOps are decoded by type as non-posted and get a UR completion.
     - ``test=errors``
   * - R3-04
     - Host 0 reuses tag 5 while the scan's abort for it waits behind a low ``port_posted_empty``. An abort
       cancelled only at the new request's allocation stays live from the acceptance to edge 4, and is never
       cancelled when the new request is answered locally or as unsupported. The flag rises and the host takes
       the abort as the new request's answer.
     - serious
     - A non-posted request of the host and tag cancels the queued abort at its acceptance, whatever its
       outcome, and a forwarded one cancels again at its edge 4.
     - ``test=timeout``, requests answered locally, as unsupported and forwarded, model run
       ``messages-reuse-keeps-abort``
   * - R3-05
     - Host 0 reuses tag *t* for a read to port *q*. The unit has accepted the read but not yet allocated it when
       the scan of port *p* clears the old entry and queues its abort. Nothing cancels an abort queued after the
       acceptance, and it can leave before edge 4, or at any time when the read is answered without
       allocating.
     - serious
     - A scan that clears an entry whose host and tag has a non-posted request in the request lane's skid or
       stages 1 to 3 queues no abort. A request answered without allocating stops covering its tag when it
       leaves stage 3, and its completion and a later abort may leave in either order.
     - ``test=timeout``, reuses timed across the scan's read of each entry, model run
       ``messages-scan-aborts-accepted-tag``
   * - R3-06
     - Completions C1 and C2 of one entry are accepted three or four edges apart. C2 hits C1's write-back one
       stage ahead, or hits the slot in the cycle in which its drain is decided, and the slot drains before
       C2's read cycle. C2 finds no copy and the read never finishes. The rule of R2-01 pinned only a slot
       found in the buffer, and only from edge 1.
     - serious
     - A completion that skips its read pins the slot it hit from the cycle of the hit, and every completion in
       stages 1 and 2 pins the pending slot of its own row, so a slot that appears after the hit is held too.
       The tracker is built this way.
     - ``test=contention``, model runs ``pipeline-pin-after-decision`` and ``pipeline-pin-buffer-hits-only``
   * - R3-07
     - A late completion C1 of an old request from port *p* and the first completion C2 of the reused tag's new
       request from port *q* are one stage apart. C2 skips its read because C1 holds the same entry one stage
       ahead, although C1 fails its port compare. If C1 then hands on nothing, C2 finds no copy.
     - serious
     - The model's rule counts a hit on a stage ahead only for the same source port and a completion that is
       not stale. The tracker instead hands on stage 3's result whatever that completion's outcome and source
       port, and a discarded completion's result is the entry as it read it. A skip whose entry an allocation
       replaced just before the read cycle finds the allocation's pinned slot. A skipped completion therefore
       always finds its word. An edit that drops the hand-on behind a discarded completion changed nothing at the
       pins in the bench, because the macro's output still held that completion's read of the same row.
     - ``test=errors``, the reused tag's first split completion one to four cycles behind the old port's late
       completion and one ahead of it, model run ``pipeline-hit-any-source``
   * - R3-08
     - Completion C1 of read R1 reads its entry at edge 2, and at edge 3 the host's reused tag allocates R2 in
       the same entry. C1 passes its compare against R1's data and writes R1's remaining count into R2's
       entry.
     - serious
     - An allocation marks a completion of the entry stale from the end of its read cycle on, and a stale
       completion is discarded as unexpected, which holds this case. The model's rule also marks completions in
       the ingress register and stages 1 and 2. The tracker instead lets them read the new entry and checks them
       against it, so they fail its port compare, unless the host reused the tag toward the same port, which the
       model's limits exclude too.
     - ``test=errors``, a reused tag's allocation at every stage of the old completion, model run
       ``pipeline-reuse-keeps-completions``
   * - R3-09
     - A completion held in stage 2 by a stall loses the macro's output to a scan read of another row in the
       idle bank. Or the scan reads row *r* while a partial completion of *r* is stalled in stage 3, and then
       clears the entry with an abort for the old byte count as the completion writes back.
     - serious
     - A scan read waits while a completion of its bank is in stage 1 or 2, and a held stage 2 keeps its read
       cycle's result. For a completion of the same row in stage 3, the abort takes the byte count that the
       completion writes back at the scan's deciding edge. The completion still wins a tie.
     - ``test=timeout``, ``test=contention``, model runs ``pipeline-scan-during-held-read``,
       ``pipeline-scan-beside-completion`` and ``pipeline-tie-to-scan``
   * - R3-10
     - With the plan's reservations and a registered space flag that then feeds the ready flops, three cycles of
       headers from both lanes get in against four free slots and overfill the six slots of one bank.
     - serious
     - The reservation form was not built (R3-01). The occupancy rule is model-checked in the pipeline model's
       write-buffer mode, at four slots with the flag at three, which keeps the margins of six and five. No write
       finds the slots full, and a held bank always drains. With the flag at all the slots, or with the count
       taken one cycle late, the slots overfill. With the limit at the two slots that a held lane pins, the bank
       stops draining.
     - model runs ``pipeline-occupancy``, ``pipeline-space-limit-at-slots``, ``pipeline-space-flag-late`` and
       ``pipeline-space-limit-at-pins``, ``pipeline-space-registered-twice`` for the old form, and
       ``test=contention``
   * - R3-11
     - The fabric manager ends the late-completion wait while the scan runs. A one-byte completion of a read
       that the scan has already read is then forwarded, and the scan clears the entry with an abort that says
       two bytes remain, so the host receives both.
     - serious
     - The end-wait command is refused with the wrong-state code until the sequence reaches its late-wait step,
       after the scan and its aborts.
     - ``test=timeout``, an end-wait sent while the aborts wait, model run ``messages-end-wait-during-scan``
   * - R3-12
     - Host 0's posted write to port *p* has left the request egress and waits in the port's queue toward the
       device. The fabric manager moves *p* to host 1, the count is zero, so the drain ends at once and the
       binding is rewritten. The write reaches the device after it belongs to host 1.
     - serious
     - The drain ends only in a cycle with a zero count that began with ``port_posted_empty[p]`` high or the
       link down, and takes the time-out path otherwise, so on every path the binding waits for the flag, a fall of
       the link or the end-wait command. The flag now covers posted writes in both directions between the
       switch and the port's device, where it covered only those toward the host before.
     - ``test=rebind``, an idle drain that waits for the posted flag, model run
       ``messages-bind-with-posted-writes``
   * - R3-13
     - Every scan read reserves its bank's one abort slot. If aborts were released only after the scan, the
       scan would never read the bank's next valid row, and if the posted-drain time-out ran only after it, a
       low flag would hold the sequence for good.
     - serious
     - Aborts leave while the scan runs, and the posted-drain time-out runs whenever an abort waits, during the
       scan too.
     - ``test=timeout``, model run ``pipeline-aborts-after-scan``
   * - R3-14
     - A stalled stage 4 may still be discarded when it moves, so a write-back forwarded before then can give a
       following completion a count that is never written.
     - minor
     - The stage 4 write-back is forwarded only at an edge where the lane moves. The model needed this decision
       to pass.
     - ``test=contention``
   * - R3-15
     - A write-back lands on a slot at the edge where that slot drains, and is lost if the slot is freed. Under
       reservations, a coalescing write-back that kept its own reservation also left the count one too high for
       good.
     - serious
     - A slot that a write hits at its draining edge stays pending with the newer word. The reservation part no
       longer applies (R3-01).
     - ``test=contention``, model run ``pipeline-coalescing-keeps-slot`` for the old form


Fourth round
------------

A review of the signed-off block and its hand-off found six more faults. None changes the RTL or the layout.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R4-01
     - The hand-off constraints were the project's own, which source a file of the sign-off installation and
       take each port budget's reference from its helper. A parent's timing session without that tool stops
       at the first budget.
     - serious
     - ``make views`` writes hand-off constraints in which each reference is resolved on the routed layout to
       the register clock pin nearest the mean arrival at SS, TT and FF, with the clocks propagated. The views
       check reads each mode at each corner in a plain OpenSTA session from ``build/views`` and the kit's
       Liberty, and fails on a file that sources anything. The project's constraints keep the helper.
     - ``make views``, and in CI ``make views-check-test`` on constraints that source a file
   * - R4-02
     - ``scan_en`` was held at 0 in ``func`` and at 1 in ``shift``, so its buffer tree to every scan flop's SE
       pin was timed in neither mode.
     - serious
     - In ``shift`` only ``scan_mode`` is held, and ``scan_en`` carries the 4 ns input budget of the shift
       clock. Its 83 paths into the APB clock's chain are crossings, which met the 941 ps bound of the
       handshake and missed by 3.8 ns. They now carry a bound of one shift period, because the enable is a
       level set after a core clock edge and both clocks run in phase at 10 ns in this mode.
     - release run ``release_1_0``, mode ``shift`` at SS and FF; ``runs/scan_enable.rst``
   * - R4-03
     - The test enable of one write-buffer slot's clock gate stuck at 0 (mutant draw ``--seed 2``) survived,
       because no run raised ``scan_mode``.
     - minor
     - The specification states the capture behaviour with every gate open, and the run ``test=capture``
       checks it on all six slots of every bank. The design and the draw are unchanged.
     - ``test=capture``, mutants ``--seed 2``
   * - R4-04
     - The README claimed a release tag that a fresh clone of main does not hold.
     - minor
     - The README names the release by its commit and claims no tag.
     - reading the README
   * - R4-05
     - The integration notes gave TT at 0 C and FF at 25 C. The kit's TT Liberty is 0.70 V at 25 C and its FF
       Liberty 0.77 V at 0 C.
     - minor
     - Corrected. No other document gave the corners' temperatures.
     - the Liberty files' ``nom_temperature``
   * - R4-06
     - The locked limits took the frozen die area among the goals. CI's bench run had no layout, so its goals
       check found no die area and failed, and CI then left the goals out. From then on no landing checked the
       workload's throughput or decision latency.
     - minor
     - The sign-off configuration reads its DEF from the entry ``layout`` of ``[vars]``, which names the routed
       layout by default. CI's bench step now follows placement and passes the placed DEF with ``-D``, whose
       outline is the frozen one, and judges placement and all five goals in the run that holds the bench. A
       missing placed DEF fails the step.
     - CI step ``bench`` (``make ci-bench``)


Fifth round
-----------

A review of release 1.1 found two more points. Neither changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R5-01
     - DRC of release 1.1 ran on the default draw of windows only; the four other draws that cleared release 1.0
       were not rerun.
     - minor
     - On release 1.2 the default draw and draws 2 to 9 ran on the release layout, with no marker. Together they
       checked 200 of the die's 289 windows (69.2%); the other 89 are unchecked.
     - runs ``release_1_2c`` and ``drc_seed2`` to ``drc_seed9``, ``make drc-windows``
   * - R5-02
     - The hold of ``scan_en`` into the 83 flops of chain 15 on ``pclk`` was unchecked.
     - minor
     - ``shift`` gives ``scan_en`` a minimum input delay of 0 against ``pclk`` too. Hold is +141.3 ps at FF and
       +232.9 ps at SS in the views check, which fails if these paths are untimed.
     - run ``release_1_2c`` (``make views``)


Sixth round
-----------

A review of release 1.2 and of its ECO trial found three more points. None changes the RTL or the base layers.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R6-01
     - The ECO stage's timing and sign-off disagreed by 19 ps on the changed path. At SS the stage read +35.5 ps
       where sign-off read +54.6 ps (run ``eco_dtc_3``), and +39.0 ps where sign-off read +54.5 ps (run
       ``eco_dtc_2``). A change that sign-off passes with margin could then fail the stage's own slack check.
     - moderate
     - The stage's timing of a changed layout must agree with sign-off within 5 ps.
     - run ``eco_timing_1``, and the release run ``release_1_3``
   * - R6-02
     - The nine DRC draws of release 1.2 left 89 of the die's 289 windows undrawn, and nothing showed what lies
       under them or whether the nets that a change reroutes cross them.
     - minor
     - The windows are classed by what lies under them. Of the 89, 38 lie over macros, 2 in halos or channels
       and 49 over standard-cell rows (``make drc-windows-classes`` on the release 1.2 draws). The windows that
       the rerouted nets of revision 2 cross are listed, and further draws run on the revision 2 layout.
     - ``make drc-windows-eco``, and the draws of run ``release_1_3``
   * - R6-03
     - During the downsizing pass of release 1.2 the global route's worst setup fell from +52.0 to +50.4 ps,
       which the pass's per-cell checks should not allow.
     - minor
     - Traced in release 1.4 on the release 1.2 base: a downsized flop whose longer setup time no output pin
       showed (0.77 ps), and a 1.6 ps fall read on wires that the pass had left partly re-estimated, which
       vanished once they were read again. The derivative's flow keeps the setup of each swap's input drivers and
       reads the wires before and after the pass. The base keeps its released layout and so its pass.
     - runs ``r603_trace`` and ``r603_fixed`` and the derivative's global route in run ``release_1_4`` (the run
       record *Release 1.4*)


Seventh round
-------------

A review of revision 2, the metal-only change of release 1.3, worked cases through the change request, the
*Port-binding unit interface*, the *Port-binding unit specification* and the RTL that the change touches. The
request was fixed before the change was built. The version in ``ID``, bit 18 of Slot Capabilities and the rules of
``UNEXPECTED_SOURCE`` were found sound, and so was the revision's sign-off configuration.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R7-01
     - The first draft sent the MSI write on the rising edge of the hot-plug interrupt condition. At the event step
       the sequencer sees only the merged word, whose Slot Status bits 3 and 8 the event has already set, so the
       condition before the event needed a new flop on the ungated clock. The changed exit from the event step
       also gives a new next-state function to all 136 flops of the route entry being written. An ECO stage that
       rebuilds each changed endpoint would need about 272 cells, where at most nine clusters lie within its
       40 µm reach.
     - serious
     - The MSI rule reads only the enables of the written word (R7-02). The ECO stage patches at the internal nets
       where a change enters the logic (patch points), proves each claim with an SMT solver, and reports the
       changed endpoints, patch points and cells of each change before mapping. An RTL that keeps the function at
       the ports but enters the logic at fewer points is allowed, while neither the function nor the base layers
       change to suit the stage.
     - the stage's report of changed endpoints, patch points and cells on revision 2, and the checks ``equiv``
       and ``frozen`` of sign-off on the revision 2 layout, run ``release_1_3``
   * - R7-02
     - Under the rising-edge rule, with MSI writes from sequences only, a bind sets the status bits while the
       host's interrupts are disabled, and the host then enables them, which sends no MSI write in either
       revision. Every later move onto or off that bridge finds the condition already true and sends none, until
       software clears bits 3 and 8, which an interrupt-driven driver does only on an interrupt.
     - serious
     - The rule is a level on the enables. A sequence sends the MSI write when the written word has Hot-Plug
       Interrupt Enable set together with Presence Detect Changed Enable or Data Link Layer State Changed Enable.
       The *Port-binding unit interface*, section "Rebind sequence", states where a host's enabling write differs
       from the PCIe rule and what software must do, and its section "Collisions" gives an enabling write against
       an event.
     - ``test=rebind`` of the revision 2 testbench, a bridge with Hot-Plug Interrupt Enable set and both event
       enables clear that gets no MSI write, and a bind with interrupts disabled, then an enabling write, then a
       move that gets its MSI write, run by sign-off's bench on revision 2
   * - R7-03
     - The completion's source port has left the lane's last stage when the ``UNEXPECTED`` count is taken, so
       ``UNEXPECTED_SOURCE`` cannot capture it there.
     - minor
     - The completion lane carries the port one cycle beside the count pulse, in four flops, and the register
       adds five, so the change takes nine spare flops.
     - ``test=errors`` of the revision 2 testbench, two unexpected completions from different ports on
       consecutive cycles, and a clearing write in the same cycle as one, run by sign-off's bench on revision 2


Eighth round
------------

A review of release 1.3 read its run record, its sign-off reports and the ECO stage's reports against the
requirements and the change request, and reported four minor findings.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R8-01
     - The release run of 1.3 was not one ``make signoff`` on an unchanged release commit. The clone moved from
       a2808ed to 88f9aee during the run, and revision 2's sign-off inside it failed the record check for want of
       rows, so a second run had to finish it.
     - minor
     - The derivative's rows were recorded by ``--record`` on an earlier run and committed first. The release run
       is one ``make signoff`` from an empty build folder in a clean clone that stays at the release commit, and
       gives SIGNOFF PASS for the base, revision 2 and the derivative with both fingerprints and every own step.
     - runs ``record_w16`` and ``release_1_4``
   * - R8-02
     - Revision 2's change of ``ID[31:24]``, two constant bits on the read path, took 28 spare gates in 16
       functions, where a base net that selects the ``ID`` word would mend each bit with one or two gates.
     - minor
     - Traced: no base net equals the read of ``ID``, whose decode synthesis split into two nets. The patch-point
       search gives all loads of a net one function and refuted both halves, and the endpoint mend dropped the
       proved old-cone literals for new-cone ones whose matches it then refuted. Their NOR with an XOR on each bit
       would take three gates. The stage is unchanged, so revision 2 rebuilds as released (R9-03).
     - the run record *Release 1.4*, section "R8-02, the ID bits of revision 2", run ``r802_patch``
   * - R8-03
     - Both metal changes so far landed in the register block and the rebind sequencer, and the clusters around
       them were the fullest after revision 2 (``spare_22`` 22 of 26).
     - minor
     - The derivative's four clusters nearest the most registers of ``u_regs`` and ``u_rebind_seq`` take twice
       the mix, and the clusters that serve the fewest cells give up as much area, so the spares cost what an even
       spread costs.
     - the spare record of the derivative in run ``release_1_4``
   * - R8-04
     - Two DRC windows that revision 2's rerouted nets cross (9,7 and 7,10) were drawn by none of 13 draws.
     - minor
     - Further draws on the revision 2 layout in spare machine time, until both are drawn or 30 more seeds have
       not reached them, and their union recorded.
     - the DRC draws of the run record *Release 1.4*


Ninth round
-----------

The plan of the 16-entry derivative was reviewed before it was built, against the requirements, the specification,
the interface, the testbench, the RTL, the flow and its settings, with cases worked through them. Each fix below
was part of the plan when the work began.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R9-01
     - A timing fix that spends the lanes' fifth cycle fails every bench run, because the bench checks the latency
       of every unstalled header exactly and the interface names the edges of allocation, abort cancel and the
       sequencer's wait on stages 1 to 4.
     - serious
     - The derivative keeps four cycles on both lanes and every named edge. Its layout met timing without an RTL
       change, so its RTL is revision 2's with the top's default at 16.
     - the derivative's bench in CI and in run ``release_1_4``, whose goals read 4 decision cycles on both lanes
   * - R9-02
     - Make's ``WINDOW_ENTRIES`` of 12 reaches synthesis and equivalence on the path that builds revision 2's
       patched copies, so a derivative built that way synthesizes and proves 12 entries and sizes its outline
       from the 12-entry area.
     - serious
     - The derivative's rules run make again with ``WINDOW_ENTRIES=16`` and build folders of their own, for
       synthesis, equivalence and layout.
     - ``ID[7:0]`` read as 16 by sign-off's gate-level runs on the final netlist, and the synthesis log's line
       ``synthesis of pbu with WINDOW_ENTRIES=16`` in run ``release_1_4``
   * - R9-03
     - ``make signoff`` reruns the ECO stage on revision 2 in every release run, and neither the base's
       fingerprint, ``frozen`` nor the record check's 2% would notice other spares taken or other nets rerouted.
     - serious
     - ``signoff/revision_2_layout.fingerprint`` holds release 1.3's revision 2 with every net's pins and wires,
       and ``make signoff`` checks the rebuilt revision against it. A change of the stage's search would run only
       under an option that revision 2's build does not set.
     - steps ``fingerprint_revision_2`` and ``fingerprint_revision_2_moved`` (one wire moved by one unit) of run
       ``release_1_4``
   * - R9-04
     - At 16 entries the bench's edge probes wrapped to bridge 0 and ports 0 and 1 and left entries 14 and 15
       with windows from the random phase, and the table-full refusal (code 2) cannot occur.
     - minor
     - The derivative's bench patch probes every entry on valid, distinct bridges and ports, fails any command
       whose field would wrap, and expects code 2 only with fewer entries than ports. The interface says that
       code 2 never occurs at 16, and the derivative's sign-off configuration excludes that line from coverage
       with its reason.
     - the derivative's bench and coverage in CI and in run ``release_1_4``
   * - R9-05
     - The flow's settings took the scripts' folder from the settings file's own folder, and the stage keys read
       only the base's settings, so a derivative settings file elsewhere found no scripts and a changed derivative
       setting reused a stale stage.
     - minor
     - The derivative's settings set the repository's root and include the base's, and the stage keys read the
       base's settings and then the derivative's.
     - a derivative setting changed once and the placement seen to rerun (run ``r905_rerun`` in the run record
       *Release 1.4*)


Tenth round
-----------

Release 1.4 was reviewed after its release run, against its run record, its commits and a clean clone of its release
commit.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R10-01
     - ``.ci/run`` on a clean clone of 221caa0, the commit named as release 1.4, fails the derivative's bench and
       early steps, which ab7d2d1 mended after the release run had started. The README named 221caa0 without
       saying so.
     - minor
     - The README says it. From release 1.5 on, ``.ci/run`` runs on a clean clone of the release commit before the
       release run starts, and a failure makes a new release commit.
     - the CI trial on the release commit in the run record *Release 1.5*
   * - R10-02
     - On the derivative's first layout ``w16_try1`` the flow read +10.9 ps of hold at FF on the input port path
       ``req_in_hdr[20]`` and sign-off +4.7 ps, below the project's +8 ps, and the gap was not traced.
     - minor
     - Traced on a scratch rebuild of ``w16_try1``: the flow loads both corners in one session, and the budget
       helper there takes the register nearest the mean clock arrival at both, chosen once at the clock stage.
       Sign-off times the fast corner alone and takes the register nearest that corner's mean. The two registers'
       arrivals at FF differ by the gap. The speed grade's settings turn on ``PORT_REFERENCE_CORNER``, which makes
       the clock stage take the fast corner's register, so its hold repair reads the port paths as sign-off does.
       The released products keep their settings and layouts.
     - ``make w16-port-hold-report`` on run ``r1002_trace`` and ``make f1250-port-hold-report`` on run
       ``record_f1250`` (both readings of the worst input port hold path)
   * - R10-03
     - The derivative's record names its worst hold path but not its worst setup path.
     - minor
     - The record of release 1.5 names the worst setup and hold path of each product in the mode and corner that
       closes last.
     - the run record *Release 1.5*


Eleventh round
--------------

The plan of the 1.25 GHz speed grade was reviewed before it was built, against the requirements, the locked limits,
the Makefile and its includes, the constraints, the flow's settings and scripts, the design description, the
bench's scripts and the project's checks, with cases worked through them. Each fix below was part of the plan when
the work began.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R11-01
     - The derivative rules passed no constraints to the inner make, so synthesis, the flow (whose constraints
       come on make's command line) and the views would have built, repaired and handed off the grade at 941 ps
       while sign-off judged it at 800 ps.
     - serious
     - Each product names its constraints of both modes and its period (``mk/derivative.mk``). Make passes them to
       synthesis, to every flow stage that reads constraints and to the views. The base's files and period are
       the defaults, and the derivative rebuilds to its fingerprint.
     - the periods that synthesis, the flow's import, the bench and the views read, in the run record *Release
       1.5*, and the grade's hand-off check at 800 ps
   * - R11-02
     - The design description of patched copies carried ``clk`` at 0.941 ns and the bench's period defaulted to
       0.941 ns, so bench, gate-level runs, coverage, mutants and the power check would have run the grade at the
       released block's clock.
     - serious
     - The grade's design description gives ``clk`` at 0.800 ns, which sign-off passes to every bench run, and
       ``make f1250-bench`` runs at 0.800 ns.
     - the grade's bench, gate-level runs and power check in run ``release_1_5``
   * - R11-03
     - The floorplan check holds starting utilization to 56% within 1%, so the grade could carry only about 2.5%
       more standard-cell area in the 12-entry core.
     - serious
     - The grade's floorplan check holds its die and core equal to the 12-entry block's and reports its starting
       utilization beside that block's 55.94%.
     - step ``floorplan_f1250`` in CI and in run ``release_1_5``, and CI step ``floorplan_case_f1250`` (the grade
       held to the derivative's outline fails)
   * - R11-04
     - A fingerprint of the derivative with instances and pins alone would not notice a routing or hook change
       made for the grade that rerouted the derivative.
     - serious
     - ``signoff/pbu_w16_layout.fingerprint`` holds release 1.4's derivative with every net's pins and wires, and
       ``make signoff`` checks the rebuilt derivative against it.
     - steps ``fingerprint_w16`` and ``fingerprint_w16_moved`` (one wire moved by one unit) of run
       ``release_1_5``
   * - R11-05
     - R10-02's fix lives in the hold repair and the functional constraints that the three released layouts
       share, so a plain change would move their hold buffers, and ``req_in_hdr[20]`` exists only on
       ``w16_try1``.
     - serious
     - Traced in a scratch build of ``w16_try1`` (``r1002_trace``). The fix is a hook of the clock stage that only
       ``PORT_REFERENCE_CORNER`` turns on, set in the grade's settings alone, and a branch of the grade's own
       constraints.
     - the three fingerprints in run ``release_1_5``, and both readings of the grade's worst input port hold path
       on run ``record_f1250``
   * - R11-06
     - The lock check fails on every configuration while a locked file lacks its copy.
     - minor
     - Both locked limits were copied unchanged in one first commit.
     - check ``lock`` of every configuration in CI and in run ``release_1_5``
   * - R11-07
     - The grade's tick and time-outs are shorter in time than the released block's, and the interface did not
       say so.
     - minor
     - The interface and the integration notes give the grade's tick (0.82 µs) and default time-outs (52.4 µs).
     - the interface's section on the speed grade


Twelfth round
-------------

These faults were found at the unit's ports on revision 2 with ``WINDOW_ENTRIES`` at 12 and 20, and the seventh on
its synthesized netlist. Each lies in RTL that every product shares, so release 1.5 lays out the released block,
the 16-entry derivative and the speed grade again from the mended RTL. Each case below is a phase of the named run
that failed on revision 2's RTL and passes on the mended RTL.

.. list-table::
   :header-rows: 1
   :widths: 7 38 9 30 16

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R12-01
     - Four hosts read with every tag in one tracker bank, the devices answer at one completion a cycle with
       split parts and unexpected completions between them. The bank holds six pending slots, the completion lane
       holds with the row of slot 0 in stage 3, slot 0 drains at that edge, and a new row's allocation finds no
       slot and is lost. The read's completions are then discarded as unexpected.
     - serious
     - The write buffer withholds the write-back's slot from an allocation only when a write-back comes at that
       edge, and the allocation's own row compare is qualified by its valid.
     - ``test=contention``, phase ``write_buffer_slots``
   * - R12-02
     - Host 3 writes to port 6's window with ``req_out_ready`` low in half the cycles while port 6 is unbound. A
       write whose hit vector was registered before the route entry's rewrite and that the stalls held in stage 2
       across it is forwarded to port 0.
     - serious
     - A route entry written while the lane holds clears its bit in the held hit vector, as one written at the
       edge that registers it already did.
     - ``test=rebind``, phase ``unbind_stall``
   * - R12-03
     - A bound bridge reads Link Capabilities 0 and Link Status 16'h2000 (width and speed 0) and lacks Data Link
       Layer Link Active Reporting Capable, so a hot-plug driver refuses the slot after a bind.
     - serious
     - Every bridge reports x1 at 2.5 GT/s in Link Capabilities, Link Status and Link Capabilities 2, sets the
       fields that the PCI Express Base Specification hardwires for a hot-plug capable switch downstream port,
       and gives its number as the Port Number.
     - ``test=config``, phase ``link_registers``
   * - R12-04
     - A host polls Slot Status across a bind and a move. About ten reads show the events with presence 0 before
       the first read with the device present, and the old bridge shows its event with presence still 1.
     - major
     - The bridges' live bits change at the edge where the lane takes each bridge's event operation. The route
       entry and the port's binding still change at ``SWITCH``.
     - ``test=rebind``, phase ``slot_status_order``
   * - R12-05
     - A CfgWr0 with EP set to dword 0x18 is applied and answered with status SC.
     - major
     - A poisoned CfgWr0 changes no shadow word or route entry and gets a UR completion, counted in
       ``UNSUPPORTED``.
     - ``test=config``, phase ``poisoned_config``
   * - R12-06
     - CfgRd1 to devices 1 to 31 of a bridge's secondary bus are forwarded as type 0, so a device without ARI is
       found 32 times.
     - major
     - Devices 1 to 31 on the secondary bus get a UR completion, counted in ``UNSUPPORTED``.
     - ``test=config``, phase ``secondary_devices``
   * - R12-07
     - A core reset falls 4 ns after the APB slave's first synchroniser stage took a read's acknowledge. The
       bridge runs the read again after the release and reloads ``core_rdata`` 34 to 834 ps before the slave's
       capture, which the 941 ps bound on the crossing lets it take as a mix of both values.
     - serious
     - The bridge starts no transfer in the first 40 ``clk`` cycles after the core reset, so the answer changes
       at least 14.4 ns after the last capture at 800 ps. An assertion in the slave holds the answer stable in
       the ``pclk`` cycle that ends in its capture.
     - ``test=reset_core``, phase ``apb_core_reset``


Found sound
-----------

These points were worked through and hold as planned: the four-cycle latency of both lanes, the tracker geometry and
its 64-bit entry, the route entry's size, the macro sizes and the fit of the two bank clusters with their channels
and the middle band, the pin counts on each edge, the port budgets from the mean clock arrival, hold at the macros'
inputs at FF with the early bank clock, scan shift at 10 ns, the valid-bit rule for two final completions, and
signals on M1 to M7 only.
