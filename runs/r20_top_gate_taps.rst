R20 top with gate outputs as taps and the SRAMs rounded to their aim
====================================================================

R19's clock stage left the registers within 502.0 to 582.7 ps at SS, but
bank 0's high queue SRAM at 478.0 ps, 104.7 ps before the latest register,
and the descriptor-write index registers late for want of an earlier tap
inside their gate's tree (run record R19). Commit b2b8a8e lets the trim
rounds feed a late subtree from a clock gate's own output, gives a clock pin
fed from a far tap a second buffer beside it, and lets an SRAM take the delay
buffers that bring it nearest its aim, up to half a step after it (design
review CR-15). This run is that commit built with ``make`` in a fresh clone,
with R18's build folder (every stage up to routing) copied in, as R19:
``make route-top`` redid nothing, and ``make gds-top picture-top
views-top`` went on from the clock stage (the stages after routing at their
pinned 8 threads). It ran beside R19 until R19 was stopped.

Clock stage after routing
-------------------------

The branch rounds' report matches R18's and R19's line for line. Registers'
arrivals at SS as sign-off's clock check measures them
(``build/agu_top/reports/clock_eco.txt``):

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
after the second branch round (as R18)      497.7   437.0     598.1     354
after the first trim round                  536.0   500.7     601.1     1
after the second trim round (R20)           536.8   505.6     571.9     0
R19, after the second trim round            535.8   502.0     582.7     2
R18, after the second trim round            527.2   494.3     606.9     72
==========================================  ======  ========  ========  ===========

In the first trim round nine late subtrees were fed again from earlier taps,
five of them from a clock gate's own output: the ``write_index`` registers
of the descriptor-write gate (``clock_eco_118`` from 88.3 um away, the leaf
``clkbuf_4_13__f_u_desc_table.u_write_gate.gated_clk`` from 10.1 um), the
far-pin buffer of the ``collect_store`` clone from the sideband gate (74.3
um), and two leaves of the skid's ``g_gate[0]`` tail gate (65 and 71 um).
One subtree found no tap and was split off. In the second round fifteen were
fed again, ``u_band.u_collect.g_tile[0].live[0]``'s far-pin buffer among
them, and sixteen leaves of one operand slice (input-port registers aimed
20 ps ahead, 30 to 34 ps after the target) found none and stayed. The latest register is now 35.1 ps after
the mean, and no register lies more than 40 ps from it.

The SRAM clock pins ended at 488.4 to 508.9 ps (leads of 27.9 to 48.4 ps
against the aimed 40); bank 0's high queue SRAM, R19's earliest sink at
478.0 ps, took its delay buffer and ended at 508.9 ps. From the earliest
SRAM to the latest register the stage's figures give 83.5 ps. The port
registers' furthest offsets from the mean were +35.1 ps at SS (an operand
slice register, aimed 20 ps ahead) and -30.8 ps at FF
(``u_desc_table.write_index[6]``), against +42.0 and -30.3 in R19. The
tiles' registers were estimated at 502.2 to 541.4 ps. Clock inputs over
100 ps of slew at SS: 23, the worst 190.2 ps (``clock_eco_61/A``) and the
port's own net (``clkbuf_0_clk/A``, 181.4 ps), as in R18. The stage took
7,224 s, beside R19 on the same cores.

ECO
---

==============================  =========================  =========================
ECO round (extracted, SS)       R19                        R20
==============================  =========================  =========================
after routing                   -132.8 ps, hold -52.6 ps   -129.7 ps, hold -52.3 ps
first                           -21.2 ps, hold +3.1 ps     -9.5 ps, hold +3.5 ps
second                          -21.4 ps, hold +1.4 ps     -5.8 ps, hold -0.2 ps
third (hold touch-up)           -21.4 ps, hold +5.0 ps     -5.8 ps, hold +5.0 ps
==============================  =========================  =========================

The first round took out 2,425 of the 5,527 hold buffers with more than
40 ps of hold slack and kept 3,102, added 134 delay cells in its touch-up
and buffered four nets with a load over 288 ps at SS. Its repair read
+5.4 ps of setup on its estimate of the new nets and the extraction
-9.5 ps, a gap of 15 ps (R19 26, R18 53 to 77). The stage took 4,043 s
(TNS -16.6 ps at its end).

Route fix and swap stage
------------------------

The ECO's routing left 374 markers. The route fix took up the 328 nets
that they named, and its first attempt routed them clean (0 markers,
837 s). The swap stage read setup -7.4 ps and hold +5.2 ps on its own
extraction; 13 endpoints lay below the 5 ps margin, all in the skid
buffer's occupancy logic (the ``full`` clones and
``u_band.u_skid.head_one_run``), and three data cells to SLVT
(``_19192_`` AO32, ``_22611_`` AND5, ``_30172_`` AND5) closed them all. No
hold endpoint lay below the margin and no clock buffer was swapped. The
stage ended at setup +6.6 ps, hold +5.2 ps (422 s).

Sign-off
--------

``make signoff-tile`` and ``make signoff-top`` with ``SIGNOFF_FLAGS=--record``
(6 jobs) in the clone::

    SIGNOFF PASS agu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS agu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Setup +6.6 ps at SS and hold +5.2 ps (worst corner, FF; +6.0 ps at SS) on
the tile's views; signal slew at most 306.3 ps at SS (``place9000/A``,
limit 320; R18 285.1); clock slew 43.2 ps at TT (limit 60); port skew
35.1 ps at SS (``u_operand.gen_slice[3].slice_index[98]``), 28.0 ps at TT
and 30.5 ps at FF (limit 50; R18 49.7 at SS); IR drop 2.18%; cell area
6,525.6 um2; utilization 51.9%; power on the workload 131.8 mW at TT; DRC
(3 of 3, 2,540 s) and LVS clean. The top's run wrote its figures to
``runs/signoff.csv`` rather than comparing them, so its record check is not
applicable here.

Own checks
----------

The thirteen own checks of ``make signoff`` ran on R20's final databases
and on the sign-off runs' layouts and parasitics of both levels (a script
in the clone that calls each check's ``make`` target in turn, as ``make
signoff`` does, once the top's sign-off run had written its parasitics):
13 passed, 0 failed.

==============================  ==========================  ==========================
own check                       R18                         R20
==============================  ==========================  ==========================
flat timing, setup at SS        +7.5 ps                     +6.6 ps
flat timing, hold at SS         +6.6 ps                     +6.0 ps
flat timing, hold at FF         +4.8 ps                     +4.9 ps
clock tree across the hierarchy 130.1 ps at SS (fail),      84.2 ps at SS,
                                127.5 ps at TT              82.1 ps at TT
==============================  ==========================  ==========================

The clock-tree check reads its skew from the descriptor table's low SRAM
(488.5 ps) to an operand-slice register
(``u_operand.gen_slice[3].slice_index[98]``, 572.7 ps): the top's registers
at 506.2 to 572.7 ps (mean 537.6), the tiles' at 490.5 to 554.0 ps
(``u_tile6`` the earliest, 500.6 ps on average), the SRAM clock pins at
488.5 to 509.0 ps. The worst clock slew at a register is 43.2 ps at TT
(limit 60). Flat hold at SS from the tiles' outputs into the collect
registers starts at 34.2 ps (``u_tile6`` ``out_byte[6]``); setup across a
tile's pins starts at 20.3 ps at SS, on the descriptor broadcast from the
descriptor table's low SRAM into ``u_tile0``. The bad-input cases of both flat
checks failed as they should.

Outcome
-------

Both levels pass the sign-off command and all thirteen own checks pass on
this build: the clock-tree check across the hierarchy reads 84.2 ps at SS
against 100 (R18 130.1), flat timing passes at every corner, and port skew
has 14.9 ps of margin at SS where R18 had 0.3. CR-14 and CR-15 are closed
by it. The stages up to routing are R18's, built from a clean clone with
inputs unchanged since; the build itself is not a single ``make signoff``
from a clean checkout.

.. image:: img/r20_top_final.png
