R10 top with a taller bus channel and an ECO on extracted parasitics
======================================================================

R09 routed the top, but global routing after the clock tree overflowed by
2,789 at the centre of the macro row and in the bus channel below it, three
nets went around through ``u_tile3`` and ``u_tile4`` below M7, and detailed
routing left 94 violations there. VSS dropped 6.06% along the operand pins,
``read_ptr[0]`` drove 44 sinks, and setup missed by 126.7 ps. This run
changed the floorplan, the placement density, the clone and clock-tree stages
and added the ECO stage to the chain.

Floorplan and placement
-----------------------

The bus channel count had left out the clock tree and the hold buffers, so
the channel is half as tall again (28.08 um, 28.62 um on the grid), and the
gaps at the centre of the macro row are half as wide again (12.96 and
15.12 um). Two rows of die margin keep the outer rails' via stacks clear of
the south and north pins. The width allows for the 68% cell growth that R09
measured. The die is now 652.320 x 142.560 um (92,995 um2, 4.58:1).

Two placements of the new floorplan were taken through the clock tree to
global routing with five rip-up rounds:

====================================  ========  =========  ===========
placement                             overflow  WNS ps     TNS ps
====================================  ========  =========  ===========
R09 floorplan, density 0.55           2,789     -266.3     -27,251
new floorplan, density 0.55           157       -242.9     -13,017
new floorplan, density 0.45, routab.  56        -182.5     -11,362
====================================  ========  =========  ===========

The second placement is the flow's. With twenty rip-up rounds, global
routing after the tree ended with no overflow on any layer, and so did the
incremental route after repair. No net crosses a tile below M7. At the centre
cut (x = 286.70 um, place stage guides) M2 carries 330 nets on 482 usable
tracks, M4 390 on 450 and M6 482 on 864.

Clone and clock-tree stages
---------------------------

The clone stage's second pass cloned ``read_ptr[0]`` once (43 sinks), since
``fetch_bank`` loads its inverse and the next-state tree of ``fetch_bank``'s
29 clones had hung them all on it. The clock-tree stage put 21 delay buffers
ahead of strip leaves that were more than 30 ps early (17 in the first
round, 4 in the second). Hold repair after the tree inserted 6,214 buffers
(7,120 in R09). The tiles' clock pins are reached at 250.6 ps at SS against
233.5 ps aimed: fed straight from the port they are already 17 ps late, and
the stage can only add delay.

Routing
-------

Repair at global route took setup from -143.2 to -97.7 ps. Hold repair, with
30 ps more margin at the tiles' clock pins, found 2,008 endpoints and
inserted 792 buffers, and setup then read -383.6 ps (TNS -40,680 ps)::

    u_band.u_coalescer.request_first$_SDFFE_PN1P__clone3/CLK     540.9
    _22698_/Y (OA21x2_ASAP7_75t_SL)                               830.8
    hold19302/Y (HB4xp67_ASAP7_75t_R)                  121.2      952.0
    hold19303/Y (HB4xp67_ASAP7_75t_R)                  126.7     1136.5
    hold19250/Y (HB4xp67_ASAP7_75t_R)                  129.1     1389.6
    hold19243/Y (HB4xp67_ASAP7_75t_R)                  107.8     1590.5
    hold19244/Y (HB4xp67_ASAP7_75t_R)                  128.1     1764.7
    u_band.u_coalescer.remaining_start[21]$_SDFFE_PN0P_/D         1950.2
    slack (VIOLATED)                                              -478.3

Those five buffers had 82 to 180 ps of hold slack once the incremental route
had run: hold repair had worked against clock nets that the router had taken
around the centre. Detailed routing needed 7 of its 20 rounds and ended with
no violation (53 minutes for the stage).

ECO
---

The ECO stage reads the extracted routed database, bypasses hold buffers on
failing setup paths whose hold slack exceeds 55 ps at both pins (the
resizer's remove_buffers left them in place), repairs slew, setup and hold,
legalizes only new and resized cells and routes the touched nets again. On
the global-route database the bypass alone took setup from -473.7 to
-35.6 ps. In the stage (``build/agu_top/reports/eco.txt``)::

    extracted after routing: setup -346.2 ps (tns -44761.7 ps), hold -12.1 ps
    hold buffers taken out: 23 of 78 on failing setup paths
    after that: setup -246.3 ps (tns -26047.3 ps), hold -14.5 ps
    nets routed again: 1224

Repair then reached -26.3 ps on three endpoints before routing, with 446
hold buffers. Detailed routing of the 1,224 nets ended with no violation,
without a stop on a pin without an access point (17 minutes for the stage).
On the R09 database the same stage had stopped twice on such pins and gone
on after taking up the nets around them.

A second version of the stage also made the hold buffers that had to stay
faster (BUFx2 or a smaller HB cell, keeping 15 ps of hold slack). Its estimate
before the repair improved from -246.3 to -166.5 ps, but sign-off on its
database read setup -180.8 ps at SS on the coalescer's start vector (162
endpoints, TNS -9,311 ps), so the step was taken out again. The figures below
are from the stage without it.

Sign-off
--------

``signoff run signoff/agu_top.toml`` on the final database, written from the
ECO stage::

    OPEN  slack        setup/func/SS: -0.14921 ns, u_band.u_collect.g_tile[5].line[148]$_DFF_P_/QN
                       to u_band.u_skid.g_entry[1642].head_bit$_DFF_P_/D; 164 of 23023 endpoints miss,
                       by 9.339 ns in all
    OPEN  clocks       port_skew/func/SS/clk: 0.1767 ns (at most 0.05), u_desc_table.full$_SDFF_PN0_/CLK
                       at 0.6754, mean 0.4987; 39 of 2651 port registers over
                       slew/func/TT: 183.98 ps (at most 60), u_band.u_collect.collect_store$_DFF_P__clone1/CLK;
                       12 of 9309 pins over
    OPEN  electrical   slew/func/SS: 10 pins over; worst place7273/A 0.4587 ns (at most 0.32)
    PASS  routing, lvs, drc (on 198 of 990 windows), ir (VDD 2.32%, VSS 2.42%)

Every other check passed: size, placement, design, structure, crossings,
grid, parasitics, corners, bench, power, equiv, macros, coverage, rtl,
gatesim, mutants, exceptions, constrained, sdc, levels and goals. Hold is met
at every corner (4.3 ps at SS, 5.4 ps at FF). The verdict was SIGNOFF FAIL,
because the pending rows of routing, LVS, DRC and IR had nothing left to
cover. Those rows were taken out. The ECO stage and the whole sign-off run
were then repeated from the same scripts. They gave the same figures (setup
-149.21 ps, 164 endpoints, 1,224 nets routed again in the ECO), and the
verdict SIGNOFF OPEN: 26 passed, open slack, clocks, electrical and record.

===========================  ===================  ===================
figure                       R09                  R10
===========================  ===================  ===================
die                          678.240 x 133.650    652.320 x 142.560
overflow after the tree      2,789                0
routing violations           94                   0
LVS shorts, DRC markers      1, 4                 0, 0
setup at SS                  -126.7 ps (27)       -149.2 ps (164)
hold at FF                   -6.5 ps              +5.4 ps
port skew at SS              60.3 ps              176.7 ps
clock slew at TT             160.9 ps             184.0 ps
IR drop VSS                  6.06%                2.42%
utilization, routed          53.0%                51.9%
worst register fanout        44                   24
===========================  ===================  ===================

The project's own checks on the final database: the floorplan and scan check
passes all 33 items (utilization 51.9%), scan shift passes on all five
chains, every register drives at most 24 sinks and SLVT is 3.9%. Flat timing
of both levels misses setup by 217.4 ps at SS and 10.6 ps at FF in the
functional mode, on the descriptor macro's paths to ``u_tile0``'s stride
registers, and meets hold (1.5 ps worst) and the shift mode. The clock-tree
check reads 249.4 ps of skew at SS, from a collection line at 433.3 ps to a
skid flag clone at 682.7 ps, and clock slew of 184.0 ps at TT on 12 register
pins.

What misses now is the clock tree. The ungated control registers of the
queue, skid and descriptor table are clocked up to 177 ps after the mean,
the skid's gated trees 64 ps ahead of the collection register's, and two
clones far from their gated trees see long clock wires. The worst setup path
also carries a 212 ps hold buffer that the bypass kept, because its hold
slack was under 55 ps.

Next
----

- Balance the gated and ungated branches of the top's tree, and give far
  clones a leaf of their own.
- Look at the coalescer's start vector, which needs hold repair in the ECO
  (-31.9 ps before it) and set the worst setup path once the kept hold
  buffers were made faster.
- Find why flat timing reads the descriptor paths into ``u_tile0`` more than
  68 ps worse than the top does on the tile's view, where the top's worst
  path reads -149.2 ps.

.. image:: img/r10_top_final.png
