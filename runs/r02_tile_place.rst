R02 tile placed at 1.0 GHz
==========================

``make place-tile`` took the synthesized tile through the project's own
stages: floorplan (73.0 x 56.2 um), pins, power grid to M6, the swap of all
1,475 flops to ``SDFHx1``, timing-driven global placement, stitching of four
chains by location (368, 369, 369 and 369 flops), port buffering, repair and
detailed placement. Timing is at SS with the functional SDC, placement
parasitics, ideal clocks, 5% derates and 30 ps of setup uncertainty.

The stage report (``build/agu_tile/reports/place.rpt``)::

    setup wns 0.0 ps, tns 0.0 ps (SS)
    setup worst slack 50.0 ps (SS)
    hold worst slack 6.1 ps (SS)
    hold worst slack -2.5 ps (FF)
      control  worst    520.4 ps at valid[1]$_SDFFE_PN0N_/D
      s1       worst    283.0 ps at s1_records[10]$_DFF_P_/D
      s2       worst     50.0 ps at g_lane[0].u_lane.s2_row[76]$_DFF_P_/D
      s3       worst     84.9 ps at g_lane[3].u_lane.s3_partial[45]$_DFF_P_/D
      s4       worst     90.2 ps at g_lane[2].u_lane.out_line[39]$_DFF_P_/D
      outputs  worst    331.6 ps
    cells 13906, cell area 2052.5 um2, core 3825.8 um2, utilization 53.7%, slvt 11.7% of cells

The worst path runs from the S1 offset register through the offset-plus-
immediate carry chain and the first carry-save levels into S2 (897 ps of
arrival against 947 ps required). The three internal stages' worst slacks lie
within 40 ps of each other (50.0, 84.9 and 90.2 ps), inside the 100 ps
balance target. Hold at FF (-2.5 ps) is left to the clock tree stage, where
it is repaired with propagated clocks.

=====================  ===========  ============
figure                 stitch       place
=====================  ===========  ============
setup worst slack      37.1 ps      50.0 ps
cells                  13,900       13,906
utilization            53.6%        53.7%
SLVT share             11.6%        11.7%
=====================  ===========  ============

Not checked in this run: clock tree, routing, extraction and anything after
them. The utilization is below the 60% target before tree and repair growth,
which is where the outline was meant to be judged.

.. image:: img/r02_tile_place.png
