Kankan-FRL design plan
======================

Kankan-FRL is the fixed-rate-link (FRL) repeater data path of an AV receiver
SoC. It repeats two HDMI 2.1 style links of four lanes each, the main link
(lanes 0 to 3) and the zone-2 link (lanes 4 to 7). Every lane is decoded,
corrected, spliced with replacement audio packets and OSD pixels from the
audio/OSD processor, given fresh parity, re-scrambled and re-encoded. Every
character leaves its transmit pin a fixed number of core cycles after it
entered its receive pin.

The design is built on ASAP7 as eight copies of one hardened lane partition
(``frl_lane``) and a top (``kankan_frl``). This document is the
specification: the line format, the packet layer, the sideband protocol, the
latency, reset, floorplan and clocking. Ports and registers are listed in the
interface document (Kankan-FRL interface).

Parameters
----------

===================== ======== ==============================================
Name                  Value    Meaning
===================== ======== ==============================================
``SYMBOLS_PER_CYCLE`` 4        RS symbols a lane takes per cycle (two characters)
``L``                 222      cycles from ``rx_laneN_*`` pins to ``tx_laneN_*`` pins
``LANE_LATENCY``      220      cycles from a lane's ``rx_`` pins to its ``tx_`` pins
``DEC_LATENCY``       192      cycles from a lane's ``rx_`` pins to its ``dec_`` pins
``SPLICE_DEADLINE``   21       cycles from ``dec_`` to the last ``spl_`` cycle a decision is used
``D_A``, ``D_B``      185, 208 buffer slot delays of read A and read B
``TOP_LOOP``          8        cycles from ``dec_`` to ``spl_`` for the last lane of a column
===================== ======== ==============================================

Cycle counting
~~~~~~~~~~~~~~

A latency of N cycles between ports means that a character present on the
input port in cycle c is present on the output port in cycle c + N. Cycle c is
the period after rising edge c of ``clk_core``. An input is sampled at the
next rising edge, so N also counts the registers on the path.

Line format
-----------

A lane carries 18-bit characters, sent most significant bit first. Bits 17:16
are the header and bits 15:0 the body.

Characters
~~~~~~~~~~

====== ==================================== ===================================
Header Body                                 Character
====== ==================================== ===================================
01     B                                    data, body B
10     ~B                                   data, body B (inverted form)
00     K                                    control K, if K is a control code
11     ~K                                   control K, if K is a control code
00, 11 anything else                        code violation
====== ==================================== ===================================

========= =========== ========================================================
Control   Code K      Meaning
========= =========== ========================================================
SR        ``16'h3C5A`` scrambler reset; also starts a super block
SSB       ``16'hC3A5`` super block start
GAP       ``16'h55AA`` filler between codewords
========= =========== ========================================================

Every control code has eight ones, so its two forms have disparity -1 and +1.

A code violation is counted and then handled as a data character whose body
is the received bits 15:0 as they stand. It advances the descrambler and takes
its place in the codeword, where RS decoding can correct it. When its codeword
is not corrected it is sent on exactly as received, all 18 bits.

Running disparity
~~~~~~~~~~~~~~~~~

The receiver does not check disparity. The transmitter keeps a running
disparity RD, a signed count cleared by reset, and adds to it the disparity
(ones minus nine) of every character it sends, saturating at -31 and +31. It
chooses each character's form from RD before that character:

* data body B with P ones: if RD > 0, send ``01,B`` when P <= 8, else
  ``10,~B``. If RD <= 0, send ``01,B`` when P >= 8, else ``10,~B``.
* control K: ``00,K`` when RD > 0, else ``11,~K``.
* a code violation that is passed on is sent as received.

Scrambling
~~~~~~~~~~

The body of every data character (code violations included) is scrambled
with a 16-bit keystream word taken from an LFSR with the polynomial
x^16 + x^5 + x^4 + x^3 + 1. The bit sequence k obeys
k(n+16) = k(n+5) xor k(n+4) xor k(n+3) xor k(n). The state before data
character m is the 16 bits k(16m) to k(16m+15). The keystream word is that
state with k(16m) as bit 15, and the state then moves on 16 bits, so each data
character advances the LFSR once. Control characters do not advance it.

Each SR loads the state before the next data character with the seed of the
lane's index in its link (``cfg_lane_index``):

===== =========== ===== ===========
Index Seed        Index Seed
===== =========== ===== ===========
0     ``16'hFFFF`` 2     ``16'h5A3C``
1     ``16'hC3A5`` 3     ``16'h1234``
===== =========== ===== ===========

The body of a data character is the payload XOR the keystream word.

RS code
~~~~~~~

Payload and parity symbols are bytes. A data character carries two symbols,
its high byte first. Codewords are RS(198,188) over GF(2^8) with field
polynomial x^8+x^4+x^3+x^2+1 (``0x11D``), alpha = ``0x02`` and generator
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^9), so t = 5. A codeword is 99
data characters: 94 payload characters (188 symbols), then 5 parity
characters (10 symbols). The first symbol sent is the coefficient of x^197,
and the code is systematic: c(x) = m(x) x^10 + (m(x) x^10 mod g(x)).

Framing
~~~~~~~

A lane is framed or unframed. It is unframed after reset. An SR frames it,
and the data characters after an SR or SSB form back-to-back codewords. GAP
characters may stand between codewords. While framed, a control character
that arrives inside a codeword (after its first and before its last
character) is a framing error: that codeword is passed unchanged, the lane
becomes unframed, and it stays unframed until the next SR, which reloads the
descrambler. An SSB does not reframe an unframed lane, because a character
lost or gained inside a codeword leaves the descrambler out of step with the
source. An SR or SSB at a codeword boundary of a framed lane starts a super
block and changes nothing else.

An unframed lane passes its characters unchanged at the same fixed latency:
data characters keep their body, control characters keep their code, code
violations are sent as received. Only the form of data and control
characters follows the transmitter's RD.

Since a codeword is 99 characters, one cycle can end a codeword and begin the
next, and every unit handles that.

Delivery
~~~~~~~~

The receive PHY delivers up to two characters a cycle on ``rx_*_valid``
(bit 1 set only with bit 0). At the 12 Gbps lane rate a lane gets 0.629
characters a cycle on average. The PHY guarantees that any 99 consecutive
data characters arrive within 159 cycles of each other, which is a
codeword's span at 12 Gbps with the PHY's delivery pattern. A codeword whose
span is at most 159 cycles is decoded in time. A codeword whose span exceeds
175 cycles is late: it passes as received, with no correction or splice, and
``sts_cw_late`` pulses. Between the two the outcome is not specified.

Lane data path
--------------

Every character that enters a lane leaves it ``LANE_LATENCY`` cycles later in
the same slot of ``tx_valid`` and ``tx_data``. A cycle with no character in
leaves a cycle with no character out.

Decoding and correction
~~~~~~~~~~~~~~~~~~~~~~~

Each framed codeword gets a verdict:

* correctable: the syndrome is zero, or the key equation gives an error
  locator of degree at most 5 whose roots among the 198 positions equal its
  degree. The errors are corrected.
* uncorrectable: any other case. The codeword leaves exactly as received,
  parity included, and is never spliced. ``sts_cw_uncorr`` pulses once.

The Chien search tests 16 positions a cycle, so the verdict and every error
value of a codeword in time are known before read A reaches its first
character. Read A sends every character to the top on ``dec_*``,
``DEC_LATENCY`` cycles after it entered, corrected, and marks with
``dec_bad`` every character of a codeword that will not be corrected
(uncorrectable, framing error or late). A codeword is late when its verdict is
not known as read A reaches its first character. The top therefore never acts
on a damaged header: from a column that holds a bad character it returns mask
zero on all four lanes until the next SR or SSB column.

Read B, ``D_B - D_A`` = 23 cycles later, applies the verdict, the corrections
and the top's splice decision, and the encoder gives a correctable codeword
new parity over its spliced payload. Parity characters are never spliced.

Splice decisions
~~~~~~~~~~~~~~~~

Every data character sent on ``dec_*`` carries a 4-bit tag, which counts data
characters modulo 16 from reset. The top returns exactly one decision for
each data character of each lane on ``spl_*``, in that lane's character
order, with the character's tag. A decision holds 16 bits of replacement
payload and a mask bit for each symbol (bit 1 for the high byte). The lane
queues up to 32 decisions. When read B reaches a data character, the lane
drops queued decisions whose tag is older (1 to 7 behind, modulo 16) and
counts each in ``sts_decision_stale``. If the head's tag then matches, the
decision is used and popped. Otherwise nothing is spliced and
``sts_decision_missing`` pulses. A decision that arrives on ``spl_*`` more than
``SPLICE_DEADLINE`` cycles after its character was on ``dec_*`` is stale. A
decision pushed into a full queue is lost and counted as missing when its
character passes.

Only payload symbols of correctable framed codewords are spliced: the mask is
ignored for parity characters, uncorrectable, late and unframed codewords.
The top returns mask zero for all of these anyway.

The lane buffer
~~~~~~~~~~~~~~~

The buffer is a delay line of 256 cycle slots in two ``fakeregfile_128x64``
1R1W macros behind the ``sram_1r1w_128x64`` wrapper, even slots in bank 0,
odd slots in bank 1. Every cycle writes one slot, whether it holds characters
or not. Read A and read B read slots ``D_A`` and ``D_B`` cycles old. Since
``D_B - D_A`` is odd they read different banks in every cycle, and each bank
sees one write and at most one read. A single-port macro cannot give the one
write and two reads a cycle, so 1R1W is used. A fill counter, cleared by
reset, keeps each read's output invalid until its slots have been written
since the reset, so that no stale or unknown slot is sent.

The release withdrew the single-port 256x64 macro. The flow builds its
memory list from the installed ASAP7 abstracts with every 256x64 shape
removed, and stops on any use of that shape.

Link layer (top)
----------------

Deskew
~~~~~~

Each link has four deskew FIFOs of eight characters, one per lane, fed by the
lanes' ``dec_*`` streams. Unlocked, each FIFO discards characters until an SR
or SSB is at its head. When all four heads hold the same SR or SSB within a
skew of four characters (the first lane's control character has been followed
by at most four more characters on that lane when the last lane's arrives),
the link locks and pops that column. Locked, a column (one character from
each lane) is popped when all four FIFOs hold one, two columns a cycle at
most.

The link drops lock, counts the event in ``link_unlock`` and goes back to the
unlocked search when:

* the skew at alignment exceeds four characters,
* a FIFO fills,
* a popped column holds different character kinds, such as a control
  character on some lanes only, or payload on one lane and parity or an
  unframed character on another.

While the link is unlocked, decisions are still returned for every data
character, with mask zero. The lock check uses characters only, so a link
locks again at the next SR or SSB.

Packets
~~~~~~~

The payload of a locked link is a stream of columns: each payload column
holds the four lanes' payload characters in lane order, eight bytes, with
lane 0's high byte as byte 0 (bits 63:56). Parity and control columns are not
part of the stream. The packet layer restarts at every SR or SSB column, where
a header is expected.

A packet is a header column and ``length`` payload columns.

========= ====================================================================
Bits      Header field
========= ====================================================================
63:60     type: 0 gap, 1 video, 2 DSC video, 3 audio samples, 4 metadata,
          others reserved
59:48     length: payload columns that follow (0 to 4095)
47:36     video, DSC: line number
35:22     video, DSC: first pixel
21:20     video: sampling, 0 RGB 4:4:4, 1 YCbCr 4:4:4, 2 YCbCr 4:2:2,
          3 YCbCr 4:2:0
19:18     video: component depth, 0 8 bits, 1 10 bits, 2 12 bits, 3 reserved
16        video, DSC: frame start
47:32     audio, metadata: packet number
========= ====================================================================

Reserved types and all their payload pass untouched. An audio sample packet
has at most 4 payload columns. The source sends at most two audio sample
packets back to back, at least 16 other columns before the next, and at most
three in any 128 payload columns.

Video pixels
~~~~~~~~~~~~

A video packet's payload is a tight bit stream of units, most significant
bit first, starting at bit 63 of its first payload column. A unit is one
pixel in 4:4:4 and a pair of pixels sharing chroma in 4:2:2 and 4:2:0:

========== ==================== ============ ============
Sampling   Unit                 Pixels       Bits at 8/10/12
========== ==================== ============ ============
4:4:4      C0 C1 C2             1            24 / 30 / 36
4:2:2      Y0 Cb Y1 Cr          2            32 / 40 / 48
4:2:0      Y0 Y1 C              2            24 / 30 / 36
========== ==================== ============ ============

C0, C1, C2 are R, G, B for RGB and Y, Cb, Cr for YCbCr. In 4:2:0, C is Cb on
even lines and Cr on odd lines. Unit u of a packet is pixel
``first_pixel + u`` (4:4:4) or ``first_pixel + 2u`` (4:2:2, 4:2:0). Only units
that lie wholly inside the payload count; the bits after the last one are
padding and pass untouched. A unit can end inside a symbol or a column.

DSC video packets pass untouched.

Overlay
~~~~~~~

Each link has an overlay window (``win_x0``, ``win_x1``, ``win_y0``,
``win_y1``, inclusive, in pixels and lines), a key index and a colour table of
16 entries of 36 bits, loaded by the processor in the video's own format:
bits 35:24 C0 (R or Y), 23:12 C1 (G or Cb), 11:0 C2 (B or Cr). At depth d a
component takes the low d bits of its field. For 4:2:2 both Y take the
entry's Y. For 4:2:0 both Y take its Y and C takes Cb on even lines and Cr on
odd lines.

A unit is inside the window when its line and its first pixel are. A unit
inside the window, with overlay enabled and an OSD index for it that is not
the key index, is replaced by its colour table entry. Where a unit ends
inside a symbol, the top merges the entry's bits with read A's corrected bits
and returns the whole symbol. A unit of a video packet with depth 3 is never
replaced.

OSD data
~~~~~~~~

OSD data arrives on the sideband in runs: a run header word gives the link,
a 4-bit frame number, the line and the first pixel, followed by one to seven
index words. An index word holds 16 4-bit palette indices, index i in bits
63-4i to 60-4i, for 16 consecutive units. Each link counts frame starts
modulo 16 and reports each on ``sb_out`` with its number (FRAME word).

The position of an index is (frame, line, pixel). When the parser reaches a
unit of a video packet inside the window, it compares that unit's position
with the position of the next unused index in the head run:

* equal: the index is used, and the next index is made current;
* the index is behind (an earlier line or pixel in the same frame, or a frame
  1 to 8 behind modulo 16): its whole index word is late. The word is
  dropped, ``osd_late`` counts it, and the comparison repeats with the next
  word. A run header whose index words are all dropped is dropped too.
* the index is ahead: it waits, and the unit passes unchanged.

Units outside the window do not consume indices. Because the lane latency is
fixed, the parser never waits for a late word.

Audio replacement
~~~~~~~~~~~~~~~~~

Each link has a replacement queue of 16 words. A replacement is a header
(link, packet number, length in words) and its payload words. When an audio
sample packet header reaches the parser with replacement enabled:

* replacements at the queue head whose packet number is behind (1 to 32767
  behind, modulo 65536) are dropped and counted in ``repl_dropped``;
* if the head then names this packet, has this packet's length and is queued
  whole, its words replace the packet's payload columns (all four lanes, all
  symbols) and it is popped;
* otherwise the packet passes unchanged.

A replacement of another length for this packet is dropped and counted.

Copy to the processor
~~~~~~~~~~~~~~~~~~~~~

With copying enabled, each audio sample and metadata packet, after any
replacement, is copied with its link and packet number into the link's copy
buffer of 16 words (a COPY header word and the payload columns), which drains
to ``sb_out``. A packet that does not fit whole in the free space when its
header is parsed is not copied, and ``copy_lost`` counts it. The buffer
absorbs two back-to-back audio packets of four columns on both links at once
(10 words each) while ``sb_out`` drains.

Frame start and settings
~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts at a video or DSC header with its frame start bit set. The
link then increments its frame number, reports a FRAME word, and loads its
active overlay and replacement settings from the configuration registers.
A configuration write that meets a frame start in the same cycle lands in the
registers after the load, so it takes effect at the following frame start.

Decisions
~~~~~~~~~

For every payload column the parser returns one decision per lane: the
replacement payload and symbol mask. Header columns, DSC and other untouched
columns return mask zero. Parity and unframed characters, and every character
while the link is unlocked, also return mask zero. A column that holds a
character marked ``dec_bad`` starts a hold: from that column up to the next SR
or SSB column every decision of the link has mask zero, and the packet layer
restarts at that SR or SSB. The top's loop from
``dec_*`` to ``spl_*`` is ``TOP_LOOP`` cycles for the last lane of a column
and at most ``TOP_LOOP`` plus the skew for the others.

Sideband
--------

``sb_in`` and ``sb_out`` are 64-bit valid/ready streams on ``clk_sb``. A word
transfers in a cycle with valid and ready both high. ``sb_in_first`` and
``sb_out_first`` mark the first word of each packet.

sb_in packets
~~~~~~~~~~~~~

====== ============== ========================================================
Type   Name           Header word fields (bits 63:60 hold the type)
====== ============== ========================================================
1      CONFIG_WRITE   59:48 address, 47:0 data
2      CONFIG_READ    59:48 address
3      REPLACE        59 link, 58:43 packet number, 42:39 length (1 to 8 words),
                      then length payload words
4      OSD            59 link, 58:55 frame, 54:43 line, 42:29 first pixel,
                      28:26 index words (1 to 7), then the index words
====== ============== ========================================================

A word with ``sb_in_first`` low that does not continue a packet, and a header
of another type, is dropped and counted in ``sb_bad_words``.

Destination queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the crossing, ``sideband_rx`` sorts words by destination into five
queues: configuration (8 words), replacement main and zone-2 (16 words each),
OSD main and zone-2 (8 words each). The processor keeps a credit count for
each queue and sends a word only against a credit. ``sideband_tx`` returns
freed places as CREDIT words with an increment for each queue. One
destination never waits behind another.

sb_out packets
~~~~~~~~~~~~~~

====== ========== ============================================================
Type   Name       Fields
====== ========== ============================================================
8      RESTART    absolute free places: 59:55 config, 54:50 replacement main,
                  49:45 replacement zone-2, 44:40 OSD main, 39:35 OSD zone-2
9      CREDIT     increments in the same fields
10     READ_DATA  59:48 address, 47:0 data
11     COPY       59 link, 58:55 packet type, 54:39 packet number,
                  38:27 payload words, then the payload words
12     FRAME      59 link, 58:55 frame number
====== ========== ============================================================

``sb_out`` sends, in this order of priority: RESTART, READ_DATA, CREDIT, FRAME,
then COPY packets from the two links in turn. A COPY packet is never
interleaved with another word.

Resets
------

=================== =========================================================
Reset               Effect
=================== =========================================================
``rst_core_n``      clears every lane, link, queue, copy buffer, counter and
                    register. ``tx_*_valid`` stays low until the first
                    characters sent after the reset come out, ``L`` cycles
                    after they entered.
``rst_sb_n``        clears the sideband side of both FIFOs. The lanes, links,
                    queues and registers keep running.
either              is synchronized into the other domain and flushes both
                    halves of both sideband FIFOs and their synchronizers,
                    dropping any partial packet. ``sb_in_ready`` and
                    ``sb_out_valid`` stay low until both domains are out of
                    reset. The first word on ``sb_out`` after that is a
                    RESTART, and ``sb_in_ready`` stays low until it has been
                    taken. The processor replaces its credit counts with the
                    RESTART values and starts a new packet.
=================== =========================================================

A character on ``rx_*`` in the first cycle after ``rst_core_n`` rises is
taken and repeated. ``sb_in`` takes no word while either reset is asserted or
before the RESTART word has been taken.

Floorplan and clocking
----------------------

The floorplan, clocking and budget sections are derived in the section
Physical design.
