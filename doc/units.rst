Possumhaw-USRX unit interfaces
==============================

This document gives the ports and cycle timing of every unit inside
``usrx_port`` and of the shared logic, as ``usrx_port`` and ``usrx`` connect
them. Stream names and cycle references are those of the specification. Every
unit has ``clk`` and ``rst_n`` (the synchronized core reset, asynchronous
assert), and the units of a port except ``usrx_frame`` also have ``clear``, a
synchronous clear that is high for one cycle as an MBIST run starts and again
as it ends, and returns every control register to its reset value. Units with
memories or clock gates also have ``test_mode``. All unit outputs are
registered unless marked combinational.

Common conventions
------------------

- Lane 0 is bits [7:0] of a 16-bit data bus and bit 0 of a 2-bit mark bus.
- GF(2^8) uses the polynomial 0x11D. Syndrome, coefficient and power vectors
  pack element i in bits [8i+7:8i].
- A pulse is high for exactly one cycle.

usrx_align
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``phy_data``, ``phy_valid``, ``phy_window``
     - in
     - 16, 1, 1
     - straight from the block's pins; registered first
   * - ``ready``
     - in
     - 1
     - port ready; a window that rises while it is low is ignored, uncounted
   * - ``cfg_delimiter``, ``cfg_threshold``
     - in
     - 24, 3
     - sampled when a window is taken
   * - ``desc_valid``
     - in
     - 1
     - the port's descriptor queue is not empty
   * - ``desc_take``
     - out, comb
     - 1
     - takes the queue head into the queue's current register
   * - ``desc_idle``
     - out, comb
     - 1
     - high while the aligner is idle, when the queue loads its candidate and
       the delay line samples MAX_FRAME
   * - ``current_length``, ``current_flags``, ``current_onu``
     - in
     - 16, 5, 8
     - the taken descriptor, from the cycle after ``desc_take``
   * - ``desc_commit``, ``desc_drop``
     - out
     - 1, 1
     - pulse at lock, or at the window's fall without a lock
   * - ``a_valid``, ``a_data``
     - out
     - 2, 16
     - A stream
   * - ``a_burst_first``, ``a_burst_last``, ``a_cw_first``, ``a_cw_last``,
       ``a_parity``, ``a_cw_data_last``, ``a_burst_data_last``
     - out
     - 2 each
     - A stream marks
   * - ``bip_valid``
     - out
     - 1
     - pulse in the cycle after the A cycle of the burst's last byte
   * - ``bip_onu``, ``bip_received``, ``bip_computed``
     - out
     - 8, 8, 8
     - ONU of the burst, its BIP byte, the XOR of its later bytes
   * - ``event_no_descriptor``, ``event_no_burst``
     - out
     - 1, 1
     - pulses for the event counters

usrx_syndrome
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``a_valid``, ``a_data``, ``a_cw_first``, ``a_cw_last``
     - in
     - 2, 16, 2, 2
     - A stream
   * - ``cw_open``
     - out
     - 1
     - pulse in cycle a0 + 1
   * - ``syn_valid``
     - out
     - 1
     - pulse two cycles after the A cycle of the codeword's last byte
   * - ``syn_values``, ``syn_length``
     - out
     - 128, 8
     - S_0..S_15 and the codeword length n, held until the next ``syn_valid``

usrx_kes
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``cw_open``, ``syn_valid``, ``syn_values``, ``syn_length``
     - in
     - 1, 1, 128, 8
     - from ``usrx_syndrome``
   * - ``kes_start``, ``kes_length``
     - out
     - 1, 8
     - pulse in cycle a0 + 201 (the load), with n held until the next
   * - ``kes_done``
     - out
     - 1
     - pulse in cycle a0 + 219
   * - ``kes_lambda``, ``kes_omega``, ``kes_degree``
     - out
     - 72, 64, 5
     - Lambda_0..8, Omega_0..7 and L, valid from ``kes_done`` until the next
   * - ``kes_fail``, ``kes_late``, ``kes_zero``
     - out
     - 1, 1, 1
     - uncorrectable before the search (L above 8 or late), late, all
       syndromes zero; held like the results

usrx_delay
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - A stream without ``a_burst_last`` and ``a_cw_last``
     - in
     - 2 + 16 + 5 x 2
     - 28 bits per cycle
   * - ``a_idle``
     - in
     - 1
     - ``desc_idle`` of ``usrx_align``
   * - ``cfg_max_frame``
     - in
     - 14
     - written into the data field of a word without a valid byte, sampled
       while ``a_idle`` is high and in the first such word after a valid one
   * - X stream: ``x_valid``, ``x_data``, ``x_burst_first``, ``x_cw_first``,
       ``x_parity``, ``x_cw_data_last``, ``x_burst_data_last``
     - out
     - 2, 16, 2 each
     - exactly 219 cycles after A, all zero while ``bist_hold`` is high and
       for 219 cycles after reset, ``clear`` or the fall of ``bist_hold``.
       ``x_data`` of the word ahead of a burst's first word holds the burst's
       MAX_FRAME
   * - BIST bus and ``bist_fail``
     - in, out
     - see usrx_mbist, 2
     - banks 0 and 1

usrx_chien
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - X stream
     - in
     -
     - from ``usrx_delay``
   * - ``kes_*``
     - in
     -
     - from ``usrx_kes``; ``kes_done`` falls in the X cycle of the codeword's
       first byte
   * - Y stream: ``y_valid``, ``y_data``, ``y_burst_first``,
       ``y_burst_data_last``, ``y_error``
     - out
     - 2, 16, 2 each
     - X + 7; parity lanes are not valid
   * - ``cw_stats_valid``, ``cw_corrected``, ``cw_uncorrectable``
     - out
     - 1, 4, 1
     - pulse in the Y cycle of the codeword's last data byte; corrected
       symbols (L, or 0 when uncorrectable)

usrx_burst
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - Y stream
     - in
     -
     - from ``usrx_chien``
   * - ``out_valid``, ``out_onu``, ``out_alloc``, ``out_flags``
     - in
     - 1, 8, 12, 5
     - head of the descriptor queue's in-flight list
   * - ``out_pop``
     - out, comb
     - 1
     - in the Y cycle of ``y_burst_data_last``
   * - P stream: ``p_valid``, ``p_data``, ``p_first``, ``p_last``, ``p_error``
     - out
     - 2, 16, 2 each
     - Y + 1, GEM bytes only
   * - ``burst_done``, ``burst_onu``
     - out
     - 1, 8
     - pulse in the P cycle of the burst's last data byte
   * - ``dba_valid``, ``dba_ready``, ``dba_type``, ``dba_data``
     - out, in, out, out
     - 1, 1, 1, 96
     - the port's DBA output, from registers
   * - ``event_ploam_crc``, ``event_dbru_crc``, ``event_dba_drop``
     - out
     - 1 each
     - pulses

usrx_gem
--------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - P stream
     - in
     -
     - from ``usrx_burst``
   * - ``y_burst_first``
     - in
     - 2
     - from ``usrx_chien``. In its cycle ``p_data`` holds the word ahead of
       the burst's first word, whose bits [13:0] load ``limit``
   * - ``y_cw_end``
     - in
     - 1
     - ``cw_stats_valid`` of ``usrx_chien``, the Y cycle of a codeword's last
       data byte
   * - ``gem_valid``, ``gem_data``, ``gem_port_id``, ``gem_sof``, ``gem_eof``,
       ``gem_error``
     - out
     - 2, 16, 12, 1, 1, 1
     - P + 7, to the block's pins
   * - ``sweep_done``
     - out
     - 1
     - both context banks cleared since the last reset or ``clear``
   * - ``event_hec``, ``event_port_range``
     - out
     - 1, 1
     - pulses
   * - BIST bus and ``bist_fail``
     - in, out
     - 2
     - banks 0 and 1

``limit`` holds the burst's MAX_FRAME from ``y_burst_first`` on. In the cycle
of each context write-back, ``record_over`` compares the frame's length over
all its fragments with it, and the output stage applies it at the frame's
end. Bursts
are at least seven cycles apart, so the last header of the previous burst has
been judged before ``limit`` loads.

A codeword's failure shows as ``p_error`` on its last data byte, in the P
cycle after ``y_cw_end`` (``codeword_end``). ``hold_candidate`` marks a
fragment that ends without ending its frame and without a cut, outside the
word that holds a codeword's last data byte or the burst's last byte; its
frame-end flag, ``ending_end``, comes from the header being decoded when its
last byte is the deferred byte, and from the current header otherwise. Its
fix-up (``fix_hold``) leaves the context pending: bit 16 set and the serial
of the coming verdict point in bits 28 to 17. A ``point`` is each
``codeword_end``, and each last byte of a burst after a hold since the last
point (``hold_since_point``), whose verdict is a pass. At a point ``serial``
counts on, ``last_fail`` takes the verdict, and ``verdict_pending`` writes it
into bit 32 + s[2:0] of row s[11:3] of each bank, in a cycle in which that
bank is free; an assertion holds that this is done before the next point. A
hold whose point comes before its write-back takes the verdict into
``merge_error`` instead (``merge_hold``).

At the write-back a pending context whose tag is the last point takes
``last_fail`` (``resolved_now``), and an older one starts a read of the
verdict in the other bank (``late_read``), on that bank's own address. One
whose tag is ``serial`` is cleared: the header's fragment ends open again
before the point and is held again, holds the codeword's last data byte and
takes its failure as a payload error, or ends its frame inside the codeword. Two cycles later
``late_fail`` picks the bit by the tag's low bits, which the context bank's
read data still holds. It sets ``record_error`` and reaches the output stage's
frame error in the same cycle, and when the frame stays open
(``late_row``) its error bit goes into a header of the same Port-ID in
flight (``late_merge``), or is written alone, one cycle later
(``late_defer``) when another Port-ID reads that bank. The scrub uses
``sweep_address`` and ``scrub_bank`` as its context, and takes one credit
(``scrub_credit``) a point: in cycles in which nothing else accesses the
memory (``quiet``) it reads the context, and a pending one with an older tag
is resolved by ``last_fail`` or by a read of the verdict, then written with
the pending bit cleared. Any other access aborts it, and it tries again.

usrx_counters
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``bip_*``
     - in
     -
     - from ``usrx_align``
   * - ``cw_stats_*``
     - in
     -
     - from ``usrx_chien``, summed per burst
   * - ``burst_done``, ``burst_onu``
     - in
     - 1, 8
     - from ``usrx_burst``; adds the sums of the burst
   * - ``event_*``
     - in
     - 9 pulses
     - from the other units (``kes_done & kes_late`` for late codewords).
       ``event_no_burst`` comes from ``usrx_port``, which sums the four
       sources of descriptors without a burst into ``lost_sources`` and
       counts them out one a cycle from ``lost_pending``
   * - ``snap_request``, ``snap_onu``
     - in
     - 1, 8
     - pulse; read the ONU's word
   * - ``snap_done``, ``snap_word``, ``snap_events``
     - out
     - 1, 64, 144
     - pulse; the memory word, EVENT0..3 and EVENT_SLIP, held until the next
   * - ``sweep_done``
     - out
     - 1
     - counter memory cleared since the last reset or ``clear``
   * - BIST bus and ``bist_fail``
     - in, out
     - 1
     -

usrx_desc_queue
---------------

Eight descriptors wait for a window, one is current between a window's rise
and its lock, and twelve are in flight between a lock and the output side.
The head and the two entries after it are compared with the port's bounds,
and while the aligner is idle the current descriptor loads the entry that a
rising window would take. The comparison is made a cycle ahead: every slot is
judged with the bounds that ``usrx_frame`` will hold in the next cycle and the
entry the slot will hold then, and the judgements of the next head and the two
entries after it are registered, so that a window's choice starts from
registers. ``usrx_frame`` hands each bound over in 15 bits and a sign, and of
the bounds past the frame's end only whether each lies below 19,440, since
their low bits follow from the reach and the fit floor. It forms the fit bound
of the next cycle from the position and an offset of the configuration alone.
The entry that a window takes comes through one multiplexer, addressed by the
read pointer plus the choice.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``push_valid``, ``push_ready``
     - in, out
     - 1, 1
     - ``push_ready`` is high with room in the waiting list
   * - ``push_full``, ``push_spare``
     - out
     - 1, 1
     - no entry free, at least two entries free
   * - ``push_onu``, ``push_alloc``, ``push_length``, ``push_flags``
     - in
     - 8, 12, 16, 5
     -
   * - ``desc_valid``, ``desc_take``, ``current_*``, ``desc_commit``,
       ``desc_drop``
     -
     -
     - as ``usrx_align``
   * - ``out_*``
     -
     -
     - as ``usrx_burst``

Shared logic
------------

``usrx_mbist`` drives one bus to all ten wrappers: ``bist_hold``,
``bist_enable``, ``bist_valid``, ``bist_write``, ``bist_address[8:0]``,
``bist_pattern[1:0]`` ({alternate, value}) and ``bist_clear``, and collects the
ten ``bist_fail`` bits. It raises ``bist_hold`` one cycle before
``bist_enable`` rises and drops it one cycle after ``bist_enable`` falls. It
runs March C- (up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0) over
addresses 0 to 511, once with a solid and once with an alternating background.
Its ``port_clear`` drives ``clear`` of both ports. It is high in the cycle in
which ``bist_hold`` rises, so that nothing of a burst in flight leaves after
the start, and again with the rise of ``mbist_done``, one cycle after
``bist_hold`` falls. Its input is ``mbist_start`` (pulse), and
``mbist_running``, ``mbist_done`` and ``mbist_fail[9:0]`` stay until the next
start.

``usrx_cdc`` carries requests from ``pclk`` to ``clk`` with a toggle and a
two-stage synchronizer each way. The request's kind, data and phase are held
in ``pclk`` without a reset from the launch until the acknowledge returns and
the snapshot read has ended. The response flag and ``snap_wait`` return to
``pclk`` through the acknowledge's synchronizer, and the snapshot words are
held in ``clk`` without a reset until the next snapshot read. Requests are a
configuration load (delimiter, threshold, MAX_FRAME), a snapshot (port, ONU)
and an MBIST start. ``core_ready`` and the MBIST status reach ``pclk`` through
``usrx_sync``.

``usrx_apb`` holds the registers of the interface document and sequences the
requests. ``usrx_bwmap`` registers each accepted descriptor in one buffer,
so ``bwmap_ready`` comes from a register, and moves it to the queue of its
port when that queue has room. While the buffer waits for a full queue, a
descriptor of the other port is passed from the ``bwmap_*`` inputs straight
to its queue, and one of the same port is dropped, which ``push_dropped``
tells the port to count with the descriptors without a burst.
``bwmap_ready`` judges the other queue's room for the next cycle from
``push_full`` and ``push_spare`` alone, without that cycle's removals.
