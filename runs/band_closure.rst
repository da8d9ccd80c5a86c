Closing the top's band
======================

Release 1.1's top met setup at sign-off only after the sign-off ECO round's
repair. Its finish stage read -62.1 ps at SS, about 90 ps below the placed
layout's +31.0 ps, and the band's global route had 1,598 edges over the
capacity that the router's 25% reserve leaves (394 in release 1.0). These
runs found the cause and fixed it for release 1.2.

What the layout showed
----------------------

``make density`` (``scripts/region_density.py``) adds up the logic cells'
area over the row area of each region, with taps, fillers and decaps left
out, and spreads the band over bins by overlap. On release 1.1's layout:

=================== ========== ============ ============ ============
Region              Row um2    Placed       Final (ECO)  5 um bins, final
=================== ========== ============ ============ ============
band                18,997     69.7%        83.2%        median 84.2%, 516 of 790 at 80% or more
west strip          1,449      18.1%        28.5%
east strip          1,476      18.7%        24.7%
row channels        7,458      3.2%         5.0%
column channel      188        8.9%         13.4%
=================== ========== ============ ============ ============

At placement the band's 5 um bins lie between 53.6% (10th percentile) and
77.1% (90th), so the lane-order record's 40 to 75% holds for the placed
layout. The placement picture's shading is from the same placed layout, and
its orange reads below 80% on its own scale. The band then gained 2,560 um2
from the clock tree to the ECO round, of which 1,340 um2 were hold buffers.
The hold repair ran at the clock tree stage (11,133 buffers on placement
estimates), after global routing (7,879 more, with 2,291 endpoints short
again by up to 21 ps) and in the finish stage (5,121 more, for 161 endpoints
short by at most 0.35 ps, since each round repairs every path under its
15 ps margin): 24,564 hold buffers in all, 10,670 of them ahead of scan
inputs.

The worst paths at the finish stage ran from the band's port registers into
the band's logic, such as ``u_status_counters.lane_events[5][5][0]`` to its
counter and ``u_dec_reg3.q[3]`` to ``u_link_main.u_deskew.count[3][1]``.
The port registers hung on the port tree, 16 buffer stages from the
``clk_core`` pin (643 ps at SS), and the counters on the stock tree behind
four delay buffers (555 ps). The trees met only at the pin, so the path had
no clock reconvergence credit and carried the 5% derate on both clocks,
about 60 ps, and the fast corner's hold repair had added seven buffers
(186 ps at SS) to the same path.

Runs on release 1.1's netlist
-----------------------------

Each run started from release 1.1's placed database (run top-16, the
netlist of commit b95aba8) in a scratch checkout at six threads, and ran the
clock tree stage to the ECO round. Setup is at SS and hold at FF, on the
router's extraction up to the finish stage and on OpenRCX's in the ECO
round.

========= ============================================ ======== ======== ======== ========= ======== ======== ========
Run       Change                                       CTS      route    finish   ECO setup ECO hold Hold     GR edges
                                                                                                     buffers  over
========= ============================================ ======== ======== ======== ========= ======== ======== ========
top-16    release 1.1                                  -11.4    -61.6    -62.1    -7.6 (1)  +7.9 (1) 24,564   1,598
top-17    no hold repair at the clock tree stage, HB   -11.4    -66.6    -66.9    0.0       +8.0     24,270   1,533
          delay cells for hold, ECO round on OpenRCX
top-18    top-17 and the stock tree hung from the      +0.4     -48.6    -48.8    0.0       +4.8     23,011   1,467
          port registers' tree root
top-19    top-17 and the band's port registers on the  -4.0     +11.1    +10.5    +11.7     +8.7     20,014   854
          stock tree
top-20    top-19 with hold margins of 5 ps in the      (top-19) (top-19) +11.2    +11.8     +8.8     16,599   854
          finish stage and 10 ps in the ECO round
========= ============================================ ======== ======== ======== ========= ======== ======== ========

(1) on the router's extraction, which read setup 11.8 ps below sign-off's
+4.2 ps on the same layout.

Run top-17 showed that leaving out hold repair on placement estimates alone
saves little: global routing then repaired 16,100 endpoints, and the finish
stage 7,848 more, mostly with the smallest delay cell. Run top-18 shared the
trunk, its repeaters and the root between the trees, which gave 22 ps of
reconvergence credit on the worst path and 13 to 18 ps of slack, but the
port registers' leaves lay 30 ps later. Run top-19 put the band's port
registers on the stock tree with the logic that they feed. The worst paths
then share the stock tree down to its lower levels, the hold repair at the
fast corner no longer loads them, and the finish stage read +10.5 ps, 73 ps
above release 1.1. The port tree keeps the edge registers and the partition
pins (649 port registers, against 1,456). Run top-20 lowered the finish
stage's hold margin, since the ECO round repairs hold again on sign-off's
extraction, which saved 3,400 buffers at the same slack.

Runs on release 1.2's netlist
-----------------------------

Runs top-21 to top-26 lay out release 1.2's netlist (68,536 cells, 12,615
um2 with scan) with the changes of runs top-19 and top-20, at eight threads
unless noted. The band keeps release 1.1's height of 59.4 um, so the
outline and the north edge's pins stay where they were. The first attempt
of top-21, which still sized the band from the netlist, came out 0.27 um
taller and was stopped.

========= ============================================ ======== ======== ========= ======== ======== ========
Run       Change                                       CTS      finish   ECO setup ECO hold Hold     GR edges
                                                                                            buffers  over
========= ============================================ ======== ======== ========= ======== ======== ========
top-21    pins placed by the pin placer                -28.2    -0.6     +10.3     +10.4    11,481   433
top-22    every signal pin in release 1.1's place      -45.3    -34.0    -26.0     +10.0    22,668   1,945
top-23    top-22 and SLVT cells for repair (six        -8.6     -13.4    (failed)           (none)   1,068
          threads)
top-24    top-22 and LVT clock buffers (six threads)   -31.5    +44.8    +48.2     +9.7     11,832   1,403
top-25    top-24 at eight threads                      -31.5    +44.8    +48.2     +9.7     11,832   1,403
top-26    top-25 on the partition with the error       +24.7    +37.4    +32.8     +10.7    11,132   1,214
          table's fix (run lane-15)
========= ============================================ ======== ======== ========= ======== ======== ========

The pin placer of run top-21 moved 647 of the 764 signal pins within their
regions (``make pin-check``), so from run top-22 on the floorplan places
every signal pin with the shape that release 1.1's abstract gives it. With
the pins held, the worst paths moved inside the band, to the link's unit
window compare (``u_link_main.u_parser.stream_valid[0]`` to
``u_link_main.u_units.unit_eligible[4]``, -34.0 ps at the finish stage).
Its launch clock passed six delay buffers and 11 RVT stages of the stock
tree (673.7 ps at SS) and its capture clock 15 stages (591 ps), the two
parting at the tree's third level, so the path carried the derate on most
of 600 ps. Run top-23 let repair use SLVT cells instead, which reached
-13.4 ps, and its ECO round stopped because the OpenRCX extraction reads
only the RVT and LVT abstracts. Run top-24 built both trees from LVT
buffers: the port leaves came from about 575 to 500 ps at SS and the finish
stage to +44.8 ps. Run top-25 repeated it at eight threads with the same
figures.

Run top-26 is the top on the partition of run lane-15, with the error
table's fix for the case ``cut_burst``, and is the layout of release 1.2.
The floorplan of that partition first came out one site wider (run
lane-13), which would have widened the top and moved its east edge's pins,
so the partition now keeps release 1.1's core.

=========================================== ============== ==============
Figure                                      top-16 (1.1)   top-26 (1.2)
=========================================== ============== ==============
setup after the clock tree                  -11.4          +24.7
setup at the finish stage                   -62.1          +37.4
setup before the ECO round, OpenRCX         (not read)     +43.4
setup after the ECO round, OpenRCX          (-7.6, router) +32.8
hold after the ECO round, OpenRCX           (+7.9, router) +10.7
hold buffers                                24,564         11,132
global-route edges over the reserve         1,598          1,214
band, placed                                69.7%          70.6%
band, final                                 83.2%          78.9%
=========================================== ============== ==============

The router's own extraction and OpenRCX's differ by a few ps on the
finished layout: the finish stage reads +37.4 ps on the former, and the
ECO round +43.4 ps on the latter before its repairs.

The band's edges over the router's reserve are all horizontal, all have
free tracks, and lie at x 90 to 210 um in the band's upper half, below the
sideband's pins on the north edge. They follow the pins: with the pins
where the pin placer put them for this netlist (run top-21) there were 433,
with release 1.1's pins 1,214 to 1,945, depending on the clock tree. Release
1.1's figure came from the same pins and a denser band. Detailed routing
ends without violations in every run.
