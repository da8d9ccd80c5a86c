Lane partition sign-off
=======================

``frl_lane`` was built from its synthesized netlist to GDS with
``make finish-frl_lane`` and judged by a whole run of
``signoff run signoff/frl_lane.toml``. An earlier partial run, on the
implementation checks of a previous build, had failed four checks near the
east SRAM: routing, LVS, clock slew and static IR drop. Each was traced to its
cause in the layout scripts, which were changed as below. No limit, constraint
or RTL was changed.

Short at the east SRAM pins
---------------------------

The router and the LVS trace both reported one short::

    fail rules/Short/M4: VDD and net1627 at 81.930 24.876 um
    fail shorts: 1 shorts: VDD to net1627 on M4 at 81.918 24.876 um

``net1627`` drives ``wmask_in[6]`` of the east macro. The macro's signal pins
are 24 nm wide on M4 at its west edge, and its M4 supply stripes start 48 nm
inside the edge on the same rows. That build placed the macro half an M5 pitch
(24 nm) off the tracks, which left a track 36 nm inside the edge. The router
dropped its via to the pin on that track, and the via's M4 patch reached the
VDD stripe.

The floorplan now sets the macro 16 nm off the tracks, which gives a track
4 nm outside the pin edge and the next 44 nm inside, as the mirrored west
macro has. ``place_macro`` takes ``-exact`` for both macros, so that the
offset is never moved to another grid. The router then left no violation
beside either macro, and routing and LVS passed.

Clock slew at the read registers
--------------------------------

::

    fail slew/func/TT: 71.255 ps (at most 60), u_buffer.read_slot_a[34]$_SDFF_PP0_/CLK; 61 of 4040 pins over

The clock tree script took the SRAM clock pins off the net while the tree was
built and then hung them on the leaf nearest to each macro's origin. The
``rclk`` and ``wclk`` pins (25 fF each) sit at the top of the macro, 32 um from
its origin, so one leaf beside the read registers drove 50 fF more and a long
wire, and its 61 registers saw slow edges.

Each SRAM now gets a leaf of its own. The script copies the nearest ungated
leaf buffer, drives the copy from the same parent net and places it beside the
clock pins, so the macro stays clocked with the registers that feed it. The
tree is bounded to 30 ps of skew through ``CTS_ARGS`` in the tool settings.
Sign-off then read::

    pass slew/func/TT: 27.361 ps (at most 60), u_splice_queue.pushed_data[14]$_SDFF_PP0_/CLK; 0 of 4042 pins over
    pass port_skew/func/SS/clk_core: 0.0064668 ns (at most 0.04715); 0 of 4028 port registers over

The SRAM clock pins themselves see 41 ps at TT in the flow's own timing.

Static IR drop at the east SRAM
-------------------------------

::

    fail drop/VSS: 0.51186 % (at most 0.5), 3.58 mV at u_buffer.g_bank[1].u_sram.u_macro (86.044, 18.72)

Each macro is counted at 8.9 mW (its Liberty power and the 3 mW that the
specification adds), most of the partition's 28.5 mW. Its current ran through
the 96 nm M4 pin stripes to the two M5 core straps of each net that cross the
macro. The SRAM grid now has its own M5 straps over each macro at a pitch of
1.08 um, seven pairs kept 0.78 um clear of both edges, joined to the M4 pins
and to the M6 straps. The macros then dropped 0.19%.

With the new straps the core's M5 straps are cut in the SRAM halo, and the
first whole run moved the worst drop into the gap between the macros::

    fail drop/VDD: 0.55957 % (at most 0.5), 3.92 mV at u_buffer_g_bank_1__u_sram_u_macro_clock_buffer (79.704, 34.29)

The rows there stop at the halo, 3.3 um from the nearest core strap, and the
SRAM clock buffer sits at their end. The core grid now adds one pair of M5
straps 1.35 um inside those rows beside each macro's pin edge, clear of the M5
tracks that reach the pins. A pair right at the row ends had left three M5
end-of-line faults at the east macro's pins in the router. The second whole
run gave::

    pass drop/VDD: 0.26171 % (at most 0.5), 1.83 mV at clkbuf_4_9__f_clk_core (93.312, 15.39)
    pass drop/VSS: 0.293 % (at most 0.5), 2.05 mV at u_buffer_g_bank_1__u_sram_u_macro_clock_buffer (79.704, 34.56)

Results
-------

==================== =============================== ===============================
Check                Before                          After
==================== =============================== ===============================
routing              1 M4 short, 1 M4 spacing        clean
lvs                  1 short (VDD to ``net1627``)    pass
clocks               71.3 ps on 61 of 4040 pins      27.4 ps, 0 pins over
ir                   VSS 0.512%, VDD below           VSS 0.293%, VDD 0.262%
slack                setup +23.3 ps, hold +10.2 ps   setup +35.9 ps, hold +9.0 ps
power                28.2 mW                         28.5 mW
==================== =============================== ===============================

The whole run ended ``SIGNOFF FAIL`` on one check outside the layout. Every
other check passed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge::

    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
    SIGNOFF FAIL frl_lane (not signed off): 27 passed; failed: mutants

The five survivors lie in the splice queue's start of a second decision, one
clock gate's test enable and the error table's framing, late and append
matches, so the bench needs tests that reach them. The layout rows of
``signoff/pending`` (routing, lvs, clocks and ir) now fail the run as stale,
and the run above was made without them. The SRAM has a typical timing view
only and its power is Liberty's and the specification's 3 mW, so its timing,
power and IR figures are estimates. The DRC deck ran on 36 of the die's 112
windows.

The table gives sign-off's slack (setup at SS, hold at FF, in ps) and the
router's own count of faults. Global routing wrote no congestion report in any
of the three builds.

============== ======== ======== ===== ====== ========== ===== ==========
Run            Stage    WNS      TNS   Hold   Overflow   DRC   Cell area
============== ======== ======== ===== ====== ========== ===== ==========
before         GDS      +23.3    0     +10.2  none       3     4,510 um2
first fixes    GDS      +33.8    0     +8.7   none       0     4,519 um2
final          GDS      +35.9    0     +9.0   none       0     4,527 um2
============== ======== ======== ===== ====== ========== ===== ==========

Final run on the committed tree
-------------------------------

Run lane-4 rebuilt the partition from a clean copy of commit 5b2a05f with
``make finish-frl_lane`` and ran ``signoff run signoff/frl_lane.toml
--record``. The lane's own bench now runs beside the top's bench for coverage
and mutants, which caught 26 or more of 30 in both draws. The run took 36
minutes and its verdict lines were::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  grid         7 of 7 items passed, 38 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  macros       7 of 7 items passed, 48 s
    PASS  structure    6 of 6 items passed, 52 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  crossings    2 of 2 items passed, 171 s
    PASS  lvs          7 of 7 items passed, 349 s
    PASS  electrical   13 of 13 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  corners      11 of 11 items passed, 391 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  routing      6 of 6 items passed, 800 s
    PASS  bench        14 of 14 items passed, 895 s
    PASS  equiv        6 of 6 items passed, 999 s
    PASS  coverage     3 of 3 items passed, 1378 s
    PASS  gatesim      22 of 22 items passed, 1562 s
    PASS  drc          3 of 3 items passed, 1667 s
    PASS  exceptions   3 of 3 items passed, 1747 s
    PASS  constrained  19 of 19 items passed, 1748 s
    PASS  clocks       10 of 10 items passed, 1748 s
    PASS  sdc          20 of 20 items passed, 1749 s
    PASS  mutants      2 of 2 items passed, 1835 s
    PASS  rtl          7 of 7 items passed, 1854 s
    PASS  power        3 of 3 items passed, 2080 s
    PASS  ir           2 of 2 items passed, 2149 s
    N/A   levels       no macro is a hardened block with a gds a
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.c
    SIGNOFF PASS frl_lane: 28 passed; not applicable: frozen, an

================================= ===========
Figure                            lane-4
================================= ===========
setup slack, func, SS             +35.9 ps
hold slack, func and shift, FF    +9.0 ps
setup slack, shift, SS            +5.64 ns
clock skew / port-register skew   11.9 / 6.5 ps
clock latency                     191 ps
clock-pin slew at TT              27.4 ps
static IR drop (worst rail)       0.293%
power (workload, TT)              28.5 mW
utilization (cells, taps, macros) 56.5%
die                               150.66 x 66.42 um
logic cells after synthesis       27,389
================================= ===========

Five mutants still survive (a clock gate's test enable, the error table's
late and append matches for single entries, the encoder's state reset and
one table allocation), and need better tests. SRAM timing, power and IR rest
on the macro's typical-only view and are estimates. DRC ran on 36 of the
die's 112 windows, as the command does for a die of this size.
