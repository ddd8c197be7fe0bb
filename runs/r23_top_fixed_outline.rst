R22 and R23 the top on the fixed outline
========================================

Commit 1fc0eaf keeps the top's die at the 652.320 um fixed at RTL freeze
instead of deriving its width from the synthesized area, which had made
R21's die 2.592 um wider. Both runs reuse R21's tile and the top's
synthesis, whose inputs did not change, copied into a fresh clone.

R22: global routing stopped at the place stage
----------------------------------------------

R22 (commit 1fc0eaf) stopped in the place stage's global routing, in the
ninth of its twenty rip-up rounds::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (641, 151) usage=65535 limit=3400

The edge lies in the bus channel at x = 365.4 um, y = 86 um, just below the
pin edge of bank 1's inner queue macro. Its usage stands at the 16-bit
counter's limit, so the router's own count went below zero there; the
congestion report lists the same edge at usage 65,535 against a capacity
of 27. Routed again on the same placement with five rounds, global routing
left an overflow of 121 (101 of it on M5), at most one track an edge,
between x = 309 and 332 um and y = 71 and 94 um, where the queue's read
data, the descriptor macros' data and the skid buffer's nets cross the
channel under the centre macros. R21's placement needed eleven rounds to
clear the same region.

The placement density of standard cells in 8 x 4 um bins shows the cause.
From x = 256 to 384 um the channel stood at 35 to 45%, the placer's target
of 0.45, in R21 as in R22: the channel was as full as the placer allowed,
and the two runs differ only in where the router happened to converge. At
a target of 0.40 the same bins stand mostly at 30 to 38%, the cells spread
along the channel towards its ends, and the place stage's global routing
cleared every overflow in eight rounds:

==========================  ==========  ==========  ==================
place stage                 R21         R22         R23 (0.40)
==========================  ==========  ==========  ==================
die width                   654.912 um  652.320 um  652.320 um
cells                       5,372.0     5,371.2     5,390.0 um2
setup at placement          +84.1 ps    +105.3 ps   +93.2 ps
rip-up rounds to no         11          stopped in  8
overflow                                the 9th
setup after global route    -30.1 ps    n/a         -67.9 ps
TNS after global route      -85.0 ps    n/a         -2,732.6 ps
==========================  ==========  ==========  ==================

Commit 4b9bea7 sets the density to 0.40. The spread placement costs setup
at global route, which the routing stage's repair takes up.

Utilization
-----------

On the fixed outline the own floorplan check allows 6,834 um2 of cells and
taps beside the macros and tiles (52% of 92,168 um2, less 41,093 um2 of
blocks), and R21's cells and taps came to 6,907 um2. Of R21's final cell
area 969 um2 were delay cells (9,569 HB cells) left by hold repair, which
runs before the clock stage moves the registers' arrivals. The ECO's first
round takes out each hold buffer with over 40 ps of hold slack and puts it
back where a pin that it fed falls below a floor. Rerun on R21's clock-stage
database, that trim took out 2,406 of 7,683 candidates (245.6 um2) with the
floor at 10 ps, and 3,287 (335.5 um2) with the floor at the ECO's own hold
margin of 5 ps. Commit 4aa21e0 uses the ECO's margin. Of the buffers still
kept at 5 ps, 1,578 were kept because their driver lies over 20 um from
their loads, 1,219 because they stand on a port's net, 877 because an
earlier removal had brought them under 40 ps and 722 because their removal
left a pin short.

R23: the build
--------------

R23 was built with ``make gds-top views-top picture-top NUM_CORES=8`` in a
fresh clone holding R22's build up to the scan stage and R21's tile. The
clone stood at commit 4b9bea7 from global placement to routing, and was
moved to 4aa21e0 (the ECO's trim) and 0fb5104 (the top's views) before
those stages ran; no stage that had run reads a file that those commits
changed. The tile's sign-off run beside it gave ``SIGNOFF PASS agu_tile: 27
passed``, its 15 record items equal to R20's.

==============================  =========================  =========================
stage                           R21                        R23
==============================  =========================  =========================
global route, before repair     -245.1 ps                  -111.0 ps
repair at global route          -152.6 ps, hold -2.3 ps    -73.2 ps, hold -3.5 ps
hold buffers, tree stage        7,329                      7,888
hold buffers, routing stage     262                        1,492
routing stage                   3,817 s                    2,804 s
==============================  =========================  =========================

Clock stage after routing (``build/agu_top/reports/clock_eco.txt``):

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
routed                                      506.1   423.4     609.6     2,982
after the first branch round                514.8   454.9     605.7     271
after the first trim round                  540.4   514.6     621.7     8
after the second trim round (R23)           541.5   514.5     621.6     8
R21, after the second trim round            563.3   538.8     589.8     0
==========================================  ======  ========  ========  ===========

The SRAM clock pins ended at 500.5 to 516.5 ps. The stage took 6,068 s,
including one route attempt that stopped on a pin without access and routed
its 28 nets again. Seven of the eight late registers are the descriptor
table's ``write_index`` registers, port registers of ``dw_index`` that
stand in the south strip below ``u_tile4`` (x = 348 to 354 um, y = 1 um)::

    clkbuf_4_5_0_u_desc_table.u_write_gate.gated_clk  7 registers at +95.1 ps (latest +101.3): no earlier tap within reach, left
    port registers' furthest arrival from the registers' mean: slow +80.1 ps (u_desc_table.write_index\[5\]$_DFF_P_), fast +59.6 ps

Their clock gate ``u_desc_table.u_write_gate.u_icg`` was placed at
(316.3, 67.0) um, at the top of the tile row, and its leaf at (350.6, 67.0)
reaches them over the tile through a buffer of its own beside each. An
earlier tap inside the gate's tree lies about 100 um away, beyond the
stage's 90 um reach. In R21 the same registers stood at the same place and
the gate at (335.3, 67.0), 81 um away, within reach.

==============================  =========================  =========================
ECO round (extracted, SS)       R21                        R23
==============================  =========================  =========================
after routing                   -72.1 ps, hold -38.1 ps    -150.2 ps, hold -44.0 ps
first                           -88.8 ps, hold +1.2 ps     -59.3 ps, hold +2.5 ps
second                          +1.4 ps, hold +4.5 ps      -20.1 ps, hold +4.9 ps
third (hold touch-up)           +1.4 ps, hold +5.0 ps      -20.1 ps, hold +5.0 ps
==============================  =========================  =========================

The first round's trim took out 4,176 of the 8,633 hold buffers with over
40 ps of hold slack. The ECO left 276 routing markers and took 3,215 s; the
route fix took up 277 nets and routed them clean in one attempt (531 s).
The swap stage read setup -20.5 ps and hold +4.5 ps on its own extraction,
took a skid register and a queue register to RVT for hold and three cells
to SLVT for setup, two on a path into the skid buffer and one on a path to
``u_tile0``'s inputs, and ended at setup +5.6 ps, hold +5.0 ps. The top's stages took 3 hours 47 minutes on eight
threads.

The final top holds 6,705.0 um2 of cells (R21: 6,737.4) and 171.6 um2 of
taps, of which 910.2 um2 are delay cells (R21: 969.1). With the macros and
tiles that is 52.05% of the core, 42 um2 over the 52%.

Sign-off
--------

``make signoff-top SIGNOFF_FLAGS=--record`` (8 jobs) in the clone::

    FAIL  clocks       13 of 16 items passed, 1463 s
            fail port_skew/func/SS/clk: 0.082949 ns (at most 0.05), u_desc_table.write_index[5]$_DFF_P_/CLK at 0.6242, mean 0.5412; 7 of 2651 port registers over
            fail port_skew/func/TT/clk: 0.069398 ns (at most 0.05), u_desc_table.write_index[5]$_DFF_P_/CLK at 0.4683, mean 0.3989; 7 of 2651 port registers over
            fail port_skew/func/FF/clk: 0.061735 ns (at most 0.05), u_desc_table.write_index[5]$_DFF_P_/CLK at 0.3811, mean 0.3194; 7 of 2651 port registers over
    FAIL  goals        3 of 4 items passed, 0 s
            fail pending/die_area_um2: nothing fails under the pending row agu_top:goals:die_area_um2: remove the row
    SIGNOFF FAIL agu_top (not signed off): 26 passed; failed: clocks, goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The die is 92,995 um2, the outline's, so the die-area row is taken out of
``signoff/pending``. The port skew is the seven ``write_index`` registers
above. Every other check passes: setup +5.6 ps at SS (from
``u_desc_table.u_ram_low.u_ram/rd_out[55]`` to ``u_tile0/in_raw``), hold
+5.0 ps at FF and +9.0 ps at SS on the tile's views; signal slew at most
285.7 ps at SS (limit 320); clock slew 44.7 ps at TT (limit 60); IR drop
2.17%; cell area 6,704.8 um2; power on the workload 132.1 mW at TT; DRC and
LVS clean. The run's figures went to the clone's ``runs/signoff.csv``::

    figures: bench_lanes_per_cycle=32 bench_lanes_per_tile=4 bench_block_latency_cycles=11 synth_cells=25477 die_area_um2=92995 core_area_um2=92168 cell_area_um2=6704.8 wire_length_um=7.4694e+05 power_mw=132.1 period_ns=1 setup_slack_ns=0.005616 hold_slack_ns=0.005021 timed_endpoints=48218 exceptions=10 excepted_endpoints=544 max_delays_ns=11 throughput_per_lane=1

The repository's ``runs/signoff.csv`` keeps R20's, the last build that
passed.

Own checks and views
--------------------

The thirteen own checks of ``make signoff`` on R23's final databases: 11
passed, 2 failed.

==============================  ==========================  ==========================
own check                       R21                         R23
==============================  ==========================  ==========================
flat timing, setup at SS        +5.1 ps                     +0.0 ps (``u_desc_table``
                                                            low macro to ``u_tile7``)
flat timing, hold at SS         +14.3 ps                    +9.0 ps
flat timing, hold at FF         +5.0 ps                     +5.0 ps
clock tree across the hierarchy 97.0 ps at SS               123.5 ps at SS, fails
floorplan, top utilization      51.9% (wider die)           52.05%, fails
==============================  ==========================  ==========================

The clock-tree check's skew runs from bank 1's low queue SRAM (500.7 ps)
to ``u_desc_table.write_index[5]`` (624.2 ps), the port skew's register.

``make handoff handoff-check`` on this build passes every comparison. The
hand-off netlists match sign-off within 0.3 ps at both levels, and the
top's views, each corner's hold and setup view read as minimum and maximum
libraries, match it within 1.4 ps::

    pass  agu_top  view SS inputs setup         12.4 ps  netlist      12.4 ps  difference    0.0 ps
    pass  agu_top  view SS inputs hold          16.8 ps  netlist      16.6 ps  difference    0.2 ps
    pass  agu_top  view SS outputs setup       280.1 ps  sign-off    281.5 ps  difference   -1.4 ps
    pass  agu_top  view SS outputs hold         73.1 ps  sign-off     73.5 ps  difference   -0.4 ps
    pass  agu_top  view FF inputs setup        261.6 ps  netlist     261.6 ps  difference    0.0 ps
    pass  agu_top  view FF inputs hold           6.0 ps  netlist       6.0 ps  difference   -0.0 ps
    pass  agu_top  view FF outputs setup       393.0 ps  sign-off    392.8 ps  difference    0.3 ps
    pass  agu_top  view FF outputs hold         33.4 ps  sign-off     33.7 ps  difference   -0.4 ps

On R21's routed top the same views, rewritten with commit 0fb5104, had
come within 0.8 ps, where the views of commit 08670c9 had differed by up
to 78.0 ps. The TT views are written but not compared.

Outcome
-------

R23 holds the outline and passes every check of the sign-off command but
the port skew, and the views match sign-off. Two things remain for the next
layout. The descriptor-write gate must reach its ``write_index`` registers
in the south strip: the clock stage's 90 um tap reach left them at +95 ps,
so either the gate stays near them or the stage reaches further for a gated
subtree. The utilization is 42 um2 over 52%, and the hold repair that runs
before the clock stage left 910 um2 of delay cells, the first place to look.
