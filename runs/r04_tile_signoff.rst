R04 tile routed and signed off
==============================

``make final-tile gds-tile views-tile`` carried the placed tile of R02
through the clock tree, hold repair at FF, routing on M1 to M6, fill and the
GDS stream, and wrote one timing view per corner from extracted parasitics.
``signoff run signoff/agu_tile.toml --record`` then judged it.

The stage report of the final database (``build/agu_tile/reports/6_final.rpt``)::

    SS: setup worst slack 19.9 ps, hold worst slack 30.5 ps
    FF: setup worst slack 268.3 ps, hold worst slack 8.6 ps
    SS: insertion mean 211.5 ps (200.1 to 225.4), skew 25.3 ps, clock pin slew 30.0 ps, 1475 clock pins
      s2       worst     19.9 ps at g_lane[3].u_lane.s2_row[34]$_DFF_P_/D
      s3       worst     65.6 ps at g_lane[2].u_lane.s3_partial[45]$_DFF_P_/D
      s4       worst     59.3 ps at g_lane[2].u_lane.out_line[39]$_DFF_P_/D
      internal stages within 45.8 ps
    cells 16036, cell area 2247.3 um2, core 3825.8 um2, utilization 58.7%, slvt 10.5% of cells

The sign-off verdict::

    figures: bench_tile_latency_cycles=4 synth_cells=13629 die_area_um2=4100.1 core_area_um2=3825.8
      cell_area_um2=2247.3 wire_length_um=74546 power_mw=8.8893 period_ns=1 setup_slack_ns=0.019864
      hold_slack_ns=0.008631 timed_endpoints=6356 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS agu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Global route had no overflow, and detailed routing went from 4,194 markers to
0 in five iterations. The DRC deck ran on 36 of the die's 48 windows. The
static drop was 0.14% against the tile's share of 0.5%, at 8.89 mW from the
tile bench's activity.

The first sign-off run of this layout failed electrical slew: 23 pins up to
345 ps at FF against 320 ps, all on one 85-sink net driven by
``s1_index_shift[0]``, which placement estimated at 150 ps. A 25% slew margin
in the route stage's design repair cleared it. The first run also reported
``in_booth[22]`` and ``in_booth[23]`` as unread inputs: the top Booth digit of
a 14-bit stride is 0 or +1, so its ``two`` and ``neg`` bits are constant 0,
and they are now listed as allowed with that reason.

The hold repair added 1,792 buffers (11% of the cells), about four at each
input, because the input budgets' minimum delay is 0 from the mean clock
arrival. A minimum taken from the top's source flops would remove most of
them. Not covered by this run: register fanout (39 registers above 24 sinks,
cloning not yet in the stage order) and flat timing with the top.

=====================  ===========  ============  =============
figure                 R02 place    cts           final
=====================  ===========  ============  =============
setup worst slack SS   50.0 ps      20.4 ps       19.9 ps
hold worst slack FF    -2.5 ps      10.1 ps       8.6 ps
cells                  13,906       16,017        16,036
utilization            53.7%        58.7%         58.7%
=====================  ===========  ============  =============

.. image:: img/r04_tile_final.png
