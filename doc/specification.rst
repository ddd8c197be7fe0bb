Lupine-AGU specification
========================

Lupine-AGU is the buffer address unit of a GPU compute unit's load-store
pipeline. It takes one wave instruction of 32 lanes a cycle, computes each
lane's byte address from a buffer descriptor, checks it against the buffer's
bounds, merges lanes that fall in one 128-byte line and sends the line
requests to the L1 data cache. It is built in ASAP7 at 1.0 GHz (SS, 0.63 V,
100 C) as the top partition ``agu_top``, which holds eight hardened copies of
the address tile ``agu_tile``, two descriptor-table macros and four
request-queue macros.

The ports, registers and cycle-level rules are given in the Lupine-AGU
interface manual. This document gives the function, the pipeline, the
policies behind the ports, the clocking and floorplan, and the derivation of
the main sizes and margins.

Function
--------

Descriptors
~~~~~~~~~~~

A descriptor is 128 bits wide and gives a 48-bit base, a 14-bit stride ``S``,
a 32-bit record count, a swizzle enable, an index stride ``is`` of 8, 16, 32
or 64 and an element size ``es`` of 2, 4, 8 or 16 bytes (the bit layout is in
the interface manual, section Descriptor format). A buffer with ``S`` = 0 is
raw, any other is structured. The table holds 128 descriptors in two 128 x 64
macros, the low word in one and the high word in the other.

Address
~~~~~~~

For each lane, ``off`` is the lane offset plus the 12-bit immediate, a 33-bit
sum that does not wrap, and ``sb`` is the base plus the 32-bit scalar offset.
Without swizzling the address is ``sb + idx*S + off``. With swizzling it is

``sb + ((idx/is)*S + (off/es)*es)*is + (idx%is)*es + off%es``

A raw buffer uses the same formulas with ``idx`` taken as 0. Every sum is
taken modulo 2^48 and all arithmetic is unsigned. Because ``is`` and ``es``
are powers of two, the divisions and remainders are shifts and masks, and
``(idx%is)*es`` and ``off%es`` occupy disjoint bit fields.

A structured lane is in range when ``idx`` < records and ``off`` < ``S``; a
raw lane when ``off`` < records. The scalar offset takes no part in the check.
A lane is live when its mask bit is set and it is in range. A masked-in lane
that is out of range is a zero lane in a load, reported in ``rq_zero``, and a
dropped lane in a store. Both kinds are counted for the APB counters.

Coalescing
~~~~~~~~~~

The line of a lane is address ``[47:7]`` and its byte offset is address
``[6:0]``. A lane straddles when its byte offset plus ``es`` exceeds 128. Live
lanes are grouped into runs in lane order: lane ``k`` joins the run of lane
``k-1`` when both are live, both have the same line and neither straddles.
Each run becomes one request, and the runs of an instruction leave in lane
order, before any run of the next instruction. An instruction with no live
lane sends one empty request, which carries its zero lanes and asks the L1 for
no data.

A straddling lane is always a run of its own and its request has ``rq_split``
set. The L1 serves it as one transfer that covers the end of ``rq_line`` and
the start of ``rq_line`` + 1, so no second request is sent. The byte split is
given in the interface manual, section Requests.

The grouping depends only on neighbouring lanes. Two lanes that share a line
but are separated by a dead lane or by a lane of another line give two
requests, which keeps the selection logic to a single pass over the wave.

Pipeline
--------

An instruction accepted at edge ``a`` moves through the stages below. Each
stage is one register; the table gives the edge at which the stage captures
the instruction when no hold intervenes.

=====  ========================  ===============================================================
edge   stage                     work in the cycle before the edge
=====  ========================  ===============================================================
a      operand registers         accept; descriptor table read addressed by ``op_desc``
a+1    tile input (S1)           descriptor decode and broadcast to the eight tiles
a+2    tile S2                   offset add, Booth partial products, first carry-save levels,
                                 base plus scalar offset, range compares
a+3    tile S3                   rest of the carry-save tree, offset row, carry-propagate add
a+4    tile output (S4)          swizzle shift, final three-input address sum, line split,
                                 straddle
a+5    collection register       tile outputs brought from both ends of the strip
a+6    skid buffer               neighbour line compare, zero and dropped lane counts
a+7    queue write buffer        next-run select and clear, request formed
a+8    queue macro write
a+9    queue macro read
a+10   request output register
=====  ========================  ===============================================================

The tile's port-to-port latency is 4 cycles and the block latency, from the
accepting edge to the first edge at which the first request can be taken, is
11 cycles. Both are the same in every format and mode. The limits are 9 and
22; the spare cycles are kept unused, because the load-return path counts on
fixed latencies and these are fixed at RTL freeze.

The tile has no delay-only stage. Its three internal stages are balanced so
that the worst path of each lies within 100 ps of the slowest.

Booth recoding
~~~~~~~~~~~~~~

The stride is the same for every lane of an instruction, so it is recoded once
at the decode point into eight radix-4 Booth digits, and the per-lane index is
the multiplicand. The digit encoding is given in the interface manual, section
Ports of agu_tile. The index, shifted right by ``log2(is)`` when swizzled,
enters the partial-product selectors in S1 to S2.

Flow control
------------

The tile pipelines never decide a stall. The coalescer works on the head of a
two-entry skid buffer of whole waves. The hold is the skid buffer's "full"
flag, computed from the next state and registered, and it is replicated in
one flip-flop for each tile, one for the operand registers, sideband and
descriptor table, and one for the north band. While the hold is 1, every stage
from the operand registers to the collection register keeps its content and
``op_ready`` is low.

Because the hold is the registered full flag, a wave can enter the skid buffer
only in a cycle in which it holds at most one wave, so it never overflows, and
two entries are enough. With single-request instructions the coalescer empties
one entry a cycle and the hold never rises.

Every stage's valid bit is clocked on the free-running clock in every cycle.
It is cleared by reset, keeps its value under hold and otherwise takes the
previous stage's valid. Only the data registers sit behind clock gates, which
are enabled by the incoming valid and not hold, and they have no reset. A
stage that is empty therefore stays empty during a bubble, and a reset clears
every valid bit whatever the hold does.

Descriptor table
----------------

The table macros are single-port. A descriptor write is taken into a
one-entry write register, and ``dw_ready`` is high while it is empty. While it
is full, ``op_ready`` is low, so a read and a write never meet at one edge.
The macro is written at the first edge at which no read result waits behind a
hold. A read result waits while the operand stage is valid and held, and in
that state the macro is not accessed, so its output keeps the result. An
instruction accepted at the same edge as the write, or earlier, reads the old
descriptor. A write costs one operand cycle.

Neither reset changes the table. Its entries are undefined at power-up and
must be written before use.

Request queue
-------------

The queue holds 128 requests of 343 bits (line 41, lanes 32, offsets 224,
zero 32, tag 8, size 2, store, first, last, split) in four 64 x 256 macros.
Entry ``n`` lies in bank ``n[0]`` at row ``n[6:1]``, and each bank is two
macros side by side. Entries are written and read in order.

A bank serves one access a cycle. The read decision is taken from registered
state alone: a read is issued when an entry has been written and not read and
the prefetch, the output register and the read in flight together hold fewer
than three requests. The prefetch has two entries, which covers the read in
flight and the request being taken, so one request leaves every cycle while
``rq_ready`` is high.

The write buffer holds one entry for each bank, since consecutive entries lie
in different banks. Where a read and the older waiting entry fall in the
same bank, the read goes first and the entry waits. In a cycle without a read, both waiting entries are written.
The buffer can fill only in the cycle after a read in the older entry's bank,
and any read in the next cycle is in the other bank, so the older entry then
leaves and the buffer takes a request in every cycle. The coalescer stops only
while all 128 entries, the write buffer included, are allocated.

Clocks and resets
-----------------

Domains
~~~~~~~

The core clock ``clk`` serves the whole pipeline, the tiles, the macros and
the register file. The APB clock ``apb_clk`` serves only the APB protocol
logic at the west end. The two are asynchronous. In the ``shift`` mode both
run at 100 MHz with ``scan_en`` = 1.

Resets
~~~~~~

``rst_n`` and ``apb_rst_n`` are asynchronous at the pins. Each passes a
two-stage synchronizer in its own domain and a third flip-flop, whose output
is the synchronous reset of that domain. The synchronizer output also clears
the port enable, so every ready and valid output of the domain falls at the
same edge at which the reset is asserted and stays low until the edge after
its release. No port therefore accepts or offers a transfer in any cycle in
which the logic behind it is in reset.

A core reset clears the pipeline's valid bits, the skid buffer, the
coalescer, the queue pointers, the descriptor write register, the hold,
``CTRL``, the counters and the core side of the APB handshake. Instructions in
flight and queued requests are discarded, and a request offered on the port
is withdrawn. An APB reset clears the APB protocol state, the request flag and
the acknowledge synchronizer, and leaves the core domain untouched.

``rst_n`` is also synchronized into the APB domain, so that the APB side
knows when the core is in reset. No reset is needed the other way, because
the handshake does not depend on the APB side's state after an APB reset (see
below).

Minimum lengths
~~~~~~~~~~~~~~~

Both resets must be held low for at least 4 ``apb_clk`` cycles and at least 4
``clk`` cycles (40 ns in the functional mode). The core reset is asserted
within 3 ``clk`` edges (3 ns) and clears the pipeline at the next edge. The
APB side sees it within 3 ``apb_clk`` edges (30 ns), then drops its request
and ends any pending access with ``apb_slverr``. With 40 ns the request is
low before the core reset is released, so the core never performs an access
that the APB side has already failed. For the APB reset, 4 ``apb_clk`` cycles
cover its own two synchronizer stages and the reset flip-flop with one cycle
to spare.

APB crossing
~~~~~~~~~~~~

An access crosses by a four-phase handshake. The APB side holds the address,
direction and write data in registers without reset, raises the request once
the synchronized acknowledge is low, and waits for the synchronized
acknowledge. The core side synchronizes the request in two stages, performs
the access in the one cycle in which the synchronized request is high and its
acknowledge is low, stores the read data and error flag in hold registers and
raises the acknowledge, which falls again when the request has fallen. The
APB side takes the held read data once the acknowledge has crossed, drops the
request and completes the access with ``apb_ready``.

The core acts only on a rising request, so a reset of either side cannot make
it repeat an access. An APB reset that cuts an access short leaves the held
address and data as they were, so the core performs at most that access, once.
A core reset clears the acknowledge and every register that an access can
change, and the minimum length above makes sure that the request is low when
the core leaves reset.

Test and scan
-------------

The design has full scan. Before global placement every flip-flop is
replaced by the kit's scan flip-flop (``SDFH``), and after it the flops are
stitched by location into chains of their own clock domain: four chains on ``clk`` and one on
``apb_clk`` at the top, and four on ``clk`` in each tile. A top ``clk`` chain
passes the matching chain of each tile from ``u_tile0`` to ``u_tile7`` and
then the top's own flops. The kit's scan flop has only an inverted output,
so the data invert at every stage. Every clock gate takes ``scan_en`` on its
test enable, so every register shifts in the ``shift`` mode.

Each synchronizer lies on its chain as an ordered segment, first stage then
second, and no chain ends on a first stage. At the top, a chain takes the
flops of one clock gate after another, each group by location, so that
neighbouring flops share a gated tree and the shift needs few hold buffers.

Verification
------------

The reference model (``model/agu_model_pkg.sv``) computes each lane's address
and range and the requests of an instruction with plain wide arithmetic,
straight from the formulas above. The top testbench checks every request
against it, with a model of the descriptor table that applies a write after
any instruction accepted at the same edge. Its runs cover the sustained
workload (which gives the throughput, the block latency and the activity for
power), random formats and masks, heavy coalescing, extreme fields,
back-pressure, descriptor writes, bubbles and holds in every pipeline cycle,
the APB registers, and each reset alone and both together. The tile
testbench checks every lane of the tile against the model under random holds
and resets, and measures the tile latency.

Outside the sign-off command the project checks the floorplan and scan
targets, shifts a pattern through every scan chain, simulates the reset in
four-state logic, and measures register fanout, SLVT share and the tile's
stage balance. It also times both levels flat, from both final netlists with
the top's parasitics and each tile instance's own, in both modes at SS and
FF, and measures the core clock tree across the hierarchy. The tree's sinks
are the top's registers, every tile's registers and the SRAM clock pins. Its
skew over all of them must be at most 100 ps at SS, a tenth of the period,
and the slew at every register clock pin at most 60 ps at TT.

The sign-off command applies each tile instance's power from the tile's own
sign-off run in the top's IR analysis, so no check of the project's own is
needed for it.

Floorplan and clocking
----------------------

The unit is a strip about 5:1 between the vector register file on the south
and the L1 data cache on the north. The eight tiles sit in one row along the
south edge above a south strip for the operand registers and port buffers.
The north band holds the macros, the collection register, the coalescer, the
queue control, the descriptor decode and, at the west end, the APB logic.

=====================  ====================================================
region                 content
=====================  ====================================================
south strip            operand registers and port buffers, full width
tile row               ``u_tile0`` (west) to ``u_tile7`` (east)
bus channel            collection and broadcast buses, under the macros
north band             queue macros in two banks either side of the centre,
                       descriptor macros and decode at the centre
=====================  ====================================================

Lane ``l``'s operand pins lie on the south edge directly under tile ``l/4``,
so a lane's data climb straight into their tile. The descriptor-write and
other operand pins are on the south edge near the centre, the request port on
the north edge, ``clk`` and ``rst_n`` at the north centre and the APB and
scan pins on the west short edge.

The queue macros stand unrotated in two banks either side of the centre, with
their pins facing the centre logic (the western bank mirrored), and a gap with
cell rows between the two macros of a bank for the outer macro's pin buffers.
The descriptor macros and the decode sit at the centre, so the broadcast
reaches both end tiles over the same distance.

One core clock tree, rooted at the north centre, serves the top's registers
and clock gates. The tiles' and SRAMs' clock pins are taken off the net before
the tree is built, because the tree builder would otherwise delay every
register of the top to the tiles' internal flops and leave the clock gates
hundreds of picoseconds ahead of the flops that time their enables. On a net
with both clock gates and registers the tree builder itself makes two trees:
one for the gates and one, behind a chain of delay buffers at the port, for
the ungated registers. The two part at the port, so a path between them has
no common clock path and the 5% derate falls on the whole insertion of both
sides; the worst setup path of R15 had about 5 ps of nominal skew and lost
54 ps to it. The clock-tree stage therefore grafts the registers' tree onto
the gates' tree. Each of its leaf buffers, or a group of up to six within
20 um and 15 ps of each other, is fed from the gates' tree net with the
latest arrival that still reaches it at its old time, within 90 um, through a
chain of delay buffers (at least one, counted at 25 ps, beside that net's
driver, so that the long wire stays off the gates' tree; a tap net takes at
most three). The registers' tree above its leaves, its dummy loads there and
the chain at the port are then taken out. The tiles
are fed by a branch of their own from the clock port: one buffer above
the centre of the row drives one buffer for each half row, which drives its
four tiles. The branch arrives about one tile insertion delay (230 ps at SS)
ahead of the register leaves, so the tiles' flops are clocked with the top's.
The SRAMs get a branch of their own from the clock port as well. A root
buffer and a chain of delay buffers stand beside the port, above the
descriptor macros, and drive one buffer for the descriptor macros and one
for each pair of queue macros, which drive a buffer at each SRAM's clock
pin. The SRAMs are clocked 40 ps ahead of the registers' mean arrival at
SS. The lead covers the SRAMs' 50 ps hold requirement without buffers at
their inputs and gives the descriptor macros' outputs, which start the top's
longest path, more of the cycle. Hung on register leaves, the SRAMs were
clocked up to 130 ps later than aimed once routed (run record R12). Where
the tree reaches the registers of a leaf in the south strip more than 30 ps
before the registers' mean at SS, a buffer goes in ahead of that leaf, since
the port registers must lie within 50 ps of the mean.

The tree is balanced again on the routed wires. Routing takes the clock nets
at the centre of the macro row around the bus, up to three times their span,
and the tree builder balances the gated branches against the free ones only
coarsely, so after routing the registers' arrivals spread over 250 ps at SS
(run record R10). A clock stage after routing reads the extracted parasitics
and takes each branch (a clock gate with everything behind it, a leaf
buffer of the free tree, a tile or an SRAM) whose sinks' mean lies more than
20 ps from its aim against the mean of all registers: an early branch gets
buffers ahead of its input, a late one is fed from an earlier net of the same
tree within 90 um, with buffers to make up the difference. The aims are

=================================================  ==========================
sinks                                              aim against the mean at SS
=================================================  ==========================
SRAM clock pins                                    40 ps ahead
registers that capture from an input port          20 ps ahead
registers that drive an output port                10 ps after
a tile's registers (see below)                     at the mean
every other register                               at the mean
=================================================  ==========================

Every arrival is taken as sign-off's clock check takes it, midway between
the early and the late arrival. A tile's registers are taken at its clock
pin's arrival plus the midpoint of the tile's min and max clock tree paths
at SS (215.8 ps), plus 0.2 ps for each picosecond of slew at the pin over the
24 ps at which the views are written. Flat timing of R16 gave 213 ps at
25 ps of slew and 236 ps at 150 ps. The clock-tree stage still places the
tile branch with the late 230 ps.

The input-port registers have hundreds of picoseconds of setup to spare and
take their hold from the ports' zero minimum delay, so they need no delay
cells when clocked ahead. No register branch is fed from a net of the SRAM
or tile branch, and a late tile may be fed from the register tree. A clock
pin of a register or gate with more than 55 ps of slew at SS (about 48 ps at
TT) and more than 25 um from its driver gets a buffer of its own beside it,
which leaves room under the 60 ps limit at TT. The tree builder's leaf
clusters hold at most 12 sinks within 25 um for the same reason. The touched
nets are routed again, and the branch round runs twice, the second time on the first
one's extracted wires. In the second round every clock pin over 55 ps gets a
buffer fed from its own net, however near its driver, because a leaf cluster
can straddle a macro and its wire then runs around it. A tap is judged by the
arrival at the pin where the new wire joins it, not at its driver, and no
branch is fed from a net below a branch that the same round moves. A branch
tapped more than 25 um away gets its first buffer beside the tap, so that the
tap net carries one buffer input on a short stub and the buffer drives the
long wire; a clock gate so fed gets a second buffer beside its clock pin. A
tap net takes at most three of the stage's buffers over all rounds, and none
once a load on it sees more than 100 ps of slew at SS. Every net takes at
most 60 um of new stub wire a round, the far-pin buffers of the first branch
round included, which hang their wire on their leaf's input net; a far pin
that finds no room there is fed from its own net. With the buffers at
the branches' inputs, four moves hung up to 90 um of wire each on one net,
whose loads saw 490 ps of slew at SS, and the wire's delay, which scales
little with the corner, put three output-port registers 66 ps after the
mean at FF (run record R17). A delay
buffer counts 25 ps at SS. The tiles' pins are balanced but get no
buffer of their own, which came 44 to 55 ps late at the end of their 300 um
wires (run record R11).

A register whose leaf buffer stands on the far side of a tile is moved beside
the leaf before the first branch round, which leaves it out, and is balanced
from the second round on its new wires. Its data and scan nets are routed
again with the clock's. In R23 the leaf of the seven ``dw_index`` registers
in the south strip stood 66 um north of them, above ``u_tile4``. Their clock
crossed the tile with 145 ps of slew at SS and came 95 ps after the mean,
and no tap of their gate's tree lay within 90 um.

Two trim rounds follow the two branch rounds. A move to another tap missed
its aim by tens of picoseconds, while the registers under one leaf buffer lie
within a few picoseconds of each other and a delay buffer ahead of a cell
gives close to the 25 ps counted (run record R14). The trim rounds move no
branch to another tap. They take each sink's offset from its aim, set a
target at the 95th percentile of the registers' offsets (in the last round
at the median, which then lies near the first target), and add delay
buffers from the clock port down: ahead of a cell that drives other tree
cells, as many as its latest sink allows within 10 ps of the target, where
the cell's input slew is at most 80 ps at SS; ahead of a cell that drives
sinks only, or of a sink on a tree net, as many as bring its sinks' mean
nearest the target. A subtree more than 10 ps after the target gives back
buffers of a delay chain that an earlier round put ahead of it, always
keeping the chain's first, and no more than keep its sinks' mean within
10 ps of the target. A subtree whose latest sink is late but whose sinks'
mean lies at or before the target is not moved as a whole: its late sinks
are taken further down, and its early ones get delay buffers. Judged by its
latest sink alone, one register about 100 ps late kept a gate's 204
registers from their delay buffers in the first trim round, and in a trial
had them pulled to 98 ps before the mean in the last (run record R18). A
late subtree of at most 16 registers whose sinks' mean lies more than 25 ps
after the target, with no chain to give back, is fed again from an earlier
tap of its own domain within 90 um, a clock gate's own output included, as
a branch round moves a branch, the latest first; a clock pin so fed from
more than 25 um away gets a second buffer beside it. Registers behind
far-pin buffers of the branch rounds, fed from leaf nets up to 105 um away,
could otherwise be moved neither way, and stayed the design's latest, 42 to
66 ps after the mean (run records R18, R19). Failing both, in the first trim
round, a pin reached more than 30 ps after its net's driver moves, with the
net's other late pins, onto a copy of the driver beside it, fed from the
driver's own input; a copy at the late pins' centre hung its input wire on
the net above and slowed that net's other loads (run record R15). The last
round splits nothing, so there a single late register whose subtree finds
no tap is tried again from each buffer further down its line, below the
long wire. In R24 that fed a ``collect_store`` clone, 107 um from its leaf
and 71 ps after the mean, from its gate's output 74 um away. An SRAM
takes the delay buffers that bring it nearest its aim, up to half a step
after it: held to the 10 ps tolerance, one was left 14 ps early in the last
round and ended 58 ps before the mean, 105 ps before the latest register
(R19). After the two trim rounds the registers lay within 511.2 to 584.4 ps
at SS, one of them more than 40 ps from the mean of 543.7 ps (R24).

Clock gates with a wide fanout are split by location. Each skid entry has one
pair of gates for each tile's lanes, so that no gated tree spans more than
one tile's width of the band.

The channels between tiles hold no cells. They are kept for the nets that
pass between the tiles, and the placer would otherwise fill the centre channel
with the descriptor-write flops, whose input nets then crowd the south strip.

No register drives more than 24 sinks at either level. After global placement
each register with more sinks is cloned, the sinks are split into groups of at
most 23 by location (the scan chain adds one), and each clone is placed at the
centre of its group. At the top this clones the skid buffer's ``full`` flag
(3,481 sinks, 151 clones) and the queue's ``prefetch_head`` and
``fetch_bank`` (about 690 sinks each). A register and its clones share one
next-state net, which then gets a buffer tree by location, clusters of at
most 12 loads, so that its far end is not reached through a line of buffers.
Where such a tree hangs on another register, as ``fetch_bank`` loads the
inverse of ``read_ptr[0]``, a second pass clones that register in turn.

Power grid
~~~~~~~~~~

The tile has rails on M1 and M2 and straps up to M6, its top supply layer.
The top has rails in its own cell areas, M7 straps that reach the tiles' M6
straps, and M8 and M9 over the whole die. The static IR limit of 3% per rail
is shared as 0.5% in the tile and 2.5% in the top, because the drops of the
levels add. The top's drop is judged from bump feed points on M9 at a 50 um
pitch. In the top's analysis each tile instance draws the power of the tile's
own sign-off run, at its M6 strap pins, besides the macros' stated power
(1.0 mW for each descriptor macro, 2.5 mW for each queue macro) and the top's
own cells. A tile instance with no power fails the top's analysis, because
the tiles hold most of the unit's cells and the drop under them would
otherwise go unchecked.

Sizes and margins
-----------------

Tile
~~~~

The plan sized the tile from 26,000 cells at 0.085 um2 at 60%, about
3,700 um2. Trial synthesis gave 13,629 cells and 1,898 um2 for four lanes
(0.139 um2 a cell). Three lanes would give about 10,500 cells, further from
the planned count, and would need a packing sequencer to keep 8 x ``LANES``
lanes a cycle, so ``LANES`` is 4. The core allows 25% growth for scan, register
clones, the clock tree and repair at 60%: with 20% the routed tile reached
58.7% without clones, and the 164 clones and their effect on repair added 2.2
points. The core then needs 3,955 um2, and the floorplan makes the tile
73.872 x 57.780 um.

Top
~~~

The top's own logic synthesizes to 24,774 cells (3,986 um2) against the
planned 17,000, mostly the band's wave registers: the collection register
(1,632 bits), the two skid entries (1,737 bits each) and the queue's write
buffer, prefetch and output register (4 x 343 bits). The plan allowed 45%
growth of these cells until routing (port buffers and repair 9%, taps 7%,
scan flops 17%, hold buffers at the macro inputs 7%, clock tree 3%). R09
measured 68%, most of it in hold buffers at the operand inputs, so the core
is sized for 52% utilization counting the top's cells with 70% growth, the
six macros (6,947 um2) and the eight tiles (34,147 um2), which needs
92,057 um2. With the height set by the die margin (two rows at each edge),
the south strip (8.10 um), the tile row (57.78 um), the bus channel and the
queue macros (46.8 um), the die is 652.320 x 142.560 um, 4.6:1. This
outline was fixed at RTL freeze, and the floorplan keeps it, so a later
change of the RTL moves the utilization instead. With the queue's second
write-buffer entry the routed cells and taps of R25 (6,782 um2), the macros
and the tiles fill 51.94% of this core. Of that, 820 um2 are hold delay
cells. Hold repair places only HB4xp67. The ECO gives each one that its trim
keeps the smallest delay cell (HB1xp67 to HB3xp67) that leaves its 5 ps
hold margin, and its repair then adds HB4xp67 again, so a stage after the
route fix does the same on the extracted wires with 7 ps. Without that
stage R24 ended at 52.02%.

The south strip holds the 2,080 operand registers with their inverters and
port buffers (about 1,100 um2), the hold buffers at the operand inputs and the
instruction fields' broadcast to all eight tiles. The tile's shape was planned
with a 4.05 um strip. At that height the strip held 1,544 um2 of cells after
the clock tree in 2,837 um2, and global routing overflowed by 12,360 there
(R08). At 8.10 um above a margin of two rows the same cells fill about a
quarter of the rows and the broadcast has twice the horizontal tracks. The
tile was not changed. With one row of margin, the power grid left out the via
stacks of the outermost rail wherever one of the south pins, which reach
0.24 um into the die on M5, stood beside them, and VSS dropped 6% along the
operand pins (R09). Two rows keep those vias clear of the pins.

The tile row is centred with 6.05 um channels between tiles. Spreading the
extra width over the channels would make them above the 10 um limit, so it is
left at the ends of the row (9.1 um at each end).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at the revision that gave run records R06 to R12. The
outlines follow from the utilization figures above:

=========  ===========================  ===========  ==============================
level      die                          area         utilization
=========  ===========================  ===========  ==============================
tile       73.872 x 57.780 um           4,268 um2    58.6% routed (R06), limit 60%
top        652.320 x 142.560 um         92,995 um2   51.8% routed (R12), limit 52%
=========  ===========================  ===========  ==============================

Bus channel
~~~~~~~~~~~

Just west of the centre the channel is crossed by 820 collection nets (four
tiles' valid and 16 lanes of 51 bits), 179 broadcast nets (the decoded
descriptor and instruction fields, the hold copies, reset and scan enable)
and 183 nets of the outer queue macro, 1,182 nets in all, which need 1,576
tracks at the router's 75%. Over the inner queue macro only M6 crosses, 731
tracks less 6% for the power straps, so 687. Below the macros M2 counts at
half for pin access and rails (11.1 tracks per um), M4 gives 20.8 and M6 14.7
after the straps, 46.6 tracks per um in all. The channel therefore needs
(1,576 - 687) / 46.6 = 19.1 um.

That count leaves out the clock tree and the hold buffers. With a 19.98 um
channel, global routing after the tree overflowed by 2,789 in the channel and
between the macros at the centre of the row, and three nets went around
through the tiles below M7 (R09). The channel is therefore half as tall again,
28.08 um, or 28.62 um on the placement grid, and the gaps at the centre of the
macro row are half as wide again (12.96 um between the descriptor macros and
15.12 um between them and the inner queue macros). Placement spreads the
top's cells at a density of 0.40 with the routability mode. At 0.55 they
filled the channel to 70%, and at 0.45 they filled it to the target across
the centre, where global routing needed more than eight rip-up rounds (R22).

Timing budgets
~~~~~~~~~~~~~~

The south and north neighbours abut, so the port budgets are 400 ps in and
out, which leaves 570 ps of the 1,000 ps period, after the 30 ps setup
uncertainty, for the logic between a port and its register. The clock aims
take 20 ps of that from the input paths (550 ps) and 10 ps from the output
paths (560 ps), and 40 and 30 ps at the clock stage's tolerance. APB ports
have 4 ns against ``apb_clk``.

Every pin of the top, the tiles' inputs included, has a slew limit of 320 ps,
the kit cells' own. The tile's timing views carry no limit on their pins, and
without one a net from a single buffer to the stride inputs of four tiles
reached them with 1.34 ns of slew (run record R10).

The descriptor path is the longest fixed path of the top: macro
clock-to-output 218 ps, plus 10% derate for its typical-only view, about
100 ps of decode and about 300 um of broadcast to the end tiles. The tile's
budgets follow from this and from the floorplan:

=================================================  ========  ==========================================
tile ports                                         budget    source
=================================================  ========  ==========================================
lane and instruction fields                        200 ps    operand registers directly south
decoded descriptor                                 600 ps    macro, decode and broadcast from the centre
``hold``, ``in_valid``, ``rst_n``                  250 ps    flops beside the tile
results                                            500 ps    up to 300 um to the collection register
=================================================  ========  ==========================================

Departures from the plan
------------------------

=====================================================  =================================================================
departure                                              reason
=====================================================  =================================================================
APB crossing by a four-phase handshake, with only      A level handshake acts on a rising request alone, so neither
``rst_n`` synchronized into the other domain           reset can replay or invent an access, and the APB reset needs
                                                       no copy in the core domain.
Block latency 11 cycles, not about 10                  The queue's write buffer is a stage of its own after the
                                                       coalescer, which keeps the one-cycle run select apart from the
                                                       macro write. The limit is 22.
A third reset flop after each synchronizer, with the   Ready and valid outputs must be low in the first reset cycle,
port enable taken from the synchronizer output         which a flop cleared by the same reset cannot give.
Instruction fields enter the tile on its south edge    They come from the operand registers in the south strip, as the
                                                       lane fields do.
Swizzled product as (index with its low bits           Equal to (index / is) x stride x is, and saves a shifter and an
cleared) x stride                                      adder in the tile's last stage.
Tile 73.872 x 57.780 um, die 652.320 x 142.560 um      Derived from the measured synthesis areas, as the plan asks, with
                                                       a south strip tall enough for the operand inputs' hold buffers
                                                       and a bus channel half as tall again as the net count gave.
Tiles and SRAMs clocked by branches of their own       The tree builder balanced the tiles through their Liberty
from the clock port, the SRAMs 40 ps ahead             insertion delay by delaying every register of the top to
                                                       685 ps and left the clock gates 370 ps ahead of their enables.
                                                       SRAMs hung on register leaves came up to 130 ps late (R12).
Top clock tree balanced again after routing            Routed detours at the centre and the tree builder's coarse
                                                       balance of gated branches left the registers' arrivals 250 ps
                                                       apart at SS; the plan's tree alone cannot meet the 50 ps port
                                                       window.
Input-port registers clocked 20 ps ahead of the        2,304 hold cells (235 um2) stood on the operand inputs of R12,
mean, output-port registers 10 ps after it             whose registers have hundreds of picoseconds of setup to spare.
Write buffer of one entry a bank, not one entry        With one entry, a write held by a read in its bank kept the next
                                                       request out for a cycle, and an odd-length ``rq_ready`` stall
                                                       left the pointers in step, so single-request streams lost an
                                                       operand cycle at every later stall.
=====================================================  =================================================================
