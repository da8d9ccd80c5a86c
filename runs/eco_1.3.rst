Run lane-16: the splice queue's ECO
===================================

Release 1.3 fixes the lane's splice queue by an ECO on release 1.2's routed
partition (build ``build/frl_lane/finish.odb``, runs lane-15 and release-1.2).
The RTL and the scripts of release 1.2 are not changed. The fix and its cases
are patches in ``eco/``, and ``flow/frl_lane/eco.tcl`` is the script on the
routed database. Run lane-16 is that script at ``THREADS=8`` with the whole
sign-off of ``signoff/frl_lane-1.3.toml`` on its result. Run top-27 is the
whole sign-off of ``signoff/kankan_frl-1.3.toml``, release 1.2's routed top
around the new partition.

The failure
-----------

A lane dropped stale decisions only while its characters passed read B, at
most two a cycle. After a receive stop, the decisions of the characters that
had waited in the deskew FIFOs arrived late, and while the lane then received
two characters a cycle, every character found a stale decision at the head,
missed its own, and left that one stale in turn. The new cases fail on
release 1.2's RTL (``make eco-cases-1.2``):

================================ ===============================================
Case                             Release 1.2
================================ ===============================================
``receive_stop`` (top bench)     155 mismatching characters; lanes 0 to 2 count
                                 228 stale and 233 missing decisions (6 and 6
                                 expected), lane 4 232 and 237 (12 and 12)
``splice_decisions``             43 mismatching characters; lane 0 counts 66
(regenerated)                    (9 expected), lane 4 30 (4)
``lane_tb``, held-back decisions 390 characters leave with another character's
                                 decision (first: character 178, tag 2, with
                                 character 162's), 807 errors
================================ ===============================================

``receive_stop`` stops the whole main link for 110 cycles while lanes 0 to 2
hold six characters each in their deskew FIFOs, the most that a locked FIFO
holds without discarding, and 110 cycles is the longest stop that the
delivery rule of 99 data characters in 159 cycles leaves. A stop of one lane
alone unlocks the link within a few cycles and makes no late decision. From
the top's pins a decision is at most 5 characters late at its lane, so release
1.2 never spliced a decision into another character there; the lane's own
pins can, which the lane bench shows.

The ECO
-------

``scripts/eco_cones.py`` reads release 1.2's and the patched synthesis and
takes the fan-in cones of the registers named in ``eco/splice_owed.registers``
(the queue's head, count and window registers and the splicer) and of the
added registers. Synthesis restructures logic far from the change, so the
registers are named from the RTL and not found by comparing netlists; a
structural comparison marked 4,085 registers. The script on the database:

#. times the release on OpenRCX's extraction (setup +28.7 ps, hold +9.3 ps);
#. creates the 1,874 gates of the new cones and 8 flops (``owed`` 0 to 5 and
   two window compare bits that the new rule reads), takes inputs behind
   their port buffers, and moves the 147 register inputs onto the new cones;
#. removes the 1,623 gates that then drive nothing, back from those inputs;
#. chains the 8 flops into scan ahead of ``u_splice_queue.data_character[0]``
   on its clock leaf;
#. places the new cells by an incremental global placement with every
   standing cell locked, then legalizes them;
#. routes the touched nets incrementally, fills, and repairs setup (35 ps
   margin) on OpenRCX's extraction with every standing cell kept from
   repair, in rounds, until setup is within 5 ps of the margin; hold is
   repaired (8 ps margin) only in a round where it reads under the margin,
   which no round did;
#. writes the database, the views at each corner in a session of its own,
   and the GDS.

=============================== ========== ========== ========== ==========
Figure (flow, OpenRCX)          release    first      round 1    round 2
=============================== ========== ========== ========== ==========
setup at SS (ps)                +28.7      -116.1     +15.7      +31.0
hold at FF (ps)                 +9.3       +10.0      +9.9       +9.9
nets routed again               n/a        3,023      635        643
=============================== ========== ========== ========== ==========

The first route fails by 116 ps on the reset's paths into the window
registers, which synthesis folds into the new cones' selects. The repair
rounds size and buffer only the new cells.

Sign-off of the ECO (run lane-16, ``make signoff-frl_lane-1.3`` with
``--record``, commit ad0cf59): SIGNOFF PASS, 30 checks passed, ``frozen``
among them.

=============================== ============ ============
Figure                          release 1.2  release 1.3
=============================== ============ ============
setup at SS                     +30.0 ps     +32.2 ps
hold at FF                      +9.3 ps      +9.9 ps
cells added (goal at most 2300)              1,932
cells removed (at most 2200)                 1,623
cells moved (at most 0)                      0
cells resized                                0
nets rerouted (at most 6000)                 4,765
cell area                       4,494 um2    4,520 um2
wire length                     170,014 um   172,343 um
power on the workload           28.3 mW      28.3 mW
static drop, VDD and VSS        0.31, 0.26%  0.31, 0.26%
mutants caught                  28/30, 18/20 28/30, 18/20
latency, throughput             222, 49.51   222, 49.51
=============================== ============ ============

The frozen table (``signoff/frl_lane-1.3.frozen.toml``, written by
``make eco-frozen``) starts from release 1.2's routed DEF and keeps ports,
pins, pin order, outline and placement; its except list holds the 1,623
removed cells. The goals were set from the patch before the first sign-off
run: the new cones' 1,882 cells and the old cones' 1,777 gates, each with a
fifth more for repair buffers.

What failed on the way
----------------------

* Placed at the middle of their neighbours alone, the new cells heaped where
  the window registers meet the storage, and the router stopped with 3,448
  violations after four rounds. The incremental global placement fixed it.
* With inputs on the reset port's own net, repair resized the port buffer
  from BUFx12f to BUFx5, and every reset path of the partition lost 10 ps.
* Hold repair at a 10 ps margin resized release 1.2's hold buffers on its own
  reset paths and left setup at +18.3 ps. The margin is now 8 ps, under the
  release's +9.3 ps.
* With every endpoint above that margin, the hold repair still padded 339
  endpoints that it judged narrow, untouched ones too, with 313 buffers. One
  went behind ``scan_in[0]``, which moved the partition's input arc there by
  25 ps (setup -27.5 to -2.2 ps at SS), and the top's scan path from a
  lockup latch into lane 3 fell from +32.9 ps to +3.4 ps. Hold is now
  repaired only where it reads under the margin: the ECO added 1,932 cells
  instead of 2,268 and rerouted 4,765 nets instead of 5,291, and the views
  at ``scan_in[0]`` equal release 1.2's.
* Repair that resized standing cells moved 64 of them in legalization,
  against the frozen placement. Standing cells are now kept from repair.
* The added flops took names with bare brackets, where the netlist reader
  escapes them, and sign-off found their 20 nets without parasitics.

The top (run top-27)
--------------------

The top's routed database of release 1.2 is not changed. Its frozen table
keeps the netlist, placement, base layers, wires on every layer, pins and
outline, and its GDS is streamed again with the new partition inside. Its
timing models are written again on the partition's new views, one corner a
session.

Whole sign-off (run top-27, commit 34c46d3, ``--record``): SIGNOFF OPEN, 30
checks passed, open on two ``tool:`` rows of ``signoff/pending``. ``frozen``
stops with "frozen.start is the final layout itself": the final DEF is
byte-equal to release 1.2's, and the command's reader can't open the
router's database as a start (newer schema). ``make top-unchanged`` stands
in and reads outline, rows, tracks, pins, cells, wires, supply wires and
blockages equal; its self-test moves one cell and fails. ``ir`` reads 3.54%
and 2.75% at the partitions' pin middles, as in release 1.2.

=============================== ============ ============
Figure                          release 1.2  release 1.3
=============================== ============ ============
setup at SS                     +32.9 ps     +32.5 ps
hold at FF                      +10.7 ps     +10.7 ps
worst setup path                lockup latch ``scan_lockup_3_10`` into
                                             ``u_lane3/scan_in[0]`` (both)
flat timing, setup and hold     +32.1, +9.3  +32.0, +9.9
port skew, command (SS)         21.4 ps      21.4 ps
power on the workload           266.9 mW     267.1 mW
coverage, lines and branches    98.8, 96.7%  98.9, 96.9%
mutants caught                  30/30, 20/20 30/30, 20/20
latency, throughput             222, 49.51   222, 49.51
=============================== ============ ============

In the first trial, with hold padded everywhere in the partition's ECO, the
top's worst setup path read +3.4 ps on that same lockup latch path, since
the partition's setup arc at ``scan_in[0]`` had moved by 25 ps; the ECO now
leaves that path as release 1.2 had it.
