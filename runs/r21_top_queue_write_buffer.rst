R21 both levels built from a clean clone with the queue's write buffer of one entry a bank
========================================================================================

The request queue's one-entry write buffer stopped the coalescer for a cycle
whenever its write waited for a read in the same bank, and after an
odd-length ``rq_ready`` stall that happened in every cycle, so
single-request streams were throttled to the output rate (design review
CR-16). Commit 29a3877 gives the buffer one entry a bank, and commit
08670c9 writes the top's timing views as the tile's (CR-17). This run is
the first layout of that RTL. Both levels were built with ``make`` in a
fresh clone on a machine with an empty build folder: ``make views-tile
gds-tile picture-tile NUM_CORES=8`` at commit aba6afa (no input of the
tile's stages has changed since), then, with the clone moved to 29a3877,
``make gds-top views-top picture-top NUM_CORES=8`` and beside it ``make
signoff-tile NUM_CORES=4``. The clone was moved on to d8540a6 (testbench)
and 08670c9 (top views) while the top was being built; no stage that had
run reads the files that those commits changed.

Tile
----

The tile's stages took 20 minutes to its views. Its sign-off run, compared
with the record of R20, gave ``SIGNOFF PASS agu_tile: 27 passed`` with all
15 record items equal: the tile rebuilt on this machine is R20's tile.

Top up to routing
-----------------

Synthesis gave 25,491 cells (R13: 24,760); the second buffer entry adds
343 flops behind a clock gate of their own. The placed top holds 31,542
cells (5,372.0 um2) at 50.2% utilization, and global routing had no
overflow. Repair after global routing ended at setup -152.6 ps (TNS
-1,126.6 ps) and hold -2.3 ps on estimated parasitics, and detailed routing
left no violation (the stage took 3,817 s).

Clock stage after routing
-------------------------

Registers' arrivals at SS as sign-off's clock check measures them
(``build/agu_top/reports/clock_eco.txt``):

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
routed                                      534.2   474.7     615.8     1,532
after the first branch round                532.9   472.4     632.9     288
after the second branch round               530.4   489.4     597.7     127
after the first trim round                  562.8   527.0     606.9     23
after the second trim round (R21)           563.3   538.8     589.8     0
R20, after the second trim round            536.8   505.6     571.9     0
==========================================  ======  ========  ========  ===========

The SRAM clock pins ended at 517.5 to 536.9 ps. The tiles' registers were
estimated at 542.5 to 600.2 ps, ``u_tile6`` the latest (37 ps after the
mean; its four-tile branch cell is set by the mean of the tiles it drives).
The port registers' furthest offsets from the mean were -24.4 ps at SS and
-20.8 ps at FF. Clock inputs over 100 ps of slew at SS: 27, the worst
198.3 ps at the tiles' spine buffer and 194.2 ps at the port's own net
(``clkbuf_0_clk/A``). The stage took 4,362 s.

ECO
---

==============================  =========================  =========================
ECO round (extracted, SS)       R20                        R21
==============================  =========================  =========================
after routing                   -129.7 ps, hold -52.3 ps   -72.1 ps, hold -38.1 ps
first                           -9.5 ps, hold +3.5 ps      -88.8 ps, hold +1.2 ps
second                          -5.8 ps, hold -0.2 ps      +1.4 ps, hold +4.5 ps
third (hold touch-up)           -5.8 ps, hold +5.0 ps      +1.4 ps, hold +5.0 ps
==============================  =========================  =========================

The first round took out 2,406 of the 7,683 hold buffers that had more than
40 ps of hold slack. Its repair read setup at +5.1 ps on its estimate of the
new nets, and the extraction after its routing -88.8 ps on one endpoint, the
input ``dw_data[14]`` into ``u_desc_table.write_data[14]``, read in a
separate session on the round's database::

    400.0 1000.0 ^ input external delay
     11.1 1011.2 ^ dw_data[14] (in)
    316.5 1327.6 ^ hold23404/Y (HB4xp67_ASAP7_75t_R)
    174.4 1502.0 ^ wire23159/Y (BUFx2_ASAP7_75t_L)
     53.9 1555.9 ^ wire5802/Y (BUFx12f_ASAP7_75t_R)
          -88.6   slack (VIOLATED)

The round's slew pass found two such nets over the limit, and the second
round's buffers and repair brought setup to +1.4 ps. The ECO left 31
routing markers (R20: 374) and took 2,564 s.

Route fix and swap stage
------------------------

The route fix took up the 28 nets that the 31 markers named, and its first
attempt routed them clean (0 markers, 506 s). The swap stage read setup
+1.3 ps and hold +5.0 ps on its own extraction. One endpoint lay below the
5 ps setup margin, ``u_band.u_skid.g_hold_tile[0].hold``, and one cell on
its path to SLVT (``_19546_``, AO32x1, hold through it 86.3 ps) closed it.
No hold endpoint lay below the margin and no clock buffer was swapped. The
stage ended at setup +5.1 ps, hold +5.0 ps. The top's stages took 3 hours
32 minutes on eight threads, 73 minutes of it the clock stage and 64 the
routing stage.


Sign-off
--------

``make signoff-tile`` (compared with the record) beside the top's build,
then ``make signoff-top SIGNOFF_FLAGS=--record`` (8 jobs) in the clone::

    SIGNOFF PASS agu_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  goals        2 of 3 items passed, 0 s
            fail die_area_um2: 93364 (at most 92995)
    SIGNOFF FAIL agu_top (not signed off): 27 passed; failed: goals; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top's floorplan sized the core from its synthesized area at 52%
utilization with 70% growth, and with the second write-buffer entry that
area came to 4,108.3 um2, so the die came out 654.912 um wide instead of
the 652.320 um fixed at RTL freeze. Every other check of the top
passed: setup +5.1 ps at SS (``u_band.u_collect.g_tile[7].line[122]`` to
``u_band.u_skid.head_one_run``) and hold +5.0 ps at FF (+13.3 ps at SS) on
the tile's views; signal slew at most 289.9 ps at SS (limit 320); clock
slew 41.3 ps at TT (limit 60); port skew 27.5 ps at SS, 22.8 ps at TT and
21.4 ps at FF (limit 50); IR drop 2.18%; cell area 6,737.4 um2 (R20:
6,525.6); utilization 51.9% of the wider core; power on the workload
131.5 mW at TT; DRC and LVS clean. The top's run wrote its figures to the
clone's ``runs/signoff.csv``; the repository keeps R20's, the last build
that passed.

Own checks
----------

The thirteen own checks of ``make signoff`` ran on R21's final databases,
the first nine beside the top's sign-off run and the flat-timing and
clock-tree checks with their bad-input cases after it: 13 passed, 0
failed.

==============================  ==========================  ==========================
own check                       R20                         R21
==============================  ==========================  ==========================
flat timing, setup at SS        +6.6 ps                     +5.1 ps
flat timing, hold at SS         +6.0 ps                     +14.3 ps
flat timing, hold at FF         +4.9 ps                     +5.0 ps
clock tree across the hierarchy 84.2 ps at SS,              97.0 ps at SS,
                                82.1 ps at TT               95.8 ps at TT
==============================  ==========================  ==========================

The clock-tree check reads its skew from bank 0's high queue SRAM (516.9 ps)
to a register of ``u_tile6`` (613.9 ps); ``u_tile6``'s registers average
601.0 ps against the top's mean of 563.6. The utilization check read 51.9%
of the wider core; on the fixed outline the same cells would stand at about
52.1%, over the 52% target.

Timing views
------------

``make handoff handoff-check`` on this build. The netlist comparison
passes at both levels within 0.6 ps. The top's views, timed alone in the
wrapper against the port budgets, differ on every family::

    FAIL  agu_top  view SS inputs setup         57.8 ps  netlist      45.7 ps  difference   12.1 ps
    FAIL  agu_top  view SS inputs hold          19.8 ps  netlist      16.9 ps  difference    3.0 ps
    FAIL  agu_top  view SS outputs setup       378.4 ps  sign-off    300.4 ps  difference   78.0 ps
    FAIL  agu_top  view SS outputs hold         98.7 ps  sign-off     76.7 ps  difference   22.0 ps
    FAIL  agu_top  view FF inputs setup        266.2 ps  netlist     253.2 ps  difference   13.1 ps
    FAIL  agu_top  view FF inputs hold          -1.3 ps  netlist       8.3 ps  difference   -9.6 ps
    FAIL  agu_top  view FF outputs setup       452.5 ps  sign-off    407.8 ps  difference   44.8 ps
    FAIL  agu_top  view FF outputs hold         47.1 ps  sign-off     39.0 ps  difference    8.1 ps

Output setup is the expected miss of a clock-to-output table written from
the early delays. The rest did not show on the globally placed top with
ideal clocks, where every other family came within 0.2 ps. On the routed
top the wrapper's ``BUFx2_ASAP7_75t_L`` drives the view's lumped ``clk``
pin in 66.7 ps (early), where the hand-off netlist reads 77.1 ps into the
port's 25.7 fF net (169 ps of slew). The view's arc from ``clk`` to
``scan_out[0]`` reads 568.5 ps at 4 fF (563.0 ps at the table's smallest
load), where the netlist's path from the ``clk`` pin through
``u_operand.gen_slice[0].slice_index[0]`` and its output buffer reads
536.8 ps, so the view is 31.7 ps late in its own arc. That arc is close to
the netlist's path without its 0.95 early derate (536.8 / 0.95 = 565.0 ps),
which suggests that the derated SDF delays did not reach the written model
on the routed top. A session of the view stage stopped before writing
(outputs pass, SDF read back) reported that path at 531.4 ps, its
downstream stages 0.95 times the netlist's, so the session's own timing
carried the SDF's derate and the constraints' once more. Not confirmed
further in this run.

Outcome
-------

R21 holds 212 um2 more cells than R20 and passes every timing,
electrical and layout check, and the own checks, but the floorplan moved
the outline. Commit 1fc0eaf keeps the outline fixed; its build (R22) was
started from this run's tile and synthesis (no input of either changed)
and stopped in the place stage's global routing, in its ninth congestion
iteration::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (641, 151) usage=65535 limit=3400

The usage stands at the counter's limit, in a gcell of the bus channel near
the die's centre; R21's placement of the same netlist on the 2.592 um wider
core routed there with no overflow. The same global routing, rerun
separately on R22's placement with five congestion iterations, ended with
an overflow of 121, most of it on horizontal edges between x = 309 and
332 um and y = 71 and 94 um, the bus channel and the gap between the
centre macros, where the queue's read data, the descriptor macros' data
and the skid buffer's clock and data nets cross. The cause of the
counter's overflow itself was not traced. On the fixed outline the top must
also meet the 52% utilization with about 75 um2
less than R21 holds, which R21's 7,683 hold buffers with over 40 ps of
hold slack after routing (R20: 5,527) suggest looking at first. The views'
differences stand in ``signoff/pending``.

.. image:: img/r21_top_final.png
