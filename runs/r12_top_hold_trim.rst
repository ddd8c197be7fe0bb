R12 top from a clean checkout, with the ECO's hold-buffer trim and touch-up
===========================================================================

R11 ended its sign-off run open on slack only: setup -36.1 ps at SS, from
the low descriptor macro to the Booth and stride inputs of the end tiles,
and hold -2.0 ps at FF on ``dw_data[47]`` to its write register. Its routed
utilization was 52.1% against 52%, and its clock stage, ECO and route fix
had run outside make. This run tried to clock the SRAMs again after routing,
changed the ECO stage, and built the top with ``make`` from a clean
checkout. The RTL, floorplan and placement settings are R11's.

Clean build up to the clock stage
---------------------------------

A clean clone of the R11 flow (commit b26d54f) was built with ``make
signoff`` on eight threads. The tile's final database came out equal byte for
byte to R11's (and so to R06's), and its sign-off run passed (``SIGNOFF
PASS``, 27 passed). The top's routed database ``route.odb`` came out equal
byte for byte to R11's, so every later stage starts from the same database
as R11's did; the clock stage's first round read the same arrivals (mean
485.3 ps at SS, 423.0 to 594.1 ps) and its extraction after the stage the
same slack (setup -172.3 ps, hold -53.0 ps).

SRAM clocks in the clock stage (taken out)
------------------------------------------

R11's tree stage aims each SRAM 40 ps ahead of the registers' mean, but
after routing the low descriptor macro was clocked 53 ps after it: its
buffer ``ram_clock_5`` took its input from a leaf buffer 120 um away (64 ps
of wire) and reached the macro at 593.1 ps late at SS. The descriptor read
into ``u_tile0/in_booth[4]`` then missed by 36.1 ps, while the macro's
address inputs had 26.9 ps of setup slack behind 272 ps of hold buffers.

The clock stage was given each SRAM as a branch of its own, aimed 40 ps
ahead of the mean, with a buffer beside its clock pin. On R11's routed
database the first round moved all six (the low descriptor macro from
542.0 to 530.6 ps counted with its lead, against a mean of 507.2 ps), but
the second round's detailed routing crashed (signal 11, in its second
iteration) at six threads and again at eight. With the SRAMs left alone in
the second round the crash came again, in the clean build, at the same
point. The stage went back to R11's, which routed clean, and the
descriptor macro's late clock stays open.

ECO stage
---------

The ECO's first round took out only hold buffers on failing setup paths. On
R11's final database with sign-off's parasitics, 5,227 of its 10,239 hold
buffers (all HB4xp67, 1,045 um2, most of them at the operand inputs and on
the scan paths) had over 40 ps of hold slack. The round now takes out each
hold buffer with over 40 ps at its output, the largest slack first, and puts
it back where a pin that it fed falls under 10 ps. A buffer whose driver lies
more than 20 um from its loads stays, since a first trial left an HB4xp67
driving 34 fF of new wire with 807 ps of slew and the worst setup path at
-162.8 ps. On R11's final database this took out 2,018 buffers (206 um2) and
left the worst hold slack at -3.1 ps, as it was.

After each hold repair, every endpoint still under its hold margin gets the
smallest HB cell ahead of its pin whose intrinsic delay at FF covers the
shortfall, where its setup slack takes twice the cell's delay at SS. The
margin is 5 ps, and 13 ps for endpoints reached from the tiles, which flat
timing read 8 ps worse than the top did on the tiles' views (R11). On R11's
final database this added 225 HB1xp67.

Two faults were found and fixed before the recorded run. A trial on R11's
clock-stage database (six threads) ran the trim before the incremental
global route, so its nets got no guides, and the first round's detailed
routing ended with unrouted nets. The clean build's first ECO run put
restored buffers back in R0 on flipped rows, which the final stage's
power-grid check caught (PSM-0069, their supply pins unconnected); that run
also showed the 807 ps slew above, and the 20 um rule followed.

The recorded ECO (``build/agu_top/reports/eco.txt``, 2,311 s)::

    extracted after routing: setup -172.3 ps (tns -9728.5 ps), hold -53.0 ps
    round 1
    hold buffers with over 40.0 ps of hold slack: 4693; taken out 1999, kept 2694
    after that: setup -103.0 ps (tns -3506.6 ps), hold -56.3 ps
    hold touch-up: 188 delay cells added, 0 endpoints left short
    nets routed again: 4595
    after the repair, estimated on new nets: setup 5.0 ps (tns 0.0 ps), hold -19.5 ps
    extracted: setup -74.1 ps (tns -518.6 ps), hold -3.0 ps
    round 2
    hold touch-up: 2 delay cells added, 0 endpoints left short
    nets routed again: 141
    after the repair, estimated on new nets: setup 6.0 ps (tns 0.0 ps), hold -16.7 ps

The hold figures after each repair are estimates with no wire on the new
nets. The route fix took up the 273 nets that 304 markers named and left no
marker (583 s).

Sign-off
--------

``make signoff`` with the top's steps (the tile's ran first in the same
clean build) ran ``signoff run signoff/agu_top.toml`` on the final database:
``SIGNOFF FAIL``, 26 passed; failed clocks; open slack and record. Figures
of the run, against R11:

==============================  =====================================================
figure                          R12 (R11)
==============================  =====================================================
setup at SS                     -31.4 ps, 63 of 23,023 endpoints, 775 ps in all
                                (-36.1 ps, 62 endpoints, 897 ps)
setup at TT, FF                 +160.6 ps, +260.9 ps
hold                            +7.3 ps at SS; -5.3 ps at FF on ``op_desc[6]`` to the
                                low descriptor macro's ``addr_in[6]``, both modes
                                (+4.4 ps at SS, -2.0 ps at FF on ``dw_data[47]``)
port skew at SS                 29.0 ps against 50 (28.7 ps)
clock slew at TT                60.3 ps against 60 on 2 of 9,309 pins, worst
                                ``u_band.u_queue.write_entry[3]`` (59.8 ps)
clock latency, mean at SS       512.4 ps
slew, capacitance               no pin over its limit
IR drop                         VDD 2.05%, VSS 2.19% against 2.5% (1.86%, 1.69%)
routing, LVS, DRC               pass
cell area                       6,523.7 um2 (6,710.5 um2)
utilization                     51.8% of the core with macros and tiles (52.1%)
power                           132.1 mW on the workload at TT
==============================  =====================================================

The worst setup path runs from the low descriptor macro's ``rd_out[53]`` to
``u_tile7/in_booth[9]``, the same broadcast as in R11; the clock stage is
R11's, so the macro is still clocked about 593 ps late at SS. The hold miss
is the same macro's address input, from a port. The ECO had judged it above
its margin: it loads both corners, and the input delays' reference register
that it picks is not the one that sign-off, with one corner loaded, takes at
FF. ``dw_data[47]`` now passes. The clock slew misses by 0.3 ps at two
registers of the write-entry tree, which the clock stage did not touch; why
it rose by 0.5 ps over R11's was not looked into. IR drop is higher than R11's at a power figure that the sign-off
run took from the workload; the two runs' power figures were not compared
further.

Own checks
----------

The fourth ``make`` invocation ran the own checks on the final databases:
11 of 14 steps passed (with the top's sign-off run counted as a step).

- Floorplan and scan targets: the tile 27 of 27, the top 33 of 33, with
  utilization at 51.8% of the core with macros and tiles against 52%.
- Scan shift through every chain of both levels, four-state reset, register
  fanout (at most 24), SLVT share (top 4.0%) and the tile's stage balance
  pass.
- Flat timing fails: setup -63.2 ps at SS in the functional mode (R11:
  -73.7 ps), from the low descriptor macro to the Booth registers of
  ``u_tile6``, ``u_tile7`` and ``u_tile0``; hold -0.4 ps at FF in both modes
  (R11: -2.8 ps), on ``op_desc[6]`` into the low descriptor macro. Hold at
  SS is +7.3 ps (R11: -1.1 ps), and the worst hold from a tile's outputs is
  +9.4 ps at SS.
- The clock-tree check fails: skew 113.6 ps at SS against 100 (R11: 113.2),
  from the queue macro ``u_bank0_high`` at 462.2 ps to a skid entry at
  575.8 ps, and clock slew 60.3 ps at TT at two write-entry registers.
- The checks' bad-input cases for flat timing and the clock tree failed as
  they should.

The picture is ``runs/img/r12_top_final.png``.

Next
----

- The low descriptor macro's clock (593 ps late at SS, about 50 ps after
  the registers' mean, where the tree stage aims it 40 ps ahead): move its
  own buffer's input to an earlier net rather than adding a buffer, which may
  avoid the router's crash; or find the crash.
- Input port hold in the ECO: judge it at FF with sign-off's reference
  register, or give paths from the ports more margin.
- Clock slew on the write-entry tree, 0.3 ps over.
- The ECO's detailed routing ended both rounds at 304 markers; the route fix
  cleared them.
