R24 and R25 the top's late port registers and its delay cells
=============================================================

R23 missed the top's sign-off on port skew alone (82.9 ps at SS against
50 ps) and the own checks on the clock skew across the hierarchy (123.5 ps)
and on utilization (52.05%). Both runs start from R23's routed database
(``route.odb``) and R21's tile, copied into fresh clones, so every stage up
to routing is R23's.

Cause of the late registers
---------------------------

The seven ``u_desc_table.write_index`` registers capture ``dw_index`` and
stand beside its pins in the south strip below ``u_tile4`` (x = 348 to 354
um, y = 1 um). The tree builder's leaf for them,
``clkbuf_4_5_0_u_desc_table.u_write_gate.gated_clk``, stood at (350.6, 67.0)
um, above the tile. Timed on R23's final layout at SS, the clock crossed the
tile on that leaf's net::

    564.8 ^ clkbuf_4_5_0_u_desc_table.u_write_gate.gated_clk/Y (BUFx12_ASAP7_75t_L)
    612.0 ^ clock_eco_175/A (BUFx4_ASAP7_75t_L)        slew 144.6 ps, wire 47.3 ps
    665.1 ^ u_desc_table.write_index[5]$_DFF_P_/CLK

The branch rounds gave each register a buffer beside it, fed from the leaf's
net, and the trim rounds found no net of the gate's tree within the 90 um
reach. Every other register of the design lies on the same side of a tile as
its leaf: a query on R23's ``route.odb`` for registers whose clock pin and
leaf straddle a tile found exactly these seven.

Commit 890b6f8 moves such a register beside its leaf at the start of the
clock stage's first round. The round leaves it out of the balance and
routes its data, scan and clock nets again; the second round measures it on
its new wires. The detailed placer put the seven within 1.9 um of the leaf.

R24: the build
--------------

R24 (commit 3203e11, which also adds the ECO's delay-cell pass below) was
built with ``make gds-top views-top picture-top NUM_CORES=8``. The first
trim round left one register late::

    clkbuf_1_1_0_u_band.u_collect.sideband_clk        1 registers at +64.9 ps (latest +96.6): no earlier tap within reach, left

It is a ``collect_store`` clone at (257.9, 88.8) um, fed through a buffer
beside it over 107 um of wire from its leaf, which drives nothing else. A
tap for the leaf's input came no earlier than the leaf itself, and the last
round splits nothing. Commit 0fbee1f lets the last round try such a single
register again from each buffer further down its line. It went into the
clone while the third round was routing and changes nothing before the
fourth; the stage's content stamp was rewritten with it. The fourth round
fed the register's buffer from its gate's output::

    clock_eco_218                                     1 registers at +65.8 ps (latest +71.0): input from 606.6 to u_band.u_collect.sideband_clk (74.0 um away, 543.0 ps), 1 buffers

==========================================  ======  ========  ========  ===========
clock stage (registers' arrivals at SS)     mean    earliest  latest    over 40 ps
==========================================  ======  ========  ========  ===========
routed                                      506.1   423.4     609.6     2,982
after the first branch round                518.8   459.9     612.3     203
after the first trim round                  542.8   501.3     613.8     24
after the second trim round (R24)           543.7   511.2     584.4     1
R23, after the second trim round            541.5   514.5     621.6     8
==========================================  ======  ========  ========  ===========

The port registers ended within 32.5 ps of the mean at SS and the SRAM
clock pins at 500.4 to 516.4 ps. The stage took 5,850 s.

The moved registers' data nets now cross the tile from the hold buffers in
the strip, each driven by an HB4xp67. Extracted after the clock stage, the
worst setup paths ended at them (-402.3 ps at ``write_index[6]``, timed at
SS alone). The ECO's trim took out the hold buffers that the earlier clock
no longer needed, and its repair closed the rest:

==============================  =========================  =========================
ECO round (extracted, SS)       R23                        R24
==============================  =========================  =========================
after the clock stage           -150.2 ps, hold -44.0 ps   -388.6 ps, hold -49.3 ps
first                           -59.3 ps, hold +2.5 ps     -121.5 ps, hold -13.4 ps
second                          -20.1 ps, hold +4.9 ps     -20.1 ps, hold +4.7 ps
third (hold touch-up)           -20.1 ps, hold +5.0 ps     -20.1 ps, hold +4.9 ps
==============================  =========================  =========================

The trim took out 3,947 of 8,865 candidates. The ECO stage took 2,899 s and
left no routing marker, and the swap stage ended at setup +6.6 ps and hold
+5.0 ps.

R24 sign-off
------------

``make signoff-top SIGNOFF_FLAGS=--record`` gave ``SIGNOFF FAIL agu_top: 27
passed; failed: clocks``, and the clock check failed on one item::

    FAIL  clocks       16 of 17 items passed, 1821 s
            fail pending/*: nothing fails under the pending row agu_top:clocks: remove the row

Port skew was 32.0 ps at SS (``u_operand.gen_slice[0].slice_index[39]``),
27.5 ps at TT and 28.5 ps at FF, and the worst clock slew at a register 50.0
ps at TT against 60. Setup +6.6 ps, hold +4.8 ps. The row was removed
(commit 79f9aa8).

Utilization
-----------

Hold repair places only HB4xp67 (0.102 um2). Commit 3203e11 gives each
HB4xp67 that the ECO's trim keeps, with its loads within 10 um, the smallest
of HB1xp67, HB2xp67 and HB3xp67 that leaves the 5 ps hold margin at its
output. Tried first on R23's clock-stage database, it changed 3,861 cells
(143.7 um2). In R24 it changed 3,691 (132.8 um2), but the ECO's hold repair
and touch-up then added delay cells again, and the own floorplan check read
52.02% against 52% (R23: 52.05%).

Commit c538c22 adds a stage after the route fix that makes the same change on
the routed database's extracted parasitics, where no repair follows, keeping
7 ps of hold slack at the output for the change that routing the smaller
cells' pins brings. The swap stage after it closes any endpoint below the
margin.

R25: the delay-cell stage
-------------------------

R25 is R24's build from the route fix on, in a fresh clone at commit c538c22.
The new stage changed 1,961 cells (68.9 um2), routed 3,867 nets again with
no marker left and took 1,125 s::

    extracted: setup -20.1 ps, hold 4.2 ps, hold with shift paths 4.2 ps
    HB4xp67 made smaller: 1961, 68.9 um2 saved
    estimated: setup -2.4 ps, hold 4.2 ps, hold with shift paths 4.2 ps

The swap stage read setup -2.4 ps and hold +4.3 ps on its own extraction,
took nine cells to RVT for hold and one to SLVT for setup, and ended at
setup +6.7 ps and hold +5.0 ps.

R25 sign-off
------------

``make signoff-top SIGNOFF_FLAGS=--record`` (8 jobs) in the clone, with the
clock check's pending row removed::

    PASS  clocks       16 of 16 items passed, 1517 s
    PASS  drc          3 of 3 items passed, 1765 s
    SIGNOFF PASS agu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

==============================  ===================  ===================  ===================
top sign-off                    R23                  R24                  R25
==============================  ===================  ===================  ===================
setup at SS                     +5.6 ps              +6.6 ps              +6.7 ps
hold, worst corner              +5.0 ps (FF)         +4.8 ps (SS)         +5.0 ps (FF)
port skew at SS, TT, FF         82.9, 69.4, 61.7 ps  32.0, 27.5, 28.5 ps  32.0, 27.5, 28.5 ps
clock slew at a register, TT    44.7 ps              50.0 ps              49.9 ps
signal slew at SS               285.7 ps             287.5 ps             287.3 ps
worst IR drop (VSS)             2.17%                2.18%                2.18%
cell area                       6,704.8 um2          6,679.2 um2          6,610.3 um2
power                           132.1 mW             132.2 mW             132.1 mW
==============================  ===================  ===================  ===================

The worst signal slew is now at ``u_desc_table.write_index[5]``'s scan
enable, whose net follows the moved registers across the tile.

The own checks, run on R25's final databases beside and after the sign-off
run, pass 13 of 13:

==============================  =========================  =========================
own check                       R23                        R25
==============================  =========================  =========================
utilization                     52.05%                     51.94%
clock skew across hierarchy     123.5 ps at SS             82.9 ps at SS, 89.9 at TT
flat setup at SS                +0.0 ps                    +0.1 ps
flat hold at SS and FF          +9.0 and +5.0 ps           +6.1 and +5.0 ps
==============================  =========================  =========================

``make handoff handoff-check`` passes every netlist comparison (within 0.8
ps) and fails one view comparison::

    pass  agu_top  netlist SS outputs setup    258.6 ps  sign-off    259.4 ps  difference   -0.8 ps
    FAIL  agu_top  view SS outputs setup       256.9 ps  sign-off    259.4 ps  difference   -2.4 ps
    pass  agu_top  view FF outputs setup       373.5 ps  sign-off    374.1 ps  difference   -0.6 ps

The path is the ``dw_ready`` register to its port. The setup view reads it
1.6 ps later than the hand-off netlist, on the pessimistic side; R23's
worst view difference was 1.4 ps. The cause was not looked into, and the
miss stands in ``signoff/pending``. R24's views failed the same comparison
at -3.2 ps.

Not done: ``make signoff`` on an empty build folder. The tile's sign-off
is R23's run of the same tile, and the top's stages up to routing are
R23's.
