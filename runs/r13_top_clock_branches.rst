R13 top with the SRAM clock branch, new tile views and per-round extraction in the ECO
======================================================================================

R12 ended its sign-off run failing on clock slew (60.3 ps at TT on two queue
registers) and open on setup (-31.4 ps at SS, from the low descriptor macro
to the end tiles' Booth inputs) and on hold (-5.3 ps at FF on ``op_desc[6]``
into the same macro). Flat timing read the descriptor path at -63.2 ps and
the clock-tree check 113.6 ps of skew. This run reads the causes, changes the
tile's views, the top's clock-tree, clock and ECO stages, and builds both
levels with ``make`` from a clean clone.

Tile views against flat timing
------------------------------

On R12's routed top with sign-off's SPEF, flat timing read the descriptor
path at -63.2 ps at SS (``u_tile6/in_booth[9]``) and the top on the tile's
views at -31.4 ps (``u_tile7/in_booth[9]``). At that pin the data arrival
(1300.8 against 1300.7 ps), the tile clock pin's arrival (1249.2 against
1249.6 ps), the pin's slew (153 ps) and the net's load agree between the two,
and CRPR is 0 in both. The whole gap is in the view's setup arc: -49.7 ps,
where the netlist gives 151.0 ps from pin to flop plus 41.2 ps of setup less
210.7 ps of clock insertion, or -18.5 ps.

``write_timing_model`` sets every ``set_timing_derate`` aside while it times
the block, and the views were written with no slew at the ports. The missing
OCV made the arc 15.1 ps kinder (5.3 ps on the data path, 9.8 ps on the
insertion). The first buffer behind the pin took 22.4 ps at 0 ps of slew
instead of 61.2 ps at 153 ps, 38.8 ps kinder. The clock pin at 0 ps instead
of 128 ps made the insertion 23.4 ps shorter, which offset part of it. The
same faults made the views 27 ps kinder on hold at FF at ``u_tile3``'s lane
inputs.

The view stage now writes the delays to SDF, scales them by the tile's 0.95
and 1.05, and reads them back before the model is written. Data ports get the
median slew over the tiles' pins in R12's top. The tiles' clock pins range
from 24 to 206 ps at SS, so the input arcs take the end that is pessimistic
for setup at SS and TT and for hold at FF, and the clock to output arcs are
written in a second run at the other end, with early delays at FF. Timing was
read with ``sta`` on R12's top netlist and sign-off SPEF, flat with the
tile's netlist and SPEF under every instance.

==========================  ======  ======  ======  ======  ======  ======
endpoint                    setup at SS (ps)        hold at FF (ps)
--------------------------  ----------------------  ----------------------
tile pin                    flat    old     new     flat    old     new
==========================  ======  ======  ======  ======  ======  ======
``u_tile6/in_booth[9]``     -63.2   -28.3   -73.8   450.8   458.5   444.6
``u_tile7/in_booth[9]``     -63.1   -31.4   -76.9   448.3   457.5   443.6
``u_tile0/in_booth[12]``    -56.8   -22.7   -69.9   440.9   448.4   435.3
``u_tile0/in_booth[3]``     -55.2   -25.6   -72.6   429.0   436.3   423.5
``u_tile7/in_booth[8]``     -52.7   -15.4   -62.6   454.9   462.9   447.7
``u_tile3/in_offset[101]``                          8.7     35.8    11.4
``u_tile3/in_offset[72]``                           10.2    35.5    11.1
==========================  ======  ======  ======  ======  ======  ======

On the new views R12's top reads -76.8 ps of setup at SS. The worst hold from
a tile's outputs at FF is -0.5 ps (``u_tile1/out_line[1]``), against 3.9 ps
flat and 12.9 ps on the old views. The views are now 10 to 20 ps pessimistic
at SS setup, because one clock slew stands for eight tile clock pins from 24
to 206 ps. Hold at SS on the tiles' outputs reads 64.5 ps on the SS view
against 9.4 ps flat, since that view's clock to output holds late delays;
flat timing judges it. The slews are R12's and must be measured again when
the top's layout moves far. The kit's conditional arcs carry no
``sdf_cond``, so they keep their own, underated delays.

SRAM clocks
-----------

In R12 the SRAMs hung on register leaves 60 to 118 um away. On R12's routed
wires before the clock stage the low descriptor macro was clocked at 502.0
ps against a register mean of 485.3 ps at SS, and at sign-off at 593 ps: the
clock stage re-tapped register branches onto the same long leaf nets.

Balancing on the global route (taken out)
.........................................

A first trial moved the clock stage's branch edits ahead of detailed routing,
onto the global route's parasitics. They did not converge:

==============  ========  ===============  ===========================
step            mean ps   registers ps     more than 40 ps from mean
==============  ========  ===============  ===========================
round 1 input   503.5     432.6 - 606.2    858
round 2 input   524.6     374.2 - 686.9    2,835
after round 2   560.2     373.6 - 724.0    2,612
==============  ========  ===============  ===========================

Register leaves were tapped onto the SRAMs' own pin nets (the high
descriptor macro went to 669.9 ps), and ``repair_design`` then stopped on
``EST-0104 inconsistent parasitics state`` after the incremental routes. The
edits stay after detailed routing, and no register branch may now tap a net
of the SRAM or tile branch.

A branch of their own
.....................

The tree stage now gives the SRAMs a branch from the clock port, which sits
above the descriptor macros: a BUFx12 beside the port, a chain of BUFx4
delay buffers, one BUFx8 for the descriptor macros and one for each pair of
queue macros, and a BUFx4 at each clock pin. A trial on R12's placement with
the chain aimed for 40 ps of register-tree growth:

=================================  ==============  ==============
sink                               tree stage ps   global route ps
=================================  ==============  ==============
registers' mean                    442.3           504.4
descriptor macros                  423.1 - 423.4   416.0 - 416.5
queue macros                       440.8 - 445.1   435.0 - 441.1
=================================  ==============  ==============

The register tree grew by 62 ps from the estimate to the global route while
the branch stayed, so the descriptor macros led by 88 ps. The chain is now
aimed for 60 ps of growth. On that global route the descriptor reads into the
tiles passed (``u_tile1/in_booth[19]`` +40.5 ps on the old views).

In that trial, with hold repair left to the global route, the repair met
5,477 endpoints (worst -109.1 ps) and made no step in 25 minutes, so hold is
repaired again at the tree stage on the placement estimate.

Hold delay cells by class
-------------------------

``scripts/hold_buffers.tcl`` counts the chains of HB cells by what drives the
first and what the last one feeds. R12's final top:

=======  =====  =========  ====================================
chains   cells  area um2   from, to
=======  =====  =========  ====================================
1,994    1,994  203.4      logic to a register
1,608    1,836  187.4      a register to logic
1,024    1,152  117.6      port ``op_offset`` to logic
1,024    1,152  117.6      port ``op_index`` to logic
857      857    79.4       a tile to a register
651      651    66.4       a register to a scan input
381      381    38.9       logic to a tile
135      143    14.6       a register to logic and a scan input
68       68     6.9        logic to a descriptor macro
68       68     6.9        port ``dw_data`` to logic
33       33     3.4        logic to a queue macro
143      149    14.5       other ports and logic
\        8,484  857.6      in all
=======  =====  =========  ====================================

The clock stage now aims the registers that capture from the south and
north input ports 20 ps ahead of the mean (2,313 registers on R12), where the
ports' zero minimum delay gives them hold without delay cells, and the 343
registers that drive output ports 10 ps after it, both inside the 50 ps port
window. The SRAMs are aimed 40 ps ahead.

Hold on op_desc[6]
------------------

On R12's final top with sign-off's SPEF and both corners loaded, the path
from ``op_desc[6]`` to the low descriptor macro's ``addr_in[6]`` read -4.03 ps
at FF, where sign-off, with FF alone, read -5.3 ps. The ECO's own extraction
of that database is the same file as sign-off's but for its date line, and
the two reference registers of the port budgets lay 0.2 ps apart at FF. The
miss came from the ECO's last round, which ended on estimated parasitics. The
ECO now extracts every round and adds a third round of hold touch-up where
the extracted hold is still short, and its port paths take the reference's
per-corner difference as extra margin.

The router crash
----------------

R12's trial of SRAM branches in the clock stage crashed in the second
round's detailed routing. Reproduced from that trial's routed database with
the trial's script (commit 78d0741 with the SRAMs moved in both rounds), it
crashed three times out of three at the same point, with the same marker
counts at six and eight threads::

    [INFO DRT-0195] Start 3rd guides tiles iteration.
    Signal 11 received
    Stack trace:
     0# 0x0000000000C92D85 in /usr/local/bin/openroad.bin

The database and global route written in that session just before the
second round's ``detailed_route`` routed clean in a fresh session at three
threads (982, 31, 16 and 0 markers over four iterations), and so did the
second round run alone from the first round's database. The crash needs both
rounds in one session. The two-round session's database differs from the
fresh one in 78 nets left without wiring and 31 clock nets with other
guides, and its second routing starts from the first round's 36 markers.
Which command leaves those nets unwired was not found, and runs at one, two
or four threads were not made. This build's own clock stage met it as well:
its second round routed 20 iterations, ended with 2,487 markers and crashed.
The clock stage now runs each round in an openroad session of its own.

Clean build
-----------

A clean clone of main (commit c887de7, then b44d840 from the clock stage on,
whose change is the clock stage's own) was built with ``make`` on eight
threads. The tile's final database came out equal byte for byte to R12's
(and so to R06's), its views equal to those of the view trial above, and its
sign-off run passed (``SIGNOFF PASS``, 27 passed), with ``--release`` as well.
The top was rebuilt from synthesis against the new views.

==================================  ===============================================
stage                               figures (SS unless named)
==================================  ===============================================
tree stage                          SRAM pins 451.6 to 473.2 ps (aimed at 458.4) against
                                    a register mean of 438.4 ps, 10 delay buffers;
                                    setup -12.8 ps, hold 6.3 ps on the placement estimate
global route, after repair          register mean 505.7 ps, 451.0 to 609.4 ps; descriptor
                                    macros 440.7 ps, queue macros 460.4 to 465.6 ps;
                                    setup -362.4 ps (TNS -19,767 ps), hold -21.1 ps,
                                    overflow 0; 480 hold buffers
detailed route                      0 markers (2,749 s for the stage)
clock stage, round 1 input          mean 491.0 ps, 419.8 to 598.7 ps, 1,615 registers
                                    more than 40 ps from the mean; 125 far pins buffered
clock stage, round 2 input          mean 514.3 ps, 394.7 to 604.8 ps, 3,140 more than 40
                                    ps from the mean; both descriptor macros 2 delay
                                    buffers, two queue macros 1
clock stage, after                  mean 521.1 ps, 468.5 to 649.3 ps, 98 more than 40 ps
                                    from the mean; descriptor macros 484.2 ps (36.9 ps
                                    ahead), queue macros 452.5 to 475.1 ps
ECO, extracted before               setup -270.5 ps (TNS -26,726 ps), hold -174.8 ps
ECO round 1                         3,747 of 8,255 candidates trimmed, 403 touch-up cells;
                                    extracted setup -157.3 ps (TNS -2,981 ps), hold 2.2 ps
ECO round 2                         11 touch-up cells; extracted setup -4.8 ps (one
                                    endpoint), hold -3.7 ps
ECO round 3 (hold touch-up only)    3 cells; extracted setup -4.8 ps, hold 5.1 ps
route fix                           no markers left by the ECO
==================================  ===============================================

The ECO's hold figures count 30 ps of extra margin at the tiles' clock pins.
The clock stage's first session met the router crash described above in its
second round; the stage was changed to run each round in a session of its
own, and the build went on from the clock stage.

Two faults showed in the clock stage's figures. The spread after the first
round grew, because 125 far clock pins got their own buffers and came early,
as the stage expects of them, and because the aims put the port registers 20
ps ahead or 10 ps after. The latest registers, 649 ps after two rounds, sit
on a leaf that the first round had fed from another leaf's output net, which
the second round then delayed by five buffers: a branch tapped onto another
branch's net moves with it. The hold miss of 174.8 ps on the scan path into
``u_reset.core_rst_n`` clones before the ECO came from that leaf, at 686.9 ps
at SS.

Hold delay cells of the final top, by class (``scripts/hold_buffers.tcl``):

=======================================  ===============  ===============
class                                    R12 cells, um2   R13 cells, um2
=======================================  ===============  ===============
operand inputs (``op_index``,            2,304, 235.2     2,265, 231.1
``op_offset``)
other input ports                        192, 19.5        204, 20.8
into the descriptor macros               68, 6.9          0, 0
into the queue macros                    33, 3.4          39, 4.0
into the tiles                           381, 38.9        745, 76.0
from the tiles                           860, 79.7        1,785, 164.8
scan inputs                              795, 81.1        896, 91.5
register to logic, logic to register     3,830, 390.8     4,106, 418.1
other                                    21, 2.1          68, 6.9
in all                                   8,484, 857.6     10,108, 1,013.4
=======================================  ===============  ===============

The descriptor macros, clocked ahead, need no delay cells at their inputs
now. The operand inputs kept theirs: the tree stage's hold repair, on the
placement estimate and before the clock stage's aims, put them in, and the
ECO's trim takes out only cells with over 40 ps of hold slack. The cells at
the tiles' pins doubled, since the new views are pessimistic for hold at FF.

Sign-off
--------

The top's sign-off run on the clean build::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 2 pins over; worst place9010/A 0.3771 ns (at most 0.32), hold22984/A 0.3378 ns (at most 0.32)
    OPEN  slack        35 of 36 items passed
            fail setup/func/SS: -0.023582 ns (at least 0), u_desc_table.u_ram_low.u_ram/rd_out[55] to u_tile7/in_booth[10]; 26 of 23023 endpoints miss, by 0.2245 ns in all
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.051174 ns (at most 0.05), u_operand.valid$_SDFFE_PN0N_/CLK at 0.5741, mean 0.5229; 2 of 2651 port registers over
            fail slew/func/TT: 93.093 ps (at most 60), u_band.u_queue.fetch_bank$_DFF_P__clone28/CLK; 3 of 9309 pins over
    SIGNOFF FAIL agu_top (not signed off): 25 passed; failed: electrical; open: slack, clocks, record

============================================  ==========================  ==========================
figure                                        R12                         R13
============================================  ==========================  ==========================
setup at SS, on the tile's views              -31.4 ps, 63 endpoints      -23.6 ps, 26 endpoints
setup at SS, flat                             -63.2 ps                    -6.1 ps
hold at FF (sign-off)                         -5.3 ps                     +5.1 ps
hold at SS (sign-off)                         +7.3 ps                     +10.8 ps
low descriptor macro's clock, from the mean   53 ps after                 37 ps ahead (clock stage)
signal slew                                   met                         377.1 ps on two pins
clock slew at TT                              60.3 ps on 2 pins           93.1 ps on 3 pins
port skew                                     29.0 ps                     51.2 ps
clock skew (sign-off)                         n/a                         183.6 ps
IR drop, VDD and VSS                          2.05%, 2.19%                1.97%, 2.17%
utilization, cell area                        51.8%, 6,523.7 um2          51.9%, 6,571.6 um2
hold delay cells                              8,484, 857.6 um2            10,108, 1,013.4 um2
power on the workload at TT                   132.1 mW                    131.1 mW
============================================  ==========================  ==========================

The descriptor path gained over 120 ps from the SRAM branch, which the more
truthful views took back in part: on the tile's views it still misses by
23.6 ps, flat by 6.1 ps. Hold passes at every corner, ``op_desc[6]``
included. The tile's sign-off run passed, and so did its ``--release`` run.

What got worse, and why, as read from the reports:

* The two slew misses are at ``place9010/A``, a buffer of the placement
  repair, and ``hold22984/A``, a hold cell. Their nets were not read. The
  ECO's hold touch-up adds cells with no slew check, which is one possible
  cause.
* The clock slew of 93.1 ps at TT is on clones of ``u_band.u_queue.fetch_bank``.
  Its cause was not read. The clock stage's second round gave no far pin a
  buffer.
* The port skew comes from ``u_operand.valid``, 51 ps after the mean behind
  two BUFx4 delay buffers of the clock stage that took 91 and 65 ps at SS in
  the ECO's extraction, on long wires.
* The clock skew of 183.6 ps includes the leaf fed from a delayed leaf's net,
  described above, which was reached at 686.9 ps at SS before the ECO.

Own checks on the final databases: floorplan and scan targets of both
levels, scan shift through every chain, four-state reset, register fanout,
SLVT share and stage balance passed (9 of 9). Flat timing failed on setup
(-6.1 ps at SS in the functional mode; hold +5.1 ps at FF, +8.4 ps at SS).

Next
----

* A branch tapped onto another branch's net must be moved with it, or the
  second round must not delay a net that feeds other branches' taps.
* The far-pin rule must also run in the second round, and the delay buffers
  must be sized for their wire (BUFx4 took 91 ps on a long net).
* The ECO's hold touch-up needs a slew check on the cells it adds.
* The tile's views hold one clock slew for eight pins from 24 to 206 ps and
  are 10 to 20 ps pessimistic at SS setup. A buffer at each tile's clock pin
  would narrow that range, so that the views could be written at one slew.
* The clock nets' routing order, a spacing rule on the trunk and layers that
  avoid the detours at the centre of the macro row were not tried.

Hand-off and release
--------------------

``make handoff`` and ``make handoff-check`` ran on the same build. The
stage-balance report (29.1 ps, PASS) and both fanout reports (worst 24,
PASS) were written with their verdicts first. Each level's hand-off netlist,
SPEF and SDC, read in a fresh ``sta`` session with only the kit's Liberty,
the SRAM models and the tile's hand-off views, gave the sign-off run's worst
slacks:

========  =====  ======  =====  ==========  ==========
level     mode   corner  check  hand-off    sign-off
========  =====  ======  =====  ==========  ==========
agu_tile  func   SS      setup  22.6 ps     22.6 ps
agu_tile  func   SS      hold   26.6 ps     26.3 ps
agu_tile  func   FF      hold   5.9 ps      6.1 ps
agu_tile  shift  SS      setup  7,777.6 ps  7,777.7 ps
agu_top   func   SS      setup  -23.6 ps    -23.6 ps
agu_top   func   SS      hold   10.8 ps     10.8 ps
agu_top   func   FF      hold   5.1 ps      5.1 ps
agu_top   shift  SS      setup  629.5 ps    629.5 ps
========  =====  ======  =====  ==========  ==========

The shift mode's hold equals the functional mode's at both levels.
``signoff run --release`` on the tile gave ``SIGNOFF PASS`` (27 passed).
On the top it gave ``SIGNOFF FAIL`` (25 passed; failed: slack, clocks,
electrical, record), since ``--release`` counts the pending items as
failures.
