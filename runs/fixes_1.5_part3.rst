Release 1.5, third changes: a pixel unit whole across a pause
=============================================================

Release 1.5's second changes (``runs/fixes_1.5_part2.rst``) kept a pixel
unit whole when it starts in a late column and ends in an in-time one. The
other order remained: a unit that starts in an in-time column and ends in
one made late by a pause left with its colour table entry in the first
column and as received in the second. The third changes are patches that
apply after the second ones (``eco/fixes_1.5_part3_rtl.patch``,
``eco/fixes_1.5_part3_tests.patch``). The partition does not change, and
the top was laid out anew from the patched sources in its release 1.5
outline.

Fault and change
----------------

A column is late when its earliest character has waited more than 20
cycles, and that is known only when the column leaves the packet gate. The
column before it had left by then, with the unit's colour in its decisions.
On the fault's input (RGB 4:4:4 at 8 bits, lanes 1 to 3 three characters
behind lane 0, every lane paused for 26 cycles) unit 2 left its first 16
bits, lane 3's character of payload column 1, with the colour table entry
and its last 8 bits, in lane 0's character of column 2, as received.

The packet gate now holds each payload column of a video packet but the
last until the link's next header or payload column, or a cut, is in the
gate, within the column's own 20-cycle wait and the gate's nine places. When
the next payload column comes in, the gate foretells whether it will leave
in time from its slack and its place in the queue, and passes that with the
held column as an ``open`` flag: set when the next column will be late, when
the column was released without it, or when a header or a cut ends the
packet. Stage 4 marks a unit that runs from an in-time column with the flag
set into the next column, in the same cycle or through the overlay's carry
flag, and stage 5 overlays it in neither column. A unit whose second column
comes more than 20 cycles after its first column's earliest character
therefore leaves as received in both, also when both columns are in time,
which the specification states (Packet gate, Decisions).

The change adds 15 registers to each gate (a flag a row, the packet and hold
state and the held row) and two after it. Synthesis writes 89,677 cells and
23,846 registers in the top; the sign-off's size check counts 89,669 cells,
89,273 of them buffers and ties aside (89,005 and 88,665 in run top-32). ``TOP_LOOP``, the latency
and the ports do not change.

The model mirrors the hold cycle by cycle, and at every hold that a payload
column ends it checks that the foretold lateness equals the one with which
that column leaves. No case and no scratch run tripped the check.

Cases
-----

================================ ============================================== ==========================
Case                             Input and outcome                              On the RTL of commit
                                                                                4240eca
================================ ============================================== ==========================
``pause_open_unit`` (new)        main paused 26 cycles and zone-2 10 cycles     fails
                                 between two in-time payload columns of a
                                 4:2:2 12-bit packet; main's unit 2 leaves as
                                 received in both columns, zone-2's with its
                                 colour in both
``pause_late_unit`` (changed)    the fault's input; unit 2 now leaves as        fails
                                 received in both columns, unit 10 as before
``splice_decisions``,            regenerated: a unit beside a stop inside the   not run there
``receive_stop``                 overlay window now leaves as received in both
================================ ============================================== ==========================

``make cases-4240eca`` runs the first two on the RTL of commit 4240eca with
the new test patch, where each must fail. Both generators check their
outcome without the model's overlay: every unit that starts or ends in a
late column, or runs from an open column into the next, as received, and
every other unit with its colour. With the model before the change, the new
case's generator failed ("lane 0's character of payload column 3 leaves
0x6862, not 0x3103").

A scratch sweep of 20 cases (not kept) paused both links between two
payload columns for 12 to 30 cycles, with four lane skews and five formats,
so that held columns were released open by their wait (46 columns) and
resolved by a next column foretold late (18). The bench passed all of them
on the new RTL.

Layout
------

Run top-33 laid out the top from the third changes' sources (commit
899c563) with the flow and outline of run top-32, at eight threads, and
put in its spares. The partition's sources do not change, and its flow,
run again from empty on the same scripts, gave lane-20's layout and views
again (placement -1.6 ps, route +29.4 ps, spares +33.1 ps setup and +9.4 ps
hold); its whole sign-off on it is run lane-21.

========== ============ ============ ============ ============ ============ ============
Run        Place (ps)   CTS (ps)     Route (ps)   ECO (ps)     Spare (ps)   Overflow
========== ============ ============ ============ ============ ============ ============
top-33     +9.8         -0.0         +5.1         +10.9        +10.8        1,242
========== ============ ============ ============ ============ ============ ============

Setup is at SS and the flow's own timing; hold after the ECO round and the
spares is +10.8 ps at FF. Overflow is the global route's, which the router's
rerouting cleared; detailed routing ended with no violations. The top was
built twice from empty at eight threads, the second time on another
machine, and both builds gave the same timing and the same views.

What was run
------------

* ``make THREADS=8 spare-top`` from an empty build folder: synthesis of
  both levels, the partition's flow and spares, the top's flow with its ECO
  round and spares; then ``make views-1.5``, whose top timing models the
  views commit after commit 04ab42d holds (the abstracts and the
  partition's views did not change).
* ``make signoff-frl_lane-1.5 SIGNOFF_FLAGS="--record -j 8"`` (run lane-21):
  SIGNOFF PASS, 29 checks passed; setup +29.4 ps at SS, hold +9.4 ps at FF,
  28,532 cells, 28.51 mW on the workload, static drop 0.402% on VDD and
  0.424% on VSS, lines 99.8% and branches 98.5% covered, mutants 28 of 30
  and 17 of 20 caught, die 10,582 um2.
* ``make signoff-kankan_frl-1.5 SIGNOFF_FLAGS="--record -j 8"`` (run
  top-33): SIGNOFF OPEN with 30 checks passed and ``ir`` open under its
  ``tool:`` row (3.6927% on VDD at ``u_lane5``, 3.0929% on VSS at
  ``u_lane2``); setup +10.95 ps at SS, hold +10.8 ps at FF, 89,669 cells,
  278.2 mW on the workload, die 130,954 um2, lines 98.9% and branches
  97.05% covered, mutants 26 of 30 and 14 of 20 caught, deliberate faults
  11 of 11 caught, bench 16 of 16 items, DRC and LVS passed. A first start
  of this run, before the partition's sign-off had written its report,
  ended its ``power`` check in an error for want of that report and was
  stopped; the run above followed the partition's.
* ``make cases-4240eca``: ``pause_open_unit`` and ``pause_late_unit`` both
  fail on the RTL of commit 4240eca (first errors at cycles 791 and 792 on
  lanes 2 and 3).
* ``make own-checks`` on both layouts (``runs/release-1.5/own_checks.txt``):
  every check passed but ``floorplan-check``, which fails on the same seven
  receive pins of lane 5 as in top-32. Flat timing +10.8 ps setup at SS and
  +9.4 ps hold at FF; port registers within 25.7 ps (SS) and 18.9 ps (FF)
  of their mean; scan shift through all eight chains of the top (7,415 to
  7,424 flops) and four of the partition; spares within 25.3 um of every
  logic cell; ``ir-spread`` 1.374% on VDD and 1.544% on VSS against 2.0%.

The top's control draw has one new survivor, 90, in zone-2's packet gate:
it ties a hold flag (``vhold_next`` or ``vhold_incoming``), as the flag
stands after the input walk's test of an earlier held column, to zero ahead
of the test that holds a new one. That earlier test clears both flags
whenever the first is set, and the second is never set without the first,
so both are already zero there and the mutant computes the same logic; this
is argued from the RTL, not proved.
Survivors 100, 103, 105, 107 and 108 are the mutants 99, 102, 104, 106 and
107 of run top-32, renumbered by the new lines.
