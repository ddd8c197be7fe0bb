R09 top strip, clock tree and scan order for routing
====================================================

R08 left the top with a south strip that overflowed after the clock tree,
hold repair stopped at its buffer allowance and the descriptor macros clocked
late. This run changed the floorplan, the SRAM clocking, the hold repair, the
scan order and the next-state nets of the cloned registers, and took the top
to global routing three times and, in run C, through detailed routing and a
whole sign-off run. Run A kept the R08 scan order and the tree's
root spacing rules; run C had every change below.

South strip
-----------

At 4.05 um the strip held 1,544 um2 of cells in 2,837 um2 after the clock
tree, 7,743 of them buffers. The strip is now 8.37 um, so the die is
678.240 x 133.650 um (51.4% placed). The tile is unchanged. Placement then
overflowed by 3 where it had overflowed by 99, and after the clock tree the
strip had no overflow at all (run A)::

    region      x = 250 to 300   300 to 350   350 to 400   400 to 450 um
    macro row            78          425          126            7
    bus channel          79          173          188           40
    south strip           0            0            0            0

Hold at the ports and the SRAMs
-------------------------------

Hold at an operand input is set by the skew of its register against the
registers' mean and by the 5% derate on about 500 ps of clock latency. Before
repair the operand inputs missed by up to 72 ps at FF and 102 ps at SS::

    fast port            n= 2293 worst -71.7
    fast scan_in         n= 1876 worst -69.3
    slow port            n= 2284 worst -101.8
    slow scan_in         n= 1138 worst -98.5

Hold repair now may use the delay buffers HB1xp67 to HB4xp67, which the flow
otherwise keeps out with the weak cells. It chose HB4xp67 throughout and
finished at +9.7 ps in run A (10,109 buffers), where it had stopped at
-124 ps before. Each SRAM is clocked by a buffer at its pin, fed from the tree
net whose arrival is nearest to 40 ps before the mean, and the SRAM inputs
left 7 of the hold endpoints at SS.

Scan order and the tile branch
------------------------------

The chains are now stitched one clock gate's flops after another (19 to 31
groups a chain), so neighbours share a gated tree. With that, hold repair
after the tree found 4,754 endpoints and inserted 7,120 buffers (run C),
against 7,698 and 10,109 in run A. The tiles' clock pins were reached 85 ps
before the mean less the tiles' insertion delay; one buffer ahead of the
branch now brings them to 268.0 ps against 268.5 ps aimed.

Global route
------------

In run A, global routing lifted the double spacing of the clock tree's root
nets one net at a time and ran five more rip-up rounds each time: 18 nets and
29 minutes, ending at 1,567. The tree is now built without the rule. Run C
routed in 2 minutes to 2,789 after five rounds, all of it at the centre of the
macro row and in the bus channel below it, where the four queue macros' and
the two descriptor macros' pins meet the decode.

The worst path of run A at global route ran from the coalescer to the skid
buffer's full flag and its 151 clones::

    u_band.u_coalescer.remaining[24]$_SDFFE_PN0P_/CLK        691.0
    ...
    place7148/Y (BUFx10_ASAP7_75t_L)           14   27.5     1307.1
    load_slew12667/Y (BUFx16f_ASAP7_75t_R)     27   46.3     1351.6
    wire12666/Y (BUFx16f_ASAP7_75t_SL)         27   44.9     1495.0
    wire12665/Y (BUFx16f_ASAP7_75t_SL)         29   48.6     1657.2
    u_band.u_skid.full$_DFF_P__clone2/D                      1750.7
    slack (VIOLATED)                                         -263.2

The 152 D pins of the flag were strung along the band as one line of
buffers, 490 ps from first to last. The clone stage now gives each cloned
register's next-state net a tree by location (21 buffers in all).

Hold repair on global-route parasitics in run A took 20 minutes for 2,354
endpoints. Moved to placement parasitics in the first route of run C, it
crashed the router's incremental update in the legalisation that followed
(signal 11 in GlobalRouter::addDirtyNet), since the repair's new nets were
unknown to the router. It is back on global-route parasitics, where run C
found only 29 endpoints.

RTL comparison
--------------

The rtl check had guessed the coalescer's start vector as a recoded state
register, because synthesis drops its bit 0, which is always zero, and merges
bit 1 with ``remaining[1]``. Everything behind it was left unmatched: 5,007
registers, the 33 that differed followed from those. With the vector listed
as retimed, the check passed on the R08 database (9,315 of 9,323 registers
proved, the skid's lane counts ``count_load`` and ``count_store`` bits 1 to 4
on 64 random runs of 20,000 cycles with no difference) and on the synthesized
netlist.

Routed run C
------------

Run C was routed with five rip-up rounds. Thirty rounds had left 87, but
their detours put the worst slack at -1,230 ps, with the clock nets at the
centre 320 ps late, and the repair after them made no progress in 17
minutes. After five rounds and the repair on global-route parasitics::

    worst slack max -130.86
    tns max -780.54
    worst slack min -11.16

Detailed routing ran its 20 rounds from 32,672 violations to 94 in 71
minutes, with up to 25 GB of memory.

``signoff run signoff/agu_top.toml`` on the final database::

    FAIL  parasitics   3 of 4 items passed     (only the stale pending row)
    OPEN  slack        setup/func/SS: -0.12669 ns, u_band.u_collect.g_tile[3].oor[1]$_DFF_P_/QN
                       to u_band.u_skid.count_store[3]$_SDFF_PN0_/D; 27 of 23021 endpoints miss
                       hold/func/FF: -0.006518 ns, u_operand.gen_slice[2].slice_index[0]$_DFF_P_/QN
                       to u_band.u_collect.g_tile[1].line[140]$_DFF_P_/SI; 13 of 23017 endpoints miss
    OPEN  clocks       port_skew/func/SS/clk: 0.060283 ns (at most 0.05); 260 of 2651 port registers over
                       slew/func/TT: 160.9 ps (at most 60), u_band.u_collect.collect_store$_DFF_P__clone1/CLK
    OPEN  electrical   slew/func/SS: 27 pins over; worst _23431_/C 0.5325 ns (at most 0.32)
    OPEN  ir           drop/VSS: 6.0646 % (at most 2.5), 42.5 mV at u_operand.gen_slice[3].slice_index[113]
    OPEN  lvs          shorts: 1 shorts: VDD to VSS to net8613 to net8695
    OPEN  routing      rules/Short/M6: 93 ... VDD and net8613 at 390.992 54.928 um
    FAIL  drc          rule/M6.AUX.3: 3 of 'M6 may not bend' at (412.46, 28.70) in agu_top, ...
                       rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (355.86, 54.38)

Passed on this database: size, placement, design, structure, crossings,
grid, bench, coverage, gate-level simulation, equivalence, macros, rtl (7 of
7 items, with the retimed start vector), corners, power, sdc and
constrained, the last five failing only on their stale pending rows.

The 94 routing violations all lie where two nets and the tile clock spine
run through ``u_tile3`` and ``u_tile4`` below M7, across the tiles' M2 to M6
obstructions, and short to the tiles' M6 supply straps; the LVS short is the
same, and so are the four DRC markers (191 of 952 windows checked). The
tile's abstract does obstruct M2 to M6 over the whole tile. The verdict was
SIGNOFF FAIL, since eight pending rows had gone stale; the rows now follow
this run, and the DRC markers have a row of their own.

The project's own checks on the final database: the register fanout check
fails on ``u_band.u_queue.read_ptr[0]`` with 44 sinks (it had fewer at the
clone stage), the floorplan check on 53.0% utilization against 52% after the
hold buffers, and passes the rest (32 of 33 items); scan shift passes on all
five chains, SLVT is 4.0% and the bump feed points match. Flat timing of both
levels on the sign-off parasitics reads setup -128.2 ps at SS and hold
-25.2 ps at FF, 19 ps worse than the top alone. The clock-tree check reads
186.0 ps of skew at SS against 100, from a queue macro at 489.5 ps, clocked
ahead by design, to a skid entry at 675.5 ps.

Next
----

- Keep the top's nets off the tiles below M7, and find why three routes
  crossed them.
- Run the repair stage on extracted parasitics (``make eco-top``) for the
  setup and hold misses, the slew and the clock slew.
- Bring the operand registers' clock to within 50 ps of the mean, and feed
  VSS at the strip's south edge.
- Relieve the centre of the macro row, where global routing overflows.

.. image:: img/r09_top_final.png
