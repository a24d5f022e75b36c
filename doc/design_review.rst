Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix or the
reason for none, and the bench run or flow run that covers it. Bench runs are
described in the verification document.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A train of DBRu-only bursts at 96-bit gaps starts a codeword about every
       25 cycles, and each result waits about 180 cycles for the fixed
       latency, so a single result register is overwritten before use.
     - serious
     - Syndrome queue of 10 entries; the solver loads each codeword exactly 201
       cycles after its first byte.
     - bench run ``short_bursts``
   * - R2
     - A full codeword with nine errors gives a locator of degree 8 with seven
       roots, and the root count was final only at the last parity byte, after
       the last data byte had left.
     - serious
     - A separate evaluator counts roots at the 16 parity positions while the
       data bytes pass; ``gem<p>_error`` marks the last data byte.
     - bench run ``uncorrectable``
   * - R3
     - The stored BIP-8 was written with decode counts that finish about 220
       cycles after the burst, so with ONUs 5, 7, 5 at minimum gaps the second
       burst of ONU 5 was checked against older parity.
     - serious
     - The input side reads and writes the stored BIP-8 once per burst, at its
       end; the output side adds decode counts with its own bit mask.
     - bench run ``bip``
   * - R4
     - Fixed byte pairing gave two latencies for 8 of the 16 delimiter offsets.
     - serious
     - Bytes are paired by the word that completes them, so a burst can start
       in either lane.
     - bench runs ``offsets`` and ``workload``
   * - R5
     - Memory contents survived reset and MBIST, and delay-line accesses broke
       the macro's rule around ``A_BIST_EN`` changes.
     - serious
     - Delay-line output masked for 219 cycles; context and counter memories
       swept; functional enables held low around every ``A_BIST_EN`` change.
     - bench runs ``core_reset`` and ``mbist``, four-state reset simulation
   * - R6
     - A reset of ``clk`` alone left an APB counter read waiting for ever, and
       ``bwmap_ready`` high with the reset delimiter.
     - serious
     - A ready flag crosses to ``pclk``; core accesses end with
       ``apb_pslverr`` and ``bwmap_ready`` stays low until it is set.
     - bench run ``core_reset``
   * - R7
     - Macro input hold at the slow corner (1.05 ns against about 0.3 ns of
       clock-to-output) was not budgeted on some 2,300 macro inputs.
     - serious
     - Hold signed off at slow and fast; macro clock pins run about 0.7 ns
       ahead of their registers.
     - hold report on the macro pins after the clock tree; after the ECO
       stage hold is met at slow (+0.078 ns), typical and fast (+0.056 ns) in
       both modes (run ``full6``)
   * - R8
     - The solver estimate was below the cost of its 50 multipliers.
     - minor
     - Solver at 7,800 cells, plan estimate 39,600.
     - cell count by module at the first synthesis
   * - R9
     - A full codeword can take 194 cycles at the PHY bound, not 193.
     - minor
     - The latency table uses 194.
     - bench run ``slow_phy``
   * - R10
     - The minimum gap was read as 96 bits plus preamble and delimiter.
     - minor
     - The gap is 96 bits in all.
     - every back-to-back run uses exactly 96 bits
   * - R11
     - Scan chains of 500 cannot hold the flip-flops with ``pclk`` on its own
       chain.
     - minor
     - 16 chains of at most 650.
     - scan shift simulation through all 16 chains (``make scan-shift``)
   * - R12
     - The ceiling of 62,000 cells lets a netlist of 93,000 pass the size
       check.
     - minor
     - None in the limits, which are fixed. The planned size is held by the
       cell report by module at each synthesis.
     - cell report in runs/

   * - R13
     - The first synthesis has 11,603 flip-flops, and 16 chains of at most
       650 hold 10,400.
     - minor
     - Chains of at most 760: the pclk flip-flops on chain 0 and the clk
       flip-flops balanced over the other 15. Shift time grows by a sixth.
       After the frame reference (S1) the layout held 11,966 clk
       flip-flops, which 15 chains cannot hold in fewer than 798 each, and
       760 was listed as missed. The bound is corrected to 800. Of the
       12,358 flip-flops, chain 0 holds only the 392 on pclk, because no
       chain mixes the clocks, and the port list fixes 16 chains, so 798 is
       the least length for chains 1 to 15. Chains of 800 leave room for 34
       more clk flip-flops, balanced within one over chains 1 to 15. The
       stitched chains of ``frame_eco2`` hold 797 and 798, within the
       corrected bound.
     - ``make scan-shift`` reports each chain's length against 800 and the
       balance of chains 1 to 15, then shifts through every chain (23 of
       23 checks pass on ``frame_eco2``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - After a core reset or MBIST run the source can hold a descriptor whose
       burst has passed while the port was not ready. Pairing by order then
       puts every later burst one descriptor behind, with no recovery.
     - serious
     - Fixed after the RTL freeze. Each port takes its frame time from a frame
       pulse and number at new PHY ports, each descriptor carries its frame
       (``bwmap_frame``) and start, and a window takes a descriptor only if
       its frame and start match the port's frame and position. Descriptors
       whose burst has passed are discarded and counted. A window takes the
       first of the head and the two entries after it that matches and whose
       burst, at most L bytes late, can have raised it, or else the first of
       the head and the entry after it that matches. The entries ahead of the
       one taken, whose bursts did not come, are counted.
     - bench runs ``core_reset`` and ``mbist`` (descriptors of missed bursts
       offered after a ``clk`` reset and an MBIST run in mid-traffic),
       ``descriptors`` (a lost descriptor, a missing window and a window
       without a descriptor) and ``missing_burst`` (grants of 3 to 11 bytes
       whose bursts do not come); the first three fail on the frozen RTL.
       The extra bench run ``window_choice`` (two grants of 3 or 5 bytes
       without a burst ahead of a burst whose window rises on time or one or
       two words early, and an ONU 0 to 8 bytes late with grants of 3 or 5
       bytes, whose next grant has no burst) fails on the RTL without this
       choice and passes with it
   * - S2
     - A full descriptor queue of a port whose PHY is down holds
       ``bwmap_ready`` low, and the other port's descriptors wait behind it.
       The same happens for a shorter time when a map lists more port 0
       allocations than the queue holds before port 1's first one.
     - serious
     - A descriptor for a full queue waits in the intake buffer without
       holding the other port. Meanwhile a descriptor of the other port goes
       straight to its queue, and a further one of the waiting port is
       dropped and counted as a descriptor without a burst. A down port
       discards at intake.
     - bench runs ``descriptors`` and ``intake_ports``
   * - S3
     - 12-bit Port-IDs share 1,024 contexts with no rule, so IDs 5 and 1029
       could corrupt each other's fragment state.
     - serious
     - Port-IDs 0 to 1023 have a context; frames with a higher Port-ID are
       delineated by PLI and discarded without a context access, and counted.
     - bench run ``fragments``
   * - S4
     - PLOAMu and DBRu had no storage or overflow rule under DBA backpressure.
     - serious
     - A queue of 4 messages covers a stall of 65 cycles; beyond that new
       messages are dropped whole and counted, and waiting ones stay unchanged.
     - bench run ``dba``
   * - S5
     - The effect of a ``presetn`` reset alone on the running configuration was
       undefined.
     - serious
     - Releasing ``presetn`` reloads the core's configuration, which the core
       applies from the next burst; APB accesses wait until the load is
       acknowledged.
     - bench run ``apb_reset``
   * - S6
     - A COUNTER_SELECT or MBIST_CONTROL write caught by ``rst_n`` waited
       with ``apb_pready`` low for the whole core reset when its request had
       set the toggle to 1.
     - serious
     - ``pclk`` ends an open core request with ``apb_pslverr`` when the
       synchronized configuration flag, which only ``rst_n`` clears, falls
       before the response. The ready flag is not used, because it also
       falls as the request's own MBIST run starts.
     - extra bench run ``core_reset_apb``
   * - S7
     - ``presetn`` cleared the request kind while ``clk`` could be decoding it
       into several registers, which could hang every later APB access, and
       ``rst_n`` cleared the response flag that ``pclk`` read directly.
     - serious
     - Kind, data and phase have no reset and change only at a launch, which
       waits for the acknowledge and the end of a snapshot read; the response
       flag crosses through the acknowledge's synchronizer and is taken a
       cycle after the acknowledge.
     - sign-off's crossing check, extra bench run ``preset_handshake``
   * - S8
     - An MBIST start during traffic let GEM words of bursts in flight leave
       with a false or missing ``gem<p>_sof``, because only the end of a run
       cleared the ports.
     - serious
     - The start of a run clears both ports as well as its end.
     - extra bench run ``mbist_traffic``
   * - S9
     - A MAX_FRAME write, or the reload after ``presetn``, reached a burst in
       flight, because the GEM unit compared with the live register about
       230 cycles after the burst's window.
     - serious
     - The limit at the window's take travels through the delay line with the
       burst, and the GEM unit judges the burst's frames by it.
     - extra bench run ``max_frame_burst``
   * - S10
     - A frame whose fragment ended inside a codeword that failed later left
       without ``gem<p>_error``, because the failure is marked on the
       codeword's last data byte, after the fragment's context was written.
     - serious
     - Every fragment that ends so leaves its context pending on the
       codeword's verdict point, each point's verdict is kept in a bitmap in
       the context memory, and the next header of the Port-ID, or a scrub,
       resolves the context by it.
     - extra bench runs ``fragment_codeword`` and ``fragment_frames``

Review of the frame reference
-----------------------------

The change that fixes S1 was reviewed in the same way before it was built.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - A1
     - Starts compared within the frame alone make a descriptor more than
       half a frame ahead look stale. With grants at 100, 600, 1,100 and
       1,600 bytes and the map one frame ahead, the next frame's grant at a
       lower start is lost as soon as the window at 1,600 has taken its
       descriptor.
     - serious
     - The frame number's low four bits come with each descriptor and each
       frame pulse. Stale means an earlier frame (one to eight behind, modulo
       16), or the current frame more than L bytes past the start. The source runs
       at most 7 frames ahead.
     - bench run ``slow_phy``: four grants in the first tenth of a frame on
       port 1, and the next frame's grant at byte 6 offered right after the
       window at 1,600
   * - A2
     - Two allocations of one ONU back to back form one burst under one
       window. The second descriptor then has no window of its own and goes
       stale, or, by order, takes the next ONU's burst.
     - serious
     - A burst carries exactly one allocation. The map source grants an
       ONU's allocations in separate bursts, at a cost of up to 31 bytes per
       extra allocation, which the specification lists as a limitation.
     - map rules in the interface document; the reference model refuses a
       map that breaks them (``model/selftest.py``, step matching)
   * - A3
     - A port whose PHY gives no valid words keeps its position, so its
       descriptors never go stale. Its queue fills and holds the shared
       ``bwmap_ready``, and the one-frame drop passes one descriptor a frame,
       so a port with sixteen grants a frame falls further behind each frame.
     - serious
     - A port is down after a ``clk`` reset until its first pulse and after
       64 cycles without a valid word. A down port ignores its windows and
       takes and discards each of its descriptors at once, counted.
     - bench run ``descriptors``: port 0 without valid words for 3,000 cycles
       while port 1 runs at full load and the map grants both ports, then
       port 0 down until its next pulse
   * - A4
     - After a ``clk`` reset at byte 3,000 of a frame, the rest of that
       frame's descriptors from byte 3,500 on are matched with the next
       frame's bursts at the same starts, with their lengths and flags. An
       MBIST run longer than half a frame does the same.
     - minor
     - The frame numbers of A1 and the discard of A3.
     - bench runs ``core_reset`` and ``mbist``
   * - A5
     - A single glitch on the frame pulse realigns the position at once, so
       the rest of the frame's descriptors go stale and some bursts are
       matched with the next frame's descriptors.
     - minor
     - A pulse away from the expected word is counted as a frame slip and
       moves the frame time only when the next pulse, one frame later,
       confirms it.
     - bench runs ``slow_phy`` (a glitch among port 1's grants, and a real
       move of port 0's frame with bursts on the old frame time up to the
       confirming pulse) and ``descriptors`` (two glitches and a missing
       pulse on port 1)

Review of the clock gates
-------------------------

Release 1.1 replaces hold multiplexers by clock gates to bring the starting
utilization under 53% in the fixed outline. The rules for the gates were
reviewed first (rows C1 to C5), and the group table and its RTL were then
reviewed against the specification and those rules (rows E1 to E5).

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - C1
     - A leaf gate placed under its unit's gate misses loads that the unit
       gate does not cover. The counter unit's ``staged_snap_onu`` loads on
       ``snap_request``, which the unit's enable leaves out, so on an idle
       port a snapshot of a new ONU does not reach the register, and the
       counters of another ONU are read.
     - serious
     - A gate takes its group's present clock, and goes under a unit gate
       only where the unit's enable covers its own in every cycle, shown for
       each group. ``staged_snap_onu`` has its own gate on ``clk``.
     - extra bench run ``snapshots``; with the register's gate on the unit's
       gated clock, ``snapshots`` fails on 20 reads and the twelve bench
       runs fail too (``bip`` on 20 reads, ``dba`` on 2)
   * - C2
     - Groups named as candidates do not load on one enable. The DBA queue
       slots load one byte position a cycle, and the Chien terms load on one
       of four turns, so one gate a slot or a term set would load data that
       must hold. The DBA output register is a port register.
     - serious
     - Groups are taken from the RTL with one exact enable each. The DBA
       queue, the Chien terms and the DBA output register keep their hold
       multiplexers in this release, since the area is met without them.
     - bench runs ``dba``, ``workload`` and ``uncorrectable`` pass on the
       gated RTL (bench 16 of 16 in runs ``fn_gate`` and ``full_gate``); the
       group table with each group's enable is in the run record
   * - C3
     - A gated group on a path with little setup slack launches or captures
       off the common clock path, and the OCV on the new branch can fail
       setup.
     - serious
     - Groups on paths with under 0.2 ns of setup slack at slow in release
       1.0 keep their hold multiplexers. No gated group has under 1.4 ns.
       The worst path of release 1.0 (+0.078 ns) runs from the input
       ``dba0_ready`` to ``slot_count``, and no flip-flop launches a path
       with under 0.34 ns. The aligner is not gated.
     - placed and routed timing at slow with the gates; worst slack per
       group in the run record (``scripts/group_slack.tcl`` on
       ``gate_eco2``: no gated group under 1.8 ns)
   * - C4
     - With the test enable on ``test_mode`` every gate is open in capture,
       so a stuck enable passes every scan pattern, where release 1.0
       observed the hold multiplexer's select.
     - serious
     - Every gate, the five unit gates included, takes ``scan_en`` as its
       test enable.
     - capture test of ``make scan-shift`` (a gated group holds with its
       enable low and loads with it high; passes on ``gate_eco2``), which
       fails with the gates' test enable on ``test_mode``
   * - C5
     - Chains of 800 leave room for 34 more ``clk`` flip-flops, and
       registering enables a cycle early could add more.
     - minor
     - No flip-flop is added: 12,400 before and after synthesis.
     - ``make scan-shift`` reports each chain's length (392, and 797 or 798,
       on ``gate_eco2``)
   * - E1
     - The flip-flop counts of the group table were counted by hand from
       the RTL and did not all match it (the snapshot registers hold 208
       flip-flops, not 199).
     - minor
     - Counts taken from the synthesized netlist, gate by gate: 2,475
       flip-flops a port on 32 gates, equal to the RTL's.
     - ``scripts/hold_gates.py`` and the per-gate count in the run record
   * - E2
     - ``staged_snap_onu`` takes handshake-held data under the synchronized
       request, as the ``cfg_*`` registers of the crossing unit do, yet one
       is gated and the others are not.
     - minor
     - Both are sound. ``staged_snap_onu`` is gated because the review rule
       C1 concerns it, and the ``cfg_*`` registers keep their hold
       multiplexers because the area does not need them.
     - sign-off's crossing check on the gated layout (8 of 8 in
       ``full_gate``)
   * - E3
     - Slots of ``waiting``, ``ring`` and ``store`` written from one
       process each drive one variable from several processes, which
       Verilator reports as multiply driven.
     - minor
     - Each slot is a variable of its own in the generate block.
     - Verilator lint of the RTL without warnings
   * - E4
     - The list of registers that keep their hold multiplexers gave the GEM
       output registers, which have no load enable, and gave low slack as
       the aligner's reason, which it is not.
     - minor
     - List corrected.
     - run record
   * - E5
     - The capture test of C4 and a run of the snapshot case were missing.
     - minor
     - Both added.
     - ``make scan-shift``, extra bench run ``snapshots``
