Possumhaw-USRX interface
========================

This document gives what is seen at the ports and registers of ``usrx``,
fully enough to verify the block from. Port p is 0 or 1.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 50 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``phy<p>_data``
     - in
     - 16
     - ``clk``
     - PHY word, bit 15 received first
   * - ``phy<p>_valid``
     - in
     - 1
     - ``clk``
     - word present
   * - ``phy<p>_window``
     - in
     - 1
     - ``clk``
     - burst window
   * - ``phy<p>_frame``
     - in
     - 1
     - ``clk``
     - with ``phy<p>_valid``, the word carries byte 0 of an upstream frame
   * - ``phy<p>_frame_number``
     - in
     - 4
     - ``clk``
     - low bits of that frame's number, read with ``phy<p>_frame``
   * - ``bwmap_valid``, ``bwmap_ready``
     - in, out
     - 1, 1
     - ``clk``
     - descriptor handshake
   * - ``bwmap_port``
     - in
     - 1
     - ``clk``
     - PON port of the descriptor
   * - ``bwmap_onu_id``
     - in
     - 8
     - ``clk``
     - ONU-ID
   * - ``bwmap_alloc_id``
     - in
     - 12
     - ``clk``
     - Alloc-ID
   * - ``bwmap_frame``
     - in
     - 4
     - ``clk``
     - low bits of the number of the upstream frame of ``bwmap_start``
   * - ``bwmap_start``
     - in
     - 16
     - ``clk``
     - first byte of the allocation, counted from byte 0 of frame
       ``bwmap_frame``
   * - ``bwmap_length``
     - in
     - 16
     - ``clk``
     - bytes after the delimiter, parity included
   * - ``bwmap_flags``
     - in
     - 5
     - ``clk``
     - [4] PLSu, [3] PLOAMu, [2] FEC, [1:0] DBRu mode
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32, 32
     - ``pclk``
     - APB data
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1, 1
     - ``pclk``
     - APB response
   * - ``gem<p>_valid``
     - out
     - 2
     - ``clk``
     - bytes present, bit 0 for lane 0 (``gem<p>_data[7:0]``, the earlier byte)
   * - ``gem<p>_data``
     - out
     - 16
     - ``clk``
     - corrected GEM payload
   * - ``gem<p>_port_id``
     - out
     - 12
     - ``clk``
     - Port-ID of the frame
   * - ``gem<p>_sof``
     - out
     - 1
     - ``clk``
     - the first valid byte starts a frame
   * - ``gem<p>_eof``
     - out
     - 1
     - ``clk``
     - the last valid byte ends a frame
   * - ``gem<p>_error``
     - out
     - 1
     - ``clk``
     - the last valid byte ends a failed codeword or a failed frame
   * - ``dba<p>_valid``, ``dba<p>_ready``
     - out, in
     - 1, 1
     - ``clk``
     - message handshake
   * - ``dba<p>_type``
     - out
     - 1
     - ``clk``
     - 0 PLOAMu, 1 DBRu
   * - ``dba<p>_data``
     - out
     - 96
     - ``clk``
     - message
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     -
     - scan chains; ``scan_out`` is low in the RTL

The frame ports sit with the ports they belong to and share their input
budgets, given as the delay after the rising edge of ``clk`` at which the
input is valid.

.. list-table::
   :header-rows: 1

   * - Port
     - Edge
     - Input budget
   * - ``phy<p>_frame``, ``phy<p>_frame_number``
     - west
     - 3.4 ns, as the other ``phy<p>`` inputs
   * - ``bwmap_frame``
     - north
     - 3.8 ns, as the other ``bwmap`` inputs

Outputs of the ``clk`` domain are driven from registers. When ``gem<p>_valid``
is zero, every other GEM output of the port is zero. When ``dba<p>_valid`` is
low, ``dba<p>_type`` and ``dba<p>_data`` are zero.

PHY
---

``phy<p>_valid`` may be high in any cycle, and words outside a window are
ignored. The window must rise at least 96 bits ahead of the burst's last
delimiter bit, be low for at least one cycle between bursts, and stay high
until the delimiter is found. Its fall has no effect once the delimiter has
been found. A rising window takes one of the oldest descriptors of the port's
queue by their frame and start, as given under Bandwidth map below and
defined in the specification. A window that rises more than R bytes
(FRAME_MATCH) ahead of its burst's start finds no descriptor.

Each window must lie at most e bytes ahead of the latest point allowed above,
counting both an early rise by the PHY and an early send by the ONU, and each
burst must arrive at most L bytes late, with L + e at most 13 and R at least
18 + e. At the reset values of FRAME_MATCH, R = 24 and L = 8, this bound is
e = 5 bytes. Every burst within these limits is received with its own
descriptor.

``phy<p>_frame`` is high for one cycle, together with ``phy<p>_valid``, on the
word that carries byte 0 of each upstream frame (every 9,720 words), and
``phy<p>_frame_number`` holds the frame's number in that cycle. Both are
ignored in a cycle with ``phy<p>_valid`` low. The port is up from its first
pulse after a ``clk`` reset, and down again after 64 cycles without a valid
word. A single pulse away from the expected word is counted as a frame slip
and changes nothing, and the port takes a new frame time only when a second
pulse confirms it one frame later.

Bandwidth map
-------------

A descriptor is taken in a cycle with ``bwmap_valid`` and ``bwmap_ready``
both high and goes to the queue of port ``bwmap_port`` through a one-entry
intake buffer. Each queue holds 8 descriptors. A descriptor belongs to the burst whose allocation
starts at byte ``bwmap_start`` of upstream frame ``bwmap_frame``, the byte
that follows the burst's PLOu. It is stale once its port is down, once its
frame lies one to eight frames before the port's (modulo 16), or once the
port's position is more than L bytes past its start in its own frame. A stale
descriptor is removed from the head of the queue, or discarded at once when
it arrives, and counted as a descriptor without a burst in the port's EVENT0.
A rising window takes the first of the three oldest descriptors in its
port's queue that matches and whose burst, at most L bytes late, can have
raised it. When there is none, it takes the first of the two oldest that
matches. The descriptors ahead of the one it takes had no burst, and are
removed and counted in the same way, up to two in one cycle. A port that is
down takes and discards every descriptor at once, so it never holds
``bwmap_ready``.

A descriptor that finds its port's queue full waits in the intake buffer
until a window or a stale removal frees an entry. While it waits,
``bwmap_ready`` stays high as long as the other port's queue has room. A
descriptor of the other port is then written straight to its queue, and a
descriptor of the waiting one's port is dropped and counted in EVENT0. A port
therefore holds at most 9 descriptors ahead of its windows, and the tenth is
dropped. ``bwmap_ready`` is low only while the core is not ready, in the
cycle after a descriptor enters the empty buffer, and while the buffer holds
a waiting descriptor and the other port's queue is full as well.

The map source must keep to these rules, which the reference model checks
before it predicts a case:

- the descriptors of a port are offered in order of frame and start;
- a port's descriptors are offered at most 7 frames ahead of its bursts;
- a burst carries exactly one allocation, so the next start of a port lies at
  least 15 bytes (guard time, preamble, delimiter and PLOu) after the end of
  the previous allocation, and an ONU's allocations are granted in separate
  bursts.

GEM output
----------

``gem<p>_valid[0]`` qualifies ``gem<p>_data[7:0]`` and ``gem<p>_valid[1]``
``gem<p>_data[15:8]``. Only GEM payload bytes leave: PLOu, PLOAMu, PLSu,
DBRu, headers, idle frames and parity do not. A word never holds bytes of two
frames. ``gem<p>_sof`` marks the word with a frame's first byte, when the
frame's first fragment begins. ``gem<p>_eof`` marks the word with a frame's
last byte, when bit 0 of the fragment's PTI is set, for every PTI value, or
when the burst ends inside the fragment. Frames with a Port-ID above 1023 are
discarded, so bits 11 and 10 of ``gem<p>_port_id`` are always 0. ``gem<p>_error`` is set on a word
whose last valid byte is one of these:

- the last data byte of an uncorrectable or late codeword;
- the last byte of a frame that is longer than ``MAX_FRAME`` bytes over all
  its fragments, or that holds a byte of an uncorrectable codeword in a
  header or its payload;
- the last byte of a fragment cut off by the end of the burst.

A frame that ended earlier inside an uncorrectable codeword has already left
without the flag. A frame whose fragment ends inside an uncorrectable codeword
without ending the frame carries the flag on its last byte, in a later
fragment, however many frames' fragments end so in one codeword. Fewer than
5 bytes left after a burst's last frame are ignored. Every byte leaves exactly
237 cycles after the PHY word that carries its last bit.

DBA output
----------

One transfer carries one message, taken when ``dba<p>_valid`` and
``dba<p>_ready`` are both high. Messages leave in the order of their bursts,
PLOAMu before DBRu within a burst.

.. list-table::
   :header-rows: 1

   * - Type
     - ``dba<p>_data``
   * - 0, PLOAMu
     - [95:0] the 12 message bytes without the CRC, ONU-ID in [95:88]
   * - 1, DBRu
     - [51:44] ONU-ID, [43:32] Alloc-ID, [31:0] report bytes, the first in
       [7:0], unused bytes zero

Registers
---------

Registers are 32 bits wide at word addresses. A write to an address not listed
here, or a read of one, completes with ``apb_pslverr`` and changes nothing. A
write to a read-only register completes without an error and changes
nothing.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x55535258
     - block identifier
   * - 0x004
     - DELIMITER
     - RW
     - 0x00AB5983
     - [23:0] delimiter pattern
   * - 0x008
     - THRESHOLD
     - RW
     - 0x2
     - [2:0] largest Hamming distance accepted
   * - 0x00C
     - MAX_FRAME
     - RW
     - 0x2400
     - [13:0] longest frame in bytes
   * - 0x010
     - STATUS
     - RO
     - 0x0
     - [0] core ready, [1] MBIST running, [2] MBIST done, [3] MBIST failed,
       [4] port 0 up, [5] port 1 up
   * - 0x014
     - MBIST_CONTROL
     - WO
     -
     - [0] write 1 to start; reads 0
   * - 0x018
     - MBIST_RESULT
     - RO
     - 0x0
     - [9:0] fail bit of each memory
   * - 0x020
     - COUNTER_SELECT
     - RW
     - 0x0
     - [8] port, [7:0] ONU-ID; a write takes a snapshot
   * - 0x024
     - BIP_ERRORS
     - RO
     - 0x0
     - [14:0] snapshot
   * - 0x028
     - CORRECTED
     - RO
     - 0x0
     - [23:0] corrected symbols, parity included, snapshot
   * - 0x02C
     - UNCORRECTABLE
     - RO
     - 0x0
     - [15:0] snapshot
   * - 0x030
     - EVENT0
     - RO
     - 0x0
     - [15:0] windows without a descriptor, [31:16] descriptors without a burst
   * - 0x034
     - EVENT1
     - RO
     - 0x0
     - [15:0] uncorrectable GEM headers, [31:16] frames with a Port-ID above 1023
   * - 0x038
     - EVENT2
     - RO
     - 0x0
     - [15:0] PLOAMu CRC errors, [31:16] DBRu CRC errors
   * - 0x03C
     - EVENT3
     - RO
     - 0x0
     - [15:0] DBA messages dropped, [31:16] late codewords
   * - 0x040
     - FRAME_MATCH
     - RW
     - 0x0818
     - [7:0] match range R in bytes, [15:8] late margin L in bytes
   * - 0x044
     - EVENT_SLIP
     - RO
     - 0x0
     - [15:0] frame slips

An MBIST run takes 10,246 ``clk`` cycles from its start in the core to MBIST
done, and the ports are then swept and made ready as after a ``clk`` reset.

MBIST_RESULT bits 0 to 4 are port 0's delay banks 0 and 1, context banks 0
and 1 and counter memory, and bits 5 to 9 port 1's in the same order. The
memory is the order of the bits. Event counters, EVENT_SLIP among them, count
per port, saturate at 0xFFFF and restart at zero after a ``clk`` reset or an
MBIST run. The snapshot registers, EVENT0 to EVENT3 and EVENT_SLIP among
them, hold the counts of the port and ONU of the last COUNTER_SELECT write,
taken with it. STATUS bits 4 and 5 reach ``pclk`` through a
synchronizer. MBIST done (STATUS bit 2) and the result are shown three
``pclk`` cycles after done reaches ``pclk``, so that a ``rst_n`` as the
result is taken shows no part of it.

A write to DELIMITER, THRESHOLD, MAX_FRAME or FRAME_MATCH completes at once
and loads the core's copy through the handshake. A write to COUNTER_SELECT completes when the
snapshot has been taken, which takes up to 40 ``pclk`` cycles. A write to
COUNTER_SELECT or MBIST_CONTROL while the core is not ready completes with
``apb_pslverr`` and changes nothing. One that is waiting for the core when
``rst_n`` falls completes with ``apb_pslverr`` within four ``pclk`` cycles,
and the snapshot registers keep their values.

Conflicts
---------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - APB snapshot and a counter update of the same ONU
     - the snapshot holds the counts either before or after the whole update,
       never part of it; the order is free
   * - two GEM headers of one Port-ID back to back
     - the second sees the state that the first wrote
   * - BIP check of a burst and the next burst of the same ONU
     - the next burst is checked against this burst's parity
   * - a full DBA queue and a new message
     - the new message is dropped whole and counted; waiting messages stay
       unchanged
   * - a window with no descriptor queued, or none that it can take
     - the window is ignored and counted, and the descriptors stay
   * - a descriptor whose burst has passed (stale)
     - the descriptor is removed, one a cycle, or discarded on arrival, and
       counted as a descriptor without a burst
   * - a descriptor for a port that is down
     - the descriptor is taken at once, discarded and counted
   * - a window of a port that is down
     - the window is ignored and counted
   * - a frame pulse away from the expected word
     - counted as a frame slip; the frame time moves only when the next pulse,
       one frame later, confirms it
   * - a frame pulse without ``phy<p>_valid``
     - ignored
   * - 64 cycles without a valid word on a port
     - the port is down until its next frame pulse
   * - a descriptor whose window ends without a delimiter
     - the descriptor is dropped and counted
   * - a descriptor for a port whose queue stays full for 14,688 cycles
     - the descriptor is dropped and counted as a descriptor without a burst,
       and later descriptors are taken again
   * - a codeword whose syndromes are late (PHY slower than its bound)
     - the codeword leaves uncorrected at the same latency and is counted as
       uncorrectable and late
   * - a configuration write during a burst
     - the burst finishes with the old values; the next uses the new
   * - ``rst_n`` alone during traffic
     - as the specification's reset table; descriptors of bursts that passed
       during the reset and the sweep are discarded as stale or because their
       port is down, and the first burst whose window rises after the core is
       ready and its port up is received with its own descriptor
   * - ``presetn`` alone during traffic
     - traffic goes on with the core's copy of the configuration, which is
       reloaded with the reset values after the release
   * - MBIST start during traffic
     - bursts in flight are lost, and no byte or message of them leaves once
       the core has taken the start; the ports behave as after a ``clk``
       reset, except that the configuration and the frame time are kept;
       descriptors of bursts that passed during the run are discarded as
       stale
