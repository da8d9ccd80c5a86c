Kankan-FRL design review record
===============================

The plan was reviewed before any design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Every fault below was shown with a failing case. The table gives the
fix that the specification now carries and the bench run or flow run that
covers it. Bench runs are named as ``+test=NAME`` of the top-level testbench
(``tb/kankan_frl_tb.sv``), and their stimulus is in ``tests/cases/NAME``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A six-error codeword at the worst 12 Gbps span gets locator degree 5
       almost always, so only the Chien root count flags it. A search of 4
       positions a cycle ends after read B has spliced and re-protected part
       of the codeword.
     - high
     - The Chien search tests 16 positions a cycle and the verdict is known
       before read A reaches the codeword (see also second review, case 1).
       Read B applies the verdict alone and passes an uncorrectable codeword
       exactly as received.
     - run ``errors`` (t and t+1 errors at a 159-cycle span)
   * - 2
     - One in-order sideband FIFO holds zone-2 OSD words behind main-link
       words for about 80 cycles, and a replacement at the head blocks both
       windows.
     - high
     - Destination queues after the crossing with credits on ``sb_out``. OSD
       runs carry their position, replacements name their packet and are
       used only when queued whole.
     - run ``windows``
   * - 3
     - Two back-to-back 36-byte audio packets on both links leave about 12
       words of backlog against an eight-entry path, and the parser cannot
       stall.
     - high
     - A copy buffer of 16 words per link, a stated burst bound, and a loss
       counter beyond it.
     - run ``copy`` (at and beyond the bound)
   * - 4
     - 10-bit RGB video never shows the overlay, because only 24-bit pixels
       were planned.
     - high
     - Substitution in every format a video header can announce, 36-bit
       colour table entries in the video's format, and a symbol merge where a
       unit ends inside a symbol.
     - run ``formats``
   * - 5
     - A 4-wide search needs 50 cycles for a codeword that arrives every
       49.5, so errors pass uncorrected after about 210 codewords.
     - medium
     - 16 positions a cycle (13 cycles a codeword), and every unit handles a
       codeword that ends and the next that starts in one cycle.
     - assertion in ``rs_chien_forney``; run ``workload``
   * - 6
     - Five characters of skew make one lane drop its decisions as stale
       while the other three splice.
     - high
     - The link drops lock beyond four characters of skew or on a full
       deskew FIFO, returns mask zero on all lanes and counts the event.
     - run ``skew`` (four and five characters)
   * - 7
     - At two symbols a cycle the syndrome takes 99 cycles for a codeword
       that arrives every 49.5, and the deskew FIFOs overflow.
     - high
     - The parser always takes two columns a cycle. Four symbols a cycle is
       built, so no character FIFO or burst bound is needed.
     - run ``workload`` (two characters a cycle on every lane)
   * - 8
     - After a core reset both reads return slots that were never written,
       which are unknown in four-state simulation and replay old characters
       in mid-traffic.
     - high
     - A fill counter keeps each read invalid until its slots have been
       written since the reset.
     - run ``reset_core``; four-state simulation after reset
   * - 9
     - A core reset alone resets the write pointer of a sideband FIFO while
       the other side keeps its read pointer, so stale words are sent.
     - high
     - Each reset is synchronized into the other domain and either flushes
       both halves of both FIFOs. Handshakes stay blocked until both domains
       are out of reset.
     - runs ``reset_core``, ``reset_sb`` and ``reset_offer``
   * - 10
     - With the spare registers outside the decision loop, the earliest
       lane's decisions arrive after its splice point.
     - medium
     - The loop has its registers inside it, a splice deadline of 21 cycles
       after ``dec_`` against a loop of 8 plus the skew, and a splice queue
       of 32.
     - run ``skew``
   * - 11
     - The transmit budget of the west-column lanes misses by about 11 ps
       after crossing the east partition.
     - medium
     - Edge registers for every ``rx_`` and ``tx_`` bit in strips at the die
       edges, on a short branch of the clock tree.
     - routed timing of ``rx_`` and ``tx_`` ports in ``func`` at SS
   * - 12
     - Partitions of 104 x 52 um and a band of about 18,000 cells cannot
       give a 1:1 top.
     - medium
     - Outlines are derived from the synthesized areas, partitions may be up
       to 2.3:1, row channels are about 8 um.
     - floorplan check (outline ratios and channel widths)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - An uncorrectable codeword on one lane turns a DSC header into a video
       header inside the window. The other three lanes splice OSD pixels
       into DSC data under valid parity.
     - high
     - The verdict is known before read A (16 positions a cycle, read A at
       ``D_A`` = 185). Every character of a codeword that is not corrected
       is marked ``dec_bad``, and the link returns mask zero on all lanes
       until the next SR or SSB, where the packet layer restarts.
     - run ``framing`` (damaged header)
   * - 2
     - A reset of one domain loses credits in flight, so a queue can block
       for good, or a processor holds more credits than places.
     - high
     - After either reset the first ``sb_out`` word is a RESTART with the
       absolute free places, and ``sb_in_ready`` stays low until it has been
       taken. ``sb_in_first`` marks packet starts.
     - runs ``reset_core``, ``reset_sb`` and ``reset_offer``
   * - 3
     - An index word has no room for its position, and a position word per
       index word needs more than the sideband's 25.6 Gbps.
     - medium
     - A run header gives link, frame, line and first pixel for up to seven
       index words: 8/7 of 13.5 Gbps, about 15.4 Gbps for both links.
     - runs ``windows`` and ``formats``
   * - 4
     - Without a frame number, an OSD word for the next frame looks late, or
       a late word waits a whole frame at the head of its queue.
     - medium
     - Runs carry a 4-bit frame number. Each link reports every frame start
       on ``sb_out``, and words are compared by frame, line and pixel.
     - run ``osd_timing``
   * - 5
     - A GAP inside a codeword leaves the descrambler a step behind, and an
       SSB would restart decoding with the wrong keystream.
     - high
     - After a framing error the lane stays unframed until the next SR,
       which reloads the descrambler.
     - run ``framing``
   * - 6
     - Three back-to-back audio packets cannot all be replaced from an
       eight-word queue, since a replacement must be queued whole.
     - medium
     - Replacement queues of 16 words, audio packets of at most four
       columns, at most two back to back and three in any 128 columns.
     - run ``windows``

Findings after RTL freeze
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - ``sb_in_ready`` and ``sb_out_valid`` are registers and stay high until
       the first ``clk_sb`` edge after a reset asserts. A word offered at that
       edge is taken by the port and lost, and a word is sent while the
       logic behind ``sb_out`` is in reset. No run offered a word during a
       reset, so nothing failed.
     - high
     - Both are gated by the ``clk_sb`` side's synchronized reset, which
       clears as soon as either reset pin asserts.
     - run ``reset_offer`` (each reset alone in mid-traffic at four phases
       of ``clk_sb``, with ``sb_in_valid`` held high through every
       assertion, and an access on ``sb_in``, all eight ``rx_`` lanes and
       ``sb_out_ready`` in the first cycle after each release), and the
       fault ``reset_offer_ready``
   * - 2
     - In release 1.0 the transmit lanes left the east edge in the order 1,
       0, 3, 2, 5, 4, 7, 6 from north to south, while the receive lanes
       entered the west edge in lane order. The requirements ask for the
       same lane order on both edges, so the transmit PHY's lanes would have
       to cross one another at the chip level. The floorplan check held each
       lane's pins only to its row, so it passed.
     - high
     - Lane 2r takes the upper half of both edges and lane 2r+1 the lower
       half. Lane 2r's transmit bus crosses the die in the channel above its
       row, chosen from the track counts (specification, Floorplan of the
       top). The floorplan check now holds every lane's pins north of the
       next lane's on both edges, on the placed layout and on the abstract.
     - ``check_floorplan.py --self-test`` fails the release 1.0 abstract on
       the four swapped pairs, and ``make floorplan-check`` passes on release
       1.1 (run lane-order)
   * - 3
     - With the transmit lanes moved, the stock tree and the port tree
       branched beside each other in the west strip at the channel between
       rows 0 and 1, and the VSS drop there read 2.21% against the top's
       2.0% (project's spread analysis, run top-15). The west strip was the
       worst column of the VSS map in release 1.0 too (1.58%), because its
       nearest VSS bump column stood at x = 50 um.
     - medium
     - The VSS bumps continue their pattern to the die's west and south
       edges. The grid adds the M9 strap at x = 6 um under the west edge's
       VSS column, and the drop analysis feeds both edge rows
       (specification, Power grid and IR budget).
     - ``make ir-spread`` on run top-16
   * - 4
     - At an audio header the link dropped at most one stale replacement, so
       a packet with two or more stale replacements ahead of its own, such as
       a burst that the processor sent late, passed unchanged. The
       specification listed it as a known limit, and no case reached it.
     - medium
     - Each slot keeps a registered stale flag, set once an audio header
       with its packet number or a later one has passed, and a stale
       replacement is dropped as soon as it reaches a slot, whole or not,
       one a cycle, without waiting for a header (specification, Audio
       replacement). Replacements for packets that never reached the link
       remain limited to one ahead of the packet's own.
     - cases ``stale_replacements`` and ``stale_burst``, which fail on
       release 1.1's RTL (commit b95aba8)
   * - 5
     - Index words left past the window's right edge were dropped one a
       cycle at the next video header, so when the window started at a
       packet's first pixel the next line's first word could be dropped as
       late with them.
     - medium
     - With overlay enabled, a word whose next index is of the current
       frame and beyond ``win_x1`` is dropped as late at once, while the
       line still passes (specification, OSD data). A window that reaches
       past the end of the line keeps the old behaviour, which the
       specification states.
     - case ``osd_leftover``, which fails on release 1.1's RTL
   * - 6
     - Release 1.1's top lost about 90 ps of setup from placement to the
       finish stage. The band's port registers had a clock tree of their
       own that met the stock tree only at the ``clk_core`` pin, so every
       path from them into the band carried the derate on about 600 ps of
       clock at both ends, and hold repair at the fast corner put up to
       270 ps (at SS) of delay cells on those paths. Hold was also repaired
       to 15 ps at every stage on that stage's estimates: 24,564 buffers,
       which took the band from 69.7% placed to 83.2% final and left 1,598
       global-route edges over the router's reserve.
     - medium
     - The band's port registers are clocked by the stock tree. Hold is
       repaired after global routing, in the finish stage and in the
       sign-off ECO round, each to its own margin, with the kit's delay
       cells allowed. The ECO round repairs and reports on sign-off's
       extraction (specification, Clocking).
     - runs top-17 to top-20 on release 1.1's netlist and top-21
       (``runs/band_closure.rst``)
   * - 7
     - Flat timing counted the transmit budget from the register that the
       constraints name for the mean arrival, at its early arrival, and read
       +12.7 ps at SS where sign-off read +101.4 ps.
     - low
     - Flat timing re-states every port delay against the level's own mean
       arrival, late for maximum delays and early for minimum ones, as
       sign-off times its reference register. Every budget now agrees
       with sign-off within 1.3 ps on release 1.1's layout.
     - ``make flat-timing`` and its self-test on release 1.1's layout
   * - 8
     - Release 1.3. A lane dropped stale splice decisions only while its
       characters passed read B, at most two a cycle, so after a receive
       stop the decisions of the characters held in the deskew FIFOs came
       late, and while the lane then received two characters a cycle every
       character found a stale decision ahead of its own. ``receive_stop``
       (a 110-cycle stop of the main link with six characters held in each
       of lanes 0 to 2) read 155 mismatching characters on release 1.2; the
       regenerated ``splice_decisions`` read 43, with 66 decisions lost on
       lane 0 against 9 expected; the lane bench's held-back decisions case
       read 390 characters that left with another character's decision.
     - high
     - The splice queue counts the decisions that it owes to characters
       already gone and drops them ahead of the head's own, two a cycle
       every cycle, so no backlog outlives the cycle after its decision
       arrives, and a decision is never applied to another character's
       slot (specification, Splice queue). Made as an ECO on release 1.2's
       routed partition; the RTL and test changes are the patches in
       ``eco/``.
     - ``receive_stop``, ``splice_decisions`` and the lane bench's
       held-back and full-queue segments, which fail on release 1.2's RTL
       (``make eco-cases-1.2``); run lane-16 (``runs/eco_1.3.rst``)

Release 1.2 also adds four top-level cases that found no fault, on release
1.1's RTL or on 1.2's: ``counter_saturation`` (the eight lanes'
code-violation counters held at 0xFFFF), ``deskew_overflow`` (unlock and
re-lock when a deskew FIFO fills), ``depth3_window`` (depth-3 units inside a
window pass unchanged) and ``splice_decisions`` (stale and missing decisions
counted through the top). The other 61 status counters would need 65,000 to
3.2 million cycles to saturate through the pins, which the bench's run time
does not allow, so their saturation is not tested.

Two weaknesses were found by reasoning and are not tested. A lane drops at
most two stale decisions a cycle, shared by its two slots, so a backlog of
three or more stale decisions does not clear while the lane receives two
characters every cycle, and every character in that time misses its
decision (one 20-cycle pause in ``splice_decisions`` cost lane 0 of the
main link 66 decisions). A backlog of eight or more could reach a later
character with the same tag. The processor can also keep both replacement
slots holding replacements for two coming packets with stale ones behind
them at the PHY's peak rate, which no case drives.

Release 1.3 fixes the first of the two and tests it (finding 8); the second
stays untested.

Review of the spare cell plan (release 1.4)
-------------------------------------------

The spare cell plan (specification, Spare cells) was reviewed on its first
layouts (run spare-1) in the same way, by recomputing its figures and
measuring the layouts.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 9
     - The plan sized the spares at two for each cell that resynthesis
       added and said the partition's largest fix fits in its 560 spares.
       But 160 of them are flops and tie cells, so 400 are gates, and the
       error table's fix (+257 cells by resynthesis) takes about 510.
     - high
     - The specification counts gates and flops apart, sizes a metal fix
       from the RTL change written by hand, and states that a fix as large
       as resynthesis made the error table's does not fit in the
       partition's spares and needs new base layers.
     - ``runs/spare_mix.txt`` and the specification's count
   * - 10
     - The top's exempt area took in everything between the edge strips
       below the band, the strip south of lanes 6 and 7 too, which is no
       channel: 275 of its cells lay more than 30 um from a cluster (the
       worst, ``_080758_`` at (169.10, 9.04), 169 um from cluster c000),
       and the spare check passed.
     - medium
     - The channels are the column channel and the row channels between
       the partitions' south and north edges. The spare check's new bad
       case removes every cluster below the band and must fail on reach;
       the check failed on run spare-1's top with the corrected channels.
     - ``make spare-check``, run spare-2
   * - 11
     - The keep-off from congested gcells and the 4 um between clusters
       were tested at a cluster's middle only, while its cells spread up to
       6 um from it: 101 spare cells of 21 top clusters lay within the
       keep-off, and 45 pairs of clusters closer than 4 um, two of them
       overlapping.
     - medium
     - The planner tests every packed cell against a 1 um keep-off from
       each congested gcell (937 at the top) and every cluster's outline
       against the others', and reads the partition's congestion report too.
     - run spare-2 (``plan.rpt`` of each level)
   * - 12
     - The floorplan check's rule that the chains hold every scan flop
       fails on the released layouts (4,066 of 4,146 in the partition),
       since the spare flops stay out of the chains, and the check read only
       the placed layouts.
     - medium
     - The rule leaves out the spare flops, and ``make floorplan-check``
       also reads both released layouts (partition utilization 56.9%,
       within 54% +- 3 points).
     - ``make floorplan-check``

Three findings change nothing in the layout and stand as weaknesses in the
README. The requirements ask that every cell serve the function, and the
spares (5,880 cells in the chip) serve only later fixes; they are there
because release 1.4 asks for them, and no logic cell was added to reach a
size. The clusters in the top's edge strips lie up to 76 um (cluster c000 of run spare-1) from a leaf of
the core clock's tree (cluster c000), where the nearest clock nets are the
port registers' tree, so a fix flop there joins the port-register skew
limit. Two partition and twelve top tie nets are routed partly on M5 or M6,
so a fix that frees a pin there cuts a wire above M4.

Review of the release 1.5 fixes
-------------------------------

The plan's text for the six fixes of release 1.5 (deskew and lock, the error
table's lookups, the OSD match and whole audio replacement) was reviewed
before its layout in the same way, by working cases through the changed
sections and recomputing their bounds. The figures of the failing cases are
the reviewed plan's (a decision loop of 8 cycles and a deadline of 21).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 13
     - A codeword with one character before a long pause of its lane, then
       eight codewords cut by SR: the allocation count reaches eight between
       read A's first and later characters, so the first character leaves
       corrected and the rest as received, while the plan said the codeword
       would be late.
     - high
     - None in the design. Only framing errors bring an entry round while
       read B has yet to pass its holder, and the interface leaves the
       earlier codeword's outcome free, so the specification now states
       that such a codeword can leave partly corrected. A busy bit per entry
       would move the loss to the later codeword, which the interface
       promises to correct.
     - not tested (outcome free), listed as a weakness
   * - 14
     - At 12 Gbps with four characters of skew, a four-column audio packet
       that spans a codeword's five parity columns spans about 19 cycles
       against the gate's 13, so about 4% of such packets pass unchanged.
     - high
     - ``D_B`` 216, ``SPLICE_DEADLINE`` 29, a splice queue of 48 and ``L``
       230, the requirements' bound. With a register after the gate
       (``TOP_LOOP`` 9) the wait limit is 20 cycles. The header's own wait
       no longer releases a held packet, since its mask is zero.
     - run ``replace_across_parity`` (waits up to 19, fails with a limit of
       13), run ``pause_after_header``
   * - 15
     - A mixed column popped with the next sync column already in the FIFOs
       and a standing backlog: no alignment was judged for the sync column,
       the leading FIFO overflowed, and the link stayed unlocked for a super
       block.
     - medium
     - An alignment is judged at the end of the cycle that drops lock when
       all four lanes hold a sync character, and the next cycle does not
       overflow when all four are at the heads.
     - run ``lock_after_backlog``
   * - 16
     - A held packet cut by a hold or a sync column: the Hold and Packet gate
       sections gave different copy and replacement counts.
     - medium
     - A cut packet's copy is lost and counted in ``copy_lost``, and its
       replacement is counted in ``repl_dropped``. The gate's COPY sentence
       applies only to packets released by the wait or an overflow.
     - link unit bench (hold case); not at the top, whose model refuses cut
       copied packets
   * - 17
     - Two audio headers back to back, the second in the parser cycle in
       which the first is decided: the order of the two decisions was not
       stated.
     - medium
     - Headers are acted on as they leave the gate, slot 0 before slot 1,
       and a later header cannot leave before the held packet, so a
       committed replacement is never taken for a later header. The design
       already did this.
     - run ``replace_back_to_back``
   * - 18
     - A packet held 13 cycles by a pause: its replacement was called stale
       from the header's parser cycle, before the link can know it is
       unused.
     - medium
     - Staleness is dated from cycle h + 1 of the header that makes it, h
       being the cycle before the header leaves the gate. The model and the
       design already did this.
     - runs ``stale_replacements``, ``pause_in_packet``
   * - 19
     - Which cycles block a stale drop with the gate in place: counted one
       way, five blocked cycles in the 20 before a header broke the 4-cycle
       margin.
     - medium
     - A header blocks its cycle h, and h + 1 when it leaves in the second
       slot. The two other headers that the source's spacing allows in 20
       cycles block at most 4, which the margin covers exactly.
     - link unit bench (stale backlog); the combined worst case is derived,
       not run
   * - 20
     - A new frame's first video header waiting in the gate: the OSD early
       drop judged a word of the new frame against the old ``win_x1``.
     - medium
     - The early drop's enable and ``win_x1`` are loaded from the
       configuration with the frame number at stage 4, whatever the gate
       did to the header. The fault was seen only when the header left the
       gate with a parity column.
     - run ``osd_edge_after_audio``
   * - 21
     - The storage table still showed deskew FIFOs of eight places and no
       packet gate.
     - medium
     - The table is recomputed from release 1.5's synthesis.
     - specification, Sizes
   * - 22
     - The header and parity columns of a held packet can wait past the
       limit, and their late decisions pulse the decision status in normal
       traffic.
     - low
     - Stated in the specification (masks are zero, so the pulses are
       expected).
     - run ``pause_after_header``
   * - 23
     - A 4:4:4 12-bit unit split between an in-time column and one made late
       by a pause leaves with part of the colour entry and part of the
       original pixel.
     - low
     - A unit that starts in a late column is left unspliced in the in-time
       column after it. The packet gate holds a video payload column until
       its next column is in, within its own wait, and a unit whose first
       column leaves without an in-time next column is overlaid in neither
       (specification, Packet gate and Decisions).
     - runs ``pause_late_unit`` (both orders) and ``pause_open_unit``
   * - 24
     - Wording: "13 - p/2 (rounded down)", the gate's nine places with the
       last column "from the input", and the count of a sync character
       waiting alone in slot 1.
     - low
     - Reworded: 20 - floor(p/2), overflow judged after the cycle's
       departures, five or six characters.
     - specification

Review of release 1.5's second changes
--------------------------------------

Two changes of the specification came after the first fixes: a delivery
bound for relock (Delivery, Deskew and lock) and whole pixel units after a
late column (Decisions). They were reviewed before their layout from the
requirements and the specification alone, by working cases through the
changed sections. Every finding was a fault of the text, and the text was
changed before the layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A link at two characters a cycle that keeps its skew can still lose
       lock, for example when a line error turns one data character into a
       GAP once per super block. Each such loss leaves one more character in
       every FIFO, and after about six of them every alignment fails, while
       the text allowed two characters every cycle while the skew is kept.
     - medium
     - The bound now holds at all times. Faster delivery keeps a locked link
       locked but gives no relock guarantee, and the sentence that a link
       locks again at the next legal SR or SSB column is held to the bound.
     - run ``lock_slips_bound``
   * - 2
     - At a one-character slip the other lanes' sync characters leave in a
       column of mixed kinds and the slipped lane's sync character fails
       alone, so "locks at every SR or SSB column whose skew is legal" was
       false for that column.
     - low
     - Reworded: the link locks again at the next legal SR column after
       each loss of lock.
     - run ``lock_slips_bound`` (32 counts for 16 slips)
   * - 3
     - "Leaves as received" for a unit kept whole after a late column: the
       characters still leave corrected by read B, and a symbol shared with
       the next unit is merged with read A's corrected bits.
     - medium
     - Reworded: the unit is overlaid in neither column and leaves with the
       lane's own corrected bits.
     - run ``pause_late_unit``
   * - 4
     - The reason given for leaving a unit split when the in-time column
       comes first was false in one case: with lane 0 two characters ahead
       and a 19-cycle pause, column n pops in time in cycle 20 and column
       n+1 late in cycle 21, before column n's decisions leave.
     - low
     - The specification now holds the in-time column in the packet gate
       until the next column is in, and overlays the unit in neither column
       when that column is late or too slow (Packet gate, Decisions).
     - runs ``pause_late_unit`` and ``pause_open_unit``

Review of release 1.5's third changes
-------------------------------------

The third changes hold each video payload column but the last in the packet
gate until the next column is in, so that a pixel unit across two columns is
overlaid in both or in neither (Packet gate, Decisions). The changed text was
reviewed from the requirements and the specification, then against the
changed RTL and the model, by working cases through the gate (pauses of 15
and 25 cycles between in-time columns, a column before a codeword's parity,
a packet cut by a header, an SR column or a damaged codeword while a column
is held, and a video packet followed at once by an audio packet) and by
1,200 random streams through the model's gate, none of which broke the
model's check that the gate foretells the next column's lateness. Each
finding was a fault of the text, and none needed a change of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - Link layer still said that every column but an audio packet's passes
       the gate in one cycle.
     - high
     - Reworded: video payload columns but the last are held, and other
       columns wait only behind a held one.
     - specification
   * - 2
     - The OSD rule for left-over words counted 24 cycles at the parser, but
       the column holding a line's last unit can wait in the gate, which
       shortens that gap where the overlay sees it.
     - high
     - The 24 cycles now count between the columns' departures from the
       gate, as the model times them.
     - model of the bench
   * - 3
     - "About one cycle" of wait in steady traffic: the column before a
       codeword's parity waits about ten at 12 Gbps, and at two characters a
       cycle a queue of about six columns stands behind it.
     - medium
     - Both stated, with the four-cycle pause that then leaves a unit across
       the parity as received.
     - specification, integration notes
   * - 4
     - The release of a held column when the gate's places overflow was
       missing from Decisions, and the status pulses of parity columns that
       wait behind a held column were not said.
     - medium
     - Both added.
     - specification
   * - 5
     - The storage table and the register count missed the new registers,
       and In time ignored a header's wait behind columns ahead of it.
     - low
     - Counts renewed (1,882 and 386 flip-flops, 23,846 registers) and the
       wait added to h.
     - synthesis of run top-33
   * - 6
     - Wording: the reason why the two holds never meet, "stream column",
       "miss its wait", "either way" with nothing before it, and the
       paragraph's place inside the audio text.
     - low
     - Reworded and moved after the audio paragraphs.
     - specification

