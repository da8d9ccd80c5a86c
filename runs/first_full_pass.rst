First full pass
===============

Both levels were built from RTL to GDS by ``make`` on eight threads and
judged by whole sign-off runs, the partition first. Timing is sign-off's:
setup at SS and hold at FF, in ps, in the functional mode unless the shift
mode is named.

Partition
---------

Run lane-5 rebuilt the partition of lane-4 from a clean build folder. The
DEF and netlist came out byte for byte the same, and the whole sign-off run
gave SIGNOFF PASS with the same figures (setup +35.9, hold +9.0).

While the top's benches were being extended, a directed case showed that
the error table could hand a codeword's late corrections to the next holder
of its entry (see the entry reuse case below). The table was fixed on
commit 1a525fe and the partition rebuilt as run lane-6, whose whole
sign-off gave SIGNOFF PASS on the tree of commit 982f53b:

=============================== =================== ===================
Figure                          lane-5              lane-6
=============================== =================== ===================
setup slack, SS                 +35.9               +32.2
hold slack, FF                  +9.0                +7.1
shift setup / hold              +5,639 / +9         +5,639 / +7
synthesized cells               27,395              27,318
utilization with taps and SRAMs 56.5%               56.4%
die                             150.66 x 66.42 um   150.07 x 66.96 um
static IR drop                  0.293%              0.280%
power on the workload           28.5 mW             28.3 mW
clock slew                      27.4 ps             26.7 ps
DRC, router violations          0, 0                0, 0
mutants caught, all / control   27 of 30 / 18 of 20 26 of 30 / 18 of 20
=============================== =================== ===================

Entry reuse
~~~~~~~~~~~

At two characters a cycle, seven codewords cut short by SR after one
character bring error table entry 7 round to codeword 15 before codeword 7's
Chien and Forney results and verdict arrive. The table applied them to
codeword 15, which left with codeword 7's five corrections, its own two
errors uncorrected, ``dec_bad`` low and new parity::

   ERROR cycle 600: codeword 15: dec slot 1 kind 0 data 982b tag 1 bad 0, expected kind 0 data 984f tag 1 bad 0
   codeword 15 (2 errors, entry 7): 99 characters checked, 17 mismatches

An entry that is allocated again before its verdict is now marked stale,
its group writes are dropped, and the dropped verdict clears the mark. The
bench ``entry_reuse_tb`` runs this case on every entry as an extra bench of
the partition's sign-off. The first draw of mutants on the new logic left
two survivors in it (entry 4's dropped group writes, entry 1's clearing
verdict), and the bench now reuses every entry, which catches both. A run of
the bench and mutants alone on the extended bench gave 28 of 30 and 18 of 20.

The remaining survivors were worked through from the RTL and are equivalent:

* a clock gate's test enable held at 1 changes only the first edge of a
  reset, which the reset synchronizer always follows with a second one;
* the error value of a fifth append to a full entry cannot be reached,
  since one codeword has at most five roots and a stale holder's appends
  are now dropped;
* the encoder's state reset is always overwritten at position 0 of the first
  framed codeword before any parity leaves;
* an entry's positions that allocation leaves uncleared meet only values of
  zero, which the corrector ignores.

Top
---

Run top-6 laid the top out on the views of lane-5. Its partial sign-off
(slack and electrical) gave setup +36.1 and hold +13.0. The project's own
checks ran on it:

* flat timing in both modes at SS and FF passed, the worst setup +34.8 inside
  a partition and +55.6 across a boundary, and every copy's internal slack
  equal to the partition alone;
* the port registers of the top and its partitions lay up to 41.7 ps (SS)
  and 40.7 ps (FF) from their common mean, against 30 ps;
* the scan shift simulation passed on all eight chains of 6,544 to 6,552
  flops, and on the partition's four chains of 1,010 and 1,011;
* the four-state run passed on the RTL and the routed netlists.

Partition clock alignment
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's tree reaches each partition's clock pin so that the partition's
latest register meets the band, which clocks its port registers 20 to 50 ps
ahead of the band registers that exchange data with them. A trial at the
clock tree stage delayed each partition clock pin by one or two BUFx4 until
its port registers met the band's mean (508 ps at SS). Setup then failed by
74 ps on the status and decoded buses from the bottom rows, which need about
700 ps of buffered wire to the band::

   u_lane7/clk_core -> u_lane7/sts_decision_missing[0]   373.5 ps
   28 buffers to u_status_counters.lane_events[7][6][0]   -74.3 ps slack

The trial was dropped. The spread of the top's own edge registers (rx edge of
lane 6 at 416 ps, tx edge of lane 2 at 467 ps) is the larger part of the miss,
which stays open under ``port_register_skew``.

Run top-7
~~~~~~~~~

Run top-7 laid the top out on the views of lane-6 (flow +31.9 setup, +11.9
hold) and had the first whole sign-off run of the top, on the tree of commit
2bf07c2. It failed on four checks:

* electrical: three pins up to 3% over the 320 ps slew limit at SS, on the
  scan enable leaf of the configuration queue's clock gates and on one scan
  link into the band;
* ir: 5.05% on VDD and 4.50% on VSS against 2.0%, worst at the partitions'
  supply pins, because the M8 and M9 straps were too sparse for 0.4 ohm a
  square;
* equiv and rtl: the 32 scan inputs of the partitions, tied low in the RTL
  and joined to the chains by the layout, differ with ``scan_en`` at 0;
* rtl: 306 registers of the status counters, which the check paired with the
  wrong bits of unpacked arrays (the netlist decodes every clear as the RTL
  does, shown by a standalone synthesis against the RTL over 200,000 random
  cycles and by evaluating the clear decode of both netlists for every
  address).

Slack (42 items), clocks, crossings, lvs, gatesim, power, coverage and the
bench passed.

Denser supply grid (top-7g)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial grid put M8 straps every 3.125 um and M9 straps every 5 um, with
every fifth strap of a net under the bumps. On a layout with it, built on six
threads, the drop analysis read 2.55% on VDD and 2.29% on VSS at the
partitions' pins and 1.23% at the top's own cells. Rebuilt by the make flow,
the same grid left hold at -12.3 ps after routing and 18 clock-gate pins of
the sideband FIFO up to 610 ps of slew, because the dense M8 raised the
capacitance of the M7 buses beneath it. The grid was returned to its first
pitches, and the drop stays open.

Run top-8
~~~~~~~~~

Run top-8 is the top of commit 61a1a1b on the views of lane-6: the counter
clears as packed arrays, the slew buffers and hold repair of the finish
stage, and the first grid. The flow read +12.4 setup and -0.7 hold after the
finish stage, whose slew buffers served 11 nets and whose hold repair added
4,547 buffers. Its whole sign-off ran on the tree of commit 49edb39.

=================================== ====================== ======================
Figure                              top-7                  top-8
=================================== ====================== ======================
setup, func, SS / FF                +31.3 / n/a            +8.7 / +217.3
hold, func, SS / FF                 n/a / +11.7            +38.3 / -0.7
shift setup / hold                  met                    +4,119 / -0.7
slew pins over the limit at SS      3                      9
flat timing setup / hold            not run                +7.5 / -0.7
port registers off their mean, SS   not run                48.3 ps (clk_core),
                                                           92.6 ps (clk_sb)
scan chains flushed                 not run                8 of 8
=================================== ====================== ======================

The hold miss lies on one path of the sideband receiver, whose driver the
finish stage's slew buffers had made faster::

   u_sideband_rx.word_data[23] -> u_sideband_rx.u_repl_main_queue.g_row[2].even_value[23]   -0.657 ps

The slew misses are the enables of the sideband FIFO's eight word clock
gates, driven from about 47 um away over routes far longer than the global
route's estimate. A buffer beside each driver took the worst from 643 to
501 ps. A buffer beside each gate, and a hold fix on the one path, are the
next ECO.

The whole run's verdict lines (faults still running when this was written)::

   PASS  lock         2 of 2 items passed
   OPEN  size         1 of 2 items passed
   PASS  design, placement, structure, grid, bench, macros, crossings, coverage
   PASS  parasitics, gatesim, corners, mutants, power, routing, lvs
   FAIL  electrical   7 of 13 items passed
   FAIL  slack        40 of 42 items passed
   OPEN  equiv        5 of 6 items passed
   OPEN  ir           0 of 2 items passed
   OPEN  rtl          4 of 6 items passed
   PASS  exceptions, constrained, clocks, sdc
   PASS  drc          3 of 3 items passed (183,739 markers in 17 rules that
                      stock blocks break too, not judged)
   FAIL  levels       0 of 1 items passed
   PASS  goals        3 of 3 items passed

The electrical and slack rows of ``signoff/pending`` were written after the
run had judged those checks, so it failed them. The levels check read the
partition's passing run as changed since, because ``rtl/status_counters.sv``
is among the partition's bench files and changed after run lane-6. The
partition's whole sign-off was therefore run again on the final tree (run
lane-7). The status counters now pass the RTL check; what remains under its
row are the partitions' scan inputs and 87 registers whose proof is
undecided and which the random cycles cannot settle while those inputs
differ.

The project's own checks on top-8 (``make own-checks``, summary in
``build/own/summary.txt``)::

   PASS  four-state
   PASS  four-state-netlist
   PASS  flat-timing-selftest
   FAIL  flat-timing           hold -0.7 ps at FF on the path above
   FAIL  port-register-skew    48.3 ps (clk_core, SS), 92.6 ps (clk_sb, SS)
   PASS  scan-shift            8 chains of 6,560 to 6,576 flops, 4 of 1,010
                               to 1,011
   PASS  floorplan-check
   PASS  memory-check-selftest
   PASS  memory-check
   PASS  vt-check-selftest
   PASS  vt-check

Run lane-7 repeated the partition's whole sign-off on the tree of commit
f60151f with the final benches: SIGNOFF PASS, 29 checks with the lock, and
the same figures as lane-6 (setup +32.2, hold +7.1, 28.3 mW). The top's
levels check, run alone after it, passed. The faults check of run top-8
caught all ten review faults. Its record check failed because
``runs/signoff.csv`` has no row for the top, which only a whole run with
``--record`` writes.
