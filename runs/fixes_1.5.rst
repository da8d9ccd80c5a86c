Fixes for release 1.5: link, lane and OSD faults
================================================

Six faults seen at the top's pins were fixed at their causes as patches on
release 1.4's sources, ``eco/fixes_1.5_rtl.patch`` and
``eco/fixes_1.5_tests.patch``, which apply after release 1.3's patches. They
are not part of the build yet: release 1.4 stays the release that ``make``
builds, signs off and hands over. This record says what the patches do, what
was run on them and what stopped the release.

Faults and fixes
----------------

============================== ================================================ ================================
Fault                          Fix                                              Case (fails on 1.4)
============================== ================================================ ================================
a four-character skew at two   the lock cycle pops the lock column with the     ``lock_full_rate``
characters a cycle unlocks a   next one
cycle after the lock
a FIFO that filled while its   alignment judged on arrival from each lane's     ``lock_backlog``
sync character waited never    first SR or SSB, a wait that can no longer end
drained at full rate           legally ends at once, FIFOs of twelve
an SR column right after a     the deskew unlocks in the cycle that pops the    ``lock_after_mixed``
mixed column was skipped       mixed column, so the SR is a lock pop
a full codeword marked late    read A and read B count the allocations after    ``table_reuse``
by an earlier holder of its    the codeword that they pass and look the entry
table entry                    up only while it is the codeword's own
an OSD word dropped at a       edge and between-lines positions counted in the  ``osd_sampling_change``,
change of sampling             last video header's format; edge and enable      ``osd_edge_slot1``
                               loaded with the frame number in either slot
a pause inside a replaced      a packet gate holds audio packets until their    ``pause_in_packet``
audio packet leaves it partly  last payload column is in and lets them through
replaced                       whole only when every payload column is in time
============================== ================================================ ================================

``pause_whole`` shows packets that the gate replaces whole, across 6-cycle
pauses and at 12 Gbps with four characters of skew; release 1.4 replaces them
too.

What was run
------------

* Each fix's bench (design and bench groups of the sign-off command) passed
  on its own copy, and each new case failed on release 1.4's RTL.
* On the merged sources (both patches on release 1.4's): the link unit bench
  passed, every case regenerated from the merged model without a model error,
  and the command's lock, design, bench, coverage and mutants groups passed at
  both levels (partition: bench 15 of 15, coverage 3 of 3, mutants 2 of 2;
  top: bench 16 of 16, coverage 3 of 3, mutants 2 of 2). On a copy with only
  the test patch, the seven cases of the table each failed in a run of their
  own, as they must.
* A new layout of both levels from the merged sources, with the committed
  flow at 8 threads: the partition (27,398 cells after synthesis) routed with
  setup +29.6 ps and hold +9.9 ps, and took its 40 spare clusters with setup
  +35.6 ps and hold +9.4 ps. The top grew from 68,536 to 86,520 cells of its
  own after synthesis (deskew FIFOs of twelve with ages, the gate) and missed
  setup at every stage:

  ==================== ============ =============== ==========
  Top stage            Setup WNS    Setup TNS       Hold WNS
  ==================== ============ =============== ==========
  place (functional)   -124.1 ps    n/a             +2.2 ps
  cts                  -163.2 ps    -83,345 ps      -53.6 ps
  route                -150.9 ps    -105,230 ps     -21.5 ps
  eco (sign-off round) -144.2 ps    -89,539 ps      +1.0 ps
  ==================== ============ =============== ==========

  The worst paths run from the parser's ``lane_select`` register through the
  gate's queue, slot mapping and bypass into stage 3's window check
  (``u_units.unit_eligible``): the gate put its whole logic between two
  stages that were already full. The top's global route also left an
  overflow of 8,493. No sign-off run was made.

* A register after the gate was tried (``TOP_LOOP`` 9, wait limit 12 cycles):
  the link unit bench passed with the loop one cycle longer, but the model
  then put a packet of case ``skew`` within a cycle of the gate's limit, and
  the attempt was not carried further.

Design review of the changed plan
---------------------------------

A review of the plan text for these fixes (kept on branch ``r15``) found two
faults of high severity, which stay open:

* a codeword whose characters straddle a long pause can reach its eighth
  later allocation between read A's first and later characters, so that its
  first character is corrected and the rest leave as received. A busy bit per
  entry that keeps a new codeword from taking it would close this.
* at 12 Gbps with four characters of skew, a four-column audio packet that
  spans a codeword's parity columns spans about 19 cycles against the gate's
  13, so about 4% of such packets pass unchanged. Moving read B 8 cycles later
  (``D_B`` 216, ``SPLICE_DEADLINE`` 29, ``L`` 230, a splice queue of at least
  44) would give the gate 21 cycles.

It also found seven faults of medium and three of low severity, among them a
lock lost at a mixed column while the next sync characters have already
arrived, the outcome of a held packet cut by a hold, the order of two audio
headers in one parser cycle, staleness judged before the gate releases a
packet, and the size table. None is fixed.

What is open
------------

Release 1.5 is not built, laid out or signed off. The top's timing, the two
faults above, a new layout and sign-off of both levels, and the documents of
the release remain. The build for a new layout of both levels from the
patched sources, its sign-off configurations and the plan text are on branch
``r15``.
