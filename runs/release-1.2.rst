Run release-1.2
===============

The release run of Kankan-FRL 1.2, on the tree of commit 22d7e6a.

How it ran
----------

A fresh clone of the repository at commit 22d7e6a, placed beside the
working checkout so that the locked limits stood where the lock check finds
them, with ``build/`` linked to an empty folder under ``/var/cache``, ran on
2026-12-22 from 03:55 UTC::

   make signoff THREADS=8 SIGNOFF_FLAGS='-j 12'
   make handoff THREADS=8

``make signoff`` built both levels from the RTL, ran the whole sign-off of
the partition and of the top without ``--record``, so that each record
check compared the run's figures with ``runs/signoff.csv`` (written by runs
lane-15 and top-26 in the working checkout), and then the project's own
checks. ``make handoff`` then collected the views. The run took about
78 minutes, from 03:55 to 05:13 UTC in all. A CI trial from another
fresh clone of the same commit, with an empty environment, ran beside it.

Verdicts
--------

====================== ================================================================
Level                  Verdict
====================== ================================================================
``frl_lane``           SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, levels,
                       faults
``kankan_frl``         SIGNOFF OPEN: 31 passed; open: ir; not applicable: frozen,
                       antenna
====================== ================================================================

The lock and record checks were judged on both levels. The top's open item
is the command's drop analysis, a ``tool:`` row of ``signoff/pending``::

   fail drop/VDD: 3.541 % (at most 2), 24.8 mV at u_lane5 (243.993, 119.28)
   fail drop/VSS: 2.7479 % (at most 2), 19.2 mV at u_lane7 (243.993, 43.872)

Both points lie inside a partition, where the command draws the partition's
current at the middle of each supply pin. The project's ``make ir-spread``
in this run reads 1.392% on VDD and 1.259% on VSS, within 2.0%.

Main figures
------------

=============================== ================ =======================
Figure                          ``frl_lane``     ``kankan_frl``
=============================== ================ =======================
setup slack, SS                 +30.0 ps         +32.9 ps (a lockup latch
                                                 into a partition's scan
                                                 input)
hold slack, FF                  +9.3 ps          +10.7 ps
worst output, setup at SS       n/a              +237.0 ps (``scan_out``;
                                                 transmit ports +239.3 ps
                                                 in flat timing)
shift setup slack, SS           +5.64 ns         +4.07 ns
cells, buffers and ties aside   27,589           68,528
cell area                       4,494.2 um2      16,048.4 um2
die area                        10,048.4 um2     120,065.3 um2
power on the workload, TT       28.29 mW         266.93 mW
static drop, command            0.314%           3.541% (open)
port skew, command              7.7 ps           21.4 ps
clock slew, command             26.6 ps          55.1 ps
coverage, lines and branches    99.6%, 97.9%     98.8%, 96.7%
mutants caught                  28/30, 18/20     30/30, 20/20
DRC violations                  0                0
record check                    17 of 17         18 of 18
=============================== ================ =======================

The worst setup path of the top at SS runs from the lockup latch
``scan_lockup_3_10`` into the scan input of partition ``u_lane3``, so every
path into a flip-flop has at least that slack. The worst hold path at FF is
a scan link between two transmit edge registers of lane 2.

Project's own checks
--------------------

``make signoff`` ran the project's own checks after both sign-off runs, each
against its log in ``build/own``. All 15 passed (``release-1.2/own_checks.txt``):

* flat timing of the top with its eight partitions: setup +32.1 ps (SS, the
  same lockup latch) and hold +9.3 ps (FF) in both modes, and at the lane
  ports +130.4 ps from ``rx_`` and +239.3 ps to ``tx_`` at SS, counted from
  the mean arrival as sign-off counts;
* port registers: within 19.0 ps (SS) and 19.0 ps (FF) of their mean of
  ``clk_core`` (443.1 and 264.8 ps) over the top and its partitions, the
  partition alone within 3.9 ps and 5.7 ps, ``clk_sb`` within 7.4 and
  6.0 ps, against 30 ps;
* scan shift: the top's eight chains of 6,565 to 6,574 flops and the
  partition's four of 1,014 and 1,015 shift a pattern before and after a
  capture cycle;
* floorplan and pins: both levels' placed layouts and the top's abstract in
  lane order, and all 766 pins and the outline of the top's abstract equal
  to release 1.1's, after each self-test has failed release 1.0's abstract;
* ir-spread: 1.392% on VDD and 1.259% on VSS, within 2.0%, and its self-test
  with the feeds thinned misses on both rails;
* memory check: no 256x64 shape in any netlist or layout of both levels;
  SLVT share 0% in every netlist checked.

Hand-off
--------

``make handoff`` built 26 files in ``build/handoff`` (about 1.0 GB) and its
manifest. The manifest names commit 22d7e6a, and the clone's ``git status``
was empty after the run. It holds each GDS to the sign-off run that judged
it::

   sign-off runs on these GDS files
   frl_lane     PASS     build/signoff/frl_lane/report.json
   kankan_frl   OPEN     build/signoff/kankan_frl/report.json

         128194  a267148a117974d0cfdf20b2f4818951f93a6e5157d0b14d065a5dbec4f18488  kankan_frl.lef
       41855310  81574377ff1f6e252e6dc63bde3b9d007a43f61016f1ec812746045073b51833  frl_lane.gds
      193353182  8d0291e3afc0b731ff005f947ebc3879e6d0bc31953ea666688a9fe1a7c2db83  kankan_frl.gds

The top's abstract has the same sha256 as in release 1.1. The abstracts and
timing models equal the committed ones in ``views/`` but for the first line
that names their maker (the ``rebuilt`` check of both levels passed).

Against the README
------------------

The record check of each level compared every recorded figure with
``runs/signoff.csv`` and passed (17 of 17 and 18 of 18). The top's eco stage
wrote a DEF equal byte for byte to that of run top-26 in the working
checkout, and its flow stages read the same slack at every stage. Every
figure of the README's table of targets is therefore the same in this run
as in runs lane-15 and top-26, from which the table was written: the
sign-off figures and the own checks' figures were read again from this
run's reports, and none differed.

The CI trial from a fresh clone of commit 22d7e6a with an empty
environment ended ``ci: 7 passed, 0 failed``; its lock checks were not
applicable there, since that clone had no locked limits beside it.
