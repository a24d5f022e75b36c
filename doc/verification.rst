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
     - one per ``clk`` cycle, 49 bits: PHY data, valid and window of both ports,
       ``rst_n``, ``dba0_ready``, ``dba1_ready``, then frame pulse and frame
       number of both ports
     - driven in its cycle
   * - ``bwmap.hex``
     - one per descriptor, 98 bits: the ``bwmap_*`` fields, whether it is
       dropped at intake, the earliest cycle, and whether and at what level
       ``bwmap_ready`` is checked in that cycle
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

After the last stimulus record the bench drives the windows, valids, frame
pulses and PHY data low and holds ``rst_n`` and the DBA readies at their last
values. The ports therefore go down 64 cycles after the stimulus, which the
model predicts for the STATUS reads that follow.

The model gives each port's frame a random phase and number in every case,
with the first pulse before the first window. Between pulses the frame
number inputs carry random values. Every burst has a descriptor with the
frame and start of the byte after its PLOu, and every window rises 96 bits
ahead of its delimiter's end, or up to three cycles later where the previous
window has to fall first. The start then lies 14 to 18 bytes after the
position the window sees, at least 6 bytes inside R and 5 bytes clear of the
fit bound at the reset values. The model refuses a case whose descriptors
break the map source rules of the interface document. It makes the choice of
a window at the exact position that the specification defines, and leaves as
a doubt a choice that depends on whether a head removed in the last three
cycles is still queued, and any outcome that a change of a few cycles in the
descriptor intake or in the ready flag could alter.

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
   * - ``bwmap_ready`` low for at most 14,690 cycles after taking a
       descriptor
     - every handshake, until ``rst_n`` falls
   * - ``bwmap_valid`` high and ``bwmap_ready`` at the level of the record
     - the earliest cycle of a descriptor that is marked for it
   * - every GEM word, DBA message and APB operation of the case seen, every
       descriptor taken and every marked offer checked
     - end of the run
   * - at least one GEM word checked, so that the run has a latency figure
     - end of the run

Data in a lane whose valid bit is low is not compared, because the interface
makes it zero only when both valid bits are low. The zero checks are left out
while ``rst_n`` is low, when the interface asks only that the outputs are
idle. ``scan_out`` is not checked, because in a netlist with scan it shows the
last flip-flop of each chain.

Assertions stop a Verilator run at once and name the cycle. In a simulator
that goes on after ``$error`` they count as errors.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Rule
   * - no unknown value on any output of the ``clk`` domain after the first
       release of ``rst_n``, on ``apb_pready`` and ``apb_pslverr`` after the
       first release of ``presetn``, and on ``apb_prdata`` in the cycle that
       completes a read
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
     - every run
     - the latency of the run's GEM words, printed when all are equal
   * - ``line_mbps``
     - ``workload``
     - the lower over the two ports of 16 x (cycles with window and valid
       high) / (cycles with window high x period) in Mb/s, with two decimals

Runs
----

Every run starts with ``rst_n`` low for 8 cycles and ends with reads of the
per-ONU counters and event registers after the traffic has left. Unless noted,
bursts carry FEC and random GEM frames, the PHY follows the nominal rate, and
each descriptor is offered 100 cycles before its window rises. All twelve runs
together take about 6 s of Verilator time (about 1.6 ms of simulated time).

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Run
     - Drives
     - Covers
   * - ``workload``
     - Both ports for 26,000 cycles at line rate with minimum gaps, random
       bursts of six ONUs each with PLOAMu, DBRu and PLSu, eight symbol errors
       in every codeword, random payload and random delimiter offsets. Each
       port crosses one frame wrap.
     - latency of 237, line rate, R4; the power workload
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
       bursts, then a DELIMITER write and bursts with the new pattern. Then
       FRAME_MATCH takes values that change the outcome: a burst 40 bytes
       later than its grant under the reset values (no descriptor, which goes
       stale) and under L = 48 (received), a normal window under R = 8 (no
       descriptor), and a window raised 33 bytes ahead of its start under
       R = 40 (received) and under the reset values (no descriptor).
     - byte pairing, ``THRESHOLD``, configuration change between bursts,
       FRAME_MATCH, R4
   * - ``core_reset``
     - Port 1's frame starts about 2,000 cycles after port 0's. ``rst_n`` is
       low for about 130 cycles, 400 cycles before port 0's next pulse, with a
       long burst in flight on port 0 and a fragment open on port 1, and a
       COUNTER_SELECT write that starts one ``pclk`` cycle before the reset.
       Traffic goes on through the reset and the sweep, and the source offers
       the grants of these bursts as usual. In the first cycle after the
       reset a window of port 1 rises and its grant is offered, and in the
       first ``pclk`` cycle a COUNTER_SELECT write starts. Port 0's pulse
       falls in the sweep, so its grants are stale when the core is ready and
       its later bursts are received. Port 1 is down until its pulse about
       1,500 cycles after the core is ready, so its grants are discarded and
       its windows counted, then its bursts are received. STATUS is read with
       port 0 up and port 1 down.
     - reset table and first-cycle outcomes, ``apb_pslverr`` on core
       accesses, ``bwmap_ready``, discard of stale and down-port grants, S1,
       A4, R5 and R6
   * - ``apb_reset``
     - THRESHOLD set to 1 and FRAME_MATCH to R = 40, L = 12, bursts with 0 to
       2 delimiter bit errors, a ``presetn`` reset during long bursts, reads
       of the reset values, then bursts with 2 bit errors, which lock again
       under the reset value. Then a second ``presetn`` reset, with a read of
       DELIMITER in the first ``pclk`` cycle after it, a window rising and a
       descriptor offered (checked to be taken in that cycle) in the first
       ``clk`` cycle after it.
     - configuration reload after ``presetn``, first-cycle outcomes, S5
   * - ``mbist``
     - Reads of the reset values, accesses to unlisted addresses, a write to
       EVENT_SLIP that changes nothing, COUNTER_SELECT read back, traffic,
       then an MBIST run that takes port 0's frame wrap, with STATUS read at
       fixed times inside its running and done windows (both ports up) and a
       COUNTER_SELECT write refused during it. Traffic goes on through the
       run and the sweep and the source offers its grants, which are stale
       when the core is ready (of the frame before or behind the position).
       MBIST_RESULT and THRESHOLD are read back, then traffic.
     - MBIST and its run length, ``apb_pslverr`` on unlisted addresses, frame
       time kept through MBIST, S1, A4, R5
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
       port 1. Then port 0's frame moves: one pulse at a new place with a new
       number, bursts on the old frame time up to and across its wrap
       (which has no pulse), one of which has its window in the old frame and
       its start at byte 6 of the next, and the confirming pulse a frame
       later, followed by bursts on the new frame time. Port 1 has four grants
       at bytes 100, 600, 1,100 and 1,600 of a frame with a glitch on the
       pulse among them, and the next frame's grant at byte 6 offered as the
       window at 1,600 rises. A pulse without a valid word on each port.
     - frame slips, flywheel, frame move, bursts across the frame wrap, the
       map a frame ahead on a lightly loaded port, late codeword passed
       uncorrected at the same latency, A1, A5, R9
   * - ``descriptors``
     - On both ports: bursts whose grant the source lost while it offers the
       next burst's grant before their window, a grant whose burst never
       comes, a window without a burst or a grant, descriptors whose window
       holds no burst, idle stretches and a long empty window. Then port 0
       has no valid words for 3,000 cycles while port 1 runs at full load and
       the map grants both ports, two for port 0 per burst of port 1. Port 0
       returns, down until its next pulse, with two bursts whose windows are
       counted. Port 1 gets two misplaced pulses and misses its next frame
       pulse. Port 1's queue then fills with eight grants of its next frame
       and a ninth waits in the intake buffer for the first window, while
       port 0's grants pass it, and all nine are received a frame later. The
       same follows on port 0.
     - matching by frame and start, stale removal, EVENT0, intake wait on
       either port, S1, S2, A3, A5

The bench entry of the design holds twelve runs, so the further runs of the
same bench below are given to sign-off as extra benches. They run in the
coverage and mutant checks, and not in the bench check of a release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - Checks
   * - ``snapshots``
     - ONUs 3, 5, 8 and 12 send two to five bursts on each port. The first
       codeword of one to four of them fails, and the remaining codewords
       carry one to four symbol errors, all growing with the ONU's rank,
       which is reversed on port 1. The generator refuses the case unless
       BIP_ERRORS, CORRECTED and UNCORRECTABLE are non-zero and differ
       between the ONUs of a port. Both ports are then idle, and each ONU is
       selected on each port with every COUNTER_SELECT write following the
       previous access at once: in turn, then alternating between the
       ports, then with a second write straight after the first.
     - snapshot of the selected ONU while the counter unit's clock gate is
       closed, C1
   * - ``intake_ports``
     - Nine grants of port 0 for the frame after next, offered back to back
       at bytes 1,000 to 5,800, and a tenth offered 40 cycles later with
       ``bwmap_ready`` checked high at its offer. From 75 cycles after the
       first, four grants of port 1 for bursts 1,500 to 4,500 words ahead.
     - the intake wait, straight writes to the other port's queue, the drop
       of the tenth, S2
   * - ``missing_burst``
     - Port 0 at the reset FRAME_MATCH. Grants of ONU 20 of 3, 5, 8, 9 and 11
       bytes without a burst, each followed by a 30-byte burst of ONU 21 at
       the least distance. Then a 3-byte grant at byte 19,428 followed by one
       at byte 3 of the next frame, whose window rises in the frame before
       (d = 1).
     - a window that skips the head, S1
   * - ``core_reset_apb``
     - Three bursts on each port, then COUNTER_SELECT writes caught by
       ``rst_n`` 2 or 11 ``clk`` cycles after their setup phase and
       MBIST_CONTROL writes caught 2 or 5 cycles after it, each with both
       toggle values, since an extra COUNTER_SELECT write comes before every
       other one. Then seven MBIST_CONTROL writes whose setup cycles fall at
       seven phases of ``clk`` against ``pclk``, each followed by polls of
       STATUS for MBIST done and core ready, and counter reads. The generator refuses the case
       unless every one of these writes starts in its setup cycle.
     - ``apb_pslverr`` on a core write caught by ``rst_n`` with either toggle
       value, MBIST starts that complete at every phase, S6
   * - ``preset_handshake``
     - Four bursts on each port, then ``presetn`` alone 1 ns after the launch
       of a THRESHOLD load, before any ``clk`` edge, followed by a THRESHOLD
       read and a burst whose delimiter has two bit errors and whose window
       rises 4 to 30 cycles after the launch. Then ``presetn`` alone in each
       ``pclk`` cycle of a COUNTER_SELECT snapshot request from its launch to
       its response, each followed by the reload, reads of STATUS, THRESHOLD
       and COUNTER_SELECT, and a counter read.
     - the core's configuration kept through a load cut by ``presetn`` until
       the reload, a snapshot request carried out through ``presetn``, APB
       accesses after the reload, S7
   * - ``mbist_traffic``
     - Bursts of 200 to 700 bytes on both ports, with FEC and three symbol
       errors in each codeword or without FEC, carrying fragments of up to
       120 bytes over Port-IDs 200 to 215, most of which leave their frame
       open across bursts. Three MBIST runs start while the last bursts
       before them are in flight on both ports, each followed by polls of
       STATUS and by further traffic.
     - nothing of a burst in flight leaving after the start, frames open at
       the start closed, ``gem<p>_sof`` of the first frames after the run, S8
   * - ``max_frame_burst``
     - MAX_FRAME at 100, then bursts of five frames of 50 bytes on port 0,
       without and with FEC. MAX_FRAME is written to 30 or 100 about 40
       cycles after a burst's first bit or 20 cycles after its last word, so
       that each burst is judged by the value before the write. Then
       MAX_FRAME at 30 and ``presetn`` about 20 cycles after a burst's last
       word, followed by a burst under the reset value.
     - the limit of each burst taken at its window, the reload after
       ``presetn`` from the next burst on, S9
   * - ``fragment_codeword``
     - On port 0, three bursts whose first codeword fails, each followed by
       a burst without FEC that closes the frames left open. In the first a
       fragment ends alone before a header that holds the codeword's last
       data byte, in the second a fragment is followed by a header with two
       bit errors, and in the third two fragments of different frames end,
       the later one on the deferred byte. On port 1, twelve bursts of random
       fragments over Port-IDs 600 to 605, in which about two codewords in
       five fail.
     - a codeword's failure passed to the frame of each fragment left
       pending in it, S10
   * - ``fragment_frames``
     - On port 0, bursts whose first codeword fails after two, three or 39
       frames have ended open in it (the 39 on both banks, then on bank 0
       alone), each followed by a burst without FEC that closes them; frames
       left open in a burst's last codeword; frames read again two points
       later, where a fragment of one byte is followed by its own Port-ID or
       by another Port-ID on the same bank; and Port-IDs 0, 2 and 5 left
       pending at the first points after reset and closed after eight more
       bursts with codewords, so that the scrub resolves them first. On
       port 1, sixteen bursts of random fragments over Port-IDs 600 to 603.
     - every frame with a fragment left open in a failing codeword flagged,
       verdicts by the last-point register, by a read of the bitmap, merged
       into a header in flight, written a cycle late, and by the scrub, S10
   * - ``window_choice``
     - Port 0 at the reset FRAME_MATCH. Two grants without a burst, of 3 or 5
       bytes each and at the least distance, ahead of a 42-byte burst of
       ONU 32 at the least distance, whose window rises on time or one or two
       words early, in every combination. Then bursts of ONU 20 of 3 or 5
       bytes, 0 to 8 bytes late (at 0, 4 and 8 bytes also with the window
       two words early), each followed at the least distance by a grant
       without a burst. Every grant without a burst is offered one or two
       cycles from the burst's grant beside it, in order of start.
     - the choice among the head and the two entries after it, the skipped
       grants counted in EVENT0, a late burst that takes its own grant and
       not the next one, S1. The case fails on the RTL without this
       choice.
   * - ``window_lead``
     - On port 1 at the reset FRAME_MATCH, 42-byte bursts of ONU 32 whose
       windows lie exactly 5 bytes ahead of the latest point, split in every
       way between an early rise of the PHY and an early send of the ONU,
       follow none, one or two grants without a burst at the least distance,
       bursts of ONU 20 come 8 bytes late ahead of a grant without a burst,
       and a few of each cross the end of a frame. Twelve windows then take
       the third of five waiting entries while a later grant is pushed.
     - every burst taken with its own grant at the bound of e = 5 bytes, the
       skipped and stale grants counted in EVENT0, S1. The case fails on the
       RTL without the choice.

The new cases of the frame reference are held by these runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
   * - ``rst_n`` alone in mid-traffic while the source offers the grants of
       bursts that pass during the reset and the sweep
     - ``core_reset``
   * - an MBIST run in mid-traffic with the same source
     - ``mbist``
   * - the map a frame ahead on a lightly loaded port, with four grants in the
       first tenth of a frame and one grant in the next
     - ``slow_phy``
   * - a lost descriptor, a missing window and a window without a descriptor
     - ``descriptors``
   * - one port without valid words while the other runs at full load with a
       full map
     - ``descriptors``
   * - a glitch on the frame pulse, a real frame move and bursts across the
       frame wrap
     - ``slow_phy`` (also two glitches and a missing pulse in
       ``descriptors``, and frame wraps in ``workload``, ``core_reset``,
       ``mbist`` and ``descriptors``)
   * - an APB access, a descriptor offer and a rising window in the first cycle
       after ``rst_n`` alone
     - ``core_reset``
   * - the same after ``presetn`` alone
     - ``apb_reset``
   * - FRAME_MATCH values that change a match
     - ``offsets``

Frozen RTL
----------

The new cases were run on the RTL of the freeze, with the five new inputs
added to its port list and left unused, to show that they fail on pairing by
order. They were run once with the case files as they stand, and once with
the checks of FRAME_MATCH, EVENT_SLIP and STATUS bits 4 and 5 taken out, so
that only the data path and the counters are judged. The other six runs pass
on the frozen RTL.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - Run
     - Without the register checks
     - First failure
   * - ``core_reset``
     - fails
     - port 0's first burst after the reset is decoded with the descriptor of
       a burst that passed during the reset (data from cycle 15,799 on), and
       port 1's bursts after its pulse likewise
   * - ``mbist``
     - fails
     - bursts after the run take the descriptors of bursts that passed during
       it: 290 and 223 GEM words and one DBA message per port are missing, 15
       descriptors are never taken, and BIP_ERRORS, CORRECTED,
       UNCORRECTABLE, EVENT0 and EVENT1 of both ports differ
   * - ``descriptors``
     - fails
     - the burst after the first lost descriptor is decoded with the next
       burst's descriptor (DBA message 1 of port 0, cycle 1,166)
   * - ``offsets``
     - fails
     - FRAME_MATCH has no effect, so the burst 40 bytes later than its grant
       is decoded (DBA message 19 of port 0, cycle 4,393)
   * - ``slow_phy``
     - passes
     - EVENT_SLIP and FRAME_MATCH end with ``apb_pslverr``; a glitch, a frame
       move, a wrap and a map a frame ahead leave pairing by order intact
   * - ``apb_reset``
     - passes
     - FRAME_MATCH ends with ``apb_pslverr``; the first cycle after
       ``presetn`` does not involve pairing

The ``slow_phy`` cases guard against the alternatives that the review of the
frame reference rejected (starts compared within the frame alone, and a
frame time that follows every pulse at once), which the frozen RTL does not
have.

Mutants
-------

The mutation check of the sign-off tool (``make mutants``) draws mutants from
the whole design and from its control logic and runs the bench against each.
A mutant that no run catches is given a test where an input allowed by the
specification can show it. The mutants below change no output that the
specification defines, for the reasons given. Numbers and places are those of
the check's draw on the RTL of record (run ``full_verdict``). Of its 30
mutants over the whole design, the design's own 12 runs catch 26 and the
extra runs one more; of the 20 in control logic they catch 17 and the extra
runs two more. A release counts the
design's own runs alone, where the whole design's draw needs 26. Mutant 31
of that draw is not among the rows below, since an allowed input shows it.
Its test is described after them.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Mutant
     - Change
     - Reason
   * - 3
     - ``staged_event_no_burst`` of port 0's counter unit loses its reset
       (``usrx_counters.sv`` line 114)
     - The register loads the lost-descriptor pulse on every ``clk`` edge.
       The synchronized reset is released two edges after ``rst_n`` rises,
       and on those edges the pulse comes from registers that are still held
       in reset, so the register is zero before the event counters leave
       reset.
   * - 17
     - port 0's syndrome queue clears ``syndrome_entry`` in every cycle
       (``usrx_kes_queue.sv`` line 104)
     - The register only picks the schedule entry that is marked lost when a
       syndrome set finds all 10 store slots full. Ten syndrome sets would
       have to complete within 197 cycles of the first one's first byte,
       which takes at least 139 words (ten 17-byte codewords and nine 96-bit
       gaps), while the PHY presents at most 133 in that time, so the store
       never fills at the specification's rates.
   * - 24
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

Mutant 31 holds bit 1 of port 1's waiting count at 1 in the count formed
for a push while three entries leave (``usrx_desc_queue.sv`` line 281). A
push in the cycle in which a window takes the third entry, with 4 or 5
entries waiting, then counts two entries too many. ``window_lead`` runs on
port 1, whose choice no other case drives, and ends with twelve windows that
each take the third of five waiting entries while a later grant is offered 0
to 11 cycles after the rise, so that one offer meets the take. With the
mutant selected in sign-off's mutated bench the case fails (a wrong EVENT
read and 193 GEM words missing), and without it the case passes.

Scan chains
-----------

The stitched netlist of a layout run is simulated by its own bench,
``scan_shift_tb`` in ``tests/scan_shift_tb.sv`` (``make scan-shift``), with
``test_mode`` at 1 and both resets inactive. The SRAMs are empty models there.
A pattern shifted into each chain must appear at its ``scan_out`` after as
many cycles as the chain holds flip-flops.

The chain file is checked first: 16 chains, chain 0 on ``pclk`` and the
others on ``clk``, at most 800 flip-flops a chain, chains 1 to 15 within one
flip-flop of each other, and no chain ending on a synchronizer's first stage.
With ``--chains-only`` the script checks the chain file alone; on the chain
file of ``tests/cases/scan_chains_unbalanced`` (chains 1 to 15 of 4 to 6
flip-flops) the balance check fails.

A capture test follows, for row C4 of the design review. The ``clk`` chains
are loaded with ``pclk`` stopped and every other ``clk`` flip-flop at 0, so
that port 0's syndrome results (``syn_values`` and ``syn_length``, 136
flip-flops) and their sources (``accumulator`` and ``count``) hold opposite
values. One ``clk`` edge is then given with ``scan_en`` at 0, and the chains
are unloaded. With the enable flip-flop ``closed`` at 0 every result
flip-flop must keep its value, and with ``closed`` at 1 every one must take
its source. A clock gate whose test enable is ``test_mode`` stays open in
capture and fails the first of the two. On the placed database of run
``gate`` the test passes (136 of 136 flip-flops held, 136 of 136 loaded).
``tests/cases/scan_capture_test_mode/make_fault.py`` writes a copy of the
stitched netlist with the test enable of all 73 gates on ``test_mode``; on
that copy (``--netlist``) the hold check fails on all 136 flip-flops and the
load check passes.

Placed design
-------------

``make ci`` runs the flow through global placement in a variant of its own
(``ci``, placed without timing), and then ``scripts/check_floorplan.py`` on the
placed database. The script also reads the flow's ``config.mk``, the locked
limits, the chain report that the scan hook writes beside the database
(``scan_chains.txt``) and the floorplan generator's record
(``floorplan.json``). It fails on any item below, and on an input that is
missing or cannot be read.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - Routing layers
     - ``MAX_ROUTING_LAYER`` is Metal5, and every signal pin is on Metal1 to
       Metal5.
   * - Die
     - The die area is within the goal of the locked limits.
   * - Macros
     - The ten macros face their logic with their pins, stand on the placement
       grid and clear of each other's halos, and each port's context banks are
       east-justified 40 um apart.
   * - Keep-outs
     - Every halo is covered by a hard placement blockage. Cells over a halo
       are only counted, because global placement does not legalize.
   * - Starting utilization
     - The generator's standard-cell area with scan, over the core less the
       macros and their halos of the database, is at most 53.0%
       (specification, section Floorplan) and agrees with the record within
       0.1 point.
   * - Pins
     - Each interface is on its edge and half, every signal pin belongs to an
       interface, and the supply pins are exactly the taps of the locked
       limits.
   * - Scan flip-flops
     - Every flip-flop is a scan flip-flop with its enable on ``scan_en``.
   * - Scan chains
     - The chain report meets the rules of the chain file under Scan chains
       above, every flip-flop of a chain is clocked from the chain's clock, and
       every scan flip-flop is in exactly one chain.

The placed cell area is printed as a note only. Until detailed placement
every tied pin has a tie cell of its own, which adds about 3 points. On run
``ci`` of the RTL of record the starting utilization is 52.9% and the placed
cells take 55.9% (tie cells 3.0 points). Chain 0 holds 401 flip-flops and
chains 1 to 15 hold 797 or 798, which leaves room for 34 more ``clk``
flip-flops.

``make floorplan-bad``, which ``make ci`` runs after the flow, runs the script
on bad inputs beside the placed database. It fails unless every run fails,
and fails on the items given for its case. The chain reports are written from
the run's own report by ``tests/cases/floorplan_bad_chains/make_reports.py``.

.. list-table::
   :header-rows: 1

   * - Case
     - Input
     - Items that fail
   * - ``settings``
     - ``tests/cases/floorplan_bad``: ``MAX_ROUTING_LAYER`` of TopMetal1, a die
       area goal below the die and a VDD tap 10 um west of its pin
     - routing layer, die area, supply pins
   * - ``long``
     - four flip-flops added to every ``clk`` chain (801 or 802)
     - chain length, chain membership
   * - ``unbalanced``
     - two flip-flops moved from chain 2 to chain 1
     - balance of the ``clk`` chains
   * - ``mixed``
     - the first flip-flops of chains 0 and 1 swapped
     - chain clocks
   * - ``missing``
     - chain 15 left out
     - chain numbers and clocks, chain membership
   * - ``crowded``
     - ``tests/cases/floorplan_crowded/floorplan.json``: the record with 7%
       more standard-cell area, at 55.3%
     - starting utilization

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
