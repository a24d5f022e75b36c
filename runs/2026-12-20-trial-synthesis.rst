Trial synthesis: cell count by module
=====================================

The full RTL of commit 33bd3f8 was synthesized twice with the flow's Yosys
script (hierarchical, ``REMOVE_ABC_BUFFERS = 1``), once with ``ABC_AREA = 1``
and once with the default ABC script, and counted with
``scripts/cell_report.py``. Logic cells leave out buffers and ties.

.. list-table::
   :header-rows: 1

   * - Variant
     - Cells
     - Buffers
     - Logic cells
     - Logic area (um2)
     - Flip-flops
     - WNS after detailed placement (slow, func)
   * - ``ABC_AREA = 1`` (run ``base``)
     - 99,476
     - 6,700
     - 92,766
     - 1,323,920
     - 11,603
     - +0.48 ns
   * - default ABC script (run ``abc0``)
     - 80,348
     - 8,811
     - 71,527
     - 1,261,793
     - 11,603
     - -0.10 ns

With ``ABC_AREA = 1`` the logic cells stood at 99.7% of the ceiling that the
locked cell count allows (1.5 times 62,000), so the default script was taken.
It costs 0.58 ns of placed slack, and the worst path (the delimiter's Hamming
distance against the threshold in ``usrx_align``) stays inside the 5% target.

Cells per port against the plan (default script):

.. list-table::
   :header-rows: 1

   * - Module
     - Plan
     - Logic cells
     - Flip-flops
     - Main cost
   * - ``usrx_kes``
     - 10,300
     - 15,050
     - 2,096
     - 50 GF(2^8) multipliers, and the syndrome queue of 10 x 136 bits
   * - ``usrx_chien``
     - 2,600
     - 4,716
     - 612
     - two-lane search, parity-position evaluator (four positions a cycle), two inverters
   * - ``usrx_align``
     - 900
     - 3,637
     - 205
     - 16 Hamming-distance comparators of 24 bits (about 116 cells each)
   * - ``usrx_burst``
     - 800
     - 2,947
     - 593
     - DBA queue of 5 x 97 bits with a hold multiplexer on every bit
   * - ``usrx_gem``
     - 1,300
     - 2,067
     - 469
     - HEC correction, memory read registers and BIST collars in the wrappers
   * - ``usrx_syndrome``
     - 1,100
     - 2,064
     - 285
     - 16 accumulators with two Horner steps and held outputs
   * - ``usrx_counters``
     - 500
     - 1,936
     - 470
     - eight 16-bit event counters and the 192-bit snapshot hold
   * - ``usrx_desc_queue``
     - 400
     - 1,902
     - 694
     - 8 waiting and 12 in-flight descriptors in flip-flops
   * - ``usrx_delay``
     - 400
     - 446
     - 146
     -
   * - port total
     - 18,300
     - 34,800
     - 5,570
     -

The shared logic takes 1,900 logic cells against 3,000 planned. The block
totals 71,527 logic cells against the plan's 39,600.

The main cause is storage. SG13G2 has no flip-flop with an enable, so every
held bit costs a flip-flop and a 2:1 multiplexer, and the plan counted the
queues at about one cell a bit. The queues that hold state the specification
requires (syndrome queue, descriptor lists, DBA queue, counter snapshot) come
to about 3,500 bits a port. The second cause is the aligner's 16 parallel
comparators, which the plan counted as one. No implementation choice was
found that keeps the function and removes either cost, so the planned size in
the specification is corrected to 72,000 logic cells, with these reasons.
Clock gates on each queue entry would remove the hold multiplexers (about
2,500 cells a port) and are the first candidate if the area must fall.
