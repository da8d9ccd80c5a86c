Kankan-FRL integration notes
============================

Kankan-FRL is delivered as the top ``kankan_frl`` with eight instances of the
hardened lane partition ``frl_lane`` (``u_lane0`` to ``u_lane7``). The only
other macros are the partitions' 16 ``fakeregfile_128x64`` SRAMs, two in each
lane. You place it as one block of 343.494 x 381.24 um (release 1.5), with its
receive lanes on the west edge, its transmit lanes on the east edge, the
sideband on the north edge and the test pins on the south edge. The function
and the derivation of every budget below are in the design plan (Kankan-FRL
design plan), and the ports and registers in the interface document
(Kankan-FRL interface). Figures name their run in the run table (Runs).
Release 1.5's figures come from runs lane-21 and top-33 and the project's
own checks on them. Figures that name an earlier run (the spares' reach and
tie nets, the global-route reserve) were not measured again for release
1.5.

Pins
----

Signal pins are 24 nm wide and stand on M4 on the west and east edges and on
M5 on the north and south edges. The partitions stand in four rows of two,
lane 2r in the west column and lane 2r+1 in the east column of row r, with
row 0 northmost. Each lane's receive and transmit pins lie within the height
of its own row, and both edges hold the lanes in order from north to south,
lane 0 northmost. In row r, lane 2r takes the upper half of both edges and
lane 2r+1 the lower half. Release 1.0 had the transmit lanes of each row
swapped on the east edge, so if you placed that release, the transmit pins
move (``doc/release_notes.rst``). Release 1.2 keeps every pin and the outline
of release 1.1's abstract, which the project's ``make pin-check`` holds, so no
pin moved. Release 1.3 changes only the inside of the lane partition, by an
ECO on release 1.2's routed partition: nothing at the pins changes, both
abstracts are release 1.2's, and the top's routed layout is release 1.2's
wire for wire. Its views are renewed: the partition's layout and timing
models, and the top's timing models, netlists, parasitics and merged GDS.
Release 1.4 adds spare cell clusters to both levels' base layers (see Spare
cells) by a script on release 1.3's routed layouts. Every pin, the outline,
the placement of every standing cell and the clock trees are kept, which the
sign-off command's frozen check and ``make pin-check-1.4`` hold, so again no
pin moved. All views are renewed.

Release 1.5 is a new layout of both levels. The partition grows from
150.066 x 66.96 um to 155.52 x 68.04 um, planned again at 54% utilization
for release 1.5's netlist, and the top from 329.886 x 363.96 um to
343.494 x 381.24 um (design plan, Floorplan of the top). Every pin of the
top keeps its place along its edge, measured from the die's south-west
corner: the west and south pins do not move, the north edge's pins move up by
17.28 um with the edge, and the east edge's pins move east by 13.608 um.
``make pin-check-1.5`` holds the top's abstract to release 1.4's with that
move. The supply straps follow the outline. If you placed release 1.4, you
make room for the larger block and move its north and east connections with
it.

=================================== ====== ===== ==========================================
Pins                                Edge   Layer Order
=================================== ====== ===== ==========================================
``rx_laneN_valid``, ``_data``       west   M4    lanes 0 to 7, north to south
``tx_laneN_valid``, ``_data``       east   M4    lanes 0 to 7, north to south
``sb_in_*``, ``sb_out_*``           north  M5    spread along the edge
``clk_core``, ``clk_sb``, resets    north  M5    near the middle of the edge
``scan_*``, ``test_mode``           south  M5    spread along the edge
``VDD``, ``VSS``                    top    M9    straps running north to south
=================================== ====== ===== ==========================================

Lanes 0 to 3 form the main link and lanes 4 to 7 the zone-2 link. The exact
pin coordinates are in the top's abstract, ``kankan_frl.lef``.

Views
-----

``make handoff`` collects the views of release 1.5 in ``build/handoff-1.5``.
It reads the sign-off run of each level and never starts one, so you run
``make signoff`` first. Releases 1.2 to 1.4 are built, signed off and handed
over by the Makefile of commit 31386f1 (``make handoff``, ``make
handoff-1.3`` and ``make handoff-1.2`` there), whose ECO scripts and patches
stay in ``eco/`` outside this release's build.
The manifest refuses a GDS that the level's last sign-off run did not judge,
because the netlists and parasitics come from that run.

=========================================== =================================================
View                                        Contents
=========================================== =================================================
``kankan_frl.gds``                          the top, merged with the partition's layout in
                                            all eight instances
``frl_lane.gds``                            the partition
``kankan_frl.lef``                          abstract of the top for the chip
``frl_lane.lef``                            abstract of the partition, as the top uses it
``kankan_frl_CORNER.lib``                   timing models of the top at each corner (SS, TT
                                            and FF)
``frl_lane_CORNER.lib``                     timing models of the partition at each corner
``LEVEL.v``                                 routed netlists, without fill, tap and decap
                                            cells
``LEVEL.pg.v``                              the same with supply connections
``LEVEL_CORNER.spef``                       extracted parasitics of each level
``LEVEL.func.sdc``, ``LEVEL.shift.sdc``     constraints of each level and mode
``integration.rst``, ``rebank.rst``         these notes and the rebank record
``LEVEL_spares.csv``                        the spare cells of each level:
                                            instance, cell, x and y of its origin in um,
                                            cluster
``MANIFEST.txt``                            every file with its size and sha256, the commit
                                            that built them and each level's sign-off verdict
=========================================== =================================================

The abstracts and timing models are also committed: release 1.5's in
``views/release-1.5``, and those of earlier releases in ``views/`` (1.2),
``views/release-1.3`` and ``views/release-1.4``. ``make views-1.5``
rebuilds release 1.5's and copies them there, and each level's sign-off run
compares the committed files with the ones just built. The first line of
each names the make target and the script that wrote it.

The partition's abstract and timing models are the ones its finish stage
writes and the top is laid out and signed off with. From release 1.4 both
levels' views come from their spare stage (``flow/common/spare.tcl``), the
top's abstract by the same script as before. The top's abstract is
written from its eco stage by ``scripts/abstract_lef.tcl``. It blocks M1 to
M7 and the threshold implant layers over the whole die, since the top routes
signals up to M7. Above M7 it keeps the supply grid as drawn, with the M8
straps as obstructions and the M9 straps as the ``VDD`` and ``VSS`` pins.
The partition's abstract blocks M1 to M6 and leaves M7 free for the top's
wires, and its supply pins are its M6 straps.

Each timing model is written by ``flow/common/timing_view.tcl`` in a router
session that loads one corner only, on the extracted wires of the level's
final stage. With several corners loaded, every view would take the slow
corner's clock-to-output. The functional constraints are read without the
input drivers, because the model would count the clock port's driver into
every arc, and your chip brings its own. A model holds the setup and hold of
every input, the clock-to-output of every output, the clock tree's shortest
and longest insertion delay, the minimum period and pulse width of each
clock, and pin capacitances. ``scan_en`` and ``test_mode`` are held at 0 in
the functional mode and have no arcs. The resets have setup arcs only,
because their hold is not checked (see Resets). The model leaves out the
exceptions between the two clocks, which lie inside the sideband FIFOs and
reach no port.

The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The SRAM has a typical timing view only, so it is derated by
10% instead of 5%, and every figure through it is an estimate.

The netlists and parasitics are those of each level's sign-off run, so they
match each other by name. The kit has one set of RC rules, so the three SPEF
files of a level hold the same extraction. The constraints source the
sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which counts every port budget from the mean clock
arrival at the level's registers, so your timing tool needs that file too.

Spare cells
-----------

Each partition holds 40 clusters of spare cells and the top 100, so that a fix of up to a few hundred gates can be made in metal alone.
The cells, their number and their placement are derived in the design plan
(Spare cells). A cluster has two scan flops (``SDFHx1``), two NAND2, two
NOR2, two inverters, an AOI21, an OAI21, an XOR2, a buffer and a tie cell of
each value. Every logic cell of the partition, and of the top outside the
channels between partitions, lies within 30 um of a cluster.

A spare is named ``spare_<cluster>_<role>``, so a query such as
``spare_c12_*`` finds a cluster and ``spare_*_nand*`` every spare NAND. The
hand-off lists of both levels give each spare's cell, origin and cluster.
Inside each partition the instances keep these names under the partition's
instance, for example ``u_lane3/spare_c12_nand0``, and a partition fix
applies to all eight copies alike, because they share one layout.

In the delivered layout every spare input is on its cluster's tie net: the
flops' pins and the inverters' and buffer's inputs on ``spare_<cluster>_lo``
(TIELO), the other gates' inputs on ``spare_<cluster>_hi`` (TIEHI). Outputs
are open, and the flops are on no clock tree and in no scan chain. A metal
fix that uses a spare:

#. cuts the spare's inputs from the tie net, on the lowest metal that joins
   them, and leaves the other spares of the cluster on it;
#. connects the inputs and the output to the fix's nets;
#. for a flop, connects ``CLK`` to the nearest leaf net of the same clock's
   tree and, unless the flop joins a scan chain, keeps ``SE`` on the low tie
   net, and then checks hold on that flop at the fast corner, since a leaf
   net's other sinks set its arrival. In the top's edge strips the nearest
   clock nets are the port registers' tree, and a flop on it joins their
   30 ps skew limit;
#. routes the changed nets with every base layer held, and signs the level
   off again with a ``[frozen]`` table that keeps ``base_layers``.

A partition fix changes the partition's abstract and timing models only
where its pins' timing changes; its pins and outline stay as they are.

Clocks
------

============ ============ ============= ===================================================
Clock        ``func``     ``shift``     Notes
============ ============ ============= ===================================================
``clk_core`` 943 ps       10,000 ps     enters on the north edge, drives the band, the edge
                                        registers and the eight partition clock pins
``clk_sb``   2,500 ps     10,000 ps     asynchronous to ``clk_core`` in ``func``, in phase
                                        with it in ``shift``, clocks only the sideband side
                                        of the two FIFOs
============ ============ ============= ===================================================

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty, and cells and
nets are derated by 5% early and late.

The top has two trees on ``clk_core`` (Kankan-FRL specification, Clocking):
the stock tree for the band's registers, its port registers among them, and
its clock gates, and a port tree for the edge registers and the eight
partition clock pins, trimmed on the extracted wires in the sign-off ECO
round. Both use LVT buffers. In run top-33, flat timing puts every port
register of the top and its partitions within 25.7 ps (SS) and 18.9 ps (FF)
of their mean arrival, which is 462.5 ps at SS and 274.4 ps at FF. The mean
arrival at the top's own port registers, from which the port budgets count,
is 466.7 ps at SS, 345.7 ps at TT and 278.2 ps at FF (sign-off's clocks
check). A partition's clock pin is reached about 184 ps (SS) and 98 ps (FF)
before the top's port registers, which is the partition's own insertion
delay (run lane-21). The ``clk_sb`` port registers lie within 4.3 ps (SS)
and 4.6 ps (FF) of their mean of 182.0 ps (SS).

The sideband FIFOs cross between the two clocks on Gray-coded pointers. Every
crossing is bounded to one core period (943 ps) in both directions, and hold
is not checked on them, so a pointer changes at most one bit within any
sample of the other clock and a word has settled before the synchronized
pointer that shows it.

Resets
------

``rst_core_n`` and ``rst_sb_n`` are active low and assert asynchronously.
Each is released through a two-flop synchronizer in its own domain and one in
the other, four in all. In ``func`` their path to the synchronizers is
bounded to one core period and their hold is not checked, because the release
is timed inside the synchronizers. In ``shift``, ``test_mode`` bypasses the
synchronizers and the tester drives the resets in step with the shift clock.

You can reset either domain alone. A core reset clears every lane, link,
queue, copy buffer, counter and register. A sideband reset leaves the lanes,
links, queues and registers running. Either reset flushes both halves of both
sideband FIFOs, rolls each destination queue back to its last whole packet
and drops the words of a COPY packet that it cuts.

=================== ================================ ================================
Port                While ``rst_core_n`` is low      While ``rst_sb_n`` is low
=================== ================================ ================================
``tx_laneN_valid``  low from the second cycle on     running, lanes keep their data
``rx_laneN_*``      not taken                        taken
``sb_in_ready``     low                              low
``sb_out_valid``    low                              low
=================== ================================ ================================

``sb_in_ready`` and ``sb_out_valid`` are low whenever either reset pin is
low, from the moment it asserts, so no word is taken or offered during a
reset at any phase of ``clk_sb``. The core leaves reset at the second rising
edge of ``clk_core`` after ``rst_core_n`` rises. Characters on ``rx_*`` in
the cycle of the rise and the next are dropped, and the first one taken
leaves 230 cycles later like any other. Once both resets are released, the
first word on ``sb_out`` is a RESTART with the free places of every
destination queue, and ``sb_in_ready`` rises in the ``clk_sb`` cycle after
it is taken. Your processor replaces its credit counts with the RESTART
values and sends a packet cut by the reset again from its header.

Port budgets
------------

Delays are counted from the mean clock arrival at the top's registers. For
sign-off every input is driven by a ``BUFx4_ASAP7_75t_R``, ``tx_*`` and
``scan_out`` carry 4 fF and the sideband outputs 10 fF.

=================================== ======== =========== =========== ======
Ports                               Clock    Input (ps)  Output (ps) Mode
=================================== ======== =========== =========== ======
``rx_*``                            clk_core 0 to 380                func
``tx_*``                            clk_core             0 to 380    func
``sb_*``                            clk_sb   0 to 1250   0 to 1250   func
``scan_in``, ``scan_out``           clk_core 0 to 380    0 to 380    func
``rst_core_n``, ``rst_sb_n``        none     at most 943             func
every port but the clocks           own      0 to 4000   0 to 4000   shift
=================================== ======== =========== =========== ======

The receive and transmit lanes meet edge registers in strips at the die
edges beside their own pins, so the PHY sees one short path for every lane.

Scan
----

Scan is full. In ``shift`` you hold ``scan_en`` and ``test_mode`` at 1 and run
both clocks in phase at 10 ns. ``scan_en`` is also the test enable of every
clock gate, and ``test_mode`` bypasses the reset synchronizers, whose
asynchronous flops have no scan twin and are in no chain.

Chain k runs from ``scan_in[k]`` through a ``clk_core`` flop beside the scan
pins, lane k's edge and bus registers, one eighth of the band's flops (the
``clk_sb`` flops first) and the four chains of lane k's partition, and ends
at ``scan_out[k]``. A lockup latch (``DLLx1``, clocked by the launching
clock) stands wherever a chain passes from one clock tree to another. The
scan flop has an inverted output only, so a chain inverts at every flop, and
a chain with an odd count of inversions delivers its pattern inverted at
``scan_out``.

=============== ====== ================ ================ ================= ===========
Level           Chains Flops a chain    Lockup latches   Inverted at out   Run
=============== ====== ================ ================ ================= ===========
``kankan_frl``  8      7,415 to 7,424   3 in chains 0    chains 0 and 4    top-33
                                        to 5, 1 in
                                        chains 6 and 7
``frl_lane``    4      1,109            none             every chain       lane-21
=============== ====== ================ ================ ================= ===========

The project's scan shift simulation shifts a pattern through every chain of
both routed levels, before and after a capture cycle.

Power
-----

Supply enters from flip-chip bumps with 16 um pads, VDD and VSS each on a
50 um pitch, VDD at (25 + 50i, 25 + 50j) um and VSS at (50i, 50j) um from the
block's lower left corner. Under each bump column, three M9 straps of 2 um at
6 um centres run north to south, around x = 25 + 50k um for VDD and
x = 50k um for VSS. The VSS column at x = 0 straddles the west edge, so
only its strap at x = 6 um is a pin, and the VDD column at x = 325 um lies
wholly inside the block (straps at 319, 325 and 331 um). These straps are the
top's supply pins. M8 straps of 2 um run east to west every 12.5 um,
alternating VDD and VSS, and M7 straps every 10.8 um meet the partitions' M6
supply pins. Your package and bumps must feed every M9 pin, the west strap
at x = 6 um from the VSS bumps on the block's west edge. Release 1.0 had no
strap there.

The static drop limit of 2.5% a rail is shared between the levels, because
their drops add. The partition takes 0.5% and the top 2.0%, and every SRAM is
counted at 3 mW.

============== ============================================ ====== ====== ====== =======
Level          Analysis                                     Limit  VDD    VSS    Run
============== ============================================ ====== ====== ====== =======
``frl_lane``   its own sign-off                             0.5%   0.402% 0.424% lane-21
``kankan_frl`` partitions' current spread along their pins  2.0%   1.374% 1.544% top-33
``kankan_frl`` sign-off command, each partition's current   2.0%   3.693% 3.093% top-33
               at the middle of its supply stripes
============== ============================================ ====== ====== ====== =======

The spread analysis is the project's ``make ir-spread``. With it the two
levels together come to 1.78% on VDD and 1.97% on VSS, within 2.5%. On the
sustained workload at TT the top draws 278.2 mW (run top-33), of which
228.1 mW are the eight partitions at 28.5 mW each (run lane-21). Power and
drop through the SRAMs rest on their Liberty power and the 3 mW, so they are
estimates.

Open items and known weaknesses
-------------------------------

The top is not signed off: its whole sign-off run of release 1.5 (top-33)
ends SIGNOFF OPEN on one item, which stands in the pending list of the
sign-off configuration with its figures, as in releases 1.2 to 1.4.
The top's size is not among the open items: its plan was corrected after its
first synthesis (66,630 cells) to about 67,000 cells of its own, and the
sign-off configuration plans twice that, 134,000, against the 89,273 cells
(buffers and ties aside) of run top-33. Release 1.5's deskew FIFOs of twelve
and packet gates account for most of the growth.

================================= =================================================== ===========
Item                              Figure                                              Run
================================= =================================================== ===========
static drop, sign-off command     3.69% on VDD and 3.09% on VSS against 2.0%, where   top-33
(``tool:``)                       the command draws each partition's current at the
                                  middle of its M6 supply pins. The project's spread
                                  analysis reads 1.374% and 1.544%, and with the
                                  partition's own 0.40% and 0.42% the levels come to
                                  1.78% and 1.97% against 2.5%
================================= =================================================== ===========

These weaknesses fail no check:

================================= =================================================== ===========
Weakness                          Figure                                              Run
================================= =================================================== ===========
spare capacity                    a fix as large as resynthesis made the error        spare-2
                                  table's (about 510 gates by hand) exceeds the
                                  partition's 400 spare gates; no metal fix has been
                                  made with the spares yet
spare flops in the edge strips    up to 76 um from a leaf of the core clock's tree;   spare-1
                                  the nearest clock nets there are the port
                                  registers' tree
tie nets above M4                 two partition and twelve top tie nets run partly    spare-1
                                  on M5 or M6
replacements for lost packets     a replacement for an audio packet that never        none
                                  reached the link becomes stale only at the next
                                  audio header, so with two or more of them ahead of
                                  a packet's own replacement that packet passes
                                  unchanged
OSD window past the line's end    with ``win_x1`` beyond the line's last pixel, two   none
                                  or more words left past the line's end can still
                                  take the next line's first word as late when its
                                  window starts at a packet's first pixel
counter saturation                only the lanes' code-violation counters are driven  top bench
                                  to saturation; the other 61 need 65,000 to 3.2
                                  million cycles through the pins
decisions lost at a full queue    outside the top's contract only: after nine or more none
                                  decisions in a row are lost at a full splice
                                  queue, the next one's tag reads as behind the
                                  character's, so it is owed and dropped and later
                                  characters lose their own decisions (seen in a
                                  trial of the lane bench, not among its cases)
partition mutants                 five survivors over the partition's draws (28 of    lane-21
                                  30 and 17 of 20 caught); no proof by the machine's
                                  equivalence tool ended (``make mutant-proofs``)
top mutants                       four survivors of the draw over all modules (26 of  top-33
                                  30) and six of the control draw (14 of 20, the
                                  limit), each argued or listed in the README
relock above the delivery bound   above 120 characters a lane in 64 cycles, a link    none
                                  that loses lock can stay unlocked until the input
                                  slows (design plan, Delivery)
pixel unit across a pause         a unit whose second column comes more than 20       top bench
                                  cycles after its first column's earliest character
                                  leaves as received in both columns, also when both
                                  are in time; at the 12 Gbps delivery a pause of
                                  about four cycles does this across a codeword's
                                  parity (design plan, Packet gate, Decisions)
global-route reserve              1,214 edges of the band over the capacity that the  top-26
                                  router's 25% reserve leaves, all with free tracks,
                                  below the sideband's pins held in release 1.1's
                                  places
================================= =================================================== ===========

To avoid the second weakness, set ``win_x1`` to at most the last pixel of
the line or end each OSD run within the line (Kankan-FRL design plan, OSD
data, and Audio replacement for the first).
