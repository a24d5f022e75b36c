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
       Open since the frame reference (S1): the layout holds 11,966 clk
       flip-flops, and with 16 chains fixed by the port list and chain 0
       kept to pclk, 15 chains cannot hold them in fewer than 798 each. The
       stitched chains hold 797 and 798 (``make scan-shift`` on
       ``frame_eco2``), which is that bound, and the check's 760 stays as
       a listed miss.
     - scan shift simulation reports each chain's length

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
       whose burst has passed are discarded and counted.
     - bench runs ``core_reset`` and ``mbist`` (descriptors of missed bursts
       offered after a ``clk`` reset and an MBIST run in mid-traffic), and
       ``descriptors`` (a lost descriptor, a missing window and a window
       without a descriptor); the first three fail on the frozen RTL
   * - S2
     - A full descriptor queue of a port whose PHY is down holds
       ``bwmap_ready`` low, and the other port's descriptors wait behind it.
     - serious
     - A descriptor that its port's full queue has not taken within one
       upstream frame (14,688 cycles) is dropped and counted as a descriptor
       without a burst, so the other port waits one frame at most.
     - bench run ``descriptors``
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
     - A queue of 4 messages covers a stall of 70 cycles; beyond that new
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
