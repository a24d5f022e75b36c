Closure on the frame reference RTL
==================================

Run ``frame`` built the RTL of commit 356331e (the frame reference change) from
synthesis to GDS with the flow of that commit, and two ECO rounds mended it into
``frame_eco`` and ``frame_eco2``, each on sign-off's extraction of the layout
before it (``make signoff``, 12 threads). The whole sign-off run on
``frame_eco2`` is ``full_frame``.

Flow changes
------------

Each change answers a finding on the routed layout of the first freeze.

* Transition limit. Slew had been left to the library's default less the 35%
  margin, so the MBIST command bus carried 1.59 ns edges from a
  ``sg13g2_buf_1`` over 253 fF, and the gate behind it missed the SRAMs'
  0.595 ns at ``A_BIST_MEN``. Both modes now hold every net to 1.0 ns, which the
  floorplan document derives from the SRAM pins and the period. The ECO stage
  also upsizes a gate ahead of a macro input that still misses the SRAMs'
  limit through its input edge, on sign-off's parasitics.
* Tie cells. ``repair_tie_fanout`` gave every constant pin a tie of its own
  and ignored its fanout limit; most pins are ``RESET_B`` of flip-flops whose
  registers have no reset. A hook before detailed placement now shares one tie
  among up to 8 pins within 60 um: 10,957 ``tiehi`` pins on 1,933 cells (9,024
  removed) and 646 ``tielo`` pins on 141 (386 removed) in run ``frame``.
* Parasitics. The flow's own extraction equals sign-off's in C and R; sign-off
  scales only the header (1.12 at slow, 0.88 at fast). The estimates that
  placement, the tree and repair use are now fitted net by net to sign-off's
  extraction (``flow/rc.tcl``, ``runs/2026-12-20-rc-and-ties.rst``).
* Outline and taps. The floorplan holds the frozen outline, and the taps come
  from the locked limits. The old hook had placed them up to 0.40 um from the
  points sign-off read.
* Scan outputs. The last flop of each chain drove its port through a buffer
  beside the flop, so the long wire ran to the port, which repair leaves
  (edges up to 2.5 ns). The buffer now sits at the pin.
* Clock. The tree left one GEM register on an upper clock net of about 1.1 mm
  whose leaf buffers were full (0.60 ns of clock slew at typical, estimated
  after the tree). The ECO stage gives such a register a leaf buffer of its
  own; it took one in the first round.

Run
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow
     - Hold WNS
     - Notes
   * - detailed placement (flow's estimates)
     - +0.37 ns
     - not judged
     - 55.3% starting utilization; the trial of the committed RTL before the
       head-compare change had -0.40 ns here
   * - tree (flow)
     - +0.11 ns
     - +0.03 ns
     - 548 hold buffers, most on scan inputs
   * - global route (flow)
     - +0.07 ns
     - met
     - no overflow; Metal2 61%, Metal3 62%
   * - ``frame``, sign-off's extraction
     - +0.09 ns
     - -0.03 ns
     - 0 router violations; 7 antenna violations repaired by the router
   * - ``frame_eco``, sign-off's extraction
     - +0.10 ns
     - +0.06 ns
     - ECO round 1: 95 hold delay cells, 1 register leaf buffer, 480 cells
       new or changed, 1,001 nets routed again
   * - ``frame_eco2``, whole sign-off run ``full_frame``
     - +0.079 ns
     - +0.045 ns (fast)
     - ECO round 2: 2 hold delay cells, 15 cells new or changed, 30 nets

From the whole run::

    PASS  electrical   19 of 19 items passed, 474 s
    PASS  slack        39 of 39 items passed, 499 s
    PASS  clocks       16 of 16 items passed, 919 s
    PASS  ir           2 of 2 items passed, 1623 s
    PASS  lvs          12 of 12 items passed, 2301 s
    PASS  drc          3 of 3 items passed, 2527 s
    SIGNOFF PASS usrx: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run was made with ``--record``, which wrote ``runs/signoff.csv``; the
``make signoff`` that built the layout was stopped at its sign-off step for
that, and the project's checks were run after it one by one.

.. list-table:: Before and after, whole sign-off runs
   :header-rows: 1

   * - Figure
     - ``full6``/``full7`` (``base_eco2``)
     - ``full_frame`` (``frame_eco2``)
   * - verdict
     - OPEN (electrical)
     - PASS
   * - slew misses
     - 1 (``A_BIST_MEN``, 0.665 ns against 0.595)
     - 0, under a 1.0 ns limit on every net
   * - setup, ``func`` slow
     - +0.227 ns
     - +0.079 ns
   * - hold, fast and slow
     - +0.056 ns, +0.078 ns
     - +0.045 ns, +0.116 ns
   * - clock slew at typical
     - 90 ps
     - 105 ps
   * - logic cells, registers
     - 71,145, 11,737
     - 73,594, 12,400
   * - power on the workload
     - 135.5 mW
     - 142.1 mW
   * - IR drop
     - 0.47%
     - 0.49%

Project checks on ``frame_eco2``: four-state 17 of 17, routed utilization
65.1% of the free core (buffers and delay cells 9.0 points, ties 0.6, against
2.9 at the first freeze), latency 237 cycles in
all 48 runs on the final netlist, MBIST with a planted fault names each of the
ten memories, and the power report passes. The scan check fails on chain
length: the chains hold 798 to 802 flip-flops against the 760 that review
row R13 set from 11,603 flip-flops, because the frame reference added about
660. The 16 chains are fixed by the port list, so the target stands missed
and open; every chain still shifts (see the scan-shift output).

Not run: the kit's extra DRC rules and the density rules (the sign-off tool
leaves them to a release run above 10,000 cells), and sign-off's release run.

