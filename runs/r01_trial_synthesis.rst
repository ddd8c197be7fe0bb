R01 trial synthesis and the lanes per tile
==========================================

Both levels were synthesized at full size with the flow's synthesis scripts
(``make synth-tile``, ``make synth-top``), at the slow corner, with the stock
adder map off, LVT, RVT and SLVT cells allowed and ``DFFHQx4`` barred so that
every flop has a scan twin.

==============================  ==========  ============  =================
level                           cells       cell area     planned cells
==============================  ==========  ============  =================
``agu_tile`` (4 lanes)          13,629      1,898 um2     26,000
``agu_top`` own logic           24,489      3,936 um2     17,000
==============================  ==========  ============  =================

From the synthesis statistics of the tile::

    13629  1.9E+03 cells
    Chip area for module '\agu_tile': 1898.316000
      of which used for sequential elements: 430.110000 (22.66%)

The tile holds 1,475 flops and 19 clock gates. Its cells average 0.139 um2,
against the plan's 0.085, so the plan's outline of 3,700 um2 still holds
about the right area although the count is half the estimate. Three lanes a
tile would give about 10,500 cells, further from the planned 26,000, and
would need the packing sequencer for full throughput. ``LANES`` stays at 4.

The top's own logic is 44% above the plan. Most of it is the band: the
collection register (1,632 bits), the two-entry skid buffer (1,705 bits an
entry) and the queue's write buffer, prefetch and output register (4 x 343
bits). These are the registers that the plan's pipeline needs; nothing was
added for size. The count is within the specification's limit of 34,000.

The tile outline was then derived from the measured area: 1,898 um2 plus 20%
for scan, clock tree and repair at 60% needs 3,797 um2 of core, which the
floorplan stage makes 73.0 x 56.2 um.

Trial timing of the tile's stages without wires, from the same netlist
structure mapped for delay, was 547, 528 and 517 ps for S1 to S2, S2 to S3
and S3 to S4, within 30 ps of each other.
