R03 top placed at 1.0 GHz
=========================

``make place-top`` took the top from its synthesized netlist (24,475 cells
of its own, the tiles as blocks from their placement-stage views) through
the derived floorplan, macro and pin placement, the power grid from M1 to M9
and timing-driven placement with repair. The top's own flops were not yet
scan flops in this run.

Floorplan (``build/agu_top/reports/floorplan.txt``)::

    cells 3935.5 um2 synthesized, SRAM macros 6946.7 um2, tiles 32801.0 um2
    tile 73.008 x 56.160 um
    core 690.336 x 126.630 um, 87411.9 um2 needed at 52%
    die 691.200 x 127.170 um, aspect 5.44
    south strip 4.05 um, tile row at 4.32 um, bus channel 19.44 um, macro row at 79.92 um
    channel between tiles 6.048 um, 31.968 um at each end of the row

Placement (``build/agu_top/reports/place.txt``)::

    top cells 28768 (4321.6 um2), taps 9119
    utilization 50.4% (cells, SRAM macros and tiles over the core)
    setup wns 44.8 ps, tns 0.0 ps, hold worst 1.8 ps
    cut at x = 312.62 um from y = 60.48 to 126.90 um
    M2: 193 nets on 329 tracks
    M4: 207 nets on 306 tracks
    M6: 281 nets on 765 tracks
    after global route: setup wns -87.7 ps, tns -113.3 ps, hold worst 2.4 ps

Global route showed no overflow on any layer. At the centre cut every layer
keeps at least a quarter of its tracks free, so the 19.44 um channel derived
from the track count (DR-5) holds. The floorplan check passed 30 items,
among them utilization 50.7%, SLVT 7.0%, channels of 6.05 um, every lane's
pins under its tile and each macro's pins facing the centre. It failed the
two scan items, because the top's flops were not yet swapped or stitched.

The worst placed path runs from the coalescer's first-request flag through
the run select and the request multiplexer into the queue's write buffer
(903 ps against 948 ps required). After global route the worst endpoint is
``scan_out[1]``, driven straight from ``u_tile7`` at the east end across the
die to the west pins under the functional 400 ps budget. That path
disappears once the top's own flops close each chain near the west edge. The
coalescer path reads -14 ps after global route.

The tile's placement-stage views carry a 407 ps clock tree path from the
unbuffered clock net, and the top reads the tile's outputs about 370 ps early
with ideal clocks. The tile-to-collection paths keep over 500 ps of slack even
when corrected by hand, so the result stands, but the views must be written
again after the tile's clock tree.

Not checked in this run: scan at the top, clock trees, hold with propagated
clocks, routing.

.. image:: img/r03_top_place.png
