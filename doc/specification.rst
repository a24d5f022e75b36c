Possumhaw-USRX specification
============================

Possumhaw-USRX is the upstream burst receiver of a GPON OLT line card. One
instance, the level ``usrx`` with top module ``usrx``, serves two PON ports.
Each port takes 16-bit words from a burst-mode PHY on the core clock, finds
each burst's delimiter, checks BIP-8, decodes shortened RS(255,239) codewords,
extracts PLOAMu and DBRu for the DBA engine, and delineates GEM frames.
Corrected GEM data leaves each port at a fixed latency of L = 237 cycles.
Each port keeps the time of its upstream frame from the PHY's frame pulse, and
descriptors from the bandwidth map are matched to bursts by frame number and
start. An APB slave on its own clock configures the block and reads the
per-ONU counters. The ports, registers and the outcome of every conflict seen at them
are given in the interface document.

The block is implemented flat in IHP SG13G2 at 117.5 MHz (8.51 ns) with
OpenROAD-flow-scripts.

Rates
-----

The PHY presents one word per 1.511 cycles (77.76 words per 117.5 cycles,
1.24416 Gb/s). In any window of N cycles it presents at least
floor(0.6617 N) - 1 words and at most ceil(0.6617 N) + 1. Every unit after
the aligner accepts two bytes in every cycle, 1.51 times line rate, so no
unit of the data path stalls and gaps in the input reappear unchanged at the
output.

Bursts are separated by at least 96 bits (6 words, about 9 cycles) of guard
time, preamble and delimiter. The shortest burst that G.984.3 allows carries
the PLOu alone, 3 bytes, which with FEC is one codeword of 19 bytes (10 words).
The decoder itself accepts codewords of 17 to 255 bytes. Two codeword starts
are at least 15 words apart (a 19-byte burst and the gap), at least 21 cycles
at the PHY bound, except after a 17-byte last codeword, which follows a full
one: 14 words, 19 cycles.

Burst format
------------

Bits arrive most significant first: ``phy<p>_data[15]`` is the first bit of
a word. After the delimiter a burst holds the bytes below, in this order. The
descriptor's flags say which parts are present.

.. list-table::
   :header-rows: 1

   * - Part
     - Bytes
     - Present when
   * - PLOu: BIP, ONU-ID, Ind
     - 3
     - always
   * - PLOAMu: ONU-ID, Message-ID, 10 data bytes, CRC-8
     - 13
     - flag PLOAMu
   * - PLSu
     - 120
     - flag PLSu (skipped)
   * - DBRu: DBA report and CRC-8
     - 2, 3 or 5
     - DBRu mode 1, 2 or 3
   * - GEM frames
     - rest
     - always

With the FEC flag set, the bytes after the delimiter are cut into codewords
of 255 bytes, 239 data bytes followed by 16 parity bytes, and the remainder
forms a last codeword of ``length mod 255`` bytes, shortened to at least 17.
A descriptor length whose remainder is 1 to 16 is outside this specification.
``bwmap_length`` counts every byte after the delimiter, parity included.

The code is RS(255,239) over GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1
and the generator with roots alpha^0 to alpha^15. The first byte of a
codeword of n bytes is the coefficient of x^(n-1).

BIP-8 is the XOR of every byte that an ONU sent after its previous BIP field,
FEC parity included, and is checked against the BIP byte of the ONU's next
burst, before correction. The CRC-8 of PLOAMu and DBRu has the polynomial
x^8+x^2+x+1 with a zero start value.

A GEM header is 40 bits: PLI (12), Port-ID (12), PTI (3) and HEC (13). The
HEC is a BCH(39,12,2) check with the generator
x^12+x^10+x^8+x^5+x^4+x^3+1 over the first 27 bits, followed by an even
parity bit over the first 39 bits, and the whole header is sent XORed with
0xB6AB31E055. The block corrects a single-bit error in the header; a header
with two to four bits in error is uncorrectable. A header with PLI zero is
idle.

Data path
---------

The units of a port are listed in data-flow order.

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Memory
   * - ``usrx_frame``
     - frame pulse register, frame number and position, port up, frame slips
     -
   * - ``usrx_align``
     - input register, delimiter search, bit alignment, codeword framing, BIP-8
     -
   * - ``usrx_syndrome``
     - 16 syndromes at two bytes per cycle
     -
   * - ``usrx_kes``
     - syndrome queue and the 25-element riBM solver
     -
   * - ``usrx_delay``
     - fixed delay of the aligned stream
     - 2 x 256x32
   * - ``usrx_chien``
     - Chien search, Forney correction, parity-position root count
     -
   * - ``usrx_burst``
     - PLOAMu and DBRu extraction, CRC-8, DBA stream
     -
   * - ``usrx_gem``
     - HEC correction, delineation, fragment state, GEM output
     - 2 x 512x64
   * - ``usrx_counters``
     - per-ONU counters, memory sweep
     - 1 x 256x64
   * - ``usrx_desc_queue``
     - descriptors of this port with frame and start, stale removal, match
       at the window's rise
     -

The shared logic holds ``usrx_apb`` (APB slave and registers, ``pclk``),
``usrx_cdc`` (request and acknowledge between ``pclk`` and ``clk``),
``usrx_bwmap`` (descriptor intake, steered by ``bwmap_port``) and
``usrx_mbist`` (March C- over all ten memories).

Size
~~~~

The plan estimated 18,300 cells a port and 39,600 for the block. The first
synthesis gave 34,800 logic cells a port and 71,500 for the block (buffers and
ties aside), and the planned size is corrected to 72,000. Most of the excess is
storage, because SG13G2 has no flip-flop with an enable and every held bit of
the syndrome queue, the descriptor lists, the DBA queue and the counter
snapshot costs a flip-flop and a multiplexer. The rest is the aligner's 16
parallel delimiter comparators. The count by module is kept in the run
records.

Streams
~~~~~~~

Units pass two-lane streams. Lane 0 is the earlier byte. Every field is
registered at the unit that drives it, and a lane's marks are zero when the
lane is not valid.

.. list-table::
   :header-rows: 1

   * - Stream
     - Driver
     - Cycle of a byte
     - Per lane
   * - A (aligned)
     - ``usrx_align``
     - t + 3
     - valid, data, burst_first, burst_last, cw_first, cw_last, parity,
       cw_data_last, burst_data_last
   * - X (delayed)
     - ``usrx_delay``
     - A + 219
     - valid, data, burst_first, cw_first, parity, cw_data_last, burst_data_last
   * - Y (corrected)
     - ``usrx_chien``
     - X + 7
     - valid (data bytes only), data, burst_first, burst_data_last, error
   * - P (payload)
     - ``usrx_burst``
     - Y + 1
     - valid (GEM bytes only), data, payload_first, payload_last, error
   * - GEM output
     - ``usrx_gem``
     - P + 7
     - see the interface document

t is the cycle in which the PHY word that carries the byte's last bit is
presented. burst_first marks a burst's first byte (the BIP byte),
burst_last its last byte, cw_first and cw_last a codeword's first and last
byte, parity the 16 parity bytes, cw_data_last a codeword's last data byte,
and burst_data_last the burst's last data byte. Without FEC no byte carries
a codeword mark. In Y, error is set on the last data byte of an uncorrectable
codeword. In P, payload_first and payload_last mark the first and last GEM
byte of the burst.

Alignment
~~~~~~~~~

A rising ``phy<p>_window`` takes a descriptor from the port's waiting list by
the choice given under descriptor matching. When it finds none, the burst is
ignored and counted as a window without a descriptor, and the waiting list
stays. With a descriptor, the aligner searches each valid word for the
delimiter (24 bits, ``DELIMITER``) ending at any of its 16 bit positions,
over the last three words, and locks on the earliest position whose Hamming
distance is at most ``THRESHOLD``. The word in which the window rises is not
searched. The delimiter and threshold are sampled when the aligner takes the
window, so a configuration change applies from the next burst. If the window
falls before a lock, the descriptor is dropped and counted. After the lock
the burst runs for ``bwmap_length`` bytes whatever the window does, and words
after the last byte are ignored until the window falls.

Bytes are paired by the word that completes them. If the delimiter leaves 8 to
15 bits of its word, that word completes only the burst's first byte, which
then travels in lane 1. A burst with an odd byte count ends in lane 0. An odd
codeword length puts every second codeword boundary between the lanes of one
word, and every unit handles the end of one codeword and the start of the next
in one cycle.

Frame reference
~~~~~~~~~~~~~~~

An upstream frame is 125 us, 19,440 bytes or 9,720 PHY words. The PHY marks
the word that carries byte 0 of a frame with ``phy<p>_frame`` and gives the
low four bits of the frame's number on ``phy<p>_frame_number`` with it.
``usrx_frame`` registers the valid flag, the pulse qualified by valid, and the
number, then counts valid words. The port's frame number F and position P
follow from the count, where P is twice the index of the last counted word
(0 to 19,438 bytes).

A port is down after a ``clk`` reset and after 64 cycles without a valid
word, which the PHY's rate never leaves (it leaves at most three). A down
port comes up at its next pulse, with index 0 and the pulse's number. For a
port that is up, each valid word acts as below. The expected word is the one
after index 9,719.

.. list-table::
   :header-rows: 1

   * - Word
     - Effect
   * - expected word with a pulse
     - index 0, F from the pulse, a candidate is dropped
   * - expected word without a pulse
     - index 0, F + 1 modulo 16
   * - pulse elsewhere, exactly 9,720 words after a candidate's pulse
     - frame slip; index 0, F from the pulse, the candidate is dropped
   * - pulse elsewhere, otherwise
     - frame slip; a new candidate starts at this word, and the index
       advances
   * - any other word
     - the index advances

A candidate whose 9,720th word passes without a pulse is dropped. A single
misplaced pulse therefore costs one slip and moves nothing, while a real move
of the frame costs two slips and takes effect at the second pulse, a frame
after the first. Slips are counted per port in EVENT_SLIP. Only the core
reset clears the frame reference, so a port stays up through an MBIST run and
the sweep after it.

Descriptor matching
~~~~~~~~~~~~~~~~~~~

A descriptor carries its frame D (``bwmap_frame``) and its start S
(``bwmap_start``), the byte of frame D that follows the burst's PLOu, which
is the first byte of the allocation. Guard time, preamble, delimiter and
PLOu are sent ahead of the start, as in G.984.3. The intake buffer and the
waiting list keep both fields. In every cycle the head of the waiting list and
the two entries after it are each compared with the port's F and P, with the
frame difference d = (D - F) modulo 16, the match range R and the late margin
L.

.. list-table::
   :header-rows: 1

   * - Entry
     - Condition
   * - stale
     - port down, or d of 8 to 15, or d = 0 and P > S + L
   * - matching
     - port up, and d = 0 with S - R <= P <= S + L, or d = 1 with
       S + 19,440 <= P + R
   * - waiting
     - any other case, a later frame or a start more than R ahead

A matching entry also fits when a burst at most L bytes late can have raised
a window at this position, that is when P <= S + L - 17 for d = 0, or
P <= S + 19,440 + L - 17 for d = 1.

A stale head is removed, one a cycle, and counted as a descriptor without a
burst. A rising window takes a descriptor only when the aligner is idle and
the core ready. It takes the first of the head and the two entries after it
that fits. If none fits, it takes the first of the head and the entry after
it that matches. The entries ahead of the one taken leave with it and are
counted as descriptors without a burst in EVENT0[31:16], so up to two are
counted in that cycle. Otherwise the window is ignored and counted as a
window without a descriptor. A window that rises while the aligner still
receives the previous burst is held until that burst ends, and is then
matched and samples the delimiter and threshold as if it rose in that cycle.
The position used is that of the last valid word presented at least one
cycle before the window rose at the port. A down port never matches, so its
windows are ignored and counted.

When a descriptor whose port is down, or which is stale, reaches the queue,
the queue takes it at once, even when full, and discards it as a descriptor
without a burst. A down port therefore never holds ``bwmap_ready``. A
descriptor for a full queue waits in the intake buffer until the queue has
room, which a window or a stale removal gives while the port is up. While it
waits, a descriptor of the other port goes straight to that port's queue,
and a further descriptor of the waiting one's port is dropped and counted.
Descriptors without a burst come from four sources that can meet in one
cycle: the discard at the queue, the removal of a stale head or of the
entries that a window skips, a window that falls before the delimiter is
found, and the drop at intake. Each is counted once.

R and L are the fields of FRAME_MATCH. A window rises 96 bits, 12 bytes,
ahead of the delimiter's end (32 bits of guard time, and the preamble and
delimiter of G.984.2 at 1.244 Gb/s). The PLOu adds 3 bytes, so S lies 15
bytes after the rise, and up to 2 bytes more for the word in which the window
rises. R must stay below the distance to the next burst's start, so that a
window whose own descriptor was lost does not take the next one. The shortest
burst carries its PLOu alone, so the next start lies at least 15 + 15 = 30
bytes after the rise. The reset value L = 8 covers the ranging drift of an
ONU, since G.984.3 re-ranges an ONU before its drift reaches that size. The
descriptor is needed only when the delimiter is found, at least six cycles
after the window rises, so matching leaves the latency of 237 cycles unchanged.

The bound of the fit comes from the latest window that the interface
allows, which rises exactly 96 bits ahead of the delimiter's end. The
position used is that of the word before the rise, so S - P is 17 or 18 for
that window, P being even. A burst d bytes late raises its window d bytes
later, so for d <= L its window has P <= S + L - 17.

A window can lie e bytes ahead of the latest point, because the PHY raises
it early or the ONU sends early. Its own entry fits when its burst is at
most L bytes late. An entry ahead of its own starts at least 15 bytes
earlier, since the shortest allocation is the PLOu alone and the 15-byte
rule follows it, so that entry fits only for P <= S - 32 + L. The window's
least position is S - 18 - e, which lies above that bound when
L + e <= 13. Its own entry must also match, which needs R >= 18 + e. At most
two entries ahead of its own are not yet stale, with starts at least 15 and
30 bytes earlier, and a head that turns stale in the window's cycle is one
of them, so three entries are enough. Under these conditions every burst
that is sent takes its own descriptor, and a grant without a burst costs
only its own descriptor.

At the reset value L = 8 the condition L + e <= 13 allows e up to 5 bytes,
so R must be at least 18 + 5 = 23. The reset value R = 24 meets this and
stays below the 30 bytes to the next start. At the reset values every burst
therefore takes its own descriptor while it arrives at most 8 bytes late and
its window lies at most 5 bytes ahead of the latest point.

Decoder
~~~~~~~

Times below count from a0, the A cycle of a codeword's first byte.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - last byte of a full codeword, at the slowest PHY
     - a0 + 194
   * - syndromes complete
     - last byte + 2, at most a0 + 196
   * - solver load
     - a0 + 201
   * - 16 iterations
     - a0 + 202 to a0 + 217
   * - result registered and held
     - a0 + 219 to the next result
   * - first byte on X
     - a0 + 219
   * - first byte on Y, corrected
     - a0 + 226

The syndrome unit evaluates r(alpha^j) for j = 0 to 15 by Horner's rule at
two bytes per cycle, and passes the codeword's length n with them. Each
codeword takes a queue entry at its first byte, stamped with the cycle, and
the solver loads it exactly 201 cycles later, whether or not it is the
codeword's last. A codeword whose syndromes are not complete by then (a PHY
slower than its bound) is passed uncorrected and counted as uncorrectable
and late. The queue holds the codewords started in the last 201 cycles, at
most 10, since a shorter spacing follows only a full codeword, so it has 10
entries.

The solver is the reformulated inversionless Berlekamp-Massey algorithm (riBM)
with 3t + 1 = 25 processing elements. Each iteration updates every element
with the discrepancy delta_0, so the discrepancy register's fanout is the
critical loop and is not pipelined. After 16 iterations the locator
Lambda_0..8 and the evaluator Omega_0..7 are registered with the BM length
L = (16 - k) / 2. A codeword is uncorrectable when L exceeds 8, or when the
roots of Lambda at the codeword's positions differ in number from L. With
all syndromes zero the codeword has no error.

The Chien unit evaluates Lambda, its derivative and Omega at alpha^-p for the
byte at position p, stepping by the lanes that are valid. For a codeword of n
bytes its registers start at Lambda_i alpha^(-i(n-1)). The powers of
alpha^-(n-1) are computed from n between the solver's load and its result, and
applied when the codeword's first byte reaches X. A separate evaluator counts
the roots at the 16 parity positions, four a cycle, so the count is final when
the last data byte is judged. The correction is the Forney error value,
added to the byte in the correction register. Parity bytes are dropped from
Y. With L above 8 or a late codeword no byte is changed.

Latency
~~~~~~~

Every byte leaves the port exactly L = 237 cycles after the PHY word that
carries its last bit was presented.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - input register and bit alignment
     - 3
   * - arrival of a full codeword, first byte to last
     - 194
   * - syndrome completion
     - 2
   * - headroom before the solver load
     - 5
   * - key equation: load, 16 iterations, result register
     - 18
   * - Chien and Forney to the first error value
     - 6
   * - correction register
     - 1
   * - PLOAMu and DBRu removal
     - 1
   * - GEM header correction, context read, output register
     - 7
   * - L
     - 237

The 5 cycles of headroom wait in the delay line and the syndrome queue. A
pipeline stage added during closure takes one of them, so L does not change.

Overhead, GEM and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

``usrx_burst`` parses the data bytes of Y with the flags of the burst's
descriptor. A PLOAMu or DBRu whose CRC-8 checks is queued for the DBA port;
one that fails is dropped and counted. The queue holds 4 messages. The fastest
source of messages is a train of bursts that each carry a PLOAMu and a DBRu
(18 data bytes, 34 with parity, 23 words with the gap, so the first messages
of bursts k and k + 2 are at least 68 cycles apart at the PHY bound), so the
queue, its output register included, covers a DBA stall of 65 cycles. When it
is full, a new message is
dropped whole and counted, and the waiting ones stay unchanged.

``usrx_gem`` delineates the GEM bytes of P. It corrects the header, reads the
fragment context of Port-IDs 0 to 1023, and writes it back two cycles later.
Headers that access a context end at least three cycles apart, so each
write-back lands before the next read, and a header of the same Port-ID reads
the state that the previous one wrote. Frames with a Port-ID above 1023 are
delineated by PLI and discarded without a context access. A header that the
HEC cannot correct ends the delineation for the rest of the burst, and is
counted. The context holds whether a frame is open, its length so far, a
sticky error, and whether the frame waits for a codeword's verdict.

MAX_FRAME travels with each burst. The delay line writes it into the data
field of every word without a valid byte, sampled while the aligner is idle
and again after each valid word. The word ahead of a burst's first word
therefore carries the value of the cycle in which the aligner left idle for
that burst, when it took the window. The GEM unit loads this value as the
burst's limit with the burst's first byte, and judges by it every frame that
ends in the burst, over the length of all its fragments. A MAX_FRAME write, or
the reload of the reset values after ``presetn``, applies from the first burst
whose window is taken after the new value has reached the core, and never to a
burst in flight.

A codeword's failure is known only on its last data byte, after the contexts
of fragments that ended earlier in it have been written. A fragment that ends
inside a codeword without ending its frame (bit 0 of its PTI clear), in a word
before the one that completes the codeword's last data byte, therefore leaves
its context pending on that codeword: a pending bit and the serial number of
the codeword's verdict point. The verdict points are the end of each codeword,
and the end of a burst without FEC in which a fragment was left pending, whose
verdict is a pass. Each point's verdict is written into a bitmap of the last
4,095 points, held in bits 39 to 32 of the context rows once in each bank.
The next header of the same Port-ID resolves a pending context: it takes the
last point's verdict from a register, and reads an older verdict in the cycle
of its write-back, from the bank that does not hold the context. A context
whose point has not come needs no verdict then, since the header's own
fragment ends open before the point again, holds the codeword's last data
byte, or ends its frame inside the codeword. A verdict so read is known two cycles
later. It is applied to the frame's last byte when the frame ends in that
fragment, and its error bit is otherwise merged into the next access of the
same Port-ID or written alone. A scrub visits one context at each point, in a
stretch of five cycles without another access, and resolves a context that
no header has read since it became pending. Every frame with a fragment that
ended so in a failing codeword therefore carries ``gem<p>_error`` on its last
byte, in a later fragment, however many fragments end in that codeword. A
fragment that ends in the word of the last data byte takes the failure with
its own context update, as it takes an error in its payload.

``usrx_counters`` keeps, per ONU, the stored BIP-8 and the counts below. A
burst belongs to its descriptor's ONU-ID for the stored BIP-8, the counters
and the DBRu message; the ONU-ID in its PLOu is not checked. The
input side reads and writes the BIP fields once per burst, at its end. The
output side adds the decode counts once per burst, after its last codeword.
Each write uses the bit mask for its own fields, so the two users never
overwrite each other. APB reads take the free cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Owner
   * - 7:0
     - stored BIP-8
     - input side
   * - 8
     - stored BIP valid
     - input side
   * - 23:9
     - BIP errors (bits), saturating
     - input side
   * - 47:24
     - corrected symbols, parity included, saturating
     - output side
   * - 63:48
     - uncorrectable codewords, saturating
     - output side

Memories
--------

All memories are single-port IHP macros with a one-cycle read, ``A_DLY`` tied
high, and a wrapper that registers the read data at the macro's pins, so a
read issued in cycle c is available in c + 2.

.. list-table::
   :header-rows: 1

   * - Instance (per port)
     - Macro
     - Use
   * - ``u_delay_ram0``, ``u_delay_ram1``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - delay line, banks written on alternate cycles
   * - ``u_context_ram0``, ``u_context_ram1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - fragment context, banked by Port-ID bit 0
   * - ``u_counter_ram``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - per-ONU counters

A delay-line word holds the two data bytes and six marks for each lane. After a
``clk`` reset or an MBIST run the delay line's output is masked for 219 cycles,
and the context and counter memories are cleared by a sweep of 512 cycles,
during which the port is not ready.

An MBIST run clears both ports as it starts and again as it ends. The clear
at the start empties the delay line, the decoder and the GEM unit, like the
other units of a port, so nothing of a burst in flight leaves once the core
has taken the start. Frames left open are closed by the sweep after the run,
as after a ``clk`` reset. Only the frame reference and the configuration are
kept.

The BIST port of every macro is driven by ``usrx_mbist`` over one command bus
(hold, enable, valid, write, a 9-bit address and a 2-bit background) to each
wrapper's collar, which expands the background, compares the read data and
keeps a sticky fail bit. Addresses beyond a macro's depth are skipped. The
hold signal keeps functional enables low from one cycle before ``A_BIST_EN``
changes to one cycle after, as the macro's datasheet requires.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 117.5 MHz (8.51 ns)
     - 250 ps
     - 50 ps
   * - ``pclk``
     - 50 MHz (20 ns)
     - 600 ps
     - 50 ps

The two clocks are asynchronous. Configuration lives in the ``pclk`` domain
and is loaded into ``clk`` by a request and acknowledge handshake, which also
carries counter reads and the MBIST start. A ready flag, set in ``clk`` when
the sweep has ended and the configuration is loaded, reaches ``pclk`` through
a synchronizer. Every crossing is bounded by a maximum delay of 8.5 ns.

A request is launched by inverting the request toggle, and ``clk`` answers by
copying the toggle to the acknowledge toggle. The two toggles, the response
flag and the flag of a snapshot read in progress each cross through a
two-stage synchronizer. The request's kind, data and phase (the toggle value
of its launch) have no reset and change only at a launch. A launch waits until
the acknowledge equals the toggle, no snapshot read is in progress and 15
``pclk`` cycles have passed since ``presetn``, so a reset of either domain
leaves them as ``clk`` may still take them. ``clk`` acts on a request only
while the synchronized toggle equals its phase, and only acknowledges a toggle
that ``presetn`` returned to zero. ``pclk`` takes the response flag one cycle
after the acknowledge changes. It ends a core request with ``apb_pslverr``
when the synchronized configuration flag of ``clk``, which only ``rst_n``
clears, falls before the response.

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously and released through ``usrx_reset_sync``. A reset
of one domain alone has the effects below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - bursts in flight are lost, outputs are idle, ``bwmap_ready`` is low
       and windows are ignored until the sweep ends and the configuration is
       loaded again; core accesses end with ``apb_pslverr`` until then, and
       one that waits for the core as ``rst_n`` falls ends so within four
       ``pclk`` cycles; counters restart at zero; both ports are down until
       their next frame pulse after the release; an MBIST run ends without
       done or result
   * - ``presetn`` alone
     - ``apb_pready`` is low; registers return to their reset values; a
       request that ``clk`` has taken is carried out and its response is
       dropped; after the release and the end of that request the
       configuration is loaded again, and APB accesses wait until the load is
       acknowledged; the core applies it from the next burst of each port; an
       MBIST run goes on, and STATUS and MBIST_RESULT show its end after the
       release

In the first cycle after a reset of one domain ends, requests at the ports
have the outcomes below.

.. list-table::
   :header-rows: 1

   * - Request
     - After ``rst_n`` alone
     - After ``presetn`` alone
   * - APB access (first ``pclk`` cycle)
     - a write of COUNTER_SELECT or MBIST_CONTROL ends with ``apb_pslverr``;
       other registers are read and written as usual
     - waits until the configuration load is acknowledged, then completes
   * - descriptor offer (first ``clk`` cycle)
     - ``bwmap_ready`` is low; the descriptor is taken once the core is
       ready, and discarded and counted if its port is down or it is stale
       by then
     - taken in that cycle
   * - rising window (first ``clk`` cycle)
     - ignored and not counted; its burst is lost
     - received with its own descriptor

In the ``func`` mode both clocks run at their rates. In ``shift`` both run at
25 MHz, ``test_mode`` and ``scan_en`` are 1, every clock gate is open through
its test enable, and the reset synchronizers are bypassed. Full scan covers
every flip-flop in 16 chains of at most 800 flip-flops. Chain 0 holds the
``pclk`` flip-flops, and the ``clk`` flip-flops are balanced over chains 1 to
15 within one flip-flop. At 25 MHz a pattern is shifted in 32 us. No chain
mixes the two clocks or ends on the first stage of a synchronizer.

Clock gates are ``sg13g2_slgcp_1`` behind ``usrx_clock_gate``. Every gate
takes ``scan_en`` as its test enable, so it is open in shift and follows its
enable in a capture cycle, where the enable logic is observed by scan.
``test_mode`` keeps its other use, the reset synchronizer bypass. Five gates
stop whole units while they are idle: the solver, the Chien unit, the GEM
unit, the counter unit and MBIST. In each port, 32 more gates take the place
of the hold multiplexers of register groups that load on one enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Gates
     - Flip-flops a gate
     - Enable
     - Gate clock
   * - syndrome unit
     - ``syn_values``, ``syn_length``
     - 1
     - 136
     - codeword closed (``closed``)
     - ``clk``
   * - solver queue
     - ``store`` slots
     - 10
     - 136
     - slot written (``store_write`` and the slot's ``write_slot`` bit)
     - solver gate
   * - descriptor queue
     - ``waiting`` slots
     - 8
     - 61
     - slot written (``push_valid``, room, and ``waiting_write`` at the slot)
     - ``clk``
   * - descriptor queue
     - ``ring`` slots
     - 11
     - 25
     - slot written (``ring_push`` and ``ring_write`` at the slot)
     - ``clk``
   * - counter unit
     - ``snap_word``, ``snap_events``
     - 1
     - 208
     - snapshot read returns (``read_stage2``)
     - counter unit gate
   * - counter unit
     - ``staged_snap_onu``
     - 1
     - 8
     - ``snap_request``
     - ``clk``

A gate goes below a unit's gate only where the unit's enable is high in every
cycle in which the gate's enable is high: the solver gate's enable holds
``syn_valid``, which every store write needs, and the counter unit's holds
``read_stage2``. The counter unit's enable leaves ``snap_request`` out, so the
snapshot ONU register has a gate of its own on ``clk``. Port registers,
synchronizers, reset synchronizers, MBIST collars, registers that feed a
memory's pins, and registers on paths with under 0.2 ns of setup slack at the
slow corner keep their hold multiplexers. A gate changes nothing that a reset
does.

Limitations
-----------

A burst carries exactly one allocation, so that every descriptor has a window
of its own. The map source must grant each allocation of an ONU in a burst of
its own, which costs one more guard time, preamble, delimiter and PLOu
(15 bytes) per allocation, and with FEC up to 16 more parity bytes for the
extra shortened codeword, at most 31 bytes or 0.16% of a frame. The map
source must also offer each port's descriptors in order of frame and start,
and run at most 7 frames ahead of the bursts, since frame numbers are
compared modulo 16. A port holds at most 9 descriptors ahead of its windows,
8 in its queue and one in the intake buffer.

A burst whose window rises between a misplaced frame pulse and the pulse that
confirms it is matched against the old frame time. After a real move of the
frame, the descriptors of that one frame can therefore go stale and their
bursts be ignored and counted.

A frame that ends inside an uncorrectable codeword, before the codeword's last
data byte, leaves without ``gem<p>_error`` for that codeword, since the
failure is known only at that byte. A pending context is judged by the bitmap
of the last 4,095 verdict points. The scrub resolves a context at the latest
one pass after it became pending, a pass taking 1,024 points when the scrub
runs at each point; the codewords' parity and the gaps between bursts give it
its quiet cycles. A frame left open and unread for longer than 4,095 points of
its port (about 6.7 ms of FEC bursts at the line rate) would be judged by a
later point's verdict only if the scrub were kept from running at three of
every four points. No input is known to do so, but the bound is argued, not
proven.

Floorplan
---------

The die is a rectangle of 1.6 to 1, long side east-west, sized for a starting
utilization of 53% (standard-cell area after scan over the core area less the
macros and their halos). Port 0 takes the south half and port 1 the north
half, as mirror images, and data flows west to east in each. Every macro has
its pins on one long edge, which faces its logic.

.. list-table::
   :header-rows: 1

   * - Macros of port 0
     - Place
     - Orientation
   * - context banks 0 and 1
     - on the south core edge, east-justified, 40 um apart
     - MX, pins north
   * - delay-line banks 0 and 1
     - below the center line, west of center
     - R0, pins south
   * - counter memory
     - below the center line, east-justified
     - R0, pins south

Port 1's macros are mirrored about the center line. The delay-line and counter
macros of both ports form a double strip along the center line, cut by a west
channel of about 150 um and a channel of about 220 um west of the counter
memories. The shared logic sits in the north-west corner beside the APB and
bandwidth-map pins. Macros have a halo of 20 um on the pin edge and 10 um
elsewhere. Signals route on Metal1 to Metal5, and Metal5 is the only signal
layer over a macro.

Power grid
----------

VDD and VSS each enter at five TopMetal2 taps: three on the north edge at one
sixth, one half and five sixths of the width, and two on the south edge at one
third and two thirds. Each VSS tap is 30 um east of its VDD tap.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - TopMetal2
     - east-west
     - edge straps carrying the taps, and straps across the core
   * - TopMetal1
     - north-south
     - straps over the full height
   * - Metal5
     - east-west
     - straps over each macro, crossing its Metal4 supply pins
   * - Metal1
     - east-west
     - standard-cell rails

The static drop must stay within 2% of the supply at 1.25 times the peak
workload's power, which is 1.6% (19.2 mV) at the workload's own power, since
static drop is linear in current. The current density of every supply segment
and via must stay under 70% of the technology LEF's DC limit at 1.25 times the
workload's current. The peak workload is both ports at line rate with minimum
gaps, eight symbol errors in every codeword and random payload.
