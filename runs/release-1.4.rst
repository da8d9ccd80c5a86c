Run release-1.4
===============

The release run of Kankan-FRL 1.4, on the tree of commit d461eb9.

How it ran
----------

A fresh clone of the repository at commit d461eb9, placed beside the
working checkout so that the locked limits stood where the lock check finds
them, with ``build/`` linked to an empty folder under ``/var/cache``, ran on
2026-12-22 from 21:25 UTC::

   make signoff THREADS=8
   make handoff THREADS=8

``make signoff`` rebuilt release 1.2's levels from the RTL, ran release 1.3's
ECO of the partition, planned and ran the spare stages of both levels, wrote
their views, ran the whole sign-off of both levels of release 1.4 without
``--record``, so that each record check compared the run's figures with
``runs/signoff.csv`` (written by runs lane-17 and top-28 in the working
checkout), and then the project's own checks. ``make handoff`` then
collected the views. The run ended at 22:56 UTC, about 90 minutes in all,
and the clone's ``git status`` was empty after it. A CI trial from another
fresh clone (commit e42a17c, which adds only documents to d461eb9), with an
empty environment, ran beside it and ended "ci: 7 passed, 0 failed" after 27
minutes on the shared cores.

A first release run, started at 21:09 UTC on commit 49811d5, was stopped
after a few minutes: the working checkout's own checks had just failed
``scan-shift`` (the spare flops counted as flops on no chain) and
``spare-check`` (the strip case applied to the partition), which commit
d461eb9 mends.

Verdicts
--------

====================== ================================================================
Level                  Verdict
====================== ================================================================
``frl_lane-1.4``       SIGNOFF PASS: 31 passed, lock, record (17 of 17), frozen and
                       goals among them; not applicable: antenna, levels, faults
``kankan_frl-1.4``     SIGNOFF OPEN: 32 passed, lock, record (18 of 18), frozen and
                       goals among them; open: ir (``tool:`` row); not
                       applicable: antenna
====================== ================================================================

Figures
-------

Every figure below equals the README's and the working runs lane-17 and
top-28, and both GDS files have the same sha256 as the working checkout's.

=============================== ================ =======================
Figure                          ``frl_lane``     ``kankan_frl``
=============================== ================ =======================
setup slack, SS                 +33.3 ps         +32.4 ps (a lockup latch
                                                 into a partition's scan
                                                 input)
hold slack, FF                  +9.9 ps          +10.7 ps
cells added, removed, moved     560, 0, 0        1,400, 0, 0
nets rerouted                   174              612
cell area                       4,589.0 um2      16,221.9 um2
power on the workload, TT       28.32 mW         267.16 mW
static drop, command            0.314%           3.545% (open, tool)
port skew, command              7.7 ps           21.5 ps
clock slew, command             28.3 ps          55.1 ps
coverage, lines and branches    99.8%, 98.5%     98.9%, 96.9%
=============================== ================ =======================

Project's own checks
--------------------

All 15 passed. Flat timing read +31.8 ps of setup at SS and +9.9 ps of hold
at FF, the port registers lay within 19.4 ps (SS) and 19.0 ps (FF) of their
mean, the spread drop read 1.392% on VDD and 1.259% on VSS, the spare check
read 15.4 um and 23.2 um of largest distance to a cluster, with every bad
copy caught, and the pin check found both abstracts' pins and outlines
equal to release 1.3's.

Hand-off
--------

``make handoff`` built 28 files in ``build/handoff-1.4`` (1.0 GB), release
1.3's 26 and the two spare lists, and its manifest, which names commit
d461eb9 and holds each GDS to its run::

   frl_lane     PASS     build/signoff-1.4/frl_lane/report.json
   kankan_frl   OPEN     build/signoff-1.4/kankan_frl/report.json
       31626  40e54d0cc56ced81e29389c9493447339ddbc6a479d04c627c4898a900e20cdc  frl_lane.lef
      128196  23fa0bedf338af637fa3de8375f2b2ae99e8063c890c82f02975679ca649bb88  kankan_frl.lef
    42679938  7c2f46550675d50c400ee1e656215d5de65992608aee32558ffeeea4196cc88b  frl_lane.gds
   194979516  e64f4b5e78139511745e1118f88d4f71acccd15e9bc38a2adbbfd139889c168d  kankan_frl.gds

The top's abstract equals release 1.3's but for its first line, which names
the stage that wrote it, since the spares lie under its whole-die
blockages.

Not done in this run
--------------------

No metal-only fix was made with the spares. The layout pictures were made in
the working checkout (``make pictures`` on runs spare-2), not in this run.
