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
          subtraction (release 1.5)
========= ======================================= ============ ============ ============== =========

(1) before the clock tree, paths through the partitions' timing models
between edge registers, which the built tree removes. (2) the core reset's
synchronizer to the ``dec_`` registers of lane 7, which routing repaired
(-36.6 ps after routing, on the zone-2 link's paths).

In new-1.5a the worst paths still ran from ``lane_select`` through the
gate's queue arithmetic into its own rows (-56.2 ps at routing), with the
launching register's clock 90 ps later than the capturing one's. In
new-1.5c and new-1.5d they ran from the ``dec_`` bus registers and the
deskew's sync flags into its counts: the lock fix's test of the stored sync
flags stood ahead of the count subtraction (``live`` to ``count``, -50.1 ps
after routing in new-1.5d). Global routing left overflow in every run; the
router's rerouting cleared it to edges with free tracks, and detailed
routing ended without violations.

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
  lock, rebuilt, size, placement, structure, design, grid, crossings and
  macros passed, and the run was then stopped by the machine's memory
  exhaustion (the command's process was killed while a CI trial and the
  project's four-state checks ran beside it). A second run, alone, passed
  20 checks before the session's time ran out (LVS, equiv, bench, coverage,
  electrical and routing among them), failed ``ir`` (3.69% VDD, 3.09% VSS,
  peaks inside ``u_lane5`` and ``u_lane6``), and its timing engine read
  setup -22.3 ps at SS (``u_link_zone2.u_parser.lane_select`` to
  ``u_link_zone2.u_gate.row_slack[2][0]``, 143 endpoints below zero). Slack,
  clocks, DRC, mutants, levels and goals gave no verdict in the session.
* The project's own checks on the released layouts: four-state on the RTL
  and the netlists, ``pin-check-1.5``, ``spare-check`` (reach 24.7 um at the
  top), ``memory-check`` and ``vt-check`` (SLVT 0%) passed with their
  self-tests; ``floorplan-check`` failed on the partition's utilization
  (59.8% released). Flat timing, port-register skew, scan shift and
  ``ir-spread`` read the top's sign-off run and were not run.
* CI from a fresh clone ("ci: 7 passed, 0 failed" in 16.4 minutes from a fresh clone of commit bab5262 with an empty environment).

What is open
------------

The top is not signed off: setup misses by 24.3 ps on the zone-2 link, the
die area misses its goal, the command's drop check fails inside two
partitions, and its whole sign-off run did not finish (``signoff/pending``). The partition's utilization is outside the floorplan
target. The next work is a layout of the zone-2 link's gate and deskew with
margin (their logic or their placement in the band), then the top's whole
sign-off and the own checks that read it.
