R18 top built from a clean checkout, with the tile's views written for hold and the clock stage's tap rules
==========================================================================================================

R17 showed that the tile's SS view read hold from the tiles' outputs 68 ps
kinder than flat timing, and failed the sign-off command on two side effects
of the clock stage: 490 ps of slew at four of its buffers on one tap net, and
port skew at TT and FF from the same wire (design review CR-12, CR-13). This
run is the first top built on the views written for hold (commit 0aeb0f5),
with the clock stage's tap rules (commit 91d6980). It was made with ``make``
in a fresh clone of the repository: ``make route-top NUM_CORES=8`` at commit
0aeb0f5 stopped at the tree stage's stamp, since the tree stage read the
tile's fast view without depending on it (commit b1718aa); the clone was
then moved to b1718aa and ``make route-top`` went on from the placed top,
and at routing's end the clone was moved to 91d6980 (clock stage only: no
stage up to routing reads those files) for one ``make signoff
SIGNOFF_FLAGS=--record NUM_CORES=8``. Every stage's inputs are therefore
those of commit 91d6980; nothing came from an earlier build.

Clock stage after routing
-------------------------

The stage's report (``build/agu_top/reports/clock_eco.txt``), registers'
arrivals at SS as sign-off's clock check measures them:

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
routed                                      491.4   416.0     565.9     908
after the first branch round                498.1   442.1     597.8     679
after the second branch round               497.7   437.0     598.1     354
after the first trim round                  532.4   448.6     609.9     518
after the second trim round (R18)           527.2   494.3     606.9     72
R17, after the second trim round            568.1   524.8     617.0     219
trim rounds rerun on R18's second-round
database with commit 1ce9839 (trial)        536.7   503.9     601.9     2
==========================================  ======  ========  ========  ===========

Clock inputs over 100 ps of slew at SS went from 62 on the routed database
to 21 after the last round, the worst 181.0 ps (``clkbuf_0_clk/A``, at the
port, from the tree stage); in R17 four of the stage's own buffers ended at
451 to 490 ps. The tiles' registers were estimated at 500.3 to 542.2 ps and
the SRAM clock pins ended at 477.5 to 502.6 ps (leads of 24.6 to 49.7 ps
against the aimed 40). The port registers' furthest arrivals from the mean
were +49.5 ps at SS (``u_desc_table.write_index[6]``, an input-port register
aimed 20 ps ahead) and +28.5 ps at FF. The stage took 5,745 s, part of it
beside the trial below on the same cores.

The first trim round split ``clkbuf_leaf_1_clk`` off ``clknet_1_0_1_clk``
onto a copy of its driver, because its subtree's latest sink, one collect
register of ``u_band.u_collect.g_tile[0]`` behind a far-pin buffer
(``clock_eco_184``), lay 100 ps after the mean; the gate's other 203
registers lay at 484 to 553 ps, most of them before the target. A split
subtree gets no delay buffers in that round. That register ended as the
design's latest (606.9 ps). A trial on R17's routed database with the same
stage went further: the last round took the one delay buffer ahead of that
gate out for the same register, and left its 203 other registers 98 ps
before the mean. The trim rounds now move a subtree as a whole only where
its sinks' mean lies after the target (commit 1ce9839). Rerun on R18's own
second-round database (rounds 3 and 4 only, 8 threads, in a separate
folder), they end at 503.9 to 601.9 ps with 2 registers more than 40 ps from
the mean, port registers within +39.4 ps at SS and -31.9 ps at FF, tiles
estimated at 500.6 to 541.6 ps and SRAMs at 488.6 to 509.2 ps. That change
came after this build and is not in it.

ECO
---

==============================  =========================  =========================
ECO round (extracted, SS)       R17                        R18
==============================  =========================  =========================
after routing                   -249.6 ps, hold -74.4 ps   -147.9 ps, hold -45.9 ps
first                           -22.5 ps, hold +4.0 ps     -71.9 ps, hold +3.4 ps
second                          -25.2 ps, hold +2.1 ps     -47.9 ps, hold +4.9 ps
==============================  =========================  =========================

The first round took out 2,289 of the 5,590 hold buffers that had more than
40 ps of hold slack and kept 3,301. Each round's repair read setup at
+5.2 and +5.5 ps on its estimate of the new nets, and the extraction after
its routing 77 and 53 ps worse.
The third round, a hold touch-up only, ended at setup -47.9 ps (TNS
-175.6 ps) and hold +5.0 ps. The ECO stage took 3,639 s.

Route fix and swap stage
------------------------

The ECO's routing left 261 markers. The route fix took up the 264 nets that
they named, and its first attempt routed them clean (0 markers, 768 s); R17
had kept 92 after three attempts. The swap stage read setup -49.1 ps and
hold +5.0 ps on its own extraction. Eighteen endpoints lay below the 5 ps
margin, all but one in the skid buffer's occupancy logic
(``u_band.u_skid.head_one_run`` at -49.1 ps and the ``full`` clones); three
data cells to SLVT (``_22639_`` AND5, ``_31648_`` OA21, ``_19192_`` AO32)
closed all eighteen, and one register to RVT raised the one hold endpoint
under the margin (``u_tile2/in_index[49]``, 5.0 to 12.6 ps). No clock buffer
was swapped. The stage ended at setup +7.1 ps, hold +5.1 ps (399 s).

Sign-off (``make signoff SIGNOFF_FLAGS=--record NUM_CORES=8`` in the clone)
-----------------------------------------------------------------------------

::

    SIGNOFF PASS agu_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
    FAIL  electrical   13 of 14 items passed
            fail pending/*: nothing fails under the pending row agu_top:electrical: remove the row
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row agu_top:clocks: remove the row
    SIGNOFF FAIL agu_top (not signed off): 26 passed; failed: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

The top failed only on the two rows of ``signoff/pending`` that R17 had
left for its slew and port-skew misses: every item under them passed.
Setup +7.1 ps at SS and hold +5.2 ps (worst corner) on the tile's views; signal slew
at most 285.1 ps at SS (``u_desc_table.write_data[124]``, limit 320); clock
slew 46.8 ps at TT (limit 60); port skew 49.7 ps at SS
(``u_desc_table.write_index[6]``, an input-port register, limit 50), 34.7 ps
at TT and 26.6 ps at FF; IR drop 2.18%; cell area 6,529.9 um2; power on the
workload 131.5 mW at TT. The port skew at SS passes by 0.3 ps: the clock
stage's report had that register 49.5 ps after the mean, aimed 20 ps ahead
of it; the trim-round change of CR-14 brought it to +39.4 ps in its trial.
With the two rows removed (commit d7ad720), ``signoff run
signoff/agu_top.toml -j 6`` on the same build, with the record compared
(a folder of its own, ``build/signoff_rerun``), passed electrical (13 of
13), slack (36 of 36), clocks (16 of 16) and DRC (3 of 3, 2,382 s)::

    SIGNOFF PASS agu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Own checks
----------

The first three ran in ``make signoff`` and passed (floorplan and scan
targets of both levels, the tile's scan shift). The other ten ran as
described below; nine passed and the clock-tree check failed:

==============================  ==========================  ==========================
own check                       R17                         R18
==============================  ==========================  ==========================
flat timing, setup at SS        +5.0 ps                     +7.5 ps
flat timing, hold at SS         -12.8 ps (fail)             +6.6 ps
flat timing, hold at FF         +4.3 ps                     +4.8 ps
clock tree across the hierarchy 92.1 ps at SS (pass)        130.1 ps at SS (fail),
                                                            127.5 ps at TT
==============================  ==========================  ==========================

Flat hold at SS from the tiles' outputs into the collect registers now
starts at 38.6 ps (``u_tile1`` ``out_byte[5]``), against -12.8 ps in R17: the
views written for hold let the ECO see and repair those paths. The
clock-tree check reads 130.1 ps from the bank-0 high queue SRAM's clock pin
(477.6 ps) to ``u_band.u_collect.g_tile[0].live[0]`` (607.7 ps), the register
that the trim rounds left late (CR-14). The trial of the trim-round change
has the registers within 503.9 to 601.9 ps and the SRAMs from 488.6 ps,
about 113 ps apart, so that change alone would not pass the check with the
SRAMs' 40 ps lead.

While the own checks ran, the clone was moved on to commit d7ad720 for the
pending file; that brought the trim-round change of 1ce9839 with it, and the
scan check's ``make`` target, which depends on the final database, started
the clock stage again from routing. It was stopped in its first round, before
it wrote a database; it had rewritten the stage's report, whose figures above
were read before. The clock stage's script was then set back to 91d6980's in
the clone, and the remaining checks ran with ``make -o
build/agu_top/clock_eco.odb`` on R18's final databases, nothing rebuilt.

Outcome
-------

From a clean clone, ``make`` built both levels; the tile signs off and the
top passes every check of the sign-off command, setup +7.1 ps and hold
+5.2 ps, and flat timing of both levels passes at every corner for the first
time. CR-12 (views written for hold) and CR-13 (tap-net wire) are closed by
this build. The clock-tree check across the hierarchy fails at 130.1 ps
(CR-14), and the port skew at SS passes by 0.3 ps; both come from the trim
rounds, whose change is committed after this build and shown only on a
rerun of its last two rounds. The next build takes that change from the
clock stage on.

.. image:: img/r18_top_final.png
