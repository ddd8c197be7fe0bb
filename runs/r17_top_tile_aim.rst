R17 top with the tiles aimed as sign-off measures them, and the tile's views compared with flat timing
======================================================================================================

R16 passed the sign-off command, but two of the project's own checks failed:
hold at SS in flat timing (-2.8 ps from ``u_tile4``'s lane outputs into the
collect registers) and the clock tree across the hierarchy (106.3 ps against
100). Flat timing of R16 put the tiles' registers 5 to 44 ps before the
top's mean, where the clock stage saw them within 20 ps of it. The clock
stage measured the top's registers as sign-off's clock check does, midway
between the early and the late arrival, but took each tile at its clock
pin's late arrival plus 230 ps, a late insertion delay. This run measures
the tiles in the same terms (commit 44922af). The top was built with
``make`` from a copy of R16's build, from the clock stage on; the tile and
the top up to its routing are R16's, byte for byte.

Tiles' insertion delay
----------------------

Flat timing of R16 (both netlists, sign-off parasitics, SS) gave these
arrivals, midway between early and late, from each tile's clock pin to the
mean of its 1,639 registers:

==========  ====================  ==========  ====================
tile        slew at the pin (ps)  pin (ps)    registers' mean (ps)
==========  ====================  ==========  ====================
u_tile0     149.8                 330.1       565.7 (+235.6)
u_tile1     117.1                 318.1       549.2 (+231.1)
u_tile2     60.8                  296.9       518.8 (+221.8)
u_tile3     25.6                  325.3       538.4 (+213.0)
u_tile4     29.9                  303.9       518.3 (+214.4)
u_tile5-7   25.2 to 25.7          324.5-331.2 537.4-544.2 (+212.9 to +213.1)
==========  ====================  ==========  ====================

The midpoint of the tile's SS view's min and max clock tree paths is
215.8 ps. The clock stage now takes a tile's registers at its pin's midway
arrival plus 215.8 ps plus 0.2 ps for each picosecond of pin slew over the
24 ps at which the view was written. Tiles 0 to 2 hang on one long net from
``tile_clock_west``, hence their slew.

Clock stage after routing
-------------------------

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
routed (R16's routing)                      500.1   440.3     627.8     1,545
after the first branch round                510.6   407.8     595.8     2,107
after the second branch round               524.8   464.1     625.4     1,502
after the first trim round                  566.5   444.8     615.6     1,112
after the second trim round                 568.1   524.8     617.0     219
R16, after the second trim round            560.6   520.1     612.2     28
==========================================  ======  ========  ========  ===========

The tiles' estimates went from 477.3 to 518.4 ps on the routed database
(the mean 500.1 ps) to 549.2 to 583.6 ps after the last round (the mean
568.1 ps); the SRAM clock pins ended at 523.6 to 546.6 ps (R16: 509.3 to
525.1). The stage took 4,986 s. The SRAMs' lead came out at 21.5 to 44.5 ps
against the aimed 40, the descriptor macros' at 33.5 to 34.4 ps.

ECO, route fix and swaps
------------------------

==============================  =========================  =========================
ECO round (extracted, SS)       R16                        R17
==============================  =========================  =========================
after routing                   -274.1 ps, hold -40.1 ps   -249.6 ps, hold -74.4 ps
first                           -35.6 ps, hold +3.3 ps     -22.5 ps, hold +4.0 ps
second                          -14.8 ps, hold +4.6 ps     -25.2 ps, hold +2.1 ps
third (hold touch-up only)      -14.8 ps, hold +5.0 ps     -25.2 ps, hold +5.0 ps
==============================  =========================  =========================

The ECO's routing left 405 markers. The route fix, as in R16, took up the
nets that the markers named: 405 markers went to 92 in the first attempt,
and the second and third rerouted the same 75 nets into the same 92. The
route fix was then given a wider rip-up (commit 5bc6b05): from the second
attempt on, the signal nets of every cell within 1.5 um of a marker, and
3 um in the third, are taken up as well. That took up 2,499 and 6,370 nets
and still ended at the same 92 markers, in the bus channel under the macros
(29 shorts, 21 end-of-line keep-outs, 19 cut spacings, 11 metal spacings,
12 others), mostly on M2 and V5. Each marker's nets are ordinary routed
signal nets; 31 of the 92 lie within 1 um of a clock buffer or gate. The
cause was not found. The sign-off command's DRC deck and LVS did not flag
them (as in R15), and its routing check passed.

The swap stage's first build read setup -26.0 ps and hold +4.9 ps and left
two skid counters (``count_load[3]``, ``count_store[3]``) at -8.1 ps, on
paths whose cells were all SLVT already. They are launched by a collect
register whose gate's branch passes ``clock_eco_13``, a BUFx4 of 107 ps at
SS with 133 ps of slew. The stage now ends with a clock step (commit
26a0dfc): a setup endpoint with no data cell left to swap gets a clock
buffer on the launching register's own branch taken to SLVT, or one on the
capturing register's own branch to RVT, slowest arc first, each kept only
where the endpoint gains and the design's worst hold and setup slack and
the buffer's load slew stay within their rules. On the second route fix's
database the stage read setup -26.0 ps and hold +1.9 ps, swapped 32 cells
and two clock buffers (``clock_eco_13`` to SLVT, ``clock_eco_803`` to RVT;
seven others undone), and ended at setup +5.0 ps, hold +4.3 ps (647 s).

Sign-off (commits 44922af to 5bc6b05)
-------------------------------------

``make signoff`` on this build, with nothing rebuilt::

    SIGNOFF PASS agu_tile: 28 passed
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 4 pins over; worst clock_eco_241/A 0.4903 ns (at most 0.32), clock_eco_5/A 0.4514 ns
    PASS  slack        36 of 36 items passed
    FAIL  clocks       14 of 16 items passed
            fail port_skew/func/TT/clk: 0.054092 ns (at most 0.05), u_band.u_queue.prefetch_head$_SDFF_PN0__clone25/CLK
                 at 0.474, mean 0.4199; 3 of 2651 port registers over
            fail port_skew/func/FF/clk: 0.066231 ns (at most 0.05), the same register
    PASS  drc          3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL agu_top (not signed off): 28 passed; failed: clocks, electrical

Both failures come from the clock stage. ``clock_eco_241`` and
``clock_eco_5`` hang with two more clock-stage buffers on
``delaynet_18_clk``, whose driver stands at the south edge (292.7, 6.5 um)
and whose loads reach up to the north band (341.0, 133.4 um): four branch
moves tapped the same net in different rounds, and the stage limits the
slew only at register and gate clock pins, not at the inputs of its own
buffers. Three output-port registers of the request queue
(``prefetch_head`` clones) ended 54 ps after the mean at TT and 66 ps at FF;
the stage aims them 10 ps after it at SS only (design review CR-5).

The own checks ran in the same ``make signoff`` call: 13 steps passed,
the top's sign-off and flat timing failed.

============================================  ==========================  ==========================
figure                                        R16                         R17
============================================  ==========================  ==========================
setup at SS, on the tile's views              +5.1 ps                     +5.0 ps
hold at FF and SS (sign-off)                  +2.4 ps, +8.5 ps            +4.3 ps, +10.0 ps
setup at SS, flat                             +4.3 ps                     +5.0 ps
hold flat, FF and SS                          +2.4 ps, -2.8 ps            +4.3 ps, -12.8 ps
signal slew at SS                             307.8 ps                    490.3 ps (4 pins over 320)
port skew at SS, TT, FF                       41.3, 29.3, 26.1 ps         passed, 54.1, 66.2 ps 
clock skew across the hierarchy at SS, TT     106.3 ps, 85.7 ps           92.1 ps, 97.4 ps
top registers at SS (own check)               522.8 to 614.5 ps           522.7 to 614.5 ps
tiles' registers at SS (own check)            508.2 to 578.5 ps           535.3 to 592.3 ps
SRAM clock pins at SS (own check)             509.3 to 525.3 ps           522.4 to 545.2 ps
IR drop, worst rail                           2.18%                       2.18%
utilization, cell area                        51.9%, 6,611.2 um2          51.9%, 6,554.3 um2
power on the workload at TT                   131.8 mW                    131.8 mW
router markers after the route fix            0                           92
============================================  ==========================  ==========================

The clock-tree check passes for the first time: 92.1 ps at SS, from the
bank-0 low queue macro (522.4 ps) to a prefetch entry (614.5 ps). Every
tile now lies inside the top registers' range. Flat hold at SS is worse:
-12.8 ps from ``u_tile2``'s ``out_line`` registers into
``u_band.u_collect.g_tile[2].line`` (six endpoints across the tiles' pins below -9 ps). The launch
runs 507.4 ps early-derated through the tile branch, the capture 594.4 ps
late-derated through the collect gate's branch, and the two part at the
clock port, so the 5% derate falls on almost all of both (design review
CR-4). The flow never saw these paths short: it times them on the tile's SS
view, which was written for setup and reads hold from the tiles' outputs
about 68 ps kinder than flat timing (next section, CR-12).

Tile's views against flat timing
--------------------------------

On R16's worst flat hold path at SS, from
``u_tile4/g_lane[1].u_lane.out_byte[5]`` to
``u_band.u_collect.g_tile[4].byte_offset[12]``, the top timed on the tile's
SS view and flat timing differ in one term, the tile's clock pin to its
output pin:

=========================================  ==========  ===================
term (hold at SS, ps)                      flat        on the SS view
=========================================  ==========  ===================
clock at ``u_tile4/clk``                   282.8       284.0
clock pin to output pin                    313.6       382.0
wire to the D pin                          2.2         1.4
capture clock, uncertainty, hold time      601.3       601.5
slack                                      -2.8        +65.9
=========================================  ==========  ===================

The view's clock-to-output arcs were written for setup at SS: late delays
with the 1.05 derate, at 206 ps of clock slew. Rewriting the SS view with
each term changed in turn, on R16's layout, splits the 68.4 ps as follows:
18.2 ps the derate written into the view (the top applies its own 0.95 to
the arc as to any cell), 26.2 ps the clock slew (206 ps written, 29 ps at
the pin), 14.2 ps the latest register path taken against the earliest, and
9.8 ps not traced. Timed alone with the sign-off parasitics and 24 ps at its
clock, the tile gives exactly flat timing's 313.5 ps, so the extraction is
not the cause.

Flat timing of R16 read the tiles' outputs at -2.8 to +63.1 ps of hold at SS
and 394.2 to 597.4 ps of setup, so hold binds on them. The view writer
(``flow/agu_tile/model.tcl``) now writes the clock-to-output arcs of every
corner as it did for FF: the early delays with the derate, at the sharp end
of the clock's slew (24 ps at SS, 17 at TT, 13 at FF). On R16's layout the
SS view so written read the same path at -8.9 ps, 6.1 ps harder than flat
timing, and the tiles' outputs at -8.9 to +60.6 ps of hold; setup through
them read 433.7 to 615.1 ps, kinder than flat timing by up to 40 ps, where
flat timing covers it. The FF view comes out byte for byte as before. The
change is committed after this run and not yet built into a top: every
stage of the top reads the tile's views, so it takes a build from synthesis.

Outcome
-------

Measuring the tiles as sign-off measures registers put every tile inside
the top's range, and the clock tree across the hierarchy now passes (92.1 ps
against 100); that is the fourth recorded attempt on that class, and the
first to pass. The build fails the sign-off command on the clock stage's
side effects (slew on one tap net, CR-13; port skew at TT and FF) and on
flat hold at SS, which the tile's views had hidden. R16's build stays the
best signed-off database and release 1.2. The next build starts from
synthesis with the rewritten views, so that the flow repairs hold from the
tiles' outputs at SS.

.. image:: img/r17_top_final.png
