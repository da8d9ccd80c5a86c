Release 1.5, second changes: whole pixel units, a delivery bound and new outlines
=================================================================================

Release 1.5's first fixes (``runs/fixes_1.5.rst``) left two faults of the
same causes at the top's pins, one fault of the copy case's test, and an
outline that missed the die area goal while the partition missed its
utilization. The locked limits then took release 1.5's netlists: die area
goals of 10,600 um2 for the partition and 131,000 um2 for the top. The
second changes are patches that apply after the first fixes
(``eco/fixes_1.5_part2_rtl.patch``, ``eco/fixes_1.5_part2_tests.patch``),
and both levels were laid out anew in their new outlines.

Faults and changes
------------------

================================ ============================================= ================================
Fault                            Change                                        Case
================================ ============================================= ================================
a pause inside an overlay window stage 4 marks a unit that starts in a late    ``pause_late_unit`` (fails on
left a pixel unit partly         column and ends in an in-time one, and stage  the RTL of commit 93d1558,
overlaid (unit 10 across payload 5 leaves it unspliced in both                 ``make cases-93d1558``)
columns 4 and 5)
at two characters a cycle a      none in the RTL: the specification bounds     ``lock_slips_bound`` (at the
deskew backlog never drains, and delivery to 120 characters in any 64 cycles   bound; its generator fails on
after seven slips every          for relock                                    the same input at full rate)
alignment fails
the copy case no longer caught   both links end their audio pairs in the same  ``copy`` (fails with the fault
``copy_small_buffer``            cycle at two characters a cycle               patch)
================================ ============================================= ================================

Whole pixel units
~~~~~~~~~~~~~~~~~

A column whose earliest character waited more than 20 cycles returns mask
zero, but stages 5 and 6 placed each unit's colour in every column that the
unit spans, so a unit that started in a late column took its colour in the
next, in-time column. The packet gate now passes its late flag with each
column, stage 4 marks the units that cross from a late column into an
in-time one (in the same cycle, or through a registered flag whenever the
next column comes), and stage 5 clears their overlay flag. The merge then
keeps read A's bits of the marked unit and the next unit's colour in a
shared symbol. The change adds about 17 registers and 45 gates a link and
leaves ``TOP_LOOP``, the latency and the ports as they were.

The other order, an in-time column followed by a late one, is not mended:
the in-time column's decisions would have to wait for the next column's
lateness, which can come many cycles later. The specification states it
(Decisions). Case ``pause_late_unit`` drives the fault's input (RGB 4:4:4 at
8 bits, lanes 1 to 3 three characters behind lane 0, a 26-cycle pause);
its generator checks that payload columns 2 to 4 are late and that no unit
leaves partly overlaid except one that ends in a late column, and it failed
on the model before the change ("unit 10 leaves partly overlaid as
0x10c4c3, received 0x10c485, colour 0x7692c3"). The regenerated
``splice_decisions`` and ``receive_stop`` each hold one such unit and
changed in their transmit data only. With the new RTL and the model before
its change, those two cases failed on lane 0 of their link alone, and every
other case passed, so no outcome changed where no unit crosses from a late
column.

A separate set of nine scratch cases (every format that can split a unit,
both orders, and a late column whose next column comes 30 cycles later
after a second pause) passed on the new RTL and failed on the RTL before
it. They were not kept.

Delivery bound
~~~~~~~~~~~~~~

Every data character needs its own decision on ``spl_*``, two a lane a
cycle, so no deskew can pop or discard faster than two characters a lane a
cycle, and at two characters a cycle no FIFO count can fall. Each loss of
lock at full rate leaves a backlog. On the fault's input (sixteen slips of
one GAP character, lanes 2 and 3 two characters behind) the model reads the
FIFO counts 3, 3, 1, 1 after the first lock column pops, one more at every
slip up to 11, 11, 9, 9 at the seventh, and the eighth relock overflows:
``link_unlock`` 59 and 8 frame starts of 20 in the case's 36 super blocks.
The bench gave the same outcome on the RTL. With one empty cycle in every
sixteen on every lane (at most 120 characters in any 64 cycles) the model
reads ``link_unlock`` 32, 20 frame starts of 20 and every replacement used,
and the bench passes. One empty cycle in 32 or 64 also recovered on this
input, but was not taken as the bound, because other losses of lock leave a
larger backlog than a slip of one character: a sync character that waits
alone and fails can leave six characters behind it (specification, Deskew
and lock).

The copy case
~~~~~~~~~~~~~

Release 1.5's packet gate holds an audio packet of four or fewer columns
until its last column is in. At the 12 Gbps delivery a five-word copy took
about 8 cycles to arrive, so each link's first packet had left the copy
buffer for the sideband FIFO before its second header reached the parser,
and even the eight-word buffer of ``copy_small_buffer`` held every pair. The
case now drives both links' pairs at two characters a cycle so that they end
in the same cycle. The sideband takes one link's packet at a time, so the
other link holds its first packet when its second header comes, ten words
as the specification states. The case passes on the design, and with the
fault patch the second packet of each pair is lost on both links.

Outlines
--------

The partition is planned from its netlist again, at 54% with a repair
margin of 4% and an outline of 2.29:1: core 151.2 x 63.72 um, die
155.52 x 68.04 um (10,582 um2). It read 53.9% placed and 56.2% released,
against 56.7% and 59.8% in the kept core of releases 1.1 to 1.4.

The top's die width follows from the partitions, and with them wider, a
ratio of 0.90 and the goal of 131,000 um2 leave a band of 72.36 um when the
strips go back to 8.64 um and the column gap is 10.8 um. That band plans the
top's cells at 64.1%, against 67.2% in the outline of run top-30 and 74.6% in
run outline-1.5, and the die is 343.494 x 381.24 um (130,954 um2).

========== ======================================== ============ ============ ============== =========
Run        Sources and outline                      Place (ps)   CTS (ps)     Sign-off ECO   Overflow
========== ======================================== ============ ============ ============== =========
top-30     commit 44000a9, band 70.2 um             -120.2 (1)   -40.2        +3.4 ps        1,772
outline-2  commit 93d1558, band 72.36 um            -313.5 (1)   -49.6        -0.0 ps        863
top-32     with the second changes, band 72.36 um   -352.5 (1)   +6.7         +10.5 ps       1,412
outline-3  top-32's sources, 6.75 um channel below  -434.8 (1)   -72.8        -14.2 ps       not read
           row 3, band 73.71 um
========== ======================================== ============ ============ ============== =========

(1) before the clock tree, paths through the partitions' timing models
between edge registers, which the built tree removes.

Setup at the ECO round is on OpenRCX's extraction; overflow is the global
route's, which the router's rerouting cleared in every run. In run top-32
the worst path again runs from the main link's deskew counts into its ages
(+10.5 ps). Run outline-2 tried the outline on the sources before the
second changes; its worst paths at the tree ran from the zone-2 parser's
``lane_select`` through the packet gate.

The floorplan check then failed on run top-32's abstract and layout: the
partitions, 1.08 um taller than before, lift row 2 to 86.40 um, and seven
receive pins of lane 5 (``rx_lane5_data[0]`` and ``[10]`` to ``[15]``),
which keep their release 1.1 places at y 85.31 to 85.88 um, lie up to 1.09
um below it. Run outline-3 narrowed the channel below row 3 to 6.75 um and
gave the band the 1.35 um, which lifts every row over its pins at the same
die size. Its ECO round missed setup by 14.2 ps on one path, from a scan
lockup latch, clocked on the falling edge at the far end of the band's tree,
through four repair buffers to lane 4's ``scan_in[0]`` (its clock 612 ps
after the edge, against 345 ps at the partition's clock pin). The run was
stopped before its spares and not taken, and top-32's layout was rebuilt
from its scripts, byte for byte, for the release. The pins stay outside
their row and the check's miss stays in ``signoff/pending``.

What was run
------------

* Both cases of the second changes and the regenerated ones, on their own
  copies: ``pause_late_unit`` failed on the RTL of commit 93d1558 and
  passes now (``make cases-93d1558``); ``lock_slips_bound`` and the copy
  case pass, and the copy case fails with ``copy_small_buffer`` applied.
* Run lane-20a, the whole sign-off of ``frl_lane-1.5`` on the new outline:
  28 checks passed, ``rebuilt`` and ``record`` failed on the committed views
  and recorded areas of the old outline, as expected.
* Run lane-20, the same with the new views and ``--record``: SIGNOFF PASS,
  29 checks, setup +29.4 ps at SS, hold +9.4 ps at FF, 28,526 cells,
  28.51 mW, drop 0.40% on VDD and 0.42% on VSS, utilization 56.2%, die
  10,582 um2, coverage 99.8% and 98.5%, mutants 28 of 30 and 17 of 20.
* Run top-32, the whole sign-off of ``kankan_frl-1.5`` with ``--record``: 30
  checks passed, setup +10.4 ps at SS and hold +11.2 ps at FF, 89,005 cells,
  276.6 mW, die 130,954 um2 (goal 131,000), coverage 98.8% and 97.0%,
  mutants 26 of 30 and 15 of 20, faults 11 of 11, DRC and LVS clean;
  SIGNOFF OPEN with ``ir`` (3.69% on VDD, 3.09% on VSS) under its ``tool:``
  row. Retried in this run as the row asks, the command gave the figures of
  release 1.4 and earlier runs of 1.5 again.
* The project's own checks on lane-20 and top-32: four-state on the RTL and
  the netlists, flat timing (+10.3 ps setup at SS, +9.4 ps hold at FF),
  port-register insertion delay (29.0 ps at SS, 13.7 ps at FF, at most 30),
  scan shift (eight chains of 7,411 to 7,420 flops, four of 1,109 in the
  partition), ``pin-check-1.5``, ``spare-check`` (reach 16.3 um in the
  partition, 25.0 um at the top), ``memory-check``, ``vt-check`` and
  ``ir-spread`` (1.32% on VDD, 1.43% on VSS) passed with their self-tests;
  ``floorplan-check`` failed on lane 5's seven receive pins.
* A review of the two specification changes from the requirements and the
  specification alone found four faults in their wording, all reworded
  before the layout (``doc/design_review.rst``).

Mutants
-------

The top's draws kept the survivors of run top-31: 0, 9, 18 and 19 over all
modules (``runs/fixes_1.5.rst``), and 99, 102, 104, 106 and 107 in the
control draw. Each control survivor was worked from the RTL:

* 99 holds the window registers' load condition true. Those registers are
  clocked only through a clock gate whose enable is that condition or the
  reset, so with ``scan_en`` low the register already takes a value only
  when the condition holds (argued, not proved).
* 106 resets ``stream_frame_start`` of the main link to ones. Its readers
  load the key, palette and copy settings in the first cycles after the
  reset, from configuration registers that the same reset has cleared and
  that no write can reach before the third cycle (argued, not proved).
* 102 and 104 lose the resets of zone-2's ``stream_valid`` and of the main
  deskew's counts. In the mutated netlist that the bench runs, each
  register is written by two statements in one clocked block: first the
  reset value, under a condition that the mutant holds true, and then the
  next value whenever the synchronized reset is high, which overrides the
  first. With the reset low both versions clear the register, so the mutant
  changes nothing in any cycle (read from the netlist, not proved).
* 107 keeps one deskew age entry of lane 0 through a reset. After the reset
  the count is zero, so the head's age reads zero, and the first cycle after
  the release rewrites every age (read from the RTL, not proved). A trial
  case that holds an unlocked sync character with four characters behind it
  in lane 0's FIFO across a core reset passed on both mutants, and failed,
  as does ``reset_core``, on a copy of the RTL whose count reset was removed
  in the source (scratch, not kept).

Survivor 18 of the draw over all modules, which run top-31 left not worked
through, inverts the splice queue's test of a decision held behind its
count in lane 4. The queue reads that test only when a settled data
character finds a decision with another tag at its place, which needs a
full queue or an owed count held at its limit. The decision loop leaves at
most 42 decisions queued against 48 places, and the specification keeps the
owed count below its limit at the top's pins, so no top case can show it.
The reference model, probed on all 38 cases, never met a decision with
another tag at a settled character's place (largest queue 42, largest owed
count 9), and the mutant passed every case (scratch, not kept). The lane's
own bench, which drives ``spl_*`` directly, is where that bookkeeping can be
tested.

What is open
------------

The top is not signed off: the command's drop check stands as a ``tool:``
row, where the project's spread analysis meets the limit. The floorplan
check fails on seven receive pins of lane 5 below its row. Above the
delivery bound a link that loses lock can stay unlocked, and a unit that
ends in a late column still leaves split; the specification states both.
