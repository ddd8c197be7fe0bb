R11 top with a slew limit at the tiles and the clock tree balanced after routing
================================================================================

R10 routed the top clean, but its sign-off run ended open on setup
(-149.2 ps at SS), port skew (176.7 ps against 50), clock slew (184.0 ps
against 60 at TT) and slew on 10 pins, and flat timing read the descriptor
paths into ``u_tile0`` at -217.4 ps. This run added a slew limit to the top's
constraints, a clock stage after routing and a second round to the ECO stage.
The floorplan, placement settings and RTL are those of R10.

Slew limit at the tiles' pins
-----------------------------

Flat timing's worst path in R10 ran from the low descriptor macro through one
BUFx5 that drove the stride inputs of four tiles along the row; the wire
reached ``u_tile0/in_stride[5]`` with 1,340.6 ps of slew at SS and 446.7 ps
of delay. The tile's Liberty views carry no slew limit on their pins, so no
repair saw that net, and the view's setup table was read far outside its
range (the top read the path at -22.3 ps, flat timing at -217.4 ps). The
top's constraints now set the kit cells' own 320 ps limit on every pin. The
place stage then found 49 nets over it and buffered them (104 buffers).

============================  =========  =========  =========  ========
stage (R11)                   WNS ps     TNS ps     hold ps    overflow
============================  =========  =========  =========  ========
placement                     +103.6     0          8.0        0
clock tree                    +21.4      0          9.8        n/a
global route                  -114.3     -2,123     n/a        0
repair at global route        -148.1     -5,344     -9.7       0
============================  =========  =========  =========  ========

R10 had -143.2 ps at global route and -383.6 ps (TNS -40,680 ps) after the
repair there. The hold figure after repair counts the 30 ps of extra margin
at the tiles' clock pins; 1,177 hold buffers went in (R10: 792).

Clock stage
-----------

R10's tree, measured on its routed wires, reached the registers at 433 to
683 ps at SS around a mean of 499 ps. Two causes showed. The tree builder
balanced the clock gates' branches against the free leaves only coarsely:
435 to 538 ps by gate with placement parasitics. And routing took the tree's
nets at the centre of the macro row around the bus: ``clknet_1_1_0_clk_regs``
spans 45 um and was routed in 145 um, on M4 to M7, so one buffer stage there
took 91 ps and the next 102 ps, where a stage on the western half took 30.

The new stage ``clock_eco`` reads the extracted routed database and treats
each branch, a clock gate with its tree, a leaf buffer of the free tree or a
tile's clock pin (its flops 230 ps behind it), as a unit. A branch whose
registers' mean lies more than 20 ps before the mean of all registers gets
BUFx4 delay buffers ahead of its input; one that lies more than 20 ps after it
is fed from an earlier net of the same tree (never across a clock gate) within
90 um, counting 0.5 ps a micron of wire, with a buffer at its input where that
wire is longer than 25 um. A clock pin with more than 60 ps of slew at SS and
more than 25 um from its driver gets a BUFx4 beside it. The touched nets are
routed again on their old guides, buffers left without a load are taken out
after the incremental global route, and the stage runs twice.

Trials on the R10 routed database, measured by extraction at SS (the
register arrivals as sign-off takes them, midway between early and late):

=============================================  ==============  ==================
trial                                          registers ps    more than 40 ps
                                                               from the mean
=============================================  ==============  ==================
R10 as routed                                  433.0 - 682.5   1,708
one round, no slew rule                        463.2 - 576.1   n/a (95 over 50)
one round, far pins hung one level up          412.8 - 586.7   399
one round, far pins hung on their own net      468.0 - 614.1   427
=============================================  ==============  ==================

After the ECO stage, the first trial read setup -93.2 ps at SS on extracted
parasitics, against R10's -149.2 ps; it left 30 clock sinks over 60 ps of
slew at SS, the gates fed from taps 40 to 80 um away and the tiles' pins (up
to 173 ps), which is why a long tap gets a buffer at its input and a far pin
a buffer beside it. A second round first crashed the stage, since it
destroyed buffers left without a load while the incremental global route
ran; repeated from the first round's database with the buffers taken out
after it, the round passed that point and was stopped in detailed routing to
free memory for this run.

On R11's own routed database the stage's first version, which took a tap
net's arrival at its driver, made the spread worse, since it joined the
nets near far pins whose arrival lay up to 150 ps after the driver's. Two
gated branches came 94 and 123 ps later than before, and one tile's clock
pin came at 458.0 ps: ``u_tile0`` had been fed beside another tile's new
buffer, at the end of 300 um of wire. The ECO stage was stopped on it. The stage now
counts each pin's own arrival on a tap net, and leaves the tiles' pins
without a buffer of their own:

==========================================  ==============  ===============  ================
R11 clock stage                             registers ps    more than 40 ps  tiles' clock
                                                            from the mean    pins ps
==========================================  ==============  ===============  ================
as routed (mean 485.3 ps)                   423.0 - 594.1   1,470            257.4 - 298.6
first version, after two rounds             462.2 - 630.7   975              277.7 - 458.0
after round 1 (mean 507.4 ps)               413.4 - 596.5   1,024            254.0 - 289.1
after round 2 (mean 511.7 ps)               469.0 - 571.7   69               265.6 - 338.6
==========================================  ==============  ===============  ================

Round 1 moved 30 branches to earlier taps, added 79 buffers on branches and
23 beside far clock pins, and took out 3 buffers left without a load; round 2
moved 8, added 39 and took out 6. The stage ran outside make, from the
committed script with make's eight threads and the same routed database,
and its database was taken into the build with the stamp that make writes
for it (1,486 s).

ECO and routing
---------------

The ECO stage now repairs in two rounds, the second on the first one's
extracted wires (its report, ``build/agu_top/reports/eco.txt``)::

    extracted after routing: setup -172.3 ps (tns -9728.5 ps), hold -53.0 ps
    round 1
    hold buffers taken out: 37 of 38 on failing setup paths
    after that: setup -103.0 ps (tns -3035.3 ps), hold -53.0 ps
    nets routed again: 2236
    route attempt 1 stopped at u_band.u_collect.g_tile\[7\].line\[50\]$_DFF_P_/SE; 23 nets there taken up
    after the repair, estimated on new nets: setup 5.0 ps (tns 0.0 ps), hold 2.0 ps
    extracted: setup -65.1 ps (tns -462.7 ps), hold -5.2 ps
    round 2
    nets routed again: 96
    after the repair, estimated on new nets: setup 5.2 ps (tns 0.0 ps), hold -2.4 ps

Both rounds' detailed routing stopped at 196 markers after their twentieth
pass (98 shorts, 50 end-of-line keep-outs, 15 end-of-line spacings, 15 cut
spacings, 16 metal spacings, 2 rechecks), where R10's ECO had ended at none.
A sign-off run on that database was started and stopped after 10 minutes.
The new stage ``route_fix`` takes up every signal and clock net that a
marker names and routes it again on its guides: one attempt took up 218
nets and left no marker (775 s). It ran outside make, from the committed
script with make's eight threads, and its database was taken into the build
with the stamp that make writes; the final database, layout, views and
picture were then built by make.

Sign-off
--------

``make signoff-top`` on the final database (``signoff run
signoff/agu_top.toml``, 1,787 s) ended ``SIGNOFF FAIL``: 25 passed; failed
clocks and electrical, only because their pending rows had gone stale, and
levels, because the tile's layout stream had been written again since the
tile's own sign-off run (its databases were rebuilt equal byte for byte);
open slack and record. The tile's sign-off run was then repeated on it
(``SIGNOFF PASS``, 28 passed), the stale rows were taken out of the pending
list, and a recheck of the changed groups (``--only
lock,levels,slack,clocks,electrical,record``, its own output folder) ended
``SIGNOFF PARTIAL``: lock, electrical, clocks (16 of 16) and levels pass,
slack and record stay open under their pending rows. Figures of the run:

==============================  =====================================================
figure                          R11 (R10)
==============================  =====================================================
setup at SS                     -36.1 ps, 62 of 23,023 endpoints, 897 ps in all
                                (-149.2 ps, 164 endpoints, 9,339 ps)
setup at TT, FF                 +159.6 ps, +251.6 ps
hold                            +4.4 ps at SS, -2.0 ps at FF on ``dw_data[47]`` to
                                ``u_desc_table.write_data[47]`` in both modes (+5.4 ps)
port skew at SS                 28.7 ps against 50 (176.7 ps)
clock slew at TT                59.8 ps against 60 (184.0 ps)
clock latency, mean at SS       513.3 ps
slew, capacitance               no pin over its limit (10 pins over slew)
IR drop                         VDD 1.86%, VSS 1.69% (2.32%, 2.42%)
routing, LVS, DRC               pass; the deck ran on 198 of 990 windows
cell area, power                6,710.5 um2, 56.7 mW
==============================  =====================================================

The worst setup path starts at the low descriptor macro's ``rd_out[49]``
and ends at ``u_tile0/in_booth[4]``; the others run to ``u_tile7`` and
``u_tile6``, the tiles at the ends of the row, through the broadcast that
now has repeaters under the slew limit.

Own checks on the final database: the floorplan and scan check passed 32 of
33 items and failed utilization at 52.1% against 52% (R10: 51.9%); scan
shift passed through all 5 chains; every register drives at most 24 sinks;
the SLVT share is 3.8% at the top.

Clean rebuild
-------------

``make signoff`` ran from a clean checkout of the R10 flow on eight threads
in 9,874 s and ended with 13 steps passed and 2 failed (flat timing and the
clock-tree check). The tile's routed database, DEF and views came out equal
byte for byte to R06's, and its sign-off run passed. The top was equal to
R10 up to the repair at global route (-143.2 and -383.6 ps); after detailed
routing and the ECO its sign-off run read -152.2 ps of setup against R10's
-149.2 ps, with the same verdict, open on slack, clocks, electrical and
record. Where the two runs part inside detailed routing was not looked for.

Next
----

- The descriptor broadcast from the low macro to the end tiles: 36 ps at
  SS.
- Hold of 2 ps on one descriptor write input at FF.
- Utilization 0.1 points over: the clock stage, the slew repair and the
  second ECO round added cells.
- The clock stage's wire model (0.5 ps a micron from a tap's pin) is still
  rough; its first round moved the spread little, the second did most.
