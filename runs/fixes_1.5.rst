Release 1.5: fixes of the link, lane and OSD faults, and a new layout
=====================================================================

Six faults seen at the top's pins were fixed at their causes as patches on
release 1.4's sources, ``eco/fixes_1.5_rtl.patch`` and
``eco/fixes_1.5_tests.patch``, which apply after release 1.3's patches. A
review of the fixes' plan found two more faults of high severity and ten
others (``doc/design_review.rst``, review of the release 1.5 fixes). Release
1.5 is a new layout of both levels from the patched sources, signed off with
``signoff/frl_lane-1.5.toml`` and ``signoff/kankan_frl-1.5.toml``.

Faults and fixes
----------------

============================== ================================================ ================================
Fault                          Fix                                              Case (fails before the fix)
============================== ================================================ ================================
a four-character skew at two   the lock cycle pops the lock column with the     ``lock_full_rate``
characters a cycle unlocks a   next one
cycle after the lock
a FIFO that filled while its   alignment judged on arrival from each lane's     ``lock_backlog``
sync character waited never    first SR or SSB, a wait that can no longer end
drained at full rate           legally ends at once, FIFOs of twelve
an SR column right after a     the deskew unlocks in the cycle that pops the    ``lock_after_mixed``,
mixed column was skipped       mixed column and judges a sync column already    ``lock_after_backlog``
                               held at once
a full codeword marked late    read A and read B count the allocations after    ``table_reuse``
by an earlier holder of its    the codeword that they pass and look the entry
table entry                    up only while it is the codeword's own
an OSD word dropped at a       edge and between-lines positions counted in the  ``osd_sampling_change``,
change of sampling             last video header's format; the early drop's     ``osd_edge_slot1``,
                               enable and edge loaded with the frame number     ``osd_edge_after_audio``
a pause inside a replaced      a packet gate holds audio packets until their    ``pause_in_packet``,
audio packet leaves it partly  last payload column is in and lets them through  ``pause_after_header``,
replaced                       whole only when every payload column is in time  ``replace_across_parity``
============================== ================================================ ================================

The first seven cases failed on release 1.4's RTL, each in a run of its own,
before the decision loop was lengthened. Since release 1.5 changes ``L``,
every case now fails on release 1.4 by its latency alone. The four later
cases failed on the sources before their own fix: ``lock_after_backlog``
(the alignment failed at an overflow, 3 replacements used of 4),
``osd_edge_after_audio`` (47 transmit mismatches, ``osd_late`` 2 where 1 is
due), ``pause_after_header`` (``repl_used`` 0 of 4 on both links, 801
mismatches) and ``replace_across_parity`` with the gate's old limit of 13
cycles (``repl_used`` 0 of 8, 2,703 mismatches). ``replace_back_to_back``
and ``pause_whole`` show behaviour that the design already had.

The decision loop
-----------------

At 12 Gbps with four characters of skew, a four-column audio packet that
spans a codeword's parity columns needs about 19 cycles in the gate, against
13 in the reviewed plan. Read B moved 8 cycles later (``D_B`` 216,
``SPLICE_DEADLINE`` 29, ``L`` 230, the requirements' bound) and the splice
queue grew from 32 to 48 decisions. Run ``replace_across_parity`` measured
payload waits of 14 to 19 cycles, and 40 seeds of the pattern gave 17 to 20,
never more, so those packets are replaced with no cycle to spare.

Timing of the top
-----------------

The first new layout (run fixes-1.5, gate between stages 2 and 3 in the
same cycle) missed setup by 144 ps from the parser's ``lane_select`` through
the gate into stage 3, with a global-route overflow of 8,493: the gate put
its logic between two stages that were already full, and the band was
planned at 79.5%.

Three changes followed, each judged at placement and the clock tree:

* a register stage after the gate (``TOP_LOOP`` 9), paid for by the longer
  loop above;
* a band of 70.2 um instead of 59.4 um, strips of 11.34 um and a column gap
  of 11.88 um, which plans the band at 66.1% and keeps the outline ratio at
  0.90. The pins keep their places along their edges;
* the gate's tests of stored rows against a header held from an earlier
  cycle now read registers only (a new header always lands behind the stored
  rows), and the deskew chooses between its two counts after the
  subtraction rather than before. Both were proved equal to the previous
  RTL by a combinational equivalence check of the module with its registers
  matched by name (Yosys ``equiv_make``, ``equiv_simple``; scratch, not kept).

========= ======================================= ============ ============ ============== =========
Run       Sources                                 Place (ps)   CTS (ps)     Sign-off ECO   Overflow
========= ======================================= ============ ============ ============== =========
fixes-1.5 gate in stage 2                         -124.1       -163.2       -144.2 ps      8,493
new-1.5a  register after the gate, band 70.2 um   -584.0 (1)   -73.4        -46.8 ps       870
new-1.5b  and stored-row tests from registers,    -220.5 (1)   -0.5         +3.6 ps        1,552
          the OSD and lock fixes
new-1.5c  and the gate without the header wait    -288.1 (1)   -31.0        -6.3 ps        1,049
new-1.5d  as new-1.5c, partition's SRAM clock     -328.6 (1)   -54.8        not run        2,662
          repaired
top-29    and the deskew count chosen after the   -109.6 (1)   -124.0 (2)   -24.3 ps       1,803
          subtraction
new-1.5e  and the gate's rows written for every   +21.3        -29.2        +0.4 ps        1,117
          input column, the deskew's search once
          for each value of its two landing flags
new-1.5f  and the count behind the first flag     -271.2 (1)   -68.1        -52.8 ps (3)   not kept
          kept as a thermometer
top-30    new-1.5e with the one-hot search and    -120.2 (1)   -40.2        +3.4 ps        1,772
          the pops on the first two flags
          (release 1.5)
========= ======================================= ============ ============ ============== =========

(1) before the clock tree, paths through the partitions' timing models
between edge registers, which the built tree removes. (2) the core reset's
synchronizer to the ``dec_`` registers of lane 7, which routing repaired
(-36.6 ps after routing, on the zone-2 link's paths). (3) before the ECO
round's repair, which was stopped (TNS -30,732 ps).

In new-1.5a the worst paths still ran from ``lane_select`` through the
gate's queue arithmetic into its own rows (-56.2 ps at routing), with the
launching register's clock 90 ps later than the capturing one's. In
new-1.5c and new-1.5d they ran from the ``dec_`` bus registers and the
deskew's sync flags into its counts: the lock fix's test of the stored sync
flags stood ahead of the count subtraction (``live`` to ``count``, -50.1 ps
after routing in new-1.5d). Global routing left overflow in every run; the
router's rerouting cleared it to edges with free tracks, and detailed
routing ended without violations.

The top of run top-29 was built again from an empty folder and first came
out 846 ps short at the clock tree: the top's floorplan waited only for the
partition's placement, whose stage writes early views, so the whole top was
laid out around the placed partition's clock pins (1.46 ns of latency). The
top's floorplan now waits for the partition's finish stage, and the rebuilt
top read -24.3 ps again after its ECO round, the figure of run top-29.

Both loops were then shortened in the RTL, with no change of function:

* the packet gate writes every input column into the row behind the stored
  ones, also a column that leaves in the same cycle, which the read pointer
  passes over. The row writes and their clock gates then wait for the input
  alone, not for the release decision. A side-by-side simulation of the
  earlier and the new gate on random columns, audio headers of every
  length, waits and resets agreed on every output in 10 million cycles over
  10 seeds (scratch, not kept); a copy that skipped one write differed after
  703 cycles.
* the deskew runs its search for each lane's first live SR or SSB once for
  each value of the two flags that land at ``count`` and ``count + 1``, and
  those flags, which come from the input's code compare, only choose among
  the results. The search takes the lowest flag as a one-hot vector, and the
  pops read the flags at the first two places directly. Yosys
  ``equiv_make``, ``equiv_simple`` and ``equiv_induct`` proved the module
  equal to the earlier one with its registers matched by name (4,253 of
  4,253 points, scratch, not kept), and the same proof left 16 points
  unproven on a copy with an error in the count behind the flag.

A variant that kept the count behind the first flag as a thermometer
(new-1.5f) needed no subtraction after the search but raised the top by
6,400 cells, and its loop came out longer. In run top-30 the worst paths
run from the main link's deskew counts into its ages (+3.4 ps after the
ECO round on OpenRCX's extraction, +3.3 ps after the spares), with the
launching register's clock about 70 ps later than the capturing one's,
where their branches part at the tree's first level.

A trial of the outline that the die area goal allows (strips of 8.64 um, a
column gap of 8.1 um and a band of 65.07 um, 329.886 x 369.63 um, 121,936
um2) planned the band at 74.6% with top-30's sources. Its global route
overflowed by 3,238 and the deskew's loop missed by 36.6 ps after routing,
so that outline was not taken.

The partition
-------------

The partition was laid out from the patched sources with the committed flow
(28,534 cells after synthesis, 56.5% planned). Its first sign-off run failed
``equiv``: bank 1's SRAM clock pins were on a gated clock. The clock tree
script gives each SRAM a copy of the nearest leaf buffer, and skipped only
leaves driven by a clock gate itself. With the larger splice queue, the
nearest register to bank 1 hung on a buffer of a gated clock's own tree. The
script now walks each candidate leaf up to the clock port through buffers
and inverters only. The repaired partition routed with setup +29.9 ps and
hold +9.8 ps after its spares.

The spare stage's setup margin, which was release 1.4's sign-off figure less
5 ps, is now the routed layout's own slack less 5 ps, since a new layout has
no earlier sign-off figure.

Mutants of the top
------------------

The new deskew logic moved the top's draw of mutants. In run top-30 the
bench caught 25 of 30 over all modules against 26 needed:

* a mutant that makes the deskew take each lane's sync code from the result
  for a live flag at ``count + 1`` survived. Working it through showed a gap
  in the bench: no case offered an alignment of SR and SSB characters, which
  the deskew must refuse. Case ``lock_mixed_sync`` sends eight such columns
  to each unlocked link before its first super block and expects
  ``link_unlock`` at 8 and a lock at the first SR; it fails on a copy whose
  code select is taken from the wrong place (transmit mismatches from cycle
  670). The drawn mutant itself still passes it: with live flags only below
  ``count`` or at the two landing places, the variant with a flag at
  ``count + 1`` finds the same first flag whenever any lane holds one, so it
  changes no output that the RTL can reach (argued, not proved).
* a mutant of read A's count of later codewords (``ahead_a`` of lane 5)
  needs more than 16 codewords allocated ahead of read A before it shows.
  Case ``table_reuse_zone`` sends 40 codewords cut short after two
  characters on zone-2 and then four full codewords with errors, and fails
  on that mutant.
* a mutant that drops a gate row's own late flag from the flag's next value
  changes no output: a row's late flag is set only when its slack is zero,
  and the slack then stays at zero (argued, not proved).
* a mutant of the Chien search's slot sum in lane 6 ORs into a slot value
  that holds nothing else, since each slot selects one place (argued, not
  proved), and a case with up to five errors in every codeword of every lane
  did not catch it; that case was not kept.
* a mutant of the splice queue's window test in lane 4, which inverts the
  test of a decision ahead of a character where no push lands, passes every
  top case; it was not worked through further.

What was run
------------

* Each fix's bench (design and bench groups of the sign-off command) passed
  on its own copy, and each new case failed on the sources before its fix.
* The merged sources passed the link unit bench, the lane's unit benches,
  and every case regenerated from the model without a model error and
  without a change. The gate's and the deskew's restructured logic was
  proved equal to the logic before it, module by module.
* Run lane-18, the whole sign-off of ``frl_lane-1.5`` with ``--record``:
  SIGNOFF PASS, 29 checks passed, setup +33.0 ps at SS, hold +9.7 ps at FF,
  28,526 cells, 28.52 mW on the workload, drop 0.26% on each rail, coverage
  99.8% and 98.5%, mutants 28 of 30 and 17 of 20.
* Run top-29, the whole sign-off of ``kankan_frl-1.5`` with ``--record``:
  a first run was stopped by the machine's memory exhaustion (a CI trial ran
  beside it), and a second run alone passed 20 checks before the session
  ended, failed ``ir`` and read setup -22.3 ps at SS.
* Run lane-19, the whole sign-off of ``frl_lane-1.5`` with ``--record`` on
  the partition rebuilt from an empty build folder: SIGNOFF PASS with the
  figures of lane-18.
* Run top-30, the whole sign-off of ``kankan_frl-1.5`` with ``--record``:
  27 checks passed, setup +4.0 ps at SS and hold +4.9 ps at FF, 89,830
  cells, 276.4 mW, DRC and LVS clean. ``goals`` (die area) and ``ir`` stay
  open under their pending rows, ``mutants`` failed (25 of 30) and
  ``faults`` failed (``copy_small_buffer`` caught only by the config group's
  run).
* Run mut-30, the check of lock, design, bench, coverage and mutants alone
  with the two new cases: all passed, mutants 26 of 30 and 15 of 20.
* The project's own checks on top-30 and lane-19: four-state on the RTL and
  the netlists, flat timing (+3.3 ps setup at SS, +4.5 ps hold at FF),
  port-register insertion delay (27.9 ps at SS, 18.8 ps at FF, at most 30),
  scan shift, ``pin-check-1.5``, ``spare-check`` (reach 24.2 um at the top),
  ``memory-check``, ``vt-check`` and ``ir-spread`` (1.52% VDD, 1.37% VSS with
  the partitions' pins cut at the M7 pitch) passed with their self-tests;
  ``floorplan-check`` failed on the partition's utilization (59.8%).
* Run top-31, the whole sign-off of ``kankan_frl-1.5`` with ``--record`` on
  top-30's layout with the two new cases (commit 0388aa1): 28 checks
  passed, mutants 26 of 30 and 15 of 20, SIGNOFF OPEN with ``ir``, ``goals``
  and ``faults`` open under their pending rows.
* CI from a fresh clone of commit ca0fac9 with an empty environment: "ci: 7
  passed, 0 failed" in 8.1 minutes.

What is open
------------

The top is not signed off: its die area misses its goal, the command's drop
check stands as a ``tool:`` row, the fault ``copy_small_buffer`` is no longer
caught by the copy case (``signoff/pending``). The partition's utilization is
outside the floorplan target. Setup at SS is met with 4.0 ps to spare, on
the main link's deskew loop, where the launching and capturing registers'
clocks part at the first level of the tree.
