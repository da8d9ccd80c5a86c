Rebank record
=============

Each lane partition holds its codewords in a delay line of 256 cycle slots of
64 bits. The architecture placed that buffer in one single-port 256x64 macro.
The memory release withdrew the 256x64 shape, so every lane now holds the
buffer in two ``fakeregfile_128x64`` macros (1R1W, 8.36 x 33.60 um each),
sixteen in the chip.

Organization
------------

Even slots go to bank 0 and odd slots to bank 1. Every cycle writes one slot,
and the two reads of a cycle (read A for the decoded stream, read B for the
splice) look back ``D_A`` = 185 and ``D_B`` = 208 cycles. Because the
difference of 23 cycles is odd, the two reads of a cycle always fall in
different banks, and each bank sees exactly one write and at most one read in
every cycle. A single-port 128x64 cannot serve a write and a read in one
cycle, which is why the 1R1W register file was chosen. The
``sram_1r1w_128x64`` wrapper holds the macro, and a fill counter keeps a read
invalid until its slot has been written since the last reset.

Timing
------

The bank select is the added step in the read cycle that feeds correction. It
is given a cycle of its own after the macro's data, so the read takes three
cycles (address, data, bank select) before the corrector's lookup. The lane
latency is 222 cycles against the bound of 230, the same on all eight lanes.
The macro has a typical timing view only, so its paths are derated by 10%
instead of 5% (Kankan-FRL specification, Port budgets).

Floorplan and power
-------------------

Both macros sit on the partition's south edge with their pins facing the gap
in the middle, the west one mirrored. Each gets M5 straps of its own joined to
its M4 supply pins and to the partition's M6 straps, and its clock pin is fed
by a leaf buffer of its own beside the pins. The IR analysis counts each macro
at 3 mW.

Checks
------

``scripts/memory_list.py`` builds the release's memory list from the
installed ASAP7 abstracts with every 256x64 shape removed, and fails on any
netlist or layout that instantiates that shape. ``make memory-check`` runs it
on every netlist and layout built, and ``make memory-check-selftest`` shows it
failing on a netlist that holds a 256x64 instance. The sign-off runs of both
levels list the macros they found (``runs/README.rst``).
