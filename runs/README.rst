Runs
====

Each row is a run that decided something. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) in the functional mode with 5% derates and the clock
uncertainty, and hold at the fast corner. Figures of the top that pass through
a partition, and every figure that touches an SRAM, rest on the SRAM's typical
timing view and are estimates. Records of the runs are in this folder, and
``signoff.csv`` holds the figures that the sign-off command recorded for
both levels in runs lane-15 and top-26 (release 1.2), lane-16 and top-27
(release 1.3), lane-17 and top-28 (release 1.4) and, for release 1.5, lane-21 and top-33, the
last runs that wrote them, which each release run compared its own with. Other runs give theirs in their records. Port skew is the furthest port register from the port
registers' mean arrival of ``clk_core``, over the top and its partitions, in
flat timing (limit 30 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Tree
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-1
     - both
     - working tree of 16:38, before the lane and link were committed
     - synthesis
     - +4 / -330 (estimate)
     - n/a
     - n/a
     - n/a
     - n/a
     - 4,495 / 10,399
     - synthesis.rst
   * - lane-1
     - frl_lane
     - working tree of 17:42 (lane RTL of commit 894c1f5)
     - global placement
     - -31.1
     - -127
     - n/a
     - none
     - n/a
     - about 4,400
     - synthesis.rst
   * - lane-2
     - frl_lane
     - working tree of 17:35
     - GDS, partial sign-off
     - +23.3
     - 0
     - +10.2
     - none
     - 1 short
     - 4,503
     - frl_lane_signoff.rst
   * - lane-3
     - frl_lane
     - working tree of 19:10 (lane RTL of commit 5b2a05f)
     - GDS, whole sign-off
     - +35.9
     - 0
     - +9.0
     - none
     - 0
     - 4,527
     - frl_lane_signoff.rst
   * - lane-4
     - frl_lane
     - commit 5b2a05f
     - GDS, whole sign-off, SIGNOFF PASS
     - +35.9
     - 0
     - +9.0
     - none
     - 0
     - 4,527
     - signoff.csv
   * - top-2
     - kankan_frl
     - working tree, RTL of 18:40
     - GDS
     - -11.6
     - -45.8
     - -1.6
     - none
     - 0
     - about 15,700
     - kankan_frl_place.rst
   * - top-3
     - kankan_frl
     - working tree, RTL of 18:59
     - GDS, partial sign-off
     - +0.2 (sign-off +7.9)
     - 0
     - -2.9 (sign-off -1.8)
     - none
     - 0
     - about 15,200
     - kankan_frl_place.rst
   * - top-4
     - kankan_frl
     - working tree, RTL of 19:45
     - GDS
     - -30.2
     - -197.9
     - +11.4
     - none
     - 0
     - about 15,900
     - kankan_frl_place.rst
   * - top-5
     - kankan_frl
     - working tree, RTL of 19:51 (between commits 65ce3a1 and 83d4cb1)
     - GDS, partial sign-off
     - +9.8 (reports +13.2)
     - 0
     - +11.7 (reports +8.6)
     - none
     - 0
     - about 16,000
     - kankan_frl_place.rst
   * - lane-5
     - frl_lane
     - commit b6c3135
     - GDS, whole sign-off, SIGNOFF PASS
     - +35.9
     - 0
     - +9.0
     - none
     - 0
     - 4,527
     - first_full_pass.rst
   * - lane-6
     - frl_lane
     - commit 982f53b (error table fix)
     - GDS, whole sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - first_full_pass.rst
   * - top-6
     - kankan_frl
     - commit b6c3135, on lane-5
     - GDS, slack and electrical, own checks
     - +36.1
     - 0
     - +13.0
     - none
     - 0
     - about 16,000
     - first_full_pass.rst
   * - top-7
     - kankan_frl
     - commit 2bf07c2, on lane-6
     - GDS, first whole sign-off, SIGNOFF FAIL
     - +31.3
     - 0
     - +11.7
     - none
     - 0
     - about 16,000
     - first_full_pass.rst
   * - top-7g
     - kankan_frl
     - commit 6b792d9 (dense M8 and M9), six threads
     - GDS, drop analysis only
     - -20.7 (flow)
     - -35.9 (flow)
     - +4.7 (flow)
     - none
     - 0
     - about 16,000
     - first_full_pass.rst
   * - top-8
     - kankan_frl
     - commit 49edb39, on lane-6
     - GDS, whole sign-off, own checks
     - +8.7
     - 0
     - -0.7
     - none
     - 0
     - about 17,000
     - first_full_pass.rst
   * - lane-7
     - frl_lane
     - commit f60151f, final benches
     - GDS, whole sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - first_full_pass.rst
   * - top-9
     - kankan_frl
     - layout of commit 7496f82 with the sign-off ECO round, sign-off on 028968e
     - GDS, whole sign-off, own checks
     - +13.6
     - 0
     - +13.9
     - none
     - 0
     - 16,690
     - grid_and_eco.rst
   * - top-9b
     - kankan_frl
     - layout of top-9, sign-off on cd849c6 with ``--record``
     - GDS, whole sign-off, SIGNOFF OPEN (size, drop)
     - +13.6
     - 0
     - +13.9
     - none
     - 0
     - 16,690
     - grid_and_eco.rst
   * - lane-8
     - frl_lane
     - commit 3468a0c
     - GDS, whole sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - closure.rst
   * - lane-9
     - frl_lane
     - commit 937aa3d, with the committed views under ``[[rebuilt]]``, ``--record``
     - GDS, whole sign-off, SIGNOFF PASS
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - signoff.csv
   * - spc2-1
     - frl_lane
     - commit b36808b, ``make synth-spc2`` (two symbols a cycle)
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 30,560 cells against 27,320
     - spc2.rst
   * - top-10a
     - kankan_frl
     - working tree, binary port clock tree
     - clock tree
     - -117.7
     - not recorded
     - not recorded
     - n/a
     - n/a
     - not recorded
     - closure.rst
   * - top-10
     - kankan_frl
     - commit 1f77dc6, port clock tree trimmed on placement estimates; port skew 48.2 ps (SS), 32.3 ps (FF)
     - GDS, flat timing
     - not recorded
     - not recorded
     - not recorded
     - none
     - 0
     - not recorded
     - closure.rst
   * - top-10e
     - kankan_frl
     - working tree, first ECO trim (one leaf size for all); port skew 55.5 ps (SS), 36.7 ps (FF)
     - GDS, flat timing
     - not recorded
     - not recorded
     - not recorded
     - none
     - 0
     - not recorded
     - closure.rst
   * - top-11
     - kankan_frl
     - commit ccc3466, ECO trim on the router's extraction; port skew 23.2 ps (SS), 22.4 ps (FF)
     - GDS, flat timing, own checks
     - +17.1 (flow)
     - 0
     - +7.5 (flow)
     - none
     - 0
     - not recorded
     - closure.rst
   * - top-11s
     - kankan_frl
     - layout of top-11, whole sign-off, stopped in its DRC
     - SIGNOFF FAIL on clocks (port skew 76.2 ps from all registers' mean, TT clock slew 60.1 ps)
     - not recorded
     - not recorded
     - not recorded
     - none
     - not reached
     - not recorded
     - closure.rst
   * - top-12
     - kankan_frl
     - commit b54b465 (both trees on one target); port skew 22.3 ps (SS), 35.8 ps (FF)
     - GDS, flat timing
     - 0.0 (flat)
     - 0
     - +4.6 (flat)
     - none
     - 0
     - not recorded
     - closure.rst
   * - top-12s
     - kankan_frl
     - layout of top-12, whole sign-off with ``--record``
     - cut off by a shutdown of the machine, no verdict
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - closure.rst
   * - lane-10
     - frl_lane
     - commit ddaf98e, rebuilt on a new machine (same layout and views as lane-9)
     - GDS, whole sign-off, SIGNOFF PASS, record 17 of 17
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - closure.rst
   * - top-13
     - kankan_frl
     - commit 8bc8220, ECO trim on OpenRCX's extraction; port skew 23.0 ps (SS), 29.9 ps (FF)
     - GDS, flat timing on OpenRCX
     - 0.0 (flat)
     - 0
     - +4.4 (flat)
     - none
     - 0
     - not recorded
     - closure.rst
   * - top-14
     - kankan_frl
     - commit ddaf98e, repeaters on the port clock tree; port skew 19.6 ps (SS), 14.9 ps (FF)
     - GDS, flat timing on OpenRCX, sign-off slack, clocks, electrical, corners, power and drop
     - +11.5 (flat +9.5)
     - 0
     - +10.9 (flat +7.1)
     - none
     - 0
     - 16,887
     - closure.rst
   * - release-1.0
     - both
     - fresh clone of commit ed09e9f, ``make signoff`` with ``--record``, then ``make handoff``
     - GDS, whole sign-off of both levels (partition SIGNOFF PASS, top SIGNOFF OPEN on the drop row), own checks, hand-off
     - +32.2 / +11.5
     - 0
     - +7.1 / +10.9
     - none
     - 0
     - 4,542 / 16,887
     - release-1.0.rst, signoff.csv
   * - lane-order
     - kankan_frl
     - the floorplan check of commit b7f71d9 on the abstract of release 1.0 (commit ed09e9f)
     - floorplan check, FAIL on the four swapped transmit lane pairs, as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - lane_order.rst
   * - lane-11
     - frl_lane
     - commit 2e68cba, partition unchanged (its views equal the committed ones)
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS
     - +32.2
     - 0
     - +7.1
     - none
     - 0
     - 4,542
     - lane_order.rst
   * - top-15
     - kankan_frl
     - commit 923d007, transmit lanes in lane order; port skew 24.6 ps (SS), 21.4 ps (FF)
     - GDS, whole sign-off with ``--record`` (SIGNOFF OPEN on the drop row), own checks FAIL on ir-spread (VSS 2.208%)
     - 0 (latch), +6.1 to flip-flops
     - 0
     - +7.5
     - none (1,598 edges over the reserve, all with free tracks)
     - 0
     - 16,985
     - lane_order.rst
   * - top-16
     - kankan_frl
     - commit a3b452a, M9 VSS strap at x = 6 um; port skew 23.6 ps (SS), 21.8 ps (FF)
     - GDS, whole sign-off with ``--record`` (SIGNOFF OPEN on the drop row), own checks 14 of 14 PASS
     - 0 (latch), +4.2 to flip-flops (flat 0)
     - 0
     - +7.5 (flat +7.1)
     - none (1,598 edges over the reserve, all with free tracks)
     - 0
     - 16,984
     - lane_order.rst, signoff.csv
   * - release-1.1
     - both
     - fresh clone of commit b95aba8 beside the working checkout, ``make signoff`` without ``--record``, then ``make handoff``
     - GDS, whole sign-off of both levels with lock and record judged (partition SIGNOFF PASS, top SIGNOFF OPEN on the drop row), own checks 14 of 14, hand-off
     - +32.2 / 0 (latch), +4.2 to flip-flops
     - 0
     - +7.1 / +7.5
     - none
     - 0
     - 4,542 / 16,984
     - release-1.1.rst, signoff.csv
   * - top-17
     - kankan_frl
     - release 1.1's placed database, no hold repair at the clock tree stage, HB delay cells for hold, ECO round on OpenRCX (six threads)
     - ECO round
     - -66.9 (finish), 0.0 (ECO)
     - -4,952 (finish)
     - +8.0
     - none (1,533 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-18
     - kankan_frl
     - top-17 and the stock tree hung from the port registers' tree root
     - ECO round
     - -48.8 (finish), 0.0 (ECO)
     - -1,395 (finish)
     - +4.8
     - none (1,467 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-19
     - kankan_frl
     - top-17 and the band's port registers on the stock tree
     - ECO round
     - +10.5 (finish), +11.7 (ECO)
     - 0
     - +8.7
     - none (854 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-20
     - kankan_frl
     - top-19 with hold margins of 5 ps (finish) and 10 ps (ECO round)
     - ECO round
     - +11.2 (finish), +11.8 (ECO)
     - 0
     - +8.8
     - none (854 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-21
     - kankan_frl
     - release 1.2's netlist, changes of top-20, band held at 59.4 um, pins from the pin placer
     - ECO round (647 pins moved, not kept)
     - -0.6 (finish), +10.3 (ECO)
     - -0.6 (finish)
     - +10.4
     - none (433 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-22
     - kankan_frl
     - top-21 with every signal pin in release 1.1's place
     - ECO round
     - -34.0 (finish), -26.0 (ECO)
     - -1,156 (finish)
     - +10.0
     - none (1,945 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-23
     - kankan_frl
     - top-22 and SLVT cells for repair (six threads)
     - finish; ECO round stopped (OpenRCX reads no SLVT abstract)
     - -13.4 (finish)
     - -54 (finish)
     - +12.6 (finish)
     - none (1,068 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-24
     - kankan_frl
     - top-22 and LVT clock buffers (six threads)
     - ECO round
     - +44.8 (finish), +48.2 (ECO)
     - 0
     - +9.7
     - none (1,403 edges over the reserve)
     - 0
     - n/a
     - band_closure.rst
   * - top-25
     - kankan_frl
     - commit 0e4335c, top-24 at eight threads; its whole sign-off run with ``--record`` on the partition of release 1.1
     - GDS, whole sign-off (SIGNOFF FAIL on ``rebuilt`` before the views were renewed, open on the drop row)
     - +49.6
     - 0
     - +9.7
     - none (1,403 edges over the reserve)
     - 0
     - 16,075
     - band_closure.rst
   * - lane-13
     - frl_lane
     - error table's fix for ``cut_burst``
     - GDS with 7 routing violations at the SRAM pins; the core came out one site wider
     - +28.9 (flow, on global-route estimates)
     - 0
     - +10.1
     - none
     - 7
     - n/a
     - band_closure.rst
   * - lane-14
     - frl_lane
     - lane-13 with the violations' nets routed again
     - GDS (not kept, one site wider)
     - +29.1 (flow)
     - 0
     - +8.5
     - none
     - 0
     - n/a
     - band_closure.rst
   * - lane-15
     - frl_lane
     - commit 60ba0f5, error table's fix, release 1.1's core kept
     - GDS, whole sign-off with ``--record``, SIGNOFF PASS (after a first run that failed ``rebuilt`` before the views were renewed)
     - +30.0
     - 0
     - +9.3
     - none
     - 0
     - 4,494
     - band_closure.rst, signoff.csv
   * - top-26
     - kankan_frl
     - commit 60ba0f5 on lane-15's views; port skew 19.0 ps (SS), 19.0 ps (FF)
     - GDS, whole sign-off with ``--record`` (SIGNOFF FAIL on ``levels`` only, since lane-15's report then still read FAIL; open on the drop row), own checks 15 of 15 PASS
     - +32.9 (a lockup latch; flat +32.1)
     - 0
     - +10.7 (flat +9.3)
     - none (1,214 edges over the reserve, all with free tracks)
     - 0
     - 16,048
     - band_closure.rst, signoff.csv
   * - release-1.2
     - both
     - fresh clone of commit 22d7e6a beside the working checkout, ``make signoff`` without ``--record``, then ``make handoff``
     - GDS, whole sign-off of both levels with lock and record judged (partition SIGNOFF PASS, top SIGNOFF OPEN on the drop row), own checks 15 of 15, hand-off
     - +30.0 / +32.9 (a lockup latch)
     - 0
     - +9.3 / +10.7
     - none
     - 0
     - 4,494 / 16,048
     - release-1.2.rst, signoff.csv
   * - lane-16
     - frl_lane
     - commit ad0cf59, the splice queue's ECO on lane-15's routed partition (release 1.3), hold repaired only under its margin
     - GDS, whole sign-off of ``frl_lane-1.3`` with ``--record``, SIGNOFF PASS, ``frozen`` passed; 1,932 cells added, 1,623 removed, 0 moved, 4,765 nets rerouted. A first trial with hold padding everywhere (2,268 added) left the top's scan input path at +3.4 ps and is not kept
     - +32.2
     - 0
     - +9.9
     - none
     - 0
     - 4,520
     - eco_1.3.rst, signoff.csv
   * - top-27
     - kankan_frl
     - commit 34c46d3, top-26's routed layout unchanged around lane-16's partition
     - merged GDS, whole sign-off of ``kankan_frl-1.3`` with ``--record``, SIGNOFF OPEN on the ``tool:`` rows ``frozen`` and ``ir``; own checks 16 of 16 PASS (flat setup +32.0, hold +9.9; port skew 19.4 ps SS, 19.0 ps FF)
     - +32.5 (a lockup latch; flat +32.0)
     - 0
     - +10.7 (flat +9.9)
     - none (top-26's route)
     - 0
     - 16,048
     - eco_1.3.rst, signoff.csv
   * - release-1.3
     - both
     - fresh clone of commit 5091974 beside the working checkout, ``make signoff`` without ``--record`` (release 1.2 rebuilt, the ECO, both levels of 1.3), then ``make handoff``
     - GDS, whole sign-off of both levels with lock and record judged (partition SIGNOFF PASS, top SIGNOFF OPEN on ``frozen`` and ``ir``), own checks, hand-off
     - +32.2 / +32.5 (a lockup latch)
     - 0
     - +9.9 / +10.7
     - none
     - 0
     - 4,520 / 16,048
     - release-1.3.rst, signoff.csv
   * - spare-1
     - both
     - commit 3119ddf, the first spare plan and spare stage on lane-16's and top-26's routed layouts
     - GDS of both levels, no violation left, no repair; partition whole sign-off failed ``frozen`` on the spare flops (clock tree) and on removed fill listed under ``except``, passed once the table listed the flops; top whole sign-off failed only ``ir`` (no 1.4 row yet). Its review found the top's south strip exempt (275 cells over 30 um)
     - +31.0 / +32.3 (OpenRCX)
     - 0
     - +9.9 / +10.7
     - none
     - 0
     - 4,589 / 16,222
     - spare_1.4.rst
   * - spare-2
     - both
     - commit 7d5415e, the plan after its review: channels between the partitions only, every cell 1 um clear of congested gcells, outlines 4 um apart
     - GDS of both levels, no violation left, no repair; reach 15.4 um and 23.2 um
     - +31.0 / +32.3 (OpenRCX)
     - 0
     - +9.9 / +10.7
     - none
     - 0
     - 4,589 / 16,222
     - spare_1.4.rst
   * - lane-17
     - frl_lane
     - spare-2's partition (release 1.4)
     - GDS, whole sign-off of ``frl_lane-1.4`` with ``--record``, SIGNOFF PASS, ``frozen`` passed; 560 cells added, 0 removed, 0 moved, 174 nets rerouted
     - +33.3
     - 0
     - +9.9
     - none
     - 0
     - 4,589
     - spare_1.4.rst, signoff.csv
   * - top-28
     - kankan_frl
     - spare-2's top around lane-17's partition (release 1.4)
     - merged GDS, whole sign-off of ``kankan_frl-1.4`` with ``--record``, SIGNOFF OPEN on the ``tool:`` row ``ir``, ``frozen`` passed; 1,400 cells added, 0 removed, 0 moved, 612 nets rerouted; own checks 15 of 15 PASS once commit d461eb9 left the spare flops out of the scan shift check's chain count and the strip case out of the partition's spare check, which had failed them (flat setup +31.8, hold +9.9; port skew 19.4 ps SS, 19.0 ps FF)
     - +32.4 (a lockup latch; flat +31.8)
     - 0
     - +10.7 (flat +9.9)
     - none (top-26's route)
     - 0
     - 16,222
     - spare_1.4.rst, signoff.csv
   * - release-1.4
     - both
     - fresh clone of commit d461eb9 beside the working checkout, ``make signoff`` without ``--record`` (release 1.2 rebuilt, release 1.3's ECO, the spare stages, both levels of 1.4), then ``make handoff``
     - GDS, whole sign-off of both levels with lock and record judged (partition SIGNOFF PASS, top SIGNOFF OPEN on ``ir``), own checks 15 of 15, hand-off of 28 files; both GDS equal to lane-17's and top-28's
     - +33.3 / +32.4 (a lockup latch)
     - 0
     - +9.9 / +10.7
     - none
     - 0
     - 4,589 / 16,222
     - release-1.4.rst, signoff.csv
   * - fixes-1.5
     - both
     - new layout of both levels from release 1.4's sources with ``eco/fixes_1.5_*.patch`` (not the release)
     - partition: spare stage; top: eco stage, no sign-off run
     - +35.6 / -144.2
     - 0 / -89,539
     - +9.4 / +1.0
     - top 8,493 at global route
     - 0 (top route)
     - not read
     - fixes_1.5.rst
   * - new-1.5a
     - both
     - build/src from the fixes with a register after the gate, ``D_B`` 216, splice queue 48; top band 70.2 um
     - partition: spare stage (setup +25.5, under the old 27 ps margin); top: eco stage
     - +25.5 / -46.8
     - 0 / -9,019
     - +10.8 / +10.8
     - top 870 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - new-1.5b
     - kankan_frl
     - new-1.5a with the gate's stored-row tests from registers and the OSD and lock fixes
     - eco stage
     - +3.6
     - 0
     - +10.5
     - 1,552 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - new-1.5c
     - both
     - new-1.5b with the gate's header wait removed
     - spare stages; partition sign-off FAIL on ``equiv`` (bank 1's SRAM clock on a gated clock's tree)
     - +25.5 / -6.2
     - 0 / -127
     - +10.8 / +10.6
     - top 1,049 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - new-1.5d
     - kankan_frl
     - new-1.5c around the partition with its SRAM clock leaves repaired
     - finish stage (-50.1, deskew sync flags to counts), stopped
     - -50.1
     - -16,006
     - +12.4
     - 2,662 at global route, cleared by rerouting
     - not run
     - not read
     - fixes_1.5.rst
   * - lane-18
     - frl_lane
     - the repaired partition of release 1.5 (``make spare-lane``), sources with the deskew count chosen after the subtraction
     - GDS, whole sign-off of ``frl_lane-1.5`` with ``--record``, SIGNOFF PASS (29 checks); spare stage +29.9 / +9.8 on OpenRCX
     - +33.0
     - 0
     - +9.7
     - none
     - 0
     - 4,852
     - fixes_1.5.rst, signoff.csv
   * - top-29
     - kankan_frl
     - release 1.5's top around lane-18's partition (``make spare-top``)
     - merged GDS; whole sign-off of ``kankan_frl-1.5``: a first run stopped by memory exhaustion, a second run alone with 20 checks passed, ``ir`` failed (3.69% / 3.09%) and setup -22.3 ps in its timing engine when the session ended; spare stage -24.3 / +10.5 on OpenRCX
     - -22.3 (sign-off timing; -24.3 OpenRCX)
     - -1,069
     - +10.5
     - 1,803 at global route, cleared by rerouting
     - 0 (router)
     - not read
     - fixes_1.5.rst, signoff.csv
   * - ir-1.4
     - top
     - release 1.4 rebuilt in the working checkout at commit d0a6e6f (both GDS byte for byte equal to release-1.4's), then the command's ``ir`` check alone
     - drop check only: PASS, 1.29% VDD and 1.11% VSS against 2.0%; the command reported nothing failing under the pending row, which was removed
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - this table
   * - rebuild-29
     - both
     - run top-29's sources and scripts rebuilt from an empty build folder, at commit 08a3321 and then with the top waiting for the partition's finish stage (commit bafb36d)
     - spare stages; the first build laid the top out on the placed partition's views (-845.9 at the clock tree) and was stopped
     - -24.3
     - -1,070
     - +10.5
     - 1,803 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - new-1.5e
     - kankan_frl
     - top-29 with the gate's rows written for every input column and the deskew's search once for each value of its two landing flags
     - eco stage
     - +0.4
     - 0
     - +6.4
     - 1,117 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - new-1.5f
     - kankan_frl
     - new-1.5e with the count behind the first flag kept as a thermometer
     - eco stage, stopped before its repair (-52.8)
     - -52.8
     - -30,732
     - +11.6
     - not kept
     - not run
     - not read
     - fixes_1.5.rst
   * - outline-1.5
     - kankan_frl
     - top-30's sources in an outline of 329.886 x 369.63 um (strips 8.64 um, column gap 8.1 um, band 65.07 um)
     - finish stage
     - -36.6
     - -5,815
     - +5.2
     - 3,238 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5.rst
   * - lane-19
     - frl_lane
     - lane-18's partition rebuilt from an empty build folder (views equal to the committed ones)
     - whole sign-off of ``frl_lane-1.5`` with ``--record``, SIGNOFF PASS (29 checks)
     - +33.0
     - 0
     - +9.7
     - none
     - 0
     - 4,852
     - signoff.csv
   * - top-30
     - kankan_frl
     - release 1.5's top with the gate's rows written for every input column and the deskew's one-hot search (commit 44000a9), around lane-19's partition (``make spare-top``)
     - merged GDS; whole sign-off of ``kankan_frl-1.5`` with ``--record``: 27 checks passed, FAIL on mutants (25 of 30) and faults (``copy_small_buffer``), open ``ir`` (3.69% / 3.09%, tool row) and ``goals`` (die area); ECO round +3.4 and spare stage +3.3 / +10.0 on OpenRCX
     - +4.0 (sign-off timing)
     - 0
     - +4.9
     - 1,772 at global route, cleared by rerouting
     - 0 (router), DRC check passed
     - 19,705
     - fixes_1.5.rst, signoff.csv
   * - mut-30
     - kankan_frl
     - top-30's sources with cases ``lock_mixed_sync`` and ``table_reuse_zone``
     - lock, design, bench, coverage and mutants of ``kankan_frl-1.5`` alone: all passed, mutants 26 of 30 and 15 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - fixes_1.5.rst
   * - top-31
     - kankan_frl
     - top-30's layout with cases ``lock_mixed_sync`` and ``table_reuse_zone`` in the bench (commit 0388aa1)
     - whole sign-off of ``kankan_frl-1.5`` with ``--record``: 28 checks passed, SIGNOFF OPEN (``ir``, ``goals``, ``faults`` under their pending rows), mutants 26 of 30 and 15 of 20
     - +4.0 (sign-off timing)
     - 0
     - +4.9
     - as top-30
     - 0 (router), DRC check passed
     - 19,705
     - fixes_1.5.rst, signoff.csv
   * - lane-20a
     - frl_lane
     - release 1.5's partition planned at 54% in a core of 151.2 x 63.72 um (commit 82ade2e)
     - whole sign-off of ``frl_lane-1.5``: 28 checks passed, FAIL on ``rebuilt`` (committed views of the old outline) and ``record`` (core and die area recorded for the old outline)
     - +29.4
     - 0
     - +9.4
     - none
     - 0
     - 4,803
     - fixes_1.5_part2.rst
   * - lane-20
     - frl_lane
     - lane-20a's layout with its views committed, with the second changes' sources (commit 5dd8770)
     - whole sign-off of ``frl_lane-1.5`` with ``--record``: SIGNOFF PASS (29 checks), utilization 56.2%, die 10,582 um2
     - +29.4
     - 0
     - +9.4
     - none
     - 0
     - 4,803
     - fixes_1.5_part2.rst, signoff.csv
   * - outline-2
     - kankan_frl
     - commit 93d1558's sources around lane-20a's partition, strips 8.64 um, column gap 10.8 um, band 72.36 um (343.494 x 381.24 um)
     - eco stage
     - -0.0
     - 0
     - +7.9
     - 863 at global route, cleared by rerouting
     - 0
     - not read
     - fixes_1.5_part2.rst
   * - top-32
     - kankan_frl
     - release 1.5 with the second changes (commit 5dd8770) in outline-2's outline
     - merged GDS; whole sign-off of ``kankan_frl-1.5`` with ``--record``: 30 checks passed, SIGNOFF OPEN (``ir`` under its ``tool:`` row); the project's ``floorplan-check`` then failed on lane 5's lowest receive pins, 1.1 um below its row
     - +10.4 (sign-off timing)
     - 0
     - +11.2
     - 1,412 at global route, cleared by rerouting
     - 0 (router), DRC check passed
     - 19,553
     - fixes_1.5_part2.rst, signoff.csv
   * - outline-3
     - kankan_frl
     - top-32's sources with a 6.75 um channel below row 3 and a band of 73.71 um, which lifts every row over its lanes' pins
     - eco stage, stopped before the spares: one path from a scan lockup latch to lane 4's ``scan_in[0]`` missed
     - -14.2
     - -14.2
     - +13.6
     - not read
     - not run
     - not read
     - fixes_1.5_part2.rst
   * - lane-21
     - frl_lane
     - lane-20's layout, built again from empty, with the third changes' sources (commit 899c563), whose partition is unchanged
     - whole sign-off of ``frl_lane-1.5`` with ``--record``: SIGNOFF PASS (29 checks), utilization 56.2%, die 10,582 um2
     - +29.4
     - 0
     - +9.4
     - none
     - 0
     - 4,803
     - fixes_1.5_part3.rst, signoff.csv
   * - top-33
     - kankan_frl
     - release 1.5 with the third changes (commit 899c563) in top-32's outline, around lane-21's partition (``make spare-top``)
     - merged GDS; whole sign-off of ``kankan_frl-1.5`` with ``--record``: 30 checks passed, SIGNOFF OPEN (``ir`` under its ``tool:`` row); the project's ``floorplan-check`` failed on lane 5's lowest receive pins, as in top-32
     - +10.95 (sign-off timing)
     - 0
     - +10.8
     - 1,242 at global route, cleared by rerouting
     - 0 (router), DRC check passed
     - 20,084
     - fixes_1.5_part3.rst, signoff.csv
