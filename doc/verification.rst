Possumhaw-USRX verification
===========================

The block is verified by one testbench, ``usrx_tb`` in ``tb/usrx_tb.sv``,
which drives ``usrx`` from case files written by the reference model
(``model/generate.py``) and checks every output against them. The bench is
built once with Verilator (``--binary --timing``) and run once for each case,
from the repository's root, as ``+test=<name>``. It reads the case from
``tests/cases/<name>/`` with ``$readmemh`` and writes no files. The design
stands as instance ``dut`` with its parameters as written. ``scan_en``,
``test_mode`` and ``scan_in`` are held at zero.

A run passes when its last line is ``BENCH PASS``. Every error is printed with
its cycle, the expected record and the record seen, and the run goes on
counting errors until 20 have been found, then ends with ``BENCH FAIL``.

Clocks and timing
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - First rising edge
   * - ``clk``
     - ``+period_ns`` (8.51 ns if not given)
     - 2.0 ns
   * - ``pclk``
     - 20 ns
     - 7.3 ns

The clocks are unrelated, so their phase drifts through every value during a
run. Inputs of cycle c are driven 1 ns after rising edge c, and outputs of
cycle c are sampled 0.5 ns before rising edge c + 1. Both resets are driven
low at 0.5 ns, before the first clock edge, so that an event-driven simulator
sees an asserting edge. ``presetn`` is then held low for the first 4 ``pclk``
cycles, and ``rst_n`` follows the stimulus.

Case files
----------

A case is seven ``$readmemh`` files. The first value of each is the number of
records that follow.

.. list-table::
   :header-rows: 1

   * - File
     - Record
     - Use
   * - ``stimulus.hex``
     - one per ``clk`` cycle, 40 bits: PHY data, valid and window of both ports,
       ``rst_n``, ``dba0_ready``, ``dba1_ready``
     - driven in its cycle
   * - ``bwmap.hex``
     - one per descriptor, 96 bits: the ``bwmap_*`` fields, whether it is
       dropped at intake, and the earliest cycle
     - presented in order, each held until ``bwmap_ready``
   * - ``gem0.hex``, ``gem1.hex``
     - one per GEM output word, 64 bits: data, valid, Port-ID, sof, eof,
       error, and the cycle of the PHY word that carries the bytes
     - compared in order
   * - ``dba0.hex``, ``dba1.hex``
     - one per DBA message, 100 bits: data and type
     - compared in order
   * - ``apb.hex``
     - one per APB operation, 112 bits: data, compare mask, address, write,
       expected ``apb_pslverr``, reset, poll, and the earliest ``pclk`` cycle
     - run in order

After the last stimulus record the bench drives the windows, valids and PHY
data low and holds ``rst_n`` and the DBA readies at their last values.

An APB operation is one of three kinds. A normal operation is one transfer (a
setup cycle, then access cycles until ``apb_pready``), and it checks
``apb_pslverr`` and, for a read, the read data under the mask. A reset
operation holds ``presetn`` low for 4 ``pclk`` cycles. A poll repeats reads
of one address until the masked data matches, and checks ``apb_pslverr`` on
the matching read only. Each operation starts at its earliest cycle, or later
if the previous operation is still running.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - When
   * - GEM word equals the next record of its port in valid, data of the valid
       lanes, Port-ID, sof, eof and error
     - every cycle with ``gem<p>_valid`` not zero
   * - latency of the word, its output cycle less the PHY cycle of its record,
       is 237
     - every GEM word
   * - all other GEM outputs are zero
     - ``gem<p>_valid`` zero and ``rst_n`` high
   * - DBA message equals the next record of its port in type and data
     - every transfer (``dba<p>_valid`` and ``dba<p>_ready`` high)
   * - ``dba<p>_type`` and ``dba<p>_data`` are zero
     - ``dba<p>_valid`` low and ``rst_n`` high
   * - ``dba<p>_type`` and ``dba<p>_data`` are unchanged
     - ``dba<p>_valid`` high in a cycle after one with valid high and ready low
   * - APB read data under the mask, and ``apb_pslverr``
     - end of every normal operation
   * - ``bwmap_ready`` low for 14,687 to 14,690 cycles after taking a
       descriptor that is dropped at intake, and for at most 14,690 after
       any other
     - every handshake, until ``rst_n`` falls
   * - every GEM word, DBA message and APB operation of the case seen, and
       every descriptor taken
     - end of the run

Data in a lane whose valid bit is low is not compared, because the interface
makes it zero only when both valid bits are low. The zero checks are left out
while ``rst_n`` is low, when the interface asks only that the outputs are
idle. ``scan_out`` is not checked, because in a netlist with scan it shows the
last flip-flop of each chain.

The intake wait of 14,688 cycles may appear one cycle shorter, when the
handshake cycle counts as the first, or up to two cycles longer for registers
between the full queue and ``bwmap_ready``.

Assertions stop a Verilator run at once and name the cycle. In a simulator
that goes on after ``$error`` they count as errors.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - no unknown value on any output of the ``clk`` domain after the first
       release of ``rst_n``, and on the APB outputs after the first release of
       ``presetn``
     - outputs are driven from registers (four-state simulators only)
   * - ``bwmap_ready`` low while ``rst_n`` is low
     - reset table of the specification
   * - ``gem<p>_valid`` and ``dba<p>_valid`` low while ``rst_n`` is low
     - reset table of the specification, outputs idle
   * - ``apb_pready`` low while ``presetn`` is low
     - reset table of the specification

End of a run
------------

The run ends 400 ``clk`` cycles after the stimulus is exhausted and every
expected record has been seen, so that an extra word or message after the
last one is still caught. A GEM word counts as missing once it is more than
400 cycles overdue. A watchdog ends the run 40,000 ``clk`` cycles after the
last scheduled event (the last stimulus cycle, descriptor or APB operation),
which leaves room for an MBIST run of about 10,800 cycles behind a poll. At
the end the bench prints one summary line per port with the GEM words and DBA
messages seen against those expected, two for the descriptors taken and
dropped at intake, one for the APB operations, then the figures and the
verdict.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Value
   * - ``latency_cycles``
     - every run with GEM output
     - the latency of the run's GEM words, printed when all are equal
   * - ``line_mbps``
     - ``workload``
     - the lower over the two ports of 16 x (cycles with window and valid
       high) / (cycles with window high x period) in Mb/s, with two decimals

Runs
----

Every run starts with ``rst_n`` low for 8 cycles and ends with reads of the
per-ONU counters and event registers after the traffic has left. Unless noted,
bursts carry FEC and random GEM frames, and the PHY follows the nominal rate.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Drives
     - Covers
   * - ``workload``
     - Both ports for 26,000 cycles at minimum gaps, random bursts of six ONUs
       each with PLOAMu, DBRu and PLSu, eight symbol errors in every codeword
       and random delimiter offsets.
     - latency of 237, line rate, R4
   * - ``short_bursts``
     - One full burst, then 24 bursts of 19 bytes (PLOu alone, one shortened
       codeword with eight errors) per port at the 96-bit gap, over three
       ONUs, then 40 single-codeword bursts of 19 to 70 bytes per port with
       GEM frames, PLOAMu, DBRu and 0 to 8 errors, whose delimiters fall 216
       to 236 cycles after an earlier burst's last data byte.
     - syndrome queue, in-flight descriptor list, R1 and R10
   * - ``uncorrectable``
     - Codewords with 9 to 16 errors in payload and parity, frames that end at
       and inside failed codewords, a fragment holding a failed codeword's
       last byte and closed in the next burst, and failed and correctable
       codewords alternating on port 1.
     - ``gem<p>_error`` rules, UNCORRECTABLE, R2
   * - ``bip``
     - ONUs 5, 7, 5 on port 0 and 5, 5 on port 1 at minimum gaps, in four
       rounds: clean, with symbol errors, without FEC with line errors, and
       with corrupted BIP fields. Counters are read after each round. Then
       ONUs 5 and 7 are selected alternately while bursts of ONU 9 pass, so
       that snapshots meet other ONUs' BIP and decode-count updates.
     - stored BIP-8 per ONU, BIP_ERRORS, snapshots, R3
   * - ``offsets``
     - A delimiter ending at each of the 16 bit positions per port with 0 to 2
       bit errors, one with 3 errors that must not lock, FEC on alternate
       bursts, then a DELIMITER write and bursts with the new pattern.
     - byte pairing, ``THRESHOLD``, configuration change between bursts, R4
   * - ``core_reset``
     - ``rst_n`` low for 16 cycles with a long burst in flight on port 0 and a
       fragment open on port 1, a COUNTER_SELECT write that starts one
       ``pclk`` cycle before the reset, traffic without descriptors until the
       core is ready, a poll of STATUS, then normal traffic.
     - reset table, ``apb_pslverr`` on core accesses, ``bwmap_ready``, R5 and
       R6
   * - ``apb_reset``
     - THRESHOLD set to 1, bursts with 0 to 2 delimiter bit errors, a
       ``presetn`` reset during long bursts, reads of the reset values, then
       bursts with 2 bit errors, which lock again under the reset value.
     - configuration reload after ``presetn``, S5
   * - ``mbist``
     - Reads of the reset values, accesses to unlisted addresses, COUNTER_SELECT
       read back, an MBIST run with STATUS read at fixed times inside its
       running and done windows and a COUNTER_SELECT write refused during
       it, MBIST_RESULT and THRESHOLD read back, then traffic.
     - MBIST and its run length, ``apb_pslverr`` on unlisted addresses, R5
   * - ``fragments``
     - MAX_FRAME set to 120, fragments over bursts, idle frames, Port-IDs 1023,
       1024 and 1500, headers with one and two bit errors, one Port-ID in
       back-to-back headers, frames of 120 and 121 bytes, a PLI that runs past
       the end of the burst, and random fragments over Port-IDs 1020 to 1027
       on port 1.
     - fragment context and write-back, ``gem<p>_eof`` and ``gem<p>_error``
       rules, EVENT1, S3
   * - ``dba``
     - 40 bursts with PLOAMu and DBRu in modes 1 to 3 on port 0, with CRC
       errors and ``dba0_ready`` stalls over 3, 4 and 10 messages, and line
       errors in unprotected PLOAMu and DBRu with short stalls on port 1.
     - message order and stability under backpressure, drop of whole
       messages, EVENT2 and EVENT3, S4
   * - ``slow_phy``
     - The slowest PHY pattern within the bound on port 0, with a pause of 24
       bits inside one codeword, a codeword whose last byte arrives in the
       last cycle that still meets the solver load, and a nominal PHY on
       port 1.
     - late codeword passed uncorrected at the same latency, R9
   * - ``descriptors``
     - Windows without a descriptor, descriptors whose window holds no burst,
       idle stretches and a long empty window. Then port 1 has no windows
       while ten descriptors arrive for it among five for port 0, so the last
       two wait a frame each and are dropped, and port 0 bursts arrive during
       and after the waits. Port 1 then returns with nine empty windows, of
       which the last finds no descriptor. The same follows with the ports
       swapped, with nine descriptors for port 0 among three for port 1 and
       one drop.
     - descriptor pairing in order, EVENT0, intake drop after one frame on
       either port

Mutants
-------

The mutation check of the sign-off tool (``make mutants``) draws mutants from
the whole design and from its control logic and runs the bench against each.
A mutant that no run catches is given a test where an input allowed by the
specification can show it. The mutants below change no output that the
specification defines, for the reasons given. Numbers and places are those of
the check's draw.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason
   * - 3
     - ``staged_event_no_burst`` of port 0's counter unit loses its reset
       (``usrx_counters.sv`` line 110)
     - The register loads the lost-descriptor pulse on every ``clk`` edge.
       The synchronized reset is released two edges after ``rst_n`` rises,
       and on those edges the pulse comes from registers that are still held
       in reset, so the register is zero before the event counters leave
       reset.
   * - 11
     - in port 1's syndrome queue, the slot under the write pointer is written
       in every cycle, not only with new syndromes (``usrx_kes_queue.sv``
       line 178)
     - That slot holds a waiting entry only when all 10 slots are full. Ten
       syndrome sets would have to complete within 197 cycles of the first
       one's first byte, which takes at least 139 words (ten 17-byte
       codewords and nine 96-bit gaps), while the PHY presents at most 133 in
       that time. No run holds more than eight.
   * - 21
     - the functional enable of port 1's context bank 0 ignores ``bist_hold``
       (``usrx_sram_512x64.sv`` line 32)
     - The macro takes its BIST pins while ``A_BIST_EN`` is high, so only the
       cycle before it rises and the cycle after it falls differ. A
       functional access in those cycles comes from a burst in flight at the
       MBIST start, which the interface declares lost, and what it writes is
       overwritten by the march or by the sweep after it. The hold serves a
       timing rule of the macro that its behavioral model does not check.
   * - 90
     - in port 1's burst unit, a DBRu byte in lane 1 is never written at
       message position 10 (``usrx_burst.sv`` line 221)
     - A DBRu byte takes its offset in the report as its position, which is 0
       to 3, so the term is always zero at position 10. The mutant is
       equivalent.
   * - 102
     - port 1's counter unit copies the event counters in every enabled cycle
       except the one of the snapshot (``usrx_counters.sv`` line 379)
     - The copy then holds the counts of the last enabled cycle before the
       APB side takes it, at least one cycle after the snapshot and never
       after the COUNTER_SELECT write completes. It differs only by events
       counted during the write, and the interface lets the snapshot be taken
       at any point of the write.
   * - 108
     - the clock gate of port 1's GEM unit is always open (``usrx_gem.sv``
       line 664)
     - While the gate's enable is low, no lane is valid, the delineation is
       idle and no context access is under way, so every gated register would
       load its own value, or data that zero valid bits mask. The gate only
       saves power.

Running the bench
-----------------

The bench is run by the sign-off tool (``make bench``). By hand, from the
repository's root::

    SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
    CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
    verilator --binary --timing -Wno-fatal -DFUNCTIONAL --top-module usrx_tb \
        -Mdir build/bench -o usrx_tb tb/usrx_tb.sv rtl/usrx_gf_pkg.sv \
        $(ls rtl/*.sv | grep -v usrx_gf_pkg) \
        $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
        $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
        $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v
    build/bench/usrx_tb +test=workload +period_ns=8.51

The unknown-value assertions take effect only in a four-state simulator. The
bench itself also compiles in Icarus Verilog (``-g2012``) for that purpose.
