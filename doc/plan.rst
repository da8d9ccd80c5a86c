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
specification, with its floorplan and clocking. The ports, registers and
counters, and the outcome wherever two requests meet on one resource, are
given in the interface document (Kankan-FRL interface). What you need to
place the design in a chip is in the integration notes (Kankan-FRL
integration notes).

Parameters
----------

===================== ======== ==============================================
Name                  Value    Meaning
===================== ======== ==============================================
``SYMBOLS_PER_CYCLE`` 4        RS symbols a lane takes per cycle (two characters)
``L``                 230      cycles from ``rx_laneN_*`` pins to ``tx_laneN_*`` pins
``LANE_LATENCY``      228      cycles from a lane's ``rx_`` pins to its ``tx_`` pins
``DEC_LATENCY``       192      cycles from a lane's ``rx_`` pins to its ``dec_`` pins
``D_A``               185      buffer slot delay of read A
``D_B``               216      buffer slot delay of read B
``SPLICE_DEADLINE``   29       cycles from ``dec_`` to the last ``spl_`` cycle a decision is used in
``TOP_LOOP``          9        cycles from ``dec_`` to ``spl_`` for the last lane of a column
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

========= ============ =======================================================
Control   Code K       Meaning
========= ============ =======================================================
SR        ``16'h3C5A`` scrambler reset, which also starts a super block
SSB       ``16'hC3A5`` super block start
GAP       ``16'h55AA`` filler between codewords
========= ============ =======================================================

Every control code has eight ones, so its two forms have disparity -1 and +1.

A code violation is counted and then handled as a data character whose body
is the received bits 15:0 as they stand. It advances the descrambler and takes
its place in the codeword, where RS decoding can correct it. In a corrected
codeword it leaves as a corrected data character. When its codeword is not
corrected it is sent on exactly as received, all 18 bits.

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

Every data and control character takes its form from RD, including the
characters of uncorrectable, late and unframed codewords. Only a passed-on
code violation keeps all 18 received bits.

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

===== ============ ===== ============
Index Seed         Index Seed
===== ============ ===== ============
0     ``16'hFFFF`` 2     ``16'h5A3C``
1     ``16'hC3A5`` 3     ``16'h1234``
===== ============ ===== ============

The body of a data character is the payload XOR the keystream word.

RS code
~~~~~~~

Payload and parity symbols are bytes. A data character carries two symbols,
its high byte first. Codewords are RS(198,188) over GF(2^8) with field
polynomial x^8+x^4+x^3+x^2+1 (``0x11D``), alpha = ``0x02`` and generator
g(x) = (x - alpha^0)(x - alpha^1)...(x - alpha^9), so t = 5. A codeword is 99
data characters, 94 payload characters (188 symbols) followed by 5 parity
characters (10 symbols). The first symbol sent is the coefficient of x^197,
and the code is systematic, c(x) = m(x) x^10 + (m(x) x^10 mod g(x)).

Framing
~~~~~~~

A lane is framed or unframed, and it is unframed after reset. An SR frames
it, and the data characters after an SR or SSB form back-to-back codewords.
GAP characters may stand between codewords. A codeword's span is the cycle of
its last character minus the cycle of its first.

A control character inside a codeword of a framed lane (after its first and
before its last character) is a framing error for that codeword, which then
passes unchanged. What follows depends on the control character:

* an SR reloads the seed and frames the lane again at once, so a new codeword
  starts with the next data character.
* a GAP or SSB leaves the lane unframed until the next SR. An SSB does not
  reframe the lane, because a character lost or gained inside a codeword
  leaves the descrambler out of step with the source.

At a codeword boundary of a framed lane an SR reloads the seed and starts a
super block, and an SSB starts a super block.

An unframed lane passes its characters unchanged at the same fixed latency.
Data characters keep their body, control characters keep their code and code
violations are sent as received.

Since a codeword is 99 characters, one cycle can end a codeword and begin the
next, and every unit handles that.

Delivery
~~~~~~~~

The receive PHY delivers up to two characters a cycle on ``rx_*_valid``
(bit 1 set only with bit 0). The binding rule for the PHY is that any 99
consecutive data characters arrive within 159 cycles, which is a codeword's
span at the 12 Gbps lane rate with the PHY's delivery pattern. The 12 Gbps
average of 0.629 characters a cycle does not give this by itself, because an
SR or SSB between codewords takes a character's place, so the PHY must
deliver slightly faster than that average.

The lanes of a link share one delivery pattern, and a lane delivers at most
120 characters in any 64 consecutive cycles (1.875 a cycle, about three times
the lane rate's average). Faster delivery, up to two characters every cycle
as in the sustained workload, keeps a locked link locked, but a link that
loses lock then has no guarantee to lock again (Deskew and lock).

A codeword whose span is at most 159 cycles is decoded in time. A codeword
whose span exceeds 175 cycles is late, which means that it passes as
received, with no correction or splice. Between the two the outcome is not
specified.

Lane data path
--------------

Every character that enters a lane leaves it ``LANE_LATENCY`` cycles later in
the same slot of ``tx_valid`` and ``tx_data``. A cycle with no character in
leaves a cycle with no character out.

Lane pipeline
~~~~~~~~~~~~~

The table counts cycles from c, the cycle in which a character is on the
lane's ``rx_`` pins. "Last" is the cycle in which the codeword's last
character is on the pins.

================================================== ===========================
Step                                               Cycle
================================================== ===========================
receive register                                   c+1
decode and descramble                              c+2
framer register, buffer write, syndrome input,     c+3
error table allocation
syndromes done                                     last+4
key equation solved                                last+14
Chien and Forney verdict (16 positions a cycle,    by last+30
13 groups, 4 cycles of latency)
verdict and error values readable in the table     last+31
read A address, macro data, bank select and fill   c+188, c+189, c+190
read A corrector lookup                            c+191
``dec_`` register                                  c+192
read B address, macro data, bank select            c+219, c+220, c+221
corrector, verdict and splice                      c+222
parity encoder                                     c+223 to c+225
scramble and ones count                            c+226
disparity and form                                 c+227
``tx_`` register                                   c+228
================================================== ===========================

Decoding and correction
~~~~~~~~~~~~~~~~~~~~~~~

Each framed codeword gets a verdict:

* correctable, when the syndrome is zero, or the key equation gives an error
  locator of degree at most 5 whose roots among the 198 positions equal its
  degree. The errors are corrected.
* uncorrectable, in any other case. The codeword leaves exactly as received,
  parity included, and is never spliced.

The error table holds the verdict and up to five (position, value) pairs of
eight codewords, named by a 3-bit codeword id. An entry that is allocated
again before its previous holder's verdict is marked stale, and that holder's
Chien and Forney results and verdict are dropped as they arrive, so a burst
of codewords cut short by SR cannot pass its corrections on. Read A sends every character
to the top on ``dec_*``, ``DEC_LATENCY`` cycles after it entered, corrected,
and marks with ``dec_bad`` every character of a codeword that will not be
corrected (uncorrectable, framing error or late). A codeword is late when its
verdict is not in the table as read A looks up its first character.

Ids are given in allocation order, so an entry belongs to its codeword until
eight later codewords have been allocated. Read A and read B each count the
codewords allocated after the one that they are passing, and once that count
reaches eight the lookup finds no verdict and no error values and writes
nothing. Only framing errors can allocate an entry again while read B has yet
to pass its holder, and the later codeword then leaves as if the earlier
one's results had never arrived. The outcome for the earlier codeword is
free. When the count reaches eight before its first character passes read
A, it is late (``dec_bad``, ``sts_cw_late`` at its first character, no late
mark in the entry) and leaves as received. When the count reaches eight
between its characters, for example across a long pause of the lanes, the
characters looked up before that are corrected and the rest leave as
received, parity included. The top
therefore never acts on a damaged header, because from a column that holds a
bad character it returns mask zero on all four lanes until the next SR or SSB
column.

Read B, ``D_B - D_A`` cycles later, applies the verdict, the corrections and
the top's splice decision, and the encoder gives a correctable codeword new
parity over its spliced payload. Parity characters are never spliced.

``sts_cw_corrected`` and ``sts_cw_uncorr`` pulse as read B passes the
codeword's first character. ``sts_cw_late`` pulses at read A. A late codeword
and a codeword with a framing error pulse neither ``sts_cw_corrected`` nor
``sts_cw_uncorr``.

Splice decisions
~~~~~~~~~~~~~~~~

Every data character sent on ``dec_*`` carries a 4-bit tag, which counts data
characters modulo 16 from reset. Control characters carry tag 0. The top
returns exactly one decision for each data character of each lane on
``spl_*``, in that lane's character order, with the character's tag. A
decision holds 16 bits of replacement payload and a mask bit for each symbol
(bit 1 for the high byte).

The lane queues up to 48 decisions, and a decision pushed into a full queue is
lost. A decision on ``spl_*`` in cycle t can be used by read B in cycle t+1,
so a decision is in time when it is on ``spl_*`` no later than
``SPLICE_DEADLINE`` cycles after its character was on ``dec_*``.

The lane counts the decisions that it is owed: one for every data character
that read B passed without its decision. Because the top returns decisions in
character order, the owed decisions are always the next ones to reach the head
of the queue. In every cycle, with or without characters, read B first drops
owed decisions from the head, at most two, and then takes the cycle's data
characters in slot order. A character uses the decision at the head when
nothing more is owed and the decision's tag equals the character's tag, and
the decision is popped. Otherwise nothing is spliced into the character,
``sts_decision_missing`` pulses for its slot, and its decision is owed. The
exception is a head decision whose tag is neither equal to the character's
nor 1 to 7 behind it (modulo 16). Such a decision belongs to a later character,
so the character's own decision was lost to a full queue and nothing is owed
for it.

==================================== ==========================================
Property                             Value
==================================== ==========================================
drain rate                           two owed decisions a cycle, in every cycle
worst backlog                        none past the cycle after a late decision
                                     arrives, because the top returns at most
                                     two decisions a cycle
owed count                           held at 63, never reached from the top's
                                     pins
``sts_decision_stale``               owed decisions dropped in the cycle, as a
                                     count of ones
``sts_decision_missing``             data characters without a decision, one
                                     bit per slot
==================================== ==========================================

A decision is never applied to another character's slot. Read B uses a
decision only when no late decision is ahead of it and its tag equals the
character's, and the owed count drops every late decision exactly, however
late it comes, so a late decision can never meet a later character with the
same tag. Under the top's contract every pulse of ``sts_decision_missing`` is
matched by one pulse of ``sts_decision_stale`` once the late decision arrives.
Release 1.2 dropped only decisions whose tags were 1 to 7 behind a character
that was passing read B, so a backlog of three or more did not clear at two
characters a cycle, and a decision 8 or more characters late waited at the
head for the next character with its tag.

A decision is applied only to payload characters of framed, correctable codewords
that are not late. Parity characters, characters of uncorrectable or late
codewords and unframed characters still consume a matching decision, and
their mask is ignored. The top returns mask zero for all of these anyway.

The lane buffer
~~~~~~~~~~~~~~~

The buffer is a delay line of 256 cycle slots in two ``fakeregfile_128x64``
1R1W macros behind the ``sram_1r1w_128x64`` wrapper, even slots in bank 0 and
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

Each link (``frl_link``) takes the ``dec_*`` streams of its four lanes and
returns their ``spl_*`` decisions. Between the pins, the loop holds one bus
register on ``dec_``, seven link stages and one bus register on ``spl_``, which
gives ``TOP_LOOP``:

===== ======================================================================
Stage Work
===== ======================================================================
1     deskew write and column pop
2     parser (packet state, hold, packing columns into two stream slots)
2a    packet gate (Packet gate)
3     unit positions (bit offset, pixel of each unit, window check)
4     OSD matching
5     palette lookup, format placement, coarse shift, audio words
6     fine shift, merge, map to lane slots
===== ======================================================================

The packet gate, a stage of its own between stages 2 and 3, holds audio
sample packets and each payload column of a video packet but its last
(Packet gate). Other columns pass it in one cycle unless a held column is
ahead of them. A column popped in the cycle in which its last character
arrives therefore returns its decisions ``TOP_LOOP`` cycles after that
character was on ``dec_*``, and every cycle
that a character waits in the deskew or in the gate adds one cycle to its
loop. A decision is in time while that wait is at most ``SPLICE_DEADLINE -
TOP_LOOP``, 20 cycles. A column whose earliest character waited longer returns
mask zero on all four lanes, so that no column is replaced on some lanes only.

Deskew and lock
~~~~~~~~~~~~~~~

Each link has four deskew FIFOs of twelve characters, one per lane. While the
link is unlocked, each lane discards characters, at most two a cycle, up to
its first SR or SSB, which then waits at the head. The skew is judged as the
characters arrive: a lane's count is the number of characters it has received
after its SR or SSB, counted in characters, so when the lanes share one
delivery pattern the slots in which the sync characters arrive do not matter
to the alignment. An alignment is judged when all four lanes
hold an SR or SSB, at the end of the cycle in which the last arrives. The link
locks if the four codes are equal and the counts differ by at most four.
Otherwise the alignment fails. It also fails as soon as one lane's count
exceeds four while another lane has none, because that wait can no longer end
in a legal alignment. A failed alignment discards the sync characters that
have arrived, and the next ones are used.

Once the lock is decided, each lane discards up to its SR or SSB. The lock
column is popped when all four are at the heads, with the next column when
every lane holds two. Locked, a column (one character from each lane) is
popped when all four FIFOs hold one, two columns a cycle at most. A popped
column of mixed kinds or of different control codes drops lock in the cycle
that pops it, and nothing after it is popped in that cycle. At the end of
that cycle an alignment is judged at once if all four lanes already hold an
SR or SSB behind the popped columns, with their counts of that cycle and the
same code and skew rule as any alignment, so the next SR or SSB column is a
lock. The cycle after such a lock does not overflow when all four sync
characters are at the heads. A FIFO that would hold more than twelve characters
discards two that cycle, a locked link unlocks and a waiting alignment fails.
From a loss of lock to the next lock, every decision of the link has mask
zero. The lock check uses characters only, so within the delivery bound a
link locks again at the next SR or SSB column whose skew is legal.

Every loss of lock and every failed alignment counts once in
``link_unlock``, at most once a cycle. A sync character that waits alone
counts once, when five characters have followed it, or six when it arrived
in slot 1. After a loss of lock, it counts in the next cycle if more than four
characters already follow it. A sync column with more than four characters
of skew counts 1 to 4: once if all four of its sync characters have arrived
when the wait ends, and once more for each later group of them that then
waits alone. A loss of lock at a column of mixed kinds with the next sync
column already held counts once, and once more if that alignment fails.

The twelve places cover the leading lane at a lock at full rate: its sync
character, four characters of legal skew, a backlog of up to five left by a
sync character that waited alone, and two arriving in the lock cycle.

A backlog drains only in cycles in which a lane brings fewer than two
characters. Every data character needs its own decision on ``spl_*``, which
takes two a lane a cycle, so no deskew can pop or discard faster than two a
lane a cycle, and at two characters a cycle no FIFO count can fall. Each loss
of lock at full rate leaves a backlog (one character at a slip of one
character, or at a column of mixed kinds popped first in its cycle), and a
backlog that outgrows the twelve places makes every later alignment fail.
This is why Delivery bounds a lane to 120 characters in any 64 cycles. At
that bound the link locks again at the next legal SR column after each
loss of lock (case ``lock_slips_bound``, sixteen one-character slips, 32
counts in ``link_unlock``), while the same input at two characters every
cycle loses lock for good after the seventh slip.

Packets
~~~~~~~

Only columns in which all four characters are payload form the packet
stream, eight bytes a column with lane 0's high byte as byte 0 (bits 63:56).
Unframed, parity and control columns are skipped. The packet layer restarts
at every SR or SSB column, where a header is expected.

A packet is a header column and ``length`` payload columns.

========= ====================================================================
Bits      Header field
========= ====================================================================
63:60     type (0 gap, 1 video, 2 DSC video, 3 audio samples, 4 metadata,
          others reserved)
59:48     length, the payload columns that follow (0 to 4095)
47:36     video, DSC: line number
35:22     video, DSC: first pixel
21:20     video: sampling (0 RGB 4:4:4, 1 YCbCr 4:4:4, 2 YCbCr 4:2:2,
          3 YCbCr 4:2:0)
19:18     video: component depth (0 8 bits, 1 10 bits, 2 12 bits, 3 reserved)
16        video, DSC: frame start
47:32     audio, metadata: packet number
========= ====================================================================

Reserved types and all their payload pass untouched. An audio sample packet
has at most 4 payload columns. The source sends at most two audio sample
packets back to back, at least 16 other columns before the next, and at most
three in any 128 payload columns. A packet cut short by an SR or SSB column
loses its copy and its replacement as one cut by a hold does. An audio header
in the same parser cycle as that column can pass unchanged, with its
replacement dropped as stale.

Hold on a damaged codeword
~~~~~~~~~~~~~~~~~~~~~~~~~~

A column that holds a character marked ``dec_bad`` starts a hold. From that
column up to the next SR or SSB column every decision of the link has mask
zero, and the packet layer does nothing (no headers, frame starts, copies or
OSD use). It restarts at that SR or SSB column. A packet cut short by the
hold loses its copy, which is counted in ``copy_lost``, and is never replaced.
The replacement of a cut audio sample packet of one to four columns becomes
stale and is counted in ``repl_dropped`` when it is dropped (Packet gate).
The unused words of any other cut packet's replacement are dropped without
being counted.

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

C0, C1 and C2 are R, G and B for RGB and Y, Cb and Cr for YCbCr. In 4:2:0, C
is Cb on even lines and Cr on odd lines. Unit u of a packet is pixel
``first_pixel + u`` (4:4:4) or ``first_pixel + 2u`` (4:2:2, 4:2:0). Only units
that lie wholly inside the payload count, and the bits after the last one are
padding and pass untouched. A unit can end inside a symbol or a column.

DSC video packets pass untouched.

Overlay
~~~~~~~

Each link has an overlay window (``win_x0``, ``win_x1``, ``win_y0``,
``win_y1``, inclusive, in pixels and lines), a key index and a colour table of
16 entries of 36 bits, loaded by the processor in the video's own format
(bits 35:24 C0, 23:12 C1, 11:0 C2). At depth d a component takes the low d
bits of its field. For 4:2:2 both Y take the entry's Y. For 4:2:0 both Y take
its Y and C takes Cb on even lines and Cr on odd lines.

A unit is inside the window when its line and its first pixel are. A unit
inside the window, with overlay enabled and an OSD index for it that is not
the key index, is replaced by its colour table entry. Where a unit ends
inside a symbol, the top merges the entry's bits with read A's corrected bits
and returns the whole symbol. A unit of a video packet with depth 3 is never
replaced.

OSD data
~~~~~~~~

OSD data arrives on the sideband in runs. A run header word, marked by
``sb_in_first``, gives the link, a 4-bit frame number, the line and the first
pixel, and one to seven index words follow it. An index word holds 16 4-bit
palette indices, index i in bits 63-4i to 60-4i. Index k of a run is for pixel
``first + k`` (4:4:4) or ``first + 2k`` (4:2:2, 4:2:0). Compared with a unit,
or with the position of the last eligible unit or of a video header between
lines, an index is counted in that unit's or header's format.

The position of an index is (frame, line, pixel). When the parser reaches a
unit of a video packet inside the window, it compares that unit's position
with the position of the next unused index:

* equal, so the index is used and the next index is made current.
* the index is behind (an earlier line or pixel in the same frame, or a frame
  1 to 8 behind modulo 16), so its whole index word is late. The word is
  dropped and counted in ``osd_late``, and the comparison goes on with the
  next word. A run header whose index words are all dropped is dropped too.
* the index is ahead, so it waits and the unit passes unchanged.

Two index words are in play at a time, and at most one word is dropped as
late in a cycle. Between lines, words behind the last eligible unit, or
behind the (frame, line, first pixel) of any video header, are dropped as
late. A run that goes past the end of a packet continues into the next
packet of the same line if the positions match. Units outside the window do
not consume indices. Because the lane latency is fixed, the parser never
waits for a late word.

Units past the window's right edge never take an index, so an index of the
current frame for a pixel beyond ``win_x1`` can never be used. With overlay
enabled, a word in play whose next unused index is of the current frame and
beyond ``win_x1`` is therefore dropped as late at once, without waiting for a
unit or a video header. The early drop keeps its own copy of the overlay
enable and ``win_x1``, loaded from the configuration registers as the frame's
first video or DSC header reaches stage 4, the cycle in which the link's frame
number and the format of the last video header change, whichever stream slot
that header takes and however long it waited in the packet gate. From that
cycle on, a word of the new frame is judged against the new frame's edge and
its pixel is counted in that header's format. Until then the word is ahead
and waits. With overlay disabled no unit takes an index, and index words
are dropped only as late, when a video header is past them. The words that a run has left past the window's right edge are
dropped in this way while the rest of the line passes, at one word every two
cycles or faster, and never take a word of the next line. The next line's
words are used from its first unit inside the window, whatever pixel the
window starts on, when the next line's first video header leaves the packet
gate at least 24 cycles after the column that holds the previous line's last
unit inside the window, since that column can wait in the gate for the next
one (Packet gate). That covers ten left-over words, the OSD queue's eight and the two in
play.

Indices for pixels past the end of a line but not beyond ``win_x1`` are found
to be left over only at the next video header, where they are dropped as late
one word a cycle. If the window starts at that packet's first pixel and two
or more such words are left, the next line's first word can be dropped as
late too. To avoid this, set ``win_x1`` to at most the last pixel of the line
or end each run within the line.

Audio replacement
~~~~~~~~~~~~~~~~~

Each link has a replacement queue of 16 words. A replacement is a header
(link, packet number, length in words) and its payload words. A replacement
is queued whole when its header is at the head of the queue and all its
words are in the queue. Audio headers are acted on as they leave the packet
gate, in stream order, slot 0 before slot 1 in one cycle. When an audio
sample packet header leaves the gate with replacement enabled:

* replacements at the head whose packet number is 1 to 32767 behind (modulo
  65536) are dropped and counted in ``repl_dropped``.
* if the head then names this packet, has this packet's length and is queued
  whole, and the packet leaves the packet gate whole, its words replace the
  packet's payload columns (all four lanes, all symbols), and it is counted in
  ``repl_used``.
* a head that names this packet with another length is dropped and counted in
  ``repl_dropped``, and the search goes on with the next head. This packet
  passes unchanged.
* otherwise the packet passes unchanged.

The link takes up to two whole replacements (a header and up to four words
each) from the queue into slots of its own, ahead of their packets, and their
places return as credits when they are taken. The processor can therefore
have up to ten words more outstanding than the queue holds. A replacement of
more than four words is never used, which matters only for input outside the
link format.

Stale replacements
^^^^^^^^^^^^^^^^^^

A replacement that its packet does not use is stale from cycle h + 1 of the
first audio header with its packet number, or a number up to 32767 ahead of
it (In time gives h), or from the cycle in which its last word enters the
queue if that is later. A header held in the packet gate has no effect until
it leaves, and a later header cannot leave before the held packet's last
payload column, so a replacement committed to a packet is never taken for a
later one. Its packet has then passed or never arrived. With
replacement enabled, the link drops every stale replacement in either slot,
whole or not, in the cycle after it reaches the slot, or in the next cycle in
which no audio header is being decided, and counts each one in
``repl_dropped``. It pops the remaining words of a replacement dropped before
it was whole and discards them. No audio header is needed for this, and a
replacement that waits in a slot for its packet does not hold up the stale
ones behind it, so the link keeps up with stale replacements that arrive in a
burst. It drops at most one replacement a cycle and pops at most two words a
cycle, and a stale replacement costs one cycle for its header and one for
every two payload words. A header is being decided in its cycle h, and also
in h + 1 when it leaves the gate in the second stream slot. Neither its
parser cycle nor its wait in the gate blocks a drop.

In time
^^^^^^^

Cycles count from h, the cycle before the audio header leaves the packet
gate. That is the header's parser cycle (stage 2), two cycles after its last
character is on the ``dec_`` pins, when the packet leaves the gate at once,
and otherwise the parser cycle of its last payload column, in either case
plus any cycles it waits behind columns ahead of it in the gate. A replacement
enters the queue in the first cycle in which the queue counts its last word.
A word taken on ``sb_in`` by h - 26 is counted by h - 20. With replacement
enabled, a packet is replaced when all of the following hold:

* the packet leaves the packet gate whole.
* its replacement has the packet's number and length and enters the queue
  no later than h - 20.
* every replacement ahead of it in the queue or in a slot is stale by
  h - 20, or is used by an earlier packet sent within the source's spacing of
  audio packets (Packets). A replacement that became stale while replacement
  was disabled counts as stale from the cycle in which the frame start that
  enables replacement reaches stage 5.

This covers the worst case of a full queue, with both slots holding stale
replacements of four words and the queue holding seven stale replacements of
one word ahead of a replacement of one word. The link replaces that packet
when h is 16 cycles or more after the others all became stale and no other
header blocks a drop. The 4 cycles left cover the drop cycles that the two
other audio headers allowed by the source's spacing within those 20 cycles
can block. Because every stale replacement
ahead of the packet's own entered the queue before it, a burst of replacements
that were stale on arrival needs no margin beyond the first condition.

A replacement whose last word enters the queue later than h + 2 is never
used for its packet. It is stale on arrival and is dropped. Between h - 20
and h + 2, and whenever the second condition fails, the packet may be
replaced or pass unchanged, and a replacement that is not used is dropped as
stale.

A replacement for a packet that never reached the link, for example one lost
in a hold, becomes stale only at the next audio header, so it can still stand
ahead of that packet's own replacement in the slots. The packet is still
replaced if exactly one such replacement stands directly ahead of its own and
both meet the conditions above apart from its staleness. The first is then
dropped and counted. With two or more such replacements ahead, the packet
passes unchanged, because the packet's own replacement is still behind them
in the queue. They and the packet's own replacement are then dropped as
stale, and later packets are replaced by the rules above.

Packet gate
^^^^^^^^^^^

A pause of the lanes can come after a packet's first payload column has been
decided, so no rule at the header can promise a whole packet. The packet gate,
a stage of its own between stages 2 and 3, therefore holds every audio sample
packet of one to four payload columns, whatever the replacement enable. Its
header and every later column (payload, parity or unframed) wait in order
until the last payload column is in the gate, and then leave at two columns a
cycle. The packet leaves whole when every payload column leaves with its
earliest character's wait in the deskew and the gate at most 20 cycles (Link
layer). At the top's pins, with nothing ahead in the gate, this holds when
the last character of the last payload column arrives at most 20 cycles after
the earliest character of the first payload column, and at most
20 - floor(p/2) cycles after that of the payload column p places behind the
gate's head.

The packet leaves at once and not whole, and passes unchanged on every lane,
when:

* holding it one more cycle would make a held payload column miss that wait.
* it is cut by a hold, a column of mixed kinds, a loss of lock, an SR or SSB
  column or a new header.
* the gate's nine places would overflow. Overflow is judged after the cycle's
  departures.

A packet that leaves not whole is never replaced, its replacement becomes
stale and is counted in ``repl_dropped``, and ``repl_used`` does not count
it. When it was released by the wait or an overflow, its COPY packet carries
the payload as received. When it was cut, its copy is lost and counted in
``copy_lost`` (Hold on a damaged codeword).

The header and the parity columns of a held packet have mask zero, so they
may wait longer than 20 cycles, also before the first payload column
arrives. Their decisions then come late, and each of their data characters
pulses ``sts_decision_missing`` at read B and ``sts_decision_stale`` when its
decision arrives. This is expected in normal traffic with pauses. A header
whose lanes send nothing but control columns stays in the gate until the
next column reaches it.

At the 12 Gbps delivery with four characters of skew, a four-column packet
spans about 11 cycles, and one that spans a codeword's five parity columns
about 19, so both are replaced, the latter with no cycle to spare (run
``replace_across_parity`` measured waits of up to 19 cycles, and 20 occur).
A packet passes unchanged when a pause of the lanes inside it lasts longer
than the cycles left. The nine places hold the longest span that can still
leave whole at two columns a cycle: a header, a payload column, five parity
columns and two more payload columns. The last payload column is stored and
leaves with the rest.

The gate also holds each payload column of a video packet (a video header
with a depth code other than 3 and at least one payload column) but the
last, so that a pixel unit that runs from it into the next column is
overlaid in both columns or in neither (Decisions). Such a column waits
until the link's next header or payload column, or a cut, is in the gate,
and the parity and unframed columns behind it wait in order. It is released
without that column when holding it one more cycle would make it wait more
than 20 cycles, or when the gate's nine places would overflow, and then
leaves behind the columns ahead of it. It leaves *open* unless what ended
its wait was its packet's next payload column and that column leaves the
gate within its own 20 cycles. The gate knows this when the next column
comes in: that column may be held in turn, but only while it can still
leave in time, and no audio packet can be held ahead of it. With nothing
ahead in the gate and no cut, a column is open exactly when the last
character of its packet's next payload column arrives at the top's pins more
than 20 cycles after the column's own earliest character, or when that next
column is late.

In steady traffic a payload column waits one or two cycles for the next
one. At the 12 Gbps delivery with four characters of skew, the column before
a codeword's five parity columns waits about ten, and its earliest character
then waits about 16 cycles in all, so a pause of the lanes of more than
about four cycles there leaves a unit across the parity as received. At two
characters a cycle the columns held behind it leave a queue of about six
columns, which adds about three cycles to every later column's wait until
the lanes deliver less. The parity and unframed columns that wait behind a
held column have mask zero. Should one of them wait more than 20 cycles, its
characters pulse the decision status as those of a held audio packet do.
Only one column is held at a time, and never while an audio packet is held,
because a header ends either hold and each stream column releases the held
one before it can be held itself.

Copy to the processor
~~~~~~~~~~~~~~~~~~~~~

With copying enabled, each audio sample and metadata packet, after any
replacement, is copied with its link and packet number into the link's copy
buffer of 16 words (a COPY header word and the payload columns), which drains
to ``sb_out``. Room for 1 + length words is reserved when the header is
parsed. A packet that does not fit is not copied and is counted in
``copy_lost``. The sideband sees only complete packets, so a COPY packet never
waits for its own words. The parser never stalls. The buffer absorbs two
back-to-back audio packets of four columns on both links at once (10 words
each) while ``sb_out`` drains.

Frame start and settings
~~~~~~~~~~~~~~~~~~~~~~~~

A frame starts at a video or DSC header with its frame start bit set. The
link increments its frame number, reports a FRAME word on ``sb_out`` and
loads its settings from the configuration registers. The first frame after
reset is number 1. Two frame starts in one cycle give one FRAME word, and the
number goes up by 2.

Each setting is loaded as the frame start header reaches the stage that uses
it, so that it applies from that packet's own payload:

======================================= ======
Setting                                 Stage
======================================= ======
window and overlay enable               3
overlay enable and ``win_x1`` for the   4
early drop of OSD words
key index                               4
colour table and replacement enable     5
copy enable                             6
======================================= ======

Decisions
~~~~~~~~~

For every payload column the parser returns one decision per lane, holding
the replacement payload and the symbol mask. Header columns, DSC and other
untouched columns return mask zero. Parity and unframed characters, every
character while the link is unlocked and every character of a hold also
return mask zero, and so does every character of a column whose earliest
character waited more than 20 cycles in the deskew and the packet gate. The
loop from ``dec_*`` to ``spl_*`` is ``TOP_LOOP`` cycles plus the character's
wait in the deskew and the gate (Link layer).

A pixel unit that runs over two payload columns is overlaid in both or in
neither. It is overlaid in neither when it starts in such a late column and
ends in an in-time one, or when it starts in an in-time column that leaves
the packet gate open (Packet gate): its next column is late, or was not in
the gate when the first column's wait ran out or the gate's places
overflowed, or never comes because a header or a cut ends the packet. Both parts then leave with the lane's own
(corrected) bits. A pause of the lanes between a unit's two columns
therefore leaves the unit as received when the second column's last
character comes more than 20 cycles after the first column's earliest
character (with nothing ahead in the gate), even when both columns are in
time. Where the unit shares a symbol with the next unit, the merge keeps only
its bits from read A. Whether the unit is overlaid or not, its index is used.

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
1      CONFIG_WRITE   59:48 address, 35:0 data (47:36 are ignored)
2      CONFIG_READ    59:48 address
3      REPLACE        59 link, 58:43 packet number, 42:39 length (1 to 8 words),
                      then length payload words
4      OSD            59 link, 58:55 frame, 54:43 line, 42:29 first pixel,
                      28:26 index words (1 to 7), then the index words
====== ============== ========================================================

The following words are dropped and counted in ``sb_bad_words``, each dropped
word once: a header of another type, a word with ``sb_in_first`` low that does
not continue a packet, a REPLACE with length 0 or more than 8, an OSD
header with no index words, and a word that finds its queue full, with each
later word of its packet. A packet cut short by a new header counts once.
Stray words need no credit.

Destination queues and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the crossing, ``sideband_rx`` sorts words by destination into five
queues, so one destination never waits behind another:

=========================== =====
Queue                       Words
=========================== =====
configuration               8
replacement, main           16
replacement, zone-2         16
OSD, main                   8
OSD, zone-2                 8
=========================== =====

The processor keeps a credit count for each queue and sends a word only
against a credit. ``sideband_tx`` returns freed places as CREDIT words. The
increment for a queue is the words popped plus the words dropped by a
rollback, sent a cycle later, and the accumulators restart at zero after each
reset and after each CREDIT word. A word taken on ``sb_in`` is counted in its
queue at most 6 core cycles later. A packet sent without credit overflows its
queue, so that packet is dropped from the word that finds the queue full on
(interface, Requests that meet).

sb_out packets
~~~~~~~~~~~~~~

====== ========== ============================================================
Type   Name       Fields
====== ========== ============================================================
8      RESTART    absolute free places (59:55 config, 54:50 replacement main,
                  49:45 replacement zone-2, 44:40 OSD main, 39:35 OSD zone-2)
9      CREDIT     increments in the same fields
10     READ_DATA  59:48 address, 47:0 data
11     COPY       59 link, 58:55 packet type, 54:39 packet number,
                  38:27 payload words, then the payload words
12     FRAME      59 link, 58:55 frame number
====== ========== ============================================================

``sb_out`` sends RESTART first, then READ_DATA, CREDIT, FRAME (main before
zone-2), and COPY packets from the two links in turn. A COPY packet is sent
whole, and no other word is placed inside it. A FRAME word that still waits
when its link's next frame starts is replaced by the new one.

Resets
------

Each reset has a synchronizer in its own domain and one in the other, four in
all. Lanes, links, queues, registers and counters take the core reset only.
The sideband crossing and the sideband packet logic take either reset.

=================== =========================================================
Reset               Effect
=================== =========================================================
``rst_core_n``      clears every lane, link, queue, copy buffer, counter and
                    register. The destination queues are emptied, so the
                    RESTART word reports 8, 16, 16, 8 and 8 places.
``rst_sb_n``        leaves the lanes, links, queues and registers running.
                    The RESTART word reports the real free places.
either              flushes both halves of both sideband FIFOs and rolls each
                    destination queue back to its last whole packet.
=================== =========================================================

``sb_in_ready`` and ``sb_out_valid`` are low while either reset pin is low.
Both are gated by the ``clk_sb`` side's synchronized reset, which clears as
soon as either pin asserts, so no word is taken or offered at a ``clk_sb``
edge during a reset, whatever its phase. After both resets are
released, the first word on ``sb_out`` is a RESTART. ``sb_in_ready`` rises in
the ``clk_sb`` cycle after the RESTART is taken, and a word offered in that
cycle is taken. The processor replaces its credit counts with the RESTART
values and sends a packet cut by the reset again from its header.

The words of a COPY packet cut by a reset are drained inside the block until
the link next presents a first word. The cut packet is not sent again, and
it is not counted in ``copy_lost``. FRAME
words pending at a reset are dropped. A READ_DATA waiting in ``config_regs``
survives a sideband reset.

``rst_core_n`` passes a two-flop synchronizer, so the core leaves reset at
the second rising edge of ``clk_core`` after ``rst_core_n`` rises. Characters
on ``rx_*`` in the cycle in which ``rst_core_n`` rises and in the next cycle
are dropped. The first character taken is the one on ``rx_*`` in the second
cycle after the rise, and it leaves ``L`` cycles later like any other.
``tx_*_valid`` stays low until then.

Latency budget
--------------

Cycles count from the cycle in which a character is on the top's
``rx_laneN_*`` pins. The top's edge register adds one cycle on each side of
the lane, so a character is on the lane's ``rx_`` pins in cycle 1. The worst
codeword span at 12 Gbps is 159 cycles. Lane skew within a link is at most
four characters at the top's pins, which bounds no wait in cycles, because
the lanes may pause.

===================================================== =================
Step                                                  Cycle
===================================================== =================
top ``rx_`` edge register                             1
lane receive, decode, framer and buffer write         2, 3, 4
last character of the worst codeword on the lane pins 160
worst verdict readable in the table                   191
read A lookup of the codeword's first character       192
``dec_`` pins                                         193
``spl_`` pins, last lane of a column (``TOP_LOOP``)   202
``spl_`` pins, a character that waited 20 cycles      222
last ``spl_`` cycle used (``SPLICE_DEADLINE``)        222
read B splice                                         223
lane ``tx_`` pins                                     229
top ``tx_`` edge register, ``L``                      230
===================================================== =================

Two margins follow from the table:

* the verdict of the worst codeword is readable one cycle before read A looks
  it up, so a span of up to 160 cycles is decoded in time.
* the decision loop takes ``TOP_LOOP`` plus each character's wait in the
  deskew and the packet gate. The link uses a decision only while that wait
  is at most ``SPLICE_DEADLINE - TOP_LOOP``, 20 cycles, and a packet is
  replaced only when all its payload columns meet it (Packet gate).

``L`` is one constant for all lanes and equals the requirements' bound of
230. The loop's 20 cycles are what a four-column audio packet needs at the
12 Gbps delivery with four characters of skew when it spans a codeword's five
parity columns: 8 columns of about 1.6 cycles and 4 characters of skew, about
19 cycles in all. The splice queue holds 48 decisions, which covers a
decision returned ``TOP_LOOP`` cycles after ``dec_`` and used at the
deadline at two characters a cycle, 2 x (29 + 1 - 8) = 44 with a margin of
four. The buffer's 256 slots exceed ``D_B`` plus the read pipeline.

Physical design
---------------

Sizes
~~~~~

The first synthesis of each level, at the slow corner with the functional
constraints, gave these counts. ``kankan_frl`` was built with the partitions
as black boxes, so its count is the top's own logic.

============== ================ ================== ==========================
Level          Planned cells    First synthesis    Corrected plan
============== ================ ================== ==========================
``frl_lane``   20,000           27,948             28,000 and two SRAMs
``kankan_frl`` 12,000           66,630             67,000, no SRAMs
chip           172,000          290,214            291,000 and 16 SRAMs
============== ================ ================== ==========================

``SYMBOLS_PER_CYCLE`` stays at 4. Run spc2-1 (``make synth-spc2``)
synthesized the partition once at 2, from a patched copy of the RTL in
``build/spc2``. It gave 30,560 cells against 27,320 for the current partition
at 4, both counted as in the table above. At 2 the syndrome takes one
character a cycle behind a FIFO of 50 characters, which holds what a whole
codeword leaves behind at the PHY's peak of two a cycle. The encoder keeps two
characters a cycle, because read B replays the PHY's bursts at a fixed
latency. The lane is 3,240 cells (12%) larger at 2, because the FIFO costs
more than the narrower syndrome saves. The PHY would also have to keep to at
most n + 49 characters in any n cycles, and the lane would take one character
a cycle against the 0.629 that the lane rate needs, where 4 takes two.

The top is more than five times its estimate because storage that this plan
fixes is held in flip-flops, and each link alone is about 20,000 cells. The
storage comes to about 16,000 of the top's 23,846 registers (release 1.5):

=================================================== ==========
Storage                                             Flip-flops
=================================================== ==========
copy buffers (2 x 16 words of 65 bits)              2,080
destination queues (48 words of 65 bits, 8 of 49)   3,512
sideband FIFOs (2 x 8 words of 65 bits)             1,040
deskew FIFOs (8 lanes x 12 characters, with ages)   3,550
packet gates (2 x 9 columns of 4 lanes, and state)  1,882
registers after the gates (2 x 193)                 386
colour tables (2 x 16 entries of 36 bits)           1,152
counters (69 of 16 bits)                            1,104
edge registers (8 lanes x 2 x 38 bits)              608
bus registers (8 lanes, ``dec_`` and ``spl_``)      752
=================================================== ==========

Each stored bit also needs its write enable and a share of a read
multiplexer. The sizes are corrected rather than met by cutting function,
and no logic is added to reach a size. The sign-off configuration plans
134,000 cells for the top's own logic, twice its corrected plan, and 40,000
for the partition, twice its first plan, and its size check allows 1.5
times each. Release 1.5's synthesis counts 89,273 cells in the top and
28,526 in the partition, buffers and ties aside (runs top-33 and lane-21).

Floorplan of the partition
~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan follows the data flow. Characters enter every lane on the west,
are decoded and buffered in the middle of the lane, and leave on the east.
The decoded stream climbs to the top's band along the north edge and returns
as splice decisions. The layout scripts in ``flow/`` derive every size below
from the synthesized netlist, so you change a margin or a target in the
level's ``setup.tcl`` and rebuild, never a coordinate.

The core is sized for 54% utilization after scan insertion. The floorplan
adds up the netlist's cell area, the growth of every flop into its scan twin
(``DFFHQNx1`` at 0.292 um2 becomes ``SDFHx1`` at 0.365 um2), 3% of the cell
area for the port and repair buffers of placement, the two SRAMs and the tap
cells. It then solves for a core whose die, with a 2.16 um margin on every
side, has a width 2.25 times its height. Heights come in pairs of 0.27 um rows
and widths in 0.054 um sites. For the current netlist of 26,823 cells with
4,040 flops this gives:

=============================== =================
Quantity                        Value
=============================== =================
Cell area                       3,847 um2
Scan flop growth                295 um2
Two ``fakeregfile_128x64``      562 um2
Core                            145.31 x 62.10 um
Die                             149.63 x 66.42 um
Outline ratio                   2.25
Utilization after placement     54.3%
=============================== =================

Release 1.5's netlist (28,532 cells, cell area 4,091 um2, scan growth
323 um2) is planned at 54% with a repair margin of 4% of the cell area and
an outline of 2.29:1, which gives a core of 151.2 x 63.72 um and a die of
155.52 x 68.04 um (10,582 um2, against the die area goal of 10,600 um2). The
repair margin covers the clock tree, the repair buffers and the spare cells
that come after placement. The placed partition reads 53.9% and the released
layout, with its repair buffers and spares, 56.2%, inside the 54% +- 3
points of the floorplan check. Releases 1.1 to 1.4 kept a core of
145.746 x 62.64 um, which release 1.5's larger netlist filled to 59.8%.

The two ``fakeregfile_128x64`` macros (8.36 x 33.6 um, all signal pins on the
west edge on M4) stand on the south edge of the core, 14 um apart and centred
on the die. The west macro is mirrored (MY) so that both pin edges face the
gap, which holds the bank selects and the read registers of both reads. Decode
logic is placed west of them and transmit logic east, pulled there by the
pins.

The east macro is placed 16 nm off the M5 track grid, so that its pin edge has
a track 4 nm outside it and the next 44 nm inside, as the mirrored west macro
has. On the grid, the router reached its pins from the track over the macro's
M4 supply pins and left about 300 shorts and spacing faults beside it.

Each macro has a placement blockage of 2 um around it, and the rows are cut
there as well. Tap cells are placed every 25 um in each row, which keeps every
cell within the kit's 30 um of a tap, and the cut rows beside a macro get
their own end caps.

========================================================= =============== =====
Pins                                                      Edge            Layer
========================================================= =============== =====
``rx_valid``, ``rx_data``                                 west            M4
``tx_valid``, ``tx_data``                                 east            M4
``dec_*``, ``spl_*``, ``sts_*``, ``cfg_*``, ``clk_core``, north, middle   M5
``rst_core_n``, ``scan_*``
========================================================= =============== =====

The north pins stand in a window about the middle of the edge, 0.24 um of it
for each pin. Signals route on M2 to M6, and M7 stays free for the top's wires
over the partition.

Floorplan of the top
~~~~~~~~~~~~~~~~~~~~

The eight partitions stand in four rows of two, all R0. Lane 2r is in the
west column and lane 2r+1 in the east column of row r, and row 0 is the
northmost, so the main link fills rows 0 and 1 and zone-2 rows 2 and 3. The
columns are 10.8 um apart and every row has an 8.1 um channel below it. A
strip of 8.64 um along the west and east die edges holds the edge registers,
and the band along the north edge holds the rest of the top's cells:

.. code-block:: text

   core width  = 2 x strip + 2 x partition width + column gap
   core height = 4 x (partition height + row gap) + band

The band is 72.36 um, which plans the top's cells with scan (15,736 um2) at
64.1%. The partitions' width sets the die's width, and the band its height,
so the band is the largest that keeps the die area within its goal of
131,000 um2 with the ratio at 0.90: the die is 343.494 x 381.24 um
(130,954 um2). With the taller partitions, rows 0 to 2 stand 1.08 um to
3.24 um higher than in release 1.4, and the seven lowest receive pins of
lane 5 (``rx_lane5_data[0]`` and ``[10]`` to ``[15]``, y 85.31 to 85.88 um),
which keep their release 1.1 places, lie up to 1.1 um below its row, in the
channel under it. The floorplan check fails on them (Floorplan check). A layout with a
6.75 um channel below row 3, which lifts that row over the pins, missed
setup by 14.2 ps on a scan path into lane 4 and was not taken. A column gap of 10.8 um instead of the 8.1 um of releases
1.1 to 1.4 widens the die to that ratio and gives the two north-south buses
in the gap more tracks. An earlier state of release 1.5 planned its band at
74.6% in an outline of 65.07 um and missed setup by 36.6 ps after routing,
and release 1.5's first layouts planned it at 67.2% (70.2 um, strips of
11.34 um, a gap of 11.88 um, partitions of 150.066 x 66.96 um). Pins keep
their place along their edges, so the north edge's pins move with the die's
height and the east edge's pins with its width, and the west and south pins
stay where they were.

Each partition has a 1 um keep-out. The channel between the two columns has no
rows at all, and the row channels carry soft blockages, which global placement
keeps clear while repair buffers and legalization may use them. The top is
placed at a target density of 0.75, above the band's planned 67%. These measures keep
the band's logic in the band and the buses of rows 1 to 3 on M7 over the
partitions. With rows between the columns, the repair buffers of those buses
(about 900) were placed in that channel, and global routing overflowed there
(957 nets against 724 tracks across the channel edge).

After timing-driven placement, each clock gate of the top is moved to the
middle of the registers that it gates, and legalization finds it a site
there. Placement alone had left the sideband FIFO's gates about 170 um from
their registers and enable logic, pulled by the far ends of the clock and
scan enable nets.

``rx_laneN_*`` pins are on the west edge and ``tx_laneN_*`` pins on the east
edge, within the height of lane N's row, in lane order on both edges with
lane 0 northmost. In row r, lane 2r takes the upper half of both edges and
lane 2r+1 the lower half. Two buses of each row cross the die. Lane 2r+1's
receive bus runs from the west edge through the channel below its row to the
east partition, and lane 2r's transmit bus runs from the west partition
through the channel above its row (the foot of the band for row 0) to the
east edge. The transmit bus cannot cross over the east partition instead,
because M7, the only signal layer above the partition, runs north to south
in the kit, and M8 carries power only.

Each crossing channel therefore carries two 38-bit buses (lane 2r-1's
receive bus and lane 2r's transmit bus), as the channels below the rows did
in release 1.0, and the channel below row 3 carries one. An 8.1 um channel
has 168 M4 tracks and 126 M6 tracks east to west. The M6 straps take about 23
of the M6 tracks, and the router's 25% reserve leaves about 200, against 76
bus wires and their repair buffers' wires. The column gap of 10.8 um
carries the same two buses north to south, on about 300 M3, 225 M5 and 168
M7 tracks less the straps.

The edge registers of each lane (``u_rx_edgeN``, ``u_tx_edgeN``) are held by
a region to the strip beside their own pins. The port clock tree finds its
leaves from the registers' placed locations, so its taps follow the regions.
``sb_*``, ``clk_sb``, ``clk_core`` and the resets are on the north edge, and
``scan_*`` and ``test_mode`` on the south edge. The top routes signals on M2
to M7.

Clocking
~~~~~~~~

``clk_core`` enters at the north band and drives the band, the edge registers
and the eight partition clock pins. The port registers, which exchange data
with a partition or a die edge, must lie within 30 ps of their mean arrival,
over the top and its partitions, at SS and at FF. The top therefore has two
trees on ``clk_core``:

* The stock tree clocks the band's registers, its port registers among them,
  and its clock gates, from LVT BUFx4 to BUFx12f cells, bounded to 30 ps of
  skew.
* A port tree of its own clocks the edge registers in the strips and the
  partition clock pins. A trunk buffer beside the ``clk_core`` pin feeds a shallow tree over
  the eight partition pins and a tree over clusters of at most 24 port
  registers within 40 um. Each node of a tree drives up to four children at
  the middle of their box, because each buffer stage costs about 45 ps at
  SS. On the way from a node to each child, a repeater (the node's buffer
  size) stands every 60 um, so that each branch's delay is mostly cell
  delay: the extracted wires are the same at every corner, and a branch
  made mostly of wire, which scales less from SS to FF than cells do, could
  not be put on the mean at both corners. A partition pin's leaf counts the
  partition's own insertion delay to its port registers, as flat timing of
  the top measures it behind a leaf (166 ps at SS, 88 ps at FF), so its pin
  is reached that much before the top's port registers.

The band's port registers feed the link's logic, and in release 1.1 they had
a tree of their own that met the stock tree only at the ``clk_core`` pin.
Every path from them into the band then carried the 5% derate on about
600 ps of clock at both ends, and the fast corner's hold repair added up to
270 ps (at SS) of delay cells to the same paths, so the finish stage read
-62.1 ps. On the stock tree, those paths share the tree down to its lower
levels. Both trees are built from LVT buffers (the port tree's delay buffers
stay RVT), since the stock tree reaches the band's 18,800 registers through
up to 15 stages, and with RVT buffers it took about 600 ps at SS, so that a
path inside the band that parted near the root carried the derate on most of
it. The finish stage now reads +37.4 ps (run top-26).

The clock tree stage finds the port registers by query, from the partitions'
data pins and the ``rx_``, ``tx_`` and scan ports, and keeps only those on
the ungated clock net and outside the band. It measures each leaf of the
port tree and takes the later of the stock tree's mean and the latest leaf
as the target. Sign-off counts the port skew from the mean arrival at all
the top's registers, so when the latest leaf is later, delay buffers (BUFx4,
about 28 ps each at SS on placement estimates) go ahead of the stock tree's
root until its mean reaches the target. Delay buffers ahead of the port
trees' roots and of each early leaf then bring every leaf to it. Last, the
stage sizes each leaf buffer for the least distance from the target at both
corners, and reports each leaf's arrival at both corners.

Placement estimates put the routed arrivals of the leaves up to 50 ps apart,
so the sign-off ECO round trims the tree again on the extracted wires, from
the same extraction as sign-off's (OpenRCX with the platform's rules and
the cuts' resistances). The round also repairs and reports its timing on
that extraction. It measures every leaf at both corners and at each
size of its buffer. Wire
delay does not scale between the corners while cell delay does, so a leaf
behind long wires comes late at FF when it is on time at SS. The round
therefore searches a target at each corner: each pair of targets gives every
leaf the size and the number of delay buffers ahead of it (about 34 ps at SS
and 17 ps at FF each) nearest it at both corners, and the pair kept leaves
the port registers closest to their own mean (each partition counting its
195 port registers), while every leaf stays within 37 ps of the mean of all
the top's registers. The round then repairs setup and hold, since the
synchronous reset's paths to the port registers can lose a few ps. The
project's ``port-register-skew`` check then measures the routed layout.

The top's hold is repaired after global routing to 15 ps, in the finish
stage on the extracted wires to 5 ps, and in the sign-off ECO round on
sign-off's extraction to 10 ps, with the kit's HB delay cells allowed for
that repair alone. Release 1.1 repaired to 15 ps at every stage from the
clock tree on, so each stage added buffers to paths that its own estimate
had moved by a few ps (24,564 in all, against 11,132 in run top-26).

In the partition, the SRAM clock pins are taken off the
clock net while the tree is built. Each SRAM then gets a leaf of its own, a
copy of the nearest ungated leaf buffer on the same parent net, placed beside
its clock pins, so that the macros are clocked with the registers that feed
them and no register leaf carries the macros' 50 fF and long wire.

``clk_sb`` clocks only the sideband side of the two FIFOs. Crossings use
Gray-coded FIFO pointers and two-flop synchronizers.

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

The static IR limit of 2.5% per rail is shared between the levels, because
their drops add. The partition takes 0.5% and the top 2.0%, and every SRAM
is counted at 3 mW.

In the partition, rails on M1 and M2 follow the rows. Straps of 0.12 um on M5
and 0.288 um on M6 run every 4.32 um in each direction. The M6 straps are the
partition's supply pins. Each SRAM has M5 straps of its own at a 1.08 um
pitch, seven pairs clear of both macro edges, joined to its M4 supply pins and
to the M6 straps, and one more M5 pair stands 1.35 um inside the rows beside
each SRAM's pin edge, where the SRAM's clock leaf draws its current.

The top's band, strips and channels get the partition's rails and M5/M6
straps. Over the whole die, M7 straps of 0.544 um run north to south with a
pitch of 10.8 um and meet the partitions' M6 supply pins through V6 vias at a
cut pitch of 0.34 x 0.08 um, because the default pitch breaks the V6 spacing
rule. M8 straps of 2 um, the kit's widest, run east to west every 12.5 um,
alternating VDD and VSS. M9 straps of 2 um run north to south under the bump
columns, three of a rail under each column at 6 um centres around VDD's
x = 25 + 50k um and VSS's x = 50k um, and these are the top's supply pins.
The VSS column at x = 0 straddles the west edge, so only its strap at
x = 6 um lies in the die, while the VDD column at x = 325 um lies wholly
inside release 1.5's wider die. A single M9 strap under a pad carried a bump's whole
current at 0.4 ohm a square and read a 5% drop. Supply enters from
flip-chip bumps on a 50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at
(50i, 50j) um from the die's corner, and the IR analysis feeds each rail at
points on these straps under 16 um pads. M8 to M9 vias use a cut pitch of
0.114 um.

Without the west strap, the west strip's VSS current ran about 40 um along
M8 to the column at x = 50 um. The strip is the worst column of the VSS
drop map, and in run top-15 a cluster of clock buffers in it, where the
stock tree and the port tree branch beside the row 0 and row 1 channel,
read 2.21% against the top's 2.0%.

Port budgets
~~~~~~~~~~~~

Every port budget is counted from the mean clock arrival at the registers of
its level, so a budget does not change when the clock tree is built. The
sign-off command and the project's flat timing take that mean at its late
arrival for a maximum delay and at its early arrival for a minimum delay. Setup
uncertainty is 28 ps and hold uncertainty 8 ps. Cells and nets are derated by
5% early and late, and the SRAM, whose Liberty is a typical view only, by 10%.

The top's own budgets are the requirements', and the integration notes list
them (Kankan-FRL integration notes, Port budgets).

A partition port always meets a register of the top, so the period is shared
between the two levels. Of the 943 ps period, 915 ps remain after the setup
uncertainty, and the derates come out of each side's share.

* Receive and transmit lanes run between the top's edge registers and the
  partition's port registers. The worst lane crosses the neighbouring
  partition in its row channel, about 150 um of buffered wire, which takes
  about 75 ps at the slow corner. With the edge register's clock-to-output
  time and the top's port buffers, the top needs about 200 ps. The top gets
  450 ps and the partition keeps 465 ps.
* The decoded stream, the splice decisions, the status pulses, the lane index
  and the synchronized reset run between the partition's north pins and the
  top's band. The bottom row reaches the band over the three partitions above
  it, about 400 ps on M7 with repeaters and about 460 ps with the band
  register's timing. The top gets 550 ps, so the partition keeps 365 ps,
  which is enough because it registers these signals next to its north pins.

============================================= ========= =========
Partition ports                               Input     Output
============================================= ========= =========
``rx_valid``, ``rx_data``                     0 to 450
``tx_valid``, ``tx_data``                               0 to 450
``dec_*``, ``sts_*``                                    0 to 550
``spl_*``, ``cfg_lane_index``, ``rst_core_n`` 0 to 550
``scan_in``, ``scan_out`` (func)              0 to 550  0 to 550
every port but the clock (shift)              0 to 4000 0 to 4000
============================================= ========= =========

The minimum delays are 0 ps, which leaves the whole hold margin to the
partition. This holds only because the top's clock tree allows for the
partition's own insertion delay. Every partition input is driven by a
``BUFx4_ASAP7_75t_R`` and every output carries 4 fF.

Scan
~~~~

Scan is full. ASAP7's scan flop has no asynchronous reset, so every register
but the reset synchronizers resets synchronously. Every plain flop is replaced
by its scan twin right after the floorplan. ``SDFH`` has only the inverted
output, like the ``DFFHQN`` that synthesis uses, so the data path keeps its
polarity and each chain inverts at every flop.

A partition has four chains. After a first placement its flops are split into
four strips of equal count from west to east, and each strip is walked north
to south in bands of 2.16 um, east and west in turn, from ``scan_in[k]`` to
``scan_out[k]``. ``scan_en`` reaches the flops and the clock gates through a
tree of BUFx4 leaves, at most 32 loads each, and BUFx8 trunks of at most ten.

The top has eight chains. Each starts and ends on a ``clk_core`` flop of its
own beside its scan pins on the south edge, because the band and the
partitions lie up to 300 um from those pins, which the ports' 380 ps budget
does not reach. Chain k then takes the edge and bus registers of lane k
and one of eight strips of the band's flops, the ``clk_sb`` flops first and
the ``clk_core`` flops after them, and then runs through the four chains of
lane k's partition in turn before it ends at ``scan_out[k]``. A lockup latch
(``DLLx1``, clocked by the launching clock) stands wherever a chain passes
from one clock tree to another. A synchronizer's first stage is always
followed directly by its second stage. ``scan_en`` drives every clock gate's
test enable, and ``test_mode`` bypasses the reset synchronizers.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` reads the placed DEF of each level and the
level's ``setup.tcl``, and fails, naming the rule, unless every rule below
holds. Run it without arguments to check its own bad cases first and then
every placed level, or with ``--self-test`` for the bad cases alone. With
``--lef``, it holds the pins of the top's abstract to the pin rules, with
the partition rows placed as the floorplan places them. Its bad cases are a
partition that breaks every rule at once and the top's abstract of release
1.0, whose transmit lanes are swapped in pairs on the east edge.

=============================== ===============================================
Rule                            Holds at
=============================== ===============================================
Utilization                     54% +- 3 points (partition), cells, taps and
                                macros over the core
Outline ratio, width / height   2.0 to 2.3 (partition), 0.9 to 1.1 (top)
Channels                        at most 12 um between partitions (top)
Keep-outs                       a placement blockage, or no row, within 0.5 um
                                of every macro and partition
Pin sides                       as in the pin tables above
Lane order (top)                every ``rx_laneN_*`` pin north of every
                                ``rx_lane(N+1)_*`` pin on the west edge, the
                                same for ``tx_`` on the east edge, and each
                                lane's pins within its partition row, on the
                                placed DEF and on the top's abstract
Macro orientation               west SRAM MY (FN), east SRAM R0 (N), on the
                                south edge with the gap across the middle,
                                every partition R0
Scan chains                     4 (partition) or 8 (top) complete chains from
                                ``scan_in[k]`` to ``scan_out[k]``, holding every
                                scan flop of the level but the spare flops,
                                which stay out of the chains (Spare cells)
Routing layers                  settings and wires up to M6 (partition) or M7
                                (top)
Withdrawn memory                no 256x64 instance
=============================== ===============================================

Spare cells
~~~~~~~~~~~

From release 1.4 both levels hold clusters of spare cells in their base
layers, so that a later functional fix of up to a few hundred gates can be
made in metal alone. The clusters were put into each level's routed release
1.3 by a script (``flow/common/spare.tcl``), with every standing cell, the
clock tree and the pins held.

Each cluster has the same 14 cells, all from the library that the design
already uses. The choice follows the cells of the fixes made since the RTL
freeze (``runs/spare_mix.txt``, by ``scripts/spare_mix.py``), whose cones
after resynthesis hold 13,679 cells: 3,705 inverters, 6,997 AND-OR and
OR-AND cells of every kind, 337 NAND and NOR, 242 XOR and XNOR, 89 buffers
and 52 added flip-flops.

======================== ===== ==================================================
Cell                     Count Use in a fix
======================== ===== ==================================================
``SDFHx1_ASAP7_75t_R``   2     a register; three of the five fixes added some
                               (12, 32 and 8), and this is the design's own
                               scan flop, so a spare can join a chain later
``NAND2x1_ASAP7_75t_R``  2     with the NOR and the inverters, any function
``NOR2x1_ASAP7_75t_R``   2     as above
``INVx1_ASAP7_75t_R``    2     the most frequent cell of every fix, and the
                               inversions that NAND and NOR need
``AOI21x1_ASAP7_75t_R``  1     an AND-OR term, the most frequent kind of gate
                               in the fixes, in one cell with an inverter
``OAI21x1_ASAP7_75t_R``  1     the OR-AND term, as above
``XOR2x1_ASAP7_75t_R``   1     parity, compares and counters
``BUFx2_ASAP7_75t_R``    1     a net that a fix lengthens or loads
``TIELOx1_ASAP7_75t_L``  1     ties the cluster's inputs, and gives a fix a 0
``TIEHIx1_ASAP7_75t_L``  1     ties the cluster's inputs, and gives a fix a 1
======================== ===== ==================================================

A cluster takes 6.43 um of row, 1.74 um2.

The partition has 40 clusters (560 cells) and the top 100 (1,400 cells),
2.0% of each level's 27,525 and 68,536 synthesized cells. Of a cluster's 14
cells, 10 are gates for logic (NAND, NOR, inverters, AOI, OAI, XOR and the
buffer), so the partition offers 400 such gates and 80 flops, and the top
1,000 gates and 200 flops.

A fix made in metal is written by hand from the RTL change, and is smaller
than what resynthesis changes. The fixes since the freeze changed one to
eight terms each in the RTL: two AND terms on the sideband's ready and valid,
one OR term in each of the error table's 8 entries, the stale flags and
their clears of the audio replacement slots (12 registers), and the OSD
match's late test (32 registers). Mapped by hand onto NAND, NOR, AOI, OAI and
inverters, at about two spare gates for each synthesized gate, the first two
take a few tens of spares, and the two top fixes take fewer flops than the
top's 200. Counted as resynthesis counts them instead (cells added, new minus
old: +3, +257, +235 and +171, and +105 for release 1.3's splice queue), the
largest top fix takes about 470 of the top's 1,000 gates, but the largest
partition fix (the error table's, about 510 gates) takes more than the
partition's 400. Such a fix, and a change of the size of release 1.3's cones
(1,874 gates copied), does not fit in metal and needs new base layers.

Every logic cell of the partition, and every logic cell of the top outside
the channels between partitions, must lie within 30 um (Manhattan, from the
cell's middle to the nearest point of the cluster's outline) of a cluster.
``scripts/spare_plan.py`` places the clusters in three passes:

#. clusters enough to reach every logic cell within 28 um of a cluster's
   middle, each chosen where it reaches the most cells not yet reached;
#. up to 40% of the clusters within 8 um of as many cells of the fix regions
   as possible, until every such cell is reached: the splice queue, splicer
   and error table in the partition, and each link's parser, overlay, OSD
   match and audio replacement at the top;
#. the rest, each beside the logic cell farthest from any cluster.

A cluster's cells go on free sites, where only fill or decap cells stand,
within 6 um and three rows of its middle, and the clusters' outlines keep
4 um apart. No cluster cell goes into the channels between partitions (the
column channel and the row channels, between the partitions' south and north
edges; the strip south of the partitions is an edge strip), within 1 um of a
gcell that the level's global route reported over its reserve (937 gcells at
the top, the band's hot spots below the sideband pins among them, and one in
the partition), or on a row whose placed density within 5 um of the
cluster's middle is over 85%. Placed density is the placement stage's: the
clock tree, hold buffers and repair later filled some of those rows further,
and 64 rows under the top's clusters are over 85% in the routed layout.

============================================ ============= ==============
Figure (run spare-2)                         ``frl_lane``  ``kankan_frl``
============================================ ============= ==============
clusters, reach / fix regions / spread       13 / 16 / 11  47 / 35 / 18
spare cells, share of synthesized cells      560, 2.0%     1,400, 2.0%
logic cells reached (channel cells exempt)   30,113        98,620 (2,886)
largest distance to a cluster                15.4 um       23.2 um
fill and decap cells removed                 712           1,682
============================================ ============= ==============

Each spare input is tied off on a net of its own cluster. The low net
(``spare_<cluster>_lo``, from the TIELO cell) holds the flops' ``CLK``,
``D``, ``SI`` and ``SE`` and the inverters' and buffer's inputs, 11 pins. The
high net (``spare_<cluster>_hi``, from the TIEHI cell) holds the NAND, NOR,
AOI, OAI and XOR inputs, 16 pins. Outputs are left open. The spare flops are
in no scan chain and on no clock tree, so the spares add no clock load and
never toggle. A spare is named ``spare_<cluster>_<role>``, with roles
``dff0``, ``dff1``, ``nand0``, ``nand1``, ``nor0``, ``nor1``, ``inv0``,
``inv1``, ``aoi``, ``oai``, ``xor``, ``buf``, ``tielo`` and ``tiehi``, and
clusters ``c00`` to ``c39`` in the partition and ``c000`` to ``c099`` at the
top, numbered by row from the south-west. ``make handoff`` writes the list of
each level (``frl_lane_spares.csv``, ``kankan_frl_spares.csv``: instance,
cell, x, y and cluster). ``make spare-check`` holds the final layouts to the
30 um reach and to this tie-off, after its bad cases.

Sign-off takes the tied clock pins as constants in timing (its ``clocks`` and
``constrained`` checks pass), but its frozen comparison counts every added
flop as a change of the clock tree (``clock_tree: 80 changes:
spare_c00_dff0 (added)`` in the partition). The frozen tables therefore list
the spare flops under ``except``. The same comparison leaves fill and decap
cells out, and fails an ``except`` name that matches no change (``712
frozen.except names that match no change``), so the fill and decaps that gave
way are not listed there. They are counted in the table above and in the run
record.

Verification
------------

The top-level testbench drives the cases in ``tests/cases/``, which the
reference model generates, and prints ``FIGURE latency_cycles`` (worst lane),
``FIGURE latency_spread_cycles`` (worst minus best lane) and, in the
sustained workload, ``FIGURE codeword_cycles`` (mean cycles per codeword at
the east pins). Most cases deliver 0.64 characters a cycle on each lane, and
0.66 in ``reset_core``, so that every codeword meets the PHY's 159-cycle
guarantee. ``deskew_overflow`` and ``splice_decisions`` pause or stall a lane
on purpose, and some newer cases deliver 0.75 characters a cycle. The
sustained workload drives two characters every cycle. A run may name several
cases (``+test=config,counter_saturation``), which it drives one after the
other, since the sign-off bench takes at most twelve runs.

Sign-off checks of the project
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off command judges each level. ``make own-checks``, which
``make signoff`` runs after both sign-off runs, covers what the command does
not measure. Each check prints a table and fails on a miss or on any input
that it cannot read, and each is first shown to fail on a bad input.

======================= ==================================================== =====================================
Check                   Holds when                                           Bad input that must fail
======================= ==================================================== =====================================
``four-state``          no valid, ready, first mark or scan output of the    ``sb_in_ready`` register without its
``four-state-netlist``  top is unknown after either reset, and data is       reset (``tests/cases/four_state_bad``)
                        known while its valid is high, on the RTL and on
                        the routed netlists of both levels
``flat-timing``         setup and hold slack of at least 0 in both modes at  a clock 60 ps shorter, and every
                        SS and FF, with the top timed flat through all       partition copy with three times its
                        eight partition copies and each copy's parasitics    wire capacitance
``port-register-skew``  every register on a port path lies within 30 ps of   a bound of 1 ps
                        the mean clock arrival of those registers, at SS
                        and FF, over the top and its partitions together
``scan-shift``          every chain of both levels shifts a pattern from     a netlist with a chain cut, two
                        ``scan_in[k]`` to ``scan_out[k]`` in exactly as      chains swapped, a flop without
                        many clocks as it has flops, before and after a      clock, an untied scan enable and a
                        capture cycle                                        chain ending on a synchronizer
``check_floorplan.py``  the floorplan rules above                            ``tests/cases/floorplan_bad``
``pin-check``           every pin shape of the top's abstract and its        release 1.0's abstract
                        outline equal release 1.1's                          (``tests/cases/lane_order_bad``)
``memory-check``        no 256x64 instance in any netlist or layout          ``tests/cases/memory_256x64``
``vt-check``            SLVT cells at most 28% of each netlist               a netlist of three SLVT cells in four,
                                                                             75% (``tests/cases/vt_bad``)
======================= ==================================================== =====================================

The equal latency of all eight lanes is judged by the sign-off command, as a
goal on the bench's ``latency_spread_cycles``.

The four-state run holds every input idle, resets both domains, sends
configuration packets and a few characters on one lane, and resets the
sideband alone in mid-run. It cannot see an unknown value that only steers
an ``if``, which takes the ``else`` branch in simulation, so the run on the
routed netlists is the stronger of the two. The scan shift simulation runs
without delays, so hold on the chains is left to the shift mode's timing,
and the captured values are not compared with an expected response.
