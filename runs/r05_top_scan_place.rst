R05 top with scan chains, on the routed tile's views
====================================================

``make place-top`` rebuilt the top from synthesis against the views of the
signed-off tile (R04), with the top's 8,993 flops swapped to scan flops
before global placement and stitched after it into four ``clk`` chains
(2,233 to 2,236 of the top's flops behind the eight tiles' chains) and one
``apb_clk`` chain of 57 flops, each synchronizer an ordered segment.

Two causes were found and fixed on the way:

- After the swap, global routing overflowed by 390 under the south-centre
  pins: about 200 instruction and descriptor-write nets all climbed through
  the 6 um channel between the two centre tiles. The pins are now spread
  under both centre tiles, so the nets climb over them on M7. Overflow: 0.
- ``repair_design`` strung the 9,000 scan-enable loads into one line of
  buffers 6.9 ns long. The stitch stage builds a tree by location instead
  (604 buffers, 961 ps from ``scan_en``, well inside the 10 ns shift period).

``build/agu_top/reports/place.txt``::

    top cells 28952 (5000.2 um2), taps 9119
    utilization 51.2% (cells, SRAM macros and tiles over the core)
    setup wns 103.0 ps, tns 0.0 ps, hold worst 7.9 ps, scan_out[0:3] worst 336.7 ps
    scan enable tree 961.1 ps from scan_en to SE
    static drop on VDD 5.7 mV (0.91%)
    after global route: setup wns -208.3 ps, tns -4233.5 ps, hold worst 8.3 ps, scan_out[0:3] worst 332.2 ps
    shift mode after global route: setup wns 599.0 ps, tns 0.0 ps, hold worst 21.0 ps

The floorplan and scan check passed all 33 items, and the shift simulation
moved a pattern through every chain (five of five).

Placed timing meets the period with 103 ps to spare, but with global-route
parasitics the path from the coalescer's remaining-lanes register through the
run select and the request multiplexer into the queue's write buffer misses
(-407 ps with the earlier views, -208 ps here). The multiplexer reads the two
skid entries (3,410 flops), which the placer spreads along the band, so single
nets of 230 to 300 ps appear. Grouping the skid, coalescer and queue control
into regions at the centre was tried three times: the first run stopped in
legalization (DPL-0036), the second and third overflowed the column between
the centre macros' pins by about 30,000 and were stopped. The regions were
withdrawn. Open for the next pass: a region for the request logic under the
descriptor macros or in the channel, judged by a short global route before a
full run, or a register on the request multiplexer inside the queue's write
stage.

Not checked in this run: clock tree, hold with propagated clocks, routing.

.. image:: img/r05_top_place.png
