Run release-1.3
===============

The release run of Kankan-FRL 1.3, on the tree of commit 5091974.

How it ran
----------

A fresh clone of the repository at commit 5091974, placed beside the
working checkout so that the locked limits stood where the lock check finds
them, with ``build/`` linked to an empty folder under ``/var/cache``, ran on
2026-12-22 from 14:17 UTC::

   make signoff THREADS=8 SIGNOFF_FLAGS='-j 12'
   make handoff THREADS=8

``make signoff`` rebuilt release 1.2's levels from the RTL, ran the
partition's ECO and the top's new stream and views, the whole sign-off of
both levels of release 1.3 without ``--record``, so that each record check
compared the run's figures with ``runs/signoff.csv`` (written by runs
lane-16 and top-27 in the working checkout), and then the project's own
checks. ``make handoff`` then collected the views. The run ended at 15:31
UTC, about 74 minutes in all, and the clone's ``git status`` was empty
after it. A CI trial from another fresh clone of the same commit, with an
empty environment, ran beside it and ended "ci: 7 passed, 0 failed".

Verdicts
--------

====================== ================================================================
Level                  Verdict
====================== ================================================================
``frl_lane-1.3``       SIGNOFF PASS: 31 passed, lock, record (17 of 17), frozen and
                       goals among them; not applicable: antenna, levels, faults
``kankan_frl-1.3``     SIGNOFF OPEN: 31 passed, lock and record (18 of 18) among
                       them; open: frozen, ir (both ``tool:`` rows); not
                       applicable: antenna
====================== ================================================================

Figures
-------

Every figure below equals the README's and the working runs lane-16 and
top-27.

=============================== ================ =======================
Figure                          ``frl_lane``     ``kankan_frl``
=============================== ================ =======================
setup slack, SS                 +32.2 ps         +32.5 ps (a lockup latch
                                                 into a partition's scan
                                                 input)
hold slack, FF                  +9.9 ps          +10.7 ps
cells added, removed, nets      1,932, 1,623,    n/a (layout unchanged)
rerouted                        4,765
cell area                       4,519.6 um2      16,048.4 um2
power on the workload, TT       28.32 mW         267.14 mW
static drop, command            0.314%           3.544% (open, tool)
port skew, command              7.7 ps           21.4 ps
clock slew, command             28.3 ps          55.1 ps
coverage, lines and branches    99.8%, 98.5%     98.9%, 96.9%
mutants caught                  28/30, 18/20     30/30, 20/20
=============================== ================ =======================

Project's own checks
--------------------

All 16 passed, ``top-unchanged`` among them (the top's DEF equal to release
1.2's in every section). The ir-spread check read 1.392% on VDD within
2.0%, as in release 1.2.

Hand-off
--------

``make handoff`` built 26 files in ``build/handoff-1.3`` (995 MB) and its
manifest, which names commit 5091974 and holds each GDS to its run::

   frl_lane     PASS     build/signoff-1.3/frl_lane/report.json
   kankan_frl   OPEN     build/signoff-1.3/kankan_frl/report.json
       42406894  851bc4adfbd0977f82e1720e5872f130b81c91d87ba91b6c22bfba0d1c338d04  frl_lane.gds
      193904710  6e2873a9aae10bfb13c8fbd0594a83725ac8ff38fc1eb46f1ec8fc9fd9d4201b  kankan_frl.gds
         128194  a267148a117974d0cfdf20b2f4818951f93a6e5157d0b14d065a5dbec4f18488  kankan_frl.lef

The top's abstract has the same sha256 as in releases 1.1 and 1.2.

Not done in this run
--------------------

The layout pictures in ``doc/images`` were not made again; they show
release 1.2's layouts, and the top's routed layout is unchanged.
