Kankan-FRL release notes
========================

1.5
---

Release 1.5 fixes six functional faults of release 1.4, the faults that a
review of those fixes found and three later faults of the same causes, and
is a new layout of both levels from the fixed sources in outlines that meet
the die area goals. ``rtl/`` stays at its locked content: the changes are
patches in ``eco/`` (``fixes_1.5_rtl.patch``, ``fixes_1.5_tests.patch``,
``fixes_1.5_part2_rtl.patch``, ``fixes_1.5_part2_tests.patch``,
``fixes_1.5_part3_rtl.patch``, ``fixes_1.5_part3_tests.patch``) that
``make`` applies to a copy in ``build/src`` after release 1.3's patches. Releases 1.2
to 1.4 are built by the Makefile of commit 31386f1, whose ECO and spare
scripts stay in the tree.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* Deskew and lock. FIFOs of twelve characters, alignment judged as the sync
  characters arrive, the lock column popped with the next one, and lock
  dropped in the cycle that pops a mixed column, with a sync column already
  held judged at once. A four-character skew at two characters a cycle now
  stays locked, a backlog after a reset no longer keeps the link unlocked,
  and the SR column after a mixed column locks.
* Error table. Read A and read B look an entry up only while it belongs to
  the codeword that they pass, so a full codeword is no longer marked late by
  an earlier holder of its id.
* OSD. Positions of the next word are counted in the last video header's
  format, and the early drop loads its enable and ``win_x1`` with the frame
  number, so no word of a new frame is dropped against the old frame's
  format or edge.
* Audio replacement. A packet gate after the parser holds audio packets of one
  to four columns until their last payload column, and lets them through
  whole only when every payload column is in time. A pause inside a packet
  now leaves it unchanged on every lane, with ``repl_dropped`` and its COPY
  packet saying so, where release 1.4 left it replaced on some lanes.
* Overlay. A pixel unit that runs over two payload columns is overlaid in
  both or in neither, so no pixel leaves half in its colour entry. It passes
  as received when it starts in a column made late by a pause, or when a
  pause between its two columns outlasts the 20 cycles that the packet gate
  waits for the second one. The gate holds each payload column of a video
  packet but the last until the next column is in, which in steady traffic
  costs about one cycle of the loop's 20-cycle wait and nothing at the pins.
* Delivery. A lane must deliver at most 120 characters in any 64 cycles for
  its link to lock again after a loss of lock, because a deskew backlog
  drains only in cycles with fewer than two characters. The RTL is
  unchanged here. At two characters every cycle a locked link stays locked,
  but one that loses lock may stay unlocked until the input slows.
* Latency. Read B is 8 cycles later, so the decision loop has room for the
  gate: ``L`` is 230 cycles (222 in release 1.4), ``D_B`` 216,
  ``SPLICE_DEADLINE`` 29, ``TOP_LOOP`` 9 and the splice queue 48 decisions.
  Your transmit PHY sees every lane 8 cycles later than before, still equal
  on all eight lanes.
* Outline. The partition is planned at 54% again, 155.52 x 68.04 um
  (150.066 x 66.96 um before), and the top grows to 343.494 x 381.24 um
  (329.886 x 363.96 um in release 1.4) for the wider partitions and its
  larger band. West and south pins stay, north pins move up by 17.28 um and
  east pins east by 13.608 um, each keeping its place along its edge.
* The partition's SRAM clock leaves are taken from the ungated tree only.
* Spares: 40 clusters in the partition and 100 in the top, placed anew on
  the new layouts.
* Timing of the link. The packet gate writes every input column into its
  rows, also one that leaves at once, and the deskew's search for each
  lane's first sync character runs once for each value of the two flags that
  land in the cycle. Neither changes what you see at the pins.
* Bench. Case ``lock_mixed_sync`` checks that an alignment of SR and SSB
  characters is refused, ``pause_late_unit`` the whole units on either side
  of late columns, ``pause_open_unit`` a unit across a pause between two
  in-time columns and ``lock_slips_bound`` the relock at the delivery
  bound. The copy case drives both links' audio pairs into one cycle.

Figures
~~~~~~~

The partition (run lane-21): SIGNOFF PASS, setup +29.4 ps at SS, hold
+9.4 ps at FF, 28,526 cells, 28.51 mW, drop 0.42%, die 10,582 um2, coverage
99.8% and 98.5%, mutants 28 of 30 and 17 of 20, latency 230 cycles with no
spread and 49.51 cycles a codeword. The top (run top-33): not signed off.
Setup +10.95 ps at SS and hold +10.8 ps at FF on the sign-off command's
timing, 89,669 cells, 278.2 mW, die 130,954 um2, DRC and LVS clean, mutants
26 of 30 and 14 of 20 (the control draw at its limit), every deliberate
fault caught by its named run. The command's drop check reads 3.69% on VDD
against 2.0%, where it draws each partition's current at its pin middles;
the project's spread analysis reads 1.37% and 1.54%. The README lists what
is open.

Views and manifest
~~~~~~~~~~~~~~~~~~

``make handoff`` builds release 1.5's files in ``build/handoff-1.5`` with
``MANIFEST.txt``, and ``make views-1.5`` renews the committed abstracts and
timing models in ``views/release-1.5``.

1.4
---

Release 1.4 is release 1.3 with spare cell clusters in the base layers of
both levels, so that a later functional fix can be made in metal alone.
``rtl/`` and the patches in ``eco/`` are release 1.3's, so the function,
latency (222 cycles) and throughput (49.51 cycles a codeword) do not
change. The clusters are put in by ``flow/common/spare.tcl`` on release
1.3's routed layouts of each level; release 1.3 stays buildable and signed
off by ``make signoff-1.3``. Its commits are 7c2d441 (the specification's
Spare cells), 3e7176a (the fixes' cell mix), 3119ddf (the plan, the spare
stage, the checks and the configurations), 7d5415e (the fixes from the
plan's review) and the records after them; run release-1.4
(``runs/release-1.4.rst``) built and signed it off from a fresh clone.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* 40 clusters of 14 cells in the partition (560 spares) and 100 at the top
  (1,400), each 2.0% of the level's synthesized cells, within 30 um of every
  logic cell (15.4 um and 23.2 um at most). Every spare input is tied on its
  cluster's tie net, outputs are open, and spare flops are on no clock tree
  and in no scan chain (specification, Spare cells).
* Every pin, the outline, the placement of every standing cell and the clock
  trees are kept; the sign-off command's ``frozen`` check holds them against
  release 1.3's routed DEF on both levels, and ``make pin-check-1.4`` finds
  both abstracts' pins and outline equal to release 1.3's.
* ``make handoff`` writes ``frl_lane_spares.csv`` and
  ``kankan_frl_spares.csv`` with every spare's cell, origin, orientation and
  cluster. The integration notes say how a metal fix uses them.
* The top's ``frozen`` check now compares a changed layout, so release 1.3's
  ``tool:`` row for it is not taken into release 1.4.
* The layout pictures are made from release 1.4's layouts, with two more
  that mark the clusters.

Figures
~~~~~~~

The partition: SIGNOFF PASS, ``frozen`` passed, setup +33.3 ps at SS (1.3:
+32.2), hold +9.9 ps at FF (+9.9), 560 cells added, none removed or moved,
174 nets rerouted, cell area 4,589 um2 (4,520), 28.32 mW, coverage and
mutants as in 1.3. The top: SIGNOFF OPEN on the ``ir`` ``tool:`` row alone
(as in releases 1.2 and 1.3), ``frozen`` passed, setup +32.4 ps (+32.5),
hold +10.7 ps (+10.7), 1,400 cells added, none removed or moved, 612 nets
rerouted, cell area 16,222 um2 (16,048), 267.2 mW, coverage 98.9% and 96.9%
and mutants 30 of 30 and 20 of 20 as in 1.3. Flat timing +31.8 ps and
+9.9 ps, port-register skew 19.4 ps and 19.0 ps, spread drop 1.39% and
1.26%. The spares leak 0.058 uW in each partition and 0.144 uW in the top's
own clusters, and never switch.

Views and manifest
~~~~~~~~~~~~~~~~~~

``make handoff`` builds release 1.4's files in ``build/handoff-1.4`` with
``MANIFEST.txt``: release 1.3's 26 and the two spare lists.
``make handoff-1.3`` and ``make handoff-1.2`` build the earlier releases'.
Every view is renewed, with the pins and outline of both abstracts equal to
release 1.3's (``make pin-check-1.4``).

Open and known
~~~~~~~~~~~~~~

The top's ``ir`` row stays open (README, What is closed and what is open).
The spares cannot take a fix as large as resynthesis made the error table's,
and no metal fix has been made with them yet (specification, Spare cells;
``doc/design_review.rst``, findings 9 to 12 and the weaknesses after them).

1.3
---

Release 1.3 is release 1.2 (commit 22d7e6a, recorded at fd2eff3, with
``rtl/`` locked at adc960d) with one fix inside the lane partition, made as an
ECO on release 1.2's routed partition. Its commits are f2f10fb (the port
budget record), 95001db (the fix and its cases as patches in ``eco/``),
81cc590 (the ECO scripts), 1f64952 (make targets and sign-off
configurations), ad0cf59 (hold repair only under the margin), 34c46d3 (the
top's layout check) and 5091974 (the sign-off record), with the records
after them; run release-1.3 (``runs/release-1.3.rst``) built and signed it off
from a fresh clone. Nothing at the pins changes: both abstracts are release
1.2's, and the top's routed layout is release 1.2's wire for wire.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The splice queue counts the decisions that it owes to characters already
  gone and drops them from the head, two a cycle in every cycle, so no
  backlog outlives the cycle after its decision arrives, and a decision is
  never applied to another character's slot (Kankan-FRL design plan, Splice
  queue). Release 1.2 dropped stale decisions only while characters passed,
  at most two a cycle, so after a receive stop every character could miss
  its decision while the lane received two characters a cycle.
  ``receive_stop`` (155 mismatching characters), the regenerated
  ``splice_decisions`` (43) and the lane bench's held-back decisions (390
  characters with another character's decision) fail on release 1.2
  (``make eco-cases-1.2``) and pass on 1.3. ``sts_decision_stale`` now counts
  the owed decisions dropped in the cycle (interface document).
* The fix is an ECO: the RTL, model and test changes are patches in
  ``eco/``, the script ``flow/frl_lane/eco.tcl`` works on release 1.2's
  routed partition (1,932 cells added, 1,623 removed, none moved, 4,765 nets
  routed again), and the configurations ``signoff/*-1.3.toml`` sign it off
  with a ``[frozen]`` table each (``runs/eco_1.3.rst``).
* The README's size row states the planned size and the ceiling, and gains
  rows for the receive and sideband port budgets; ``runs/port_budgets.rst``
  names the cause of the transmit figures from release 1.1 to 1.2.

Figures
~~~~~~~

The partition: SIGNOFF PASS, setup +32.2 ps at SS (1.2: +30.0), hold
+9.9 ps at FF (+9.3), 28.3 mW, coverage 99.8% and 98.5% (99.6%, 97.9%),
mutants 28 of 30 and 18 of 20 as before. The top: SIGNOFF OPEN on two
``tool:`` rows, ``frozen`` (the command compares nothing when the final
layout equals its start; the project's ``make top-unchanged`` stands in and
reads the layouts equal) and ``ir`` (as in release 1.2), setup +32.5 ps
(+32.9), hold +10.7 ps (+10.7), coverage 98.9% and 96.9% (98.8%, 96.7%),
mutants 30 of 30 and 20 of 20. Latency 222 cycles on every lane and 49.51
cycles a codeword.

Views and manifest
~~~~~~~~~~~~~~~~~~

``make handoff`` builds release 1.3's 26 files in ``build/handoff-1.3``
with ``MANIFEST.txt``; ``make handoff-1.2`` builds release 1.2's in
``build/handoff``. The partition's GDS, timing models, netlists and
parasitics and the top's timing models, netlists, parasitics and merged GDS
are new; both abstracts equal release 1.2's. Release 1.3's abstracts and
timing models are committed in ``views/release-1.3``, release 1.2's stay in
``views/``.

1.2
---

Release 1.2 is the design on the tree of commit 22d7e6a, built and signed
off from a fresh clone in run release-1.2 (``runs/release-1.2.rst``).
Release 1.1 stays buildable from its own commit, b95aba8. The top keeps
release 1.1's outline and every pin of its abstract (``make pin-check``), so
a block placed for 1.1 takes 1.2 unchanged.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The link drops a stale replacement as soon as it reaches one of its two
  slots, whole or part-loaded, without waiting for an audio header, so a
  packet is replaced however many stale replacements stand ahead of its own,
  up to what the queue and the slots hold, when its replacement enters the
  queue at least 20 cycles before its header reaches the parser
  (Kankan-FRL design plan, Audio replacement). Release 1.1 dropped one at a
  header. Cases ``stale_replacements`` and ``stale_burst`` fail on 1.1.
* The link drops index words past the window's right edge while the line
  still passes, so the next line's first word is used whatever pixel the
  window starts on (OSD data). Case ``osd_leftover`` fails on 1.1.
* The partition's error table keeps an entry stale when a cut codeword
  that took it is replaced in turn. In release 1.1 a burst of codewords cut
  short by SR could bring an entry round twice before its first holder's
  verdict, and that holder's corrections then landed on the next full
  codeword, which left with wrong characters, ``dec_bad`` low and new
  parity. The surviving mutant 21 led to it; case ``cut_burst`` fails on
  1.1. The partition keeps release 1.1's outline.
* Top-level cases for counter saturation (the lanes' code-violation
  counters), the unlock and re-lock when a deskew FIFO fills, units of depth
  3 inside a window, and stale and missing splice decisions. They pass on 1.1
  and 1.2.
* The top's clock trees: the band's port registers are clocked by the stock
  tree, and both trees are built from LVT buffers. Hold is repaired once on
  each extraction with the kit's delay cells, and the sign-off ECO round
  repairs and reports on sign-off's extraction. The finish stage reads
  +37.4 ps against 1.1's -62.1 ps, and the top holds 11,132 hold buffers
  against 24,564 (``runs/band_closure.rst``).
* Flat timing counts every port budget from the mean clock arrival as
  sign-off does, and agrees with it within 1.3 ps.
* New project scripts: ``make pin-check`` (the abstract against 1.1's pins),
  ``make density`` (the band's placed density) and ``make mutant-proofs``
  (equivalence proofs of the surviving mutants).

Views and manifest
~~~~~~~~~~~~~~~~~~

``make handoff`` builds the same 26 files as in release 1.1, with
``MANIFEST.txt``. Both levels' files are new: the partition's layout changed
with the error table's fix (its outline and abstract size are 1.1's), and
the top's timing models, netlists and GDS come from the new layout, while
its abstract is byte-equal to release 1.1's. In run release-1.2 the
manifest names commit 22d7e6a, records the partition's GDS as judged
SIGNOFF PASS and the top's as judged SIGNOFF OPEN, and gives the top's
merged GDS the sha256
``8d0291e3afc0b731ff005f947ebc3879e6d0bc31953ea666688a9fe1a7c2db83``. The
hand-off holds about 1.0 GB.

What is closed
~~~~~~~~~~~~~~

* The partition signs off: SIGNOFF PASS, setup +30.0 ps at SS, hold
  +9.3 ps at FF, 28.3 mW on the workload and a die of 10,048 um2 against the
  goal of 10,300 um2.
* The top meets every check of the sign-off command but the drop analysis,
  the lock and record checks included: setup +32.9 ps at SS (a scan lockup
  latch into a partition's scan input, every flip-flop path no less), hold
  +10.7 ps at FF, port skew 21.4 ps against 47.15 ps, clock slew 55.1 ps
  against 60 ps, clean DRC and LVS, equivalence, the bench, coverage (lines
  98.8%, branches 96.7%, against 98.0% and 95.2% in 1.1), faults and
  mutants (30 of 30 and 20 of 20), a die of 120,065 um2 against 122,000 um2.
* The project's own checks pass: four-state simulation of the RTL and the
  routed netlists, flat timing of the top with its partitions in both modes
  at SS and FF (setup +32.1 ps, hold +9.3 ps, the transmit ports +239.3 ps),
  the port registers within 19.0 ps (SS) and 19.0 ps (FF) of their mean
  against 30 ps, scan shift through all eight chains of the top and four of
  the partition, the floorplan with the lane order, the pins of release
  1.1, the drop with the partitions' current spread along their pins
  (1.39% and 1.26%), the memory check and the SLVT share.
* Every lane leaves its transmit pin 222 cycles after its receive pin, with
  no spread across the eight lanes, and takes a codeword every 49.51
  cycles.

What stays open, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The top's verdict is SIGNOFF OPEN on the same ``tool:`` row as in 1.1:
  the command's drop analysis draws each partition's current at the middle
  of each of its M6 supply pins and reads 3.54% (VDD) and 2.75% (VSS) at
  points inside the partitions. The project's spread analysis reads 1.39%
  and 1.26%, and with the partition's own 0.31% and 0.26% the two levels
  come to 1.70% and 1.52% against 2.5% a rail.
* Replacements for audio packets that never reached the link still allow
  only one ahead of a packet's own, and a window that reaches past the end
  of the line keeps the old OSD behaviour (Kankan-FRL design plan, Audio
  replacement and OSD data).
* Four partition mutants survive the draws (28 of 30 and 18 of 20), and no
  equivalence proof of them ended. Only the lanes' code-violation counters
  are driven to saturation at the top level. A lane's stale decisions can
  back up under full input, found by reasoning and not tested. The band
  keeps 1,214 global-route edges over the router's reserve, all with free
  tracks (README, and integration notes, Open items and known weaknesses).
* Every figure that passes through an SRAM rests on its typical-only timing
  view and its 3 mW of power, and is an estimate.

1.1
---

Release 1.1 is the design on the tree of commit b95aba8, built and signed
off from a fresh clone in run release-1.1 (``runs/release-1.1.rst``).
Release 1.0 stays buildable from its own commit, ed09e9f. The partitions,
the RTL and the testbench are the same in both releases.

What changed, and why
~~~~~~~~~~~~~~~~~~~~~

* The transmit lanes leave the east edge in lane order, lane 0 northmost,
  as the receive lanes enter the west edge. Release 1.0 had them as 1, 0,
  3, 2, 5, 4, 7, 6 from north to south, against the requirements
  (Floorplan), so the transmit PHY's lanes would have crossed one another
  at the chip level. In each row the west partition's lane now takes the
  upper half of both edges. Its transmit bus crosses the die through the
  channel above its row, because M7 runs north to south and cannot carry
  it over the east partition (Kankan-FRL design plan, Floorplan of the
  top). If you placed release 1.0, every transmit pin moves. The receive
  pins stay where they were.
* The floorplan check holds each edge's pins to lane order, on the placed
  top and on its abstract, and fails on the abstract of release 1.0.
* The top's power grid has one more VSS strap on M9, at x = 6 um under the
  VSS bump column on the west edge, and the drop analysis feeds the VSS
  bumps on the west and south edges. With the transmit lanes moved, the
  west strip's VSS drop had read 2.21% against 2.0% (run top-15). Your
  bumps must feed the new pin.
* The top's placement picture shows the placement density, and flat timing
  reports the worst paths at the lane ports.
* The 1.0 README and integration notes gave the top's height as 363.69 um.
  The abstract has 363.96 um, and the die area of 120,065 um2 was right.

Views and manifest
~~~~~~~~~~~~~~~~~~

``make handoff`` builds the same 26 files as in release 1.0 (listed under
1.0 below), with ``MANIFEST.txt``. The partition's GDS, abstract, timing
models, netlists and SPEF are the same as in release 1.0. The top's are
new: its abstract has the transmit pins in lane order and the west VSS pin,
and its timing models come from the new layout. In run release-1.1 the
manifest names commit b95aba8 without uncommitted changes, records the
partition's GDS as judged SIGNOFF PASS and the top's as judged SIGNOFF OPEN,
and gives the top's merged GDS the sha256
``38d057d9f8812119ac3c79968b295f2806d6e4354412e4ddfefbf3176d7a69b3``. The
hand-off holds about 1.1 GB.

What is closed
~~~~~~~~~~~~~~

* The partition signs off as in release 1.0: SIGNOFF PASS, setup +32.2 ps
  at SS, hold +7.1 ps at FF, 28.26 mW on the workload and a die of
  10,048 um2 against the goal of 10,300 um2.
* The top meets every check of the sign-off command but the drop analysis,
  the lock and record checks included: setup at SS 0 ps on a scan lockup
  latch that borrows from its open phase and +4.2 ps to flip-flops, hold
  +7.5 ps at FF, the transmit ports +101.4 ps against their 380 ps budget,
  port skew 30.0 ps against 47.15 ps, clean DRC and LVS, equivalence, the
  bench, coverage, faults and mutants (30 of 30 and 20 of 20), a die of
  120,065 um2 against 122,000 um2.
* The project's own checks pass: four-state simulation of the RTL and the
  routed netlists, flat timing of the top with its partitions in both
  modes at SS and FF, the port registers within 23.6 ps (SS) and 21.8 ps
  (FF) of their mean against 30 ps, scan shift through all eight chains of
  the top and four of the partition, the floorplan with the lane order,
  the drop with the partitions' current spread along their pins (1.50% and
  1.69%), the memory check and the SLVT share.

What stays open, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The top's verdict is SIGNOFF OPEN on the same ``tool:`` row as in 1.0:
  the command's drop analysis draws each partition's current at the middle
  of each of its M6 supply pins and reads 3.54% (VDD) and 2.74% (VSS) at
  points inside the partitions. The project's spread analysis reads 1.50%
  and 1.69%, and with the partition's own 0.25% and 0.28% the two levels
  come to 1.75% and 1.97% against 2.5% a rail.
* The top's timing margins are thinner than in release 1.0 (setup +4.2 ps
  to flip-flops against +11.5 ps, hold +7.5 ps against +10.9 ps, port skew
  23.6 ps against 19.6 ps). Flat timing, which counts the transmit budget
  from the register that the constraints name for the mean arrival, reads
  +12.7 ps on the transmit ports where sign-off reads +101.4 ps. Global
  routing shows more edges over the router's reserve in the band (1,598
  against 394, all with free tracks), for a cause that was not found.
* The weaknesses of release 1.0 that no check fails stand as they were
  (README, and integration notes, Open items and known weaknesses).

1.0
---

Release 1.0 is the design on the tree of commit ed09e9f, built and signed
off from a fresh clone in run release-1.0 (``runs/release-1.0.rst``).

What it holds
~~~~~~~~~~~~~

``make handoff`` builds the hand-off in ``build/handoff`` (Kankan-FRL
integration notes, Views):

* GDS of the partition ``frl_lane``, and of the top ``kankan_frl`` merged
  with the partition in all eight instances;
* LEF abstracts of both levels, and Liberty timing models of both levels at
  SS, TT and FF, each written in a session with one corner from constraints
  without the clock port's driver (also committed in ``views/``, checked by
  each level's ``rebuilt`` check);
* the routed netlists of both levels, with and without supply connections,
  their SPEF at each corner, and the SDC of each mode;
* the integration notes and the rebank record;
* ``MANIFEST.txt``, which lists every file with its size and sha256, the
  commit whose tree built it and each level's sign-off verdict.

In run release-1.0 the hand-off held 26 files (about 1.0 GB) with the
manifest, which records the partition's GDS as judged SIGNOFF PASS and the
top's as judged SIGNOFF OPEN. The top's merged GDS has the sha256
``bcc87b978a4ad02238b3de80fcccb9311385cba521d8d4f88c56d63e06044b10``.

What is closed
~~~~~~~~~~~~~~

* The partition signs off: SIGNOFF PASS, with setup +32.2 ps at SS, hold
  +7.1 ps at FF, 28.26 mW on the workload and a die of 10,048 um2 against
  the goal of 10,300 um2.
* The top meets every check of the sign-off command but the drop analysis:
  setup +11.5 ps, hold +10.9 ps, port skew 16.4 ps against 47.15 ps, clean
  DRC and LVS, equivalence, the bench, coverage, faults and mutants
  (30 of 30 and 20 of 20), a die of 120,065 um2 against 122,000 um2.
* The project's own checks pass: four-state simulation of the RTL and the
  routed netlists, flat timing of the top with its partitions in both modes
  at SS and FF (setup +9.5 ps, hold +7.1 ps), the port registers within
  19.6 ps (SS) and 14.9 ps (FF) of their mean against 30 ps, scan shift through all eight chains of the top and four of the
  partition, the drop with the partitions' current spread along their pins
  (1.34% and 1.58%), the memory check and the SLVT share.
* Every lane leaves its transmit pin 222 cycles after its receive pin, with
  no spread across the eight lanes, and takes a codeword every 49.51
  cycles.

What stays open, and why
~~~~~~~~~~~~~~~~~~~~~~~~

* The top's sign-off verdict is SIGNOFF OPEN on one ``tool:`` row: the
  command's drop analysis draws each partition's current at the middle of
  each of its M6 supply pins, where the partition's own analysis feeds it
  along the pins, and so reads 3.54% (VDD) and 2.94% (VSS) at points inside
  the partitions, against the top's 2.0%. The project's ``make ir-spread``,
  the same analysis with each partition pin cut at the top's 10.8 um M7
  pitch, reads 1.34% and 1.58%; with the partition's own 0.25% and 0.28%
  the two levels come to 1.59% and 1.86% against 2.5% a rail.
* Known weaknesses that no check fails are listed in the README and in the
  integration notes (Open items and known weaknesses): the one stale
  replacement that a link drops at an audio header, the OSD word that can
  be dropped after a long run, the cases not yet tested at the top level,
  and four surviving partition mutants that were argued equivalent from the
  RTL but not proved by a tool.
* Every figure that passes through an SRAM rests on its typical-only timing
  view and its 3 mW of power, and is an estimate.
