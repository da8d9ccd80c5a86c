Runs spare-1, spare-2, lane-17 and top-28: spare cells
======================================================

Release 1.4 puts spare cell clusters into the base layers of both levels, so
that a later functional fix can be made in metal alone. The clusters were
added by ``flow/common/spare.tcl`` on the routed layouts of release 1.3: the
partition's ECO (``build/eco/frl_lane/eco.odb``, run lane-16) and the top's
routed layout of release 1.2, which release 1.3 kept
(``build/kankan_frl/eco.odb``, run top-26). The plan is in the design plan
(Spare cells). Run spare-1 is the first plan and spare stage of both levels
at ``THREADS=8`` (commit 3119ddf), and run spare-2 the same after the plan's
review (commit 7d5415e). Runs lane-17 and top-28 are the whole sign-off of
``signoff/frl_lane-1.4.toml`` and ``signoff/kankan_frl-1.4.toml`` on spare-2,
with ``--record``. Function does not change: ``rtl/`` and the patches
in ``eco/`` are release 1.3's, and the sign-off configurations of release 1.4
read the same patched copy of the sources.

The stage
---------

``scripts/spare_plan.py`` chose the clusters' sites on the routed DEF of each
level, and the stage then, on the routed database:

#. removed the fill and decap cells that the plan names (712 in the
   partition, 1,682 at the top), and nothing else;
#. created the spare cells on the plan's sites, tied their inputs to their
   cluster's tie cells, and set them ``dont_touch``;
#. routed the 80 and 200 tie nets by an incremental global route and a
   detailed route, filled the rest of the opened rows (429 and 1,133 new fill
   and decap cells, named ``FILL_1_4_*``), and routed the nets of the
   remaining violations again;
#. timed the result on OpenRCX's extraction, as sign-off does, and would
   have stopped under 27 ps of setup or 8 ps of hold, for a look at the
   paths. Neither was missed, so nothing was repaired.

The detailed route began with 151 violations in the partition and 660 at the
top, where spare pins stood under wires that crossed the fill, and ended
without a violation after 3 and 6 iterations (spare-2).

=============================== =============================================
Run                             What it showed
=============================== =============================================
spare-1                         both levels routed clean, timing unchanged,
                                partition SIGNOFF PASS once the frozen table
                                was corrected (below); the top's whole run
                                failed only ``ir`` (the pending row was not
                                yet written for 1.4)
review of spare-1               the top's exempt area took in the strip south
                                of the partitions (275 cells over 30 um, the
                                worst 169 um from a cluster), and the
                                keep-offs were tested at a cluster's middle
                                only (doc/design_review.rst, findings 9 to
                                12)
spare-2                         the corrected plan: 23.2 um at most at the
                                top, every cluster cell 1 um clear of the 937
                                congested gcells, outlines 4 um apart
=============================== =============================================

========================================= ============== ================
Figure                                    ``frl_lane``   ``kankan_frl``
========================================= ============== ================
stage, setup before / after, OpenRCX      +31.0 / +31.0  +32.5 / +32.3
stage, hold before / after, OpenRCX       +9.9 / +9.9    +10.7 / +10.7
sign-off setup, SS (release 1.3)          +33.3 (+32.2)  +32.4 (+32.5)
sign-off hold, FF (release 1.3)           +9.9 (+9.9)    +10.7 (+10.7)
cells added, command's figure             560            1,400
cells removed, moved, resized             0, 0, 0        0, 0, 0
nets rerouted                             174            612
fill and decaps removed / added           712 / 429      1,682 / 1,133
cell area (um2)                           4,519.6 to     16,047.6 to
                                          4,589.0        16,221.9
spare leakage at TT                       0.058 uW       0.144 uW
level power on the workload (mW)          28.322 to      267.1 to
                                          28.323         267.2
========================================= ============== ================

The spares never switch, so they add no switching or internal power. The
level's power moves by the rerouted wires alone.

The partition with its clusters marked (``make pictures``, run spare-2):

.. image:: ../doc/images/frl_lane_spares.png
   :width: 600
   :alt: the lane partition with its 40 spare clusters outlined in red over the grey logic cells and the two SRAMs

The frozen tables
-----------------

Each configuration includes a ``[frozen]`` table that
``scripts/eco_frozen.py`` writes (``make spare-frozen``). Its start is the
level's routed DEF of release 1.3, since sign-off's reader cannot open the
router's databases, and it keeps ports, pins, pin order, outline, placement
and the clock tree. The first sign-off of the partition failed two items:

::

    FAIL  frozen       5 of 7 items passed, 74 s
            fail clock_tree: 80 changes: spare_c00_dff0 (added), spare_c00_dff1 (added), ...
            fail listed: 712 frozen.except names that match no change: FILLER_0_1674, ...

The command counts every added flop as a change of the clock tree, although
each spare flop's ``CLK`` is on its cluster's tie-low net, and it leaves fill
and decap cells out of the placement comparison, so the removed fill that the
table listed matched nothing. The tables now list the spare flops (80 and
200) under ``except`` with that reason, and no fill. With them ``frozen``
passed on both levels: ``clock_tree: frozen.except allows 80 changes`` in
the partition.

The tied clock pins are taken as constants elsewhere: ``clocks``,
``constrained``, ``structure``, ``equiv`` and ``rtl`` passed on both levels
with no entry for the spares.

Sign-off
--------

Run lane-17 gave ``SIGNOFF PASS frl_lane-1.4: 30 passed``. Run top-28 gave
``SIGNOFF OPEN kankan_frl-1.4 (not signed off): 31 passed; open: ir``, the
same ``tool:`` row as releases 1.2 and 1.3 (3.54% on VDD and 2.75% on VSS,
drawn at the partitions' M6 pin middles), with ``frozen`` passed by the
command (``clock_tree: frozen.except allows 200 changes``). The partition's
coverage (99.8% of lines, 98.5% of branches) and mutants (28 of 30, 18 of
20) equal release 1.3's, as do the top's (98.9%, 96.9%; 30 of 30, 20 of
20). Latency is 222 cycles on every lane and a
codeword takes 49.51 cycles.

``make spare-check`` (``scripts/spare_check.py``) holds both final layouts
to the plan after its bad cases: every logic cell lies within 15.4 um of a
cluster in the partition and within 23.2 um at the top (2,886 cells in the
channels exempt), against 30 um, and every cluster has its 14 cells with
their inputs on their own tie nets and their outputs open. Its bad cases
fail on reach with all clusters but one removed (24,492 partition cells over
30 um) and, at the top, with every cluster below the band removed, and on
structure with a spare output on a logic net, an input on
another cluster's tie net and a missing cell. Removing only the cluster
nearest the middle leaves every cell within 30 um (17.8 um in the
partition), since its neighbours reach its cells, so that case is reported
but not counted as a failure. ``make pin-check-1.4`` finds both abstracts'
195 and 766 pins and their outlines equal to release 1.3's.

Not checked
-----------

The spare check does not check legality of placement, which sign-off's
``placement`` check covers, nor the supply pins of the spares, which its
``grid`` check covers. A metal-only fix with the spares was not tried.
