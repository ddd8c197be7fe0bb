R19 top with the clock stage's late subtrees fed from earlier taps
==================================================================

R18's clock-tree check failed at 130.1 ps across the hierarchy at SS, from
one collect register that the trim rounds left late (design review CR-14).
Commit 1ce9839 made the trim rounds judge a subtree by its sinks' mean; a
rerun of rounds 3 and 4 on R18's own second-round database then still had
two registers 58 and 65 ps after the mean. Both stood behind far-pin
buffers of the branch rounds, fed from leaf nets 57 and 105 um away, with no
delay chain to give back, so no trim rule could move them. Commit a9c7439
feeds such a late subtree of at most 16 registers again from an earlier tap
of its own domain near it. This run is that commit built with ``make`` in a
fresh clone, with R18's build folder (every stage up to routing) copied in:
the commits after R18's inputs change only the clock stage's script, so
``make route-top`` redid nothing, and ``make gds-top picture-top views-top``
went on from the clock stage (the stages after routing at their pinned 8
threads).

Clock stage after routing
-------------------------

The first two rounds are the branch rounds, which the commit does not
change; their reports match R18's line for line. Registers' arrivals at SS
as sign-off's clock check measures them, from the stage's report
(``build/agu_top/reports/clock_eco.txt``):

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
after the second branch round (as R18)      497.7   437.0     598.1     354
after the first trim round                  535.3   500.7     601.5     3
after the second trim round (R19)           535.8   502.0     582.7     2
R18, after the second trim round            527.2   494.3     606.9     72
==========================================  ======  ========  ========  ===========

The first trim round fed four subtrees from earlier taps and found none
within reach for six others: the descriptor-write gate's ``write_index``
registers behind far-pin buffers (52 to 63 ps after the target) and three
subtrees under the skid and collect gates, which were split off as before.
Only the outputs of buffers served as taps, and inside the descriptor-write
gate's tree none lay early enough. In the second trim round
``clock_eco_184``, the far-pin buffer of
``u_band.u_collect.g_tile[0].live[0]`` (R18's latest register), was fed
from ``clock_eco_326_clk`` 65 um away, and nine other subtrees were fed
again; the register ended inside the window.

The latest register is now a clone of ``u_band.u_collect.collect_store``
(582.7 ps), behind a far-pin buffer fed over 105 um from the sideband gate's
tree, then the ``write_index`` registers at 571 to 578 ps (aimed 20 ps
ahead of the mean; port registers' furthest offset +42.0 ps at SS and
-30.3 ps at FF, against +49.5 and +28.5 in R18). The SRAM clock pins ended
at 478.0 to 502.3 ps. Bank 0's high queue SRAM is the design's earliest
sink: after the first trim round it lay at 485.1 ps, 10.2 ps before its aim
(40 ps ahead of the mean); the last round's target was 4.0 ps after the
mean, so that one delay buffer would have put it 10.8 ps after the target,
0.8 ps past the 10 ps tolerance, and it got none. Routing of the round's
other edits then moved it 7.1 ps earlier. From it to the latest register the
stage's figures give 104.7 ps, so the build would still miss the clock-tree
check. The tiles' registers were estimated at 500.6 to 541.5 ps. The stage
took 6,401 s, beside another build on the same cores.

Commit b2b8a8e followed from this report: a clock gate's own output serves
as a tap for its domain's late subtrees, a clock pin fed from a far tap
gets a second buffer beside it, and an SRAM takes the delay buffers that
bring it nearest its aim, up to half a step after it. R20 builds it.

The same rounds 3 and 4 had first been run on R18's second-round database in
a separate folder (8 threads, the same commit): the stage's report of this
build is identical to that run's, line for line.

ECO and later stages
--------------------

The ECO stage (``build/agu_top/reports/eco.txt``) ran on this clock tree:

==============================  =========================  =========================
ECO round (extracted, SS)       R18                        R19
==============================  =========================  =========================
after routing                   -147.9 ps, hold -45.9 ps   -132.8 ps, hold -52.6 ps
first                           -71.9 ps, hold +3.4 ps     -21.2 ps, hold +3.1 ps
second                          -47.9 ps, hold +4.9 ps     -21.4 ps, hold +1.4 ps
third (hold touch-up)           -47.9 ps, hold +5.0 ps     -21.4 ps, hold +5.0 ps
==============================  =========================  =========================

The first round took out 2,412 of the 5,499 hold buffers with more than
40 ps of hold slack and kept 3,087 (R18: 2,289 out, 3,301 kept). Its repair
read +5.1 ps of setup on its estimate of the new nets and the extraction
-21.2 ps; in R18 the gap was 53 to 77 ps. The stage took 4,557 s.

The build was stopped in its route-fix stage, before that stage wrote a
database, once R20's clock stage had ended with the SRAM inside its aim:
this build's clock tree was already known to miss the clock-tree check, and
the cores went to R20. R19 has no sign-off run and no own checks.

Outcome
-------

The late subtrees fed from earlier taps brought the latest register from
606.9 ps (R18) to 582.7 ps and the registers within 80.7 ps of each other,
and the ECO after it ended 26.5 ps closer to setup closure than R18's. The
clock-tree check would still have missed, on one SRAM left early by the
trim rounds' tolerance and on registers with no earlier tap outside a clock
gate's own output; both are the subject of commit b2b8a8e and R20 (design
review CR-15).
