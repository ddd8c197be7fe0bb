R07 top clock tree, congestion and the run-line select
=======================================================

Four placements of the top on the R06 tile decided the band's RTL, the
clock-tree method, the pins under the centre tiles and the channels between
the tiles. Each was carried to global routing in the place stage and, from
the second on, into the clock-tree stage.

Coalescer to queue
------------------

With global-route parasitics the worst path ran from the coalescer's state
into the queue's write buffer (-208 ps in R05). Its report showed a chain of
ten complex gates and one unbuffered 54 fF wire::

    place4733/Y (BUFx12f_ASAP7_75t_SL)    1   54.2   20.0   35.3  673.9
    _27087_/C (OA221x2_ASAP7_75t_SL)            639.0  212.8  886.7
    ...
    u_band.u_queue.write_entry[18]$_DFF_P_/D                  1142.0
    slack (VIOLATED)                                          -208.3

The select of the run's first line address was an accumulating loop, and
synthesis kept it as a chain along the band. Written as a balanced tree it
came back as a priority chain (eleven gates, -332 ps after global routing),
because the one-hot start was derived from the pending lanes in the same
cycle and synthesis found the cheaper priority form. The start lane is now
held in flops: the first run's is found at the skid buffer's input, later
runs' in the previous cycle. Placement then read +101.6 ps.

Clock tree
----------

The first tree (first placement), built with the tiles and SRAMs on the net, put the tiles and
the 30 clock gates on one macro tree and delayed every register of the top to
match the tiles' Liberty insertion delay (66 delay buffers)::

    Clock clk
     646.17 source latency u_band.u_queue.read_ptr[0]$_SDFF_PN0_/CLK ^
    -241.76 target latency u_band.u_skid.u_gate_tail.u_icg/CLK ^

Hold repair then stopped at its buffer limit (RSZ-0060, 8,177 buffers). The
skid entries had one clock gate each for 1,705 flops along the band; they now
have one pair for each tile's lanes. The tiles' and SRAMs' clock pins are
taken off the net before the tree is built. The tiles hang on a branch of
their own from the clock port and the SRAMs on a register leaf. With that, the
top's flops read 423 to 531 ps at SS and the tiles' clock pins 258 to 286 ps,
so their flops (230 ps inside) fall within the same range.

The SRAMs were first hung on the nearest leaf, which clocked a queue macro at
572 ps against 409 ps for its write buffer, and then on the leaf whose arrival
matched best at any distance, which gave 95 to 173 um of unbuffered clock
wire and -224 ps of hold at the descriptor macros. The choice is now limited
to leaves within 40 um.

Congestion under the centre tiles
---------------------------------

=====================================  ========  ===================================
placement                              overflow  hot spot
=====================================  ========  ===================================
second, pins from the pin placer       455       centre channel and south strip
third, no rows in the channels         4,559     south strip beside the channel
fourth, south-centre pins spread       99        south strip west of the channel
=====================================  ========  ===================================

In the second placement the pin placer had packed the 195 instruction and descriptor-write
pins into 22 um under the channel between the centre tiles, and the placer
filled that channel with the 128 descriptor-write flops. Removing the rows
there (third) pushed the flops into the south strip, which made it worse. The
pins are now spread evenly over both centre tiles on free M5 tracks (fourth).
The 99 left are the instruction fields (``operand_soffset``, ``operand_imm``)
that the shared operand registers broadcast along the south strip to all
eight tiles.

The fourth placement after global routing in the place stage::

    setup wns 101.6 ps, tns 0.0 ps, hold worst 7.9 ps (placement parasitics)
    after global route: setup wns -418.8 ps, tns -35051.3 ps

Not settled here
----------------

Hold repair at the clock-tree stage of the fourth placement found 7,756 endpoints: 2,080
operand registers behind input ports whose minimum delay is 0 from the mean
clock arrival, about 1,900 scan paths between flops of different gated trees
(up to 100 ps of skew at SS), and the SRAM inputs with their 50 ps hold. At
40% of the instances as its allowance it inserted 15,571 buffers, and
legalization then failed (DPL-0036), since the south strip has no room. The
allowance is back at the default fifth, and the rest is left to sign-off.

.. image:: img/r07_top_place.png
