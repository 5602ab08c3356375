Clean run clean-1
=================

``make -j4 signoff`` ran at commit 87174ae in a fresh clone whose ``build``
was a link to an empty folder, from 14:51 to 18:17, and ended with make's
exit status 0 and SIGNOFF PASS on gre. The Makefile of that commit builds
the base only; the respin's stages came later (runs/respin.rst). Each stage
used the thread count that its script pins:

==============  =======  ========  ===========================================
Stage           Threads  Minutes   Tool lines
==============  =======  ========  ===========================================
synthesis       4        5         93,160 cells (sign-off ``size``)
floorplan, grid 4        2         die 267.408 x 168.750 um
scan swap       4        1
placement       4        12        ``GPL-1001`` finished at iteration 387;
                                   clk WNS +95.1 ps (ideal clocks)
spares, stitch  4        2         1,941 spares; 8 chains
clock tree      8        6         tree built in 53 s, 1,611 buffers;
                                   ``RSZ-0032`` 3,795 hold buffers
global route    8        7         overflow 0 / 0 / 0; ``RSZ-0032`` 211 hold
                                   buffers; clk WNS +7.9 ps (scan_out[7])
detailed route  12       62        detailed route 3636 s, 0 router markers,
                                   0 unrouted nets
ECO             8 and 12 52        10 nets split (30 buffers), 300 hold
                                   buffers, 94,915 wires destroyed; detailed
                                   route 2665 s, 0 markers, 0 unrouted nets
final           8        6         fill, GDS; clk +37.06 ps, clk_ing +820.1
                                   ps at SS, hold +8.75 ps at FF
checks, views   2 to 4   10        every project check passes
sign-off        8 cores  40        SIGNOFF PASS gre: 28 passed
==============  =======  ========  ===========================================

The times are wall-clock on a machine that ran other work beside the
run, so they are longer than the stages alone take (detailed route took
2,966 s on route-2).

Against final-3
---------------

Every stage repeated final-3, which had been built stage by stage in the
earlier sessions from the same scripts. The databases of synthesis,
floorplan, grid, scan swap, placement, spares, stitch, global route,
detailed route and ECO, and the final database, DEF and netlist are equal
byte for byte to final-3's. The clock tree stage's database differs in its
bytes but the global route that reads it does not. The SPEF differs only in
its date line, and the GDS in its date records. Nothing therefore needed a
fix, and the sign-off figures equal signoff-3's to the last digit
(``--record`` wrote the same runs/signoff.csv).

Sign-off signoff-4
------------------

::

    SIGNOFF PASS gre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  goals        3 of 3 items passed, 0 s
    PASS  slack        39 of 39 items passed, 1083 s
    PASS  routing      6 of 6 items passed, 2416 s

The locked die-area goal (45,124 to 45,126 um2) is judged: the die is
45,125.1 um2. Setup +37.1 ps at SS (``u_reduce/prod_i[24]``), hold +12.4 ps
at SS, +11.4 ps at TT and +8.75 ps at FF, shift setup +0.93 ns, port
registers within 41.4 ps of their mean, clock pin slew 37.8 ps at TT, IR
drop 0.76% (estimate: typical-only fakeram views), power 75.8 mW, DRC
clean, LVS 7 of 7, 452,362 um of wire. The function checks ran on the bench
of 87174ae (mutants 29 of 30, control 16 of 20). The bench gained two checks
at c674a55 (30 of 30, control 17 of 20), and the function checks of later
commits run in CI.

The project's checks in the same run: spares 1,941 of 96,238 (2.02%), every
cell within 19.93 um of a full group, the quantizer and result clusters in
place, SLVT 27 cells (0.03%), the floorplan check on the final database
(outline, macros, pins, layers, M7 strips 33.6%, taps, 8 chains of 1,280 to
1,281 flops), the broken-copy cases, the scan shift through every chain
(130 bits over 1,297 cycles, and 8 wrong bits with a flop bypassed), and the
views.

Not run in clean-1: the respin, whose stages were run on the same final
database in respin-1 (runs/respin.rst), and the views of TT and of shift
mode, which the views stage of a later commit (3dd8835) writes.
