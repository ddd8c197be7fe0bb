R06 tile with register clones
=============================

The cloning stage joined the tile's stage order between global placement and
scan stitching, and the floorplan's growth allowance rose from 20% to 25%. The
tile became 73.872 x 57.780 um (R04: 73.008 x 56.160). ``make views-tile
gds-tile`` rebuilt it from synthesis, and ``signoff run
signoff/agu_tile.toml --record`` judged it.

``build/agu_tile/reports/clones.txt``::

    s1_records[29]$_DFF_P_                 29       1
    s1_swizzle$_DFF_P_                    347      15
    39 registers cloned, 164 clones, 173 repeaters removed

The stage report of the final database (``build/agu_tile/reports/6_final.rpt``)::

    SS: setup worst slack 22.6 ps, hold worst slack 26.6 ps
    FF: setup worst slack 238.6 ps, hold worst slack 5.9 ps
    SS: insertion mean 230.6 ps (220.5 to 243.6), skew 23.0 ps, clock pin slew 26.9 ps, 1639 clock pins
      s2       worst     22.6 ps at g_lane[0].u_lane.s2_row[35]$_DFF_P_/D
      internal stages within 29.2 ps
    cells 16429, cell area 2338.5 um2, core 3988.6 um2, utilization 58.6%, slvt 10.7% of cells

The register fanout check on the final database passed (every register at
most 24 sinks, counted through buffers and inverters), and the floorplan
check read 59.1% of the core counting taps. The sign-off verdict::

    figures: bench_tile_latency_cycles=4 synth_cells=13629 die_area_um2=4268.3 core_area_um2=3988.6
      cell_area_um2=2338.5 wire_length_um=79013 power_mw=9.4449 period_ns=1 setup_slack_ns=0.022626
      hold_slack_ns=0.006053 timed_endpoints=7012 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS agu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Equivalence passed with the clones (compared with ``scan_en`` at 0). A first
run without ``--record`` failed only the record check, on the moved area,
power, endpoint and wire-length figures.

The hold margin at FF fell from 8.6 to 6.1 ps. Flat timing at the top reads
hold inside a block a few picoseconds worse than the block alone, so this is
checked again there.

=====================  ===========  ============
figure                 R04          R06
=====================  ===========  ============
die                    4,100 um2    4,268 um2
cells                  16,036       16,429
utilization            58.7%        58.6%
setup worst slack SS   19.9 ps      22.6 ps
hold worst slack FF    8.6 ps       6.1 ps
registers over 24      39           0
power (tile bench)     8.89 mW      9.44 mW
=====================  ===========  ============

.. image:: img/r06_tile_final.png
