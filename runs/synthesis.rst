First synthesis
===============

Each level was synthesized at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, ``clk_core`` at 943 ps, RVT and LVT cells and every
register of the RTL kept. ``frl_lane`` was built alone with its two
``fakeregfile_128x64`` macros. ``kankan_frl`` was built with ``frl_lane`` as a
black box, so its figures hold the top's own logic only. The command was
``make synth``, and the tool's own lines are kept in ``tools/logs/``.

============ ======== ========= ========= ========== ============ ============ =====
Level        Planned  Cells     Registers Area (um2) Slack, est.  Slack, ideal LVT
============ ======== ========= ========= ========== ============ ============ =====
frl_lane     20,000   27,948    4,088     4,495      +4 ps        -172 ps      15.3%
kankan_frl   12,000   66,630    17,731    10,399     -330 ps      -813 ps      10.9%
============ ======== ========= ========= ========== ============ ============ =====

The estimated slack counts the synthesis tool's model of the layout (wires,
clock tree and port buffers). The ideal slack times the netlist with ideal
clocks and wires by fan-out alone, before any repair, so it is the more
pessimistic of the two. Neither level uses SLVT cells.

The partition is 40% above its planned size, which stays well inside the
specification's ceiling of 40,000 cells. Its first placement met the clock
within 65 ps at the slow corner. The worst paths of the ideal timing run
through the splice queue, the Chien and Forney stage, the key equation solver
and the transmit encoder.

The top is more than five times its planned 12,000 cells, and above the
specification's ceiling of 36,000 (1.5 times the planned 24,000 of the
limits). Its registers explain most of it:

=============================== ======================
Unit                            Registers
=============================== ======================
configuration registers         1,443
status counters                 1,258
copy buffer, each link          1,069
replacement queue, each link    1,067
deskew, each link               949
sideband FIFO, each way         552
OSD queue, each link            541
configuration queue             413
=============================== ======================

The queues and buffers are built from flip-flops at 65 bits a word. The top
also missed ``clk_core`` by about 330 ps and ``clk_sb`` by about 600 ps in the
estimate. Its worst paths ran from the read pointers of the replacement and
OSD queues into each link's replacement and OSD units, and from those queues
to the credit counters of ``sideband_tx``.

After those paths were pipelined, the top came to 67,324 cells and 19,487
registers and met ``clk_core`` by 2 ps in the estimate, and the partition came
to 27,397 cells, met by 2 ps, and placed with 3 ps of setup slack. The top's
size still stands in the pending list.

============ ============ ========= ========= ============
Level        Run          Cells     Registers Slack, est.
============ ============ ========= ========= ============
frl_lane     first        27,948    4,088     +4 ps
frl_lane     pipelined    27,397    4,042     +2 ps
kankan_frl   first        66,630    17,731    -330 ps
kankan_frl   pipelined    67,324    19,487    +2 ps
============ ============ ========= ========= ============
