Frame reference and descriptor matching
=======================================

Review case S1 was open at the first RTL freeze: descriptors were paired with
windows by order, so after a ``clk`` reset, an MBIST run or a lost descriptor
every later burst of the port could be decoded with another burst's ONU-ID,
length and flags. The block now takes the upstream frame time of each port
from a frame pulse and number at new PHY inputs, carries the frame number and
start with every descriptor, and matches the head of each port's waiting list
against the port's frame and position. The rules, their defaults and the
review findings A1 to A5 are in the specification and in the design review.

RTL
---

A frame tracker per port (``usrx_frame``) counts valid words, flies over a
missing pulse, counts a misplaced pulse as a slip and moves only when the next
pulse confirms it, and marks the port down before its first pulse and after 64
cycles without a valid word. The descriptor queue holds frame and start with
each entry, removes a stale head one a cycle, discards a stale descriptor or
one for a down port at intake, and offers its head to a rising window only
within the match range. ``FRAME_MATCH`` (0x40), ``EVENT_SLIP`` (0x44) and the
ports' up flags in ``STATUS`` are new. Synthesis of the new RTL (run ``frame``)
gives 73,541 logic cells and 12,312 flip-flops, against 71,590 and 11,737 at
the first freeze.

Two faults of the frozen RTL showed up on the way, both in MBIST:

* A new assertion in the SRAM wrappers holds the macros' rule that no access
  comes in the cycle before or after a change of ``A_BIST_EN``. It fired at
  every MBIST start, where the first March write came with ``A_BIST_EN``, and
  at the end on the four 512-word memories, where the last read came in the
  cycle before it fell. The controller now raises ``A_BIST_EN`` a cycle ahead
  of the first access and lowers it a cycle after the last, so a run takes
  10,246 cycles instead of 10,244.
* ``core_ready`` rose for one cycle between the end of an MBIST run and the
  sweep that follows it, because the counter units drop their sweep flag two
  cycles after the clear. A descriptor offered in that cycle was taken and
  dropped without a count. The clear now holds ``core_ready`` low itself.

The first placement of the new RTL (a trial on the flow of this pass) missed
setup by 0.40 ns (TNS -8.77 ns on 25 endpoints) on the path from the queue's
read pointer through the head compare to the load enables of the taken
descriptor, 28 stages long. The window bounds around the position are now
registered in the frame tracker from the next position, and the taken
descriptor and the aligner's delimiter and threshold load in every idle cycle
of the aligner, which leaves its idle state exactly when a window rises. Both
changes keep every cycle's outcome.

Tests
-----

The new cases are merged into the existing twelve runs, as the verification
document lists. Each was seen failing on the frozen RTL (given the new ports
as unread inputs), with the checks of the new registers removed:

.. list-table::
   :header-rows: 1

   * - Run
     - Frozen RTL
     - Cause
   * - ``core_reset``
     - fails
     - port 0's first burst after the reset decoded with the descriptor of a
       burst that passed during the reset
   * - ``mbist``
     - fails
     - 290 and 223 GEM words missing, 15 descriptors never taken, counters wrong
   * - ``descriptors``
     - fails
     - the burst after a lost descriptor takes the next burst's descriptor
   * - ``offsets``
     - fails
     - ``FRAME_MATCH`` has no effect
   * - ``slow_phy``, ``apb_reset``
     - pass
     - a glitch, a frame move, bursts across the wrap and a map a frame ahead
       do not disturb pairing by order; these runs guard the rejected
       alternatives of findings A1 and A5

On the new RTL (output folders ``bench``, ``cov`` and ``mut`` of this pass)::

    PASS  bench        16 of 16 items passed, 28 s
    figures: bench_latency_cycles=237 bench_line_mbps=1246.3
    PASS  coverage     3 of 3 items passed, 38 s
    PASS  mutants      2 of 2 items passed, 245 s

Coverage is 99.3% of lines and 98.3% of branches, and the mutants are 27 of 30
and 17 of 20, with the six survivors of the verification document. The
four-state check passes 17 of 17.

Not tested: descriptors exactly at the match-range and late-margin
boundaries (the model keeps every case at least 6 bytes clear of them, because
a shift of a cycle or two could change those outcomes).
