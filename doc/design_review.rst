Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the plan, each working concrete cases through it. The table
keeps every fault that was shown, with the fix now in the specification and
the test or run that covers it. Test names are runs of the top testbench
(``tb/agu_top_tb.sv``, selected by ``+test=``) unless another bench is named.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - Ready outputs come from flip-flops, so a rule that accepts a descriptor
       write only in a cycle without an operand lets ``dw_ready`` rise only
       during a hold, and the first write after reset waits forever. With
       ``dw_ready`` always high, a cycle with both valids needs a read and a
       write of the single-port macro at one edge.
     - high
     - One-entry write register, ``dw_ready`` = empty, ``op_ready`` low while
       it is full, macro written at the first edge with no read result
       waiting.
     - ``descriptor``: write at boot, in a stream (one operand cycle lost a
       write), behind a hold, back to back
   * - DR-2
     - With each stage gated by valid and not hold, a stream 1, 0, 1 leaves
       the first wave's valid set during the gap, so the next stage loads it
       twice. In reset the hold is high and gated stages never see the reset,
       so phantom waves leave after it.
     - high
     - Valid bits on the free-running clock (clear in reset, keep under hold,
       else take the incoming valid); only data registers are gated.
     - ``bubbles`` (every bubble length, hold in every pipeline cycle); gate
       simulation from all-ones and random starts; the four-state reset
       simulation
   * - DR-3
     - After a completed access both toggles are 1; a core reset alone clears
       the acknowledge and the core replays the old write. A core reset during
       an access ends it with an error on the APB side, yet the core performs
       it afterwards. An APB reset alone clears the request toggle and the
       core performs an access nobody issued.
     - high
     - Four-phase handshake in place of toggles: the core acts only on a
       rising request, so neither reset can start an access. ``rst_n`` is
       synchronized into the APB domain, which then fails the pending access
       and drops the request. The core reset lasts at least 4 ``apb_clk``
       cycles, so the request is low before the core leaves reset.
     - ``core_reset``, ``apb_reset``, ``both_resets``: each reset in mid-access
       at every handshake cycle, in mid-traffic, an access in the first cycle
       after, both together from a random state, at the minimum lengths; an
       APB reset in the cycle in which an access waits for the previous
       acknowledge to fall, with the reset master driving another write
   * - DR-4
     - 60 x 45 um at 60% holds 1,620 um2 of cells, 0.062 um2 a cell for
       26,000 cells, against about 0.085 um2 for a real ASAP7 mix: 82% before
       scan and repair growth.
     - high
     - Tile sized from the trial synthesis area plus growth.
     - run records R01 (trial synthesis) and R02 (tile placed, 53.7%)
   * - DR-5
     - Just west of the centre about 1,100 nets cross a 10 um channel that
       offers about 1,040 usable tracks with M6 over the macros, and the outer
       queue macro needs its pin nets and hold buffers there too.
     - high
     - Channel height from a track count at each cut (about 18 um); a gap with
       cell rows between the two macros of a bank.
     - run record R03: global route with no overflow, every layer at the
       centre cut below three quarters of its tracks; after the clock tree
       the channel needed half as much height again, and R10 routes with no
       overflow
   * - DR-6
     - Chains stitched by location end on the flop nearest ``scan_out``. The
       APB synchronizers sit at the west end beside the scan pins, so a chain
       can end on a first stage, which the crossing check rejects.
     - medium
     - The stitch script keeps each synchronizer as an ordered segment that
       never ends a chain.
     - the chain check of the floorplan and scan check on the top's placed
       database, seen to fail on a chain that ends on a first stage
   * - DR-7
     - With 3 lanes a tile and a second pass for lanes 24 to 31, aligned
       unit-stride waves take two cycles each, 16 lanes a cycle against 24.
     - medium
     - 3 lanes would need a packing sequencer; trial synthesis selected 4
       lanes a tile, which needs none.
     - run record R01 (13,629 cells a tile, ``LANES`` = 4); ``workload``
       measures 32 lanes a cycle
   * - DR-8
     - An IR split of 1% in the tile and 2% in the top leaves the dense centre
       of the top at risk (2.7% measured for a mesh of this kind with one feed
       point a bump) while the tile's share goes unused.
     - medium
     - 0.5% in the tile and 2.5% in the top, judged from bump feed points on
       M9 at a 50 um pitch.
     - the tile's sign-off run (0.165% at 9.44 mW, run record R06); the
       top's feed points are in its sign-off configuration, written from its
       grid by ``scripts/bump_sources.tcl``; on the routed top VDD drops
       2.32% and VSS 2.42% (R10), after the outer rail's vias were kept clear
       of the south pins
   * - DR-9
     - ``dw_ready`` and ``op_ready`` stay high during the core reset (the
       write register is empty), so a descriptor write offered then is taken
       and never written. A ready flop cleared by the same reset is still
       high in the first reset cycle.
     - high
     - The synchronizer output clears a port enable one cycle before the
       reset acts. ``op_ready``, ``dw_ready`` and ``rq_valid`` fall at the edge
       at which the reset is asserted and rise only after it has ended.
     - ``core_reset``: ready and valid outputs checked at every edge around
       the reset, offers held across it
   * - DR-10
     - The top's IR analysis sees each tile only as a timing view with no
       power, so 2.5% can pass with almost all of the logic current missing,
       while the tile's own analysis starts at its M6 pins.
     - medium
     - Each tile instance is loaded at the top with the power of the tile's
       own sign-off run at its M6 pins; a tile with zero power fails the top's
       run.
     - the sign-off command loads each copy of a hardened block with its
       own run's power, so no check of the project's own is built; the top's
       IR run counted each tile at 9.445 mW (R09)
   * - DR-11
     - Nothing says who requests the second line of a straddling element, so
       the L1 may wait for a second transfer that never comes, or never fetch
       it.
     - high
     - A straddling lane is one request with ``rq_split`` = 1, and the L1
       accesses ``rq_line`` and ``rq_line`` + 1 for it; no second request is
       sent. The byte split is in the interface manual.
     - ``extremes`` and ``coalesce`` (straddles at every element size); the
       reference model's own cases (a raw load at byte 126 with 4-byte
       elements)

Clock structure
---------------

The SRAMs' and tiles' own clock branches, the sink aims against the mean and
the clock stage after routing changed the plan's clocking, and the changed
sections of the specification (floorplan and clocking, sizes and margins,
timing budgets, clocks and resets) were reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - CR-1
     - Each half-row buffer drives its four tiles' clock pins directly, up to
       300 um away. On M7 that is about 3.8 kOhm and 44 fF, which gives 210
       to 230 ps of slew at the far tile and slows the tile's own first clock
       buffer by about 30 ps at SS.
     - high
     - Open. A buffer beside each tile's clock pin, fed over segments of at
       most 100 um, and the tile's views written at that buffer's slew. Both
       need new tile views and a new top build. The views are now written at
       the slowest pin slew that the routed top gives each corner.
     - the top's sign-off timing on those views; the tiles' clock pins at
       260.8 to 335.9 ps at SS in R14, their registers 448.3 to 543.1 ps
   * - CR-2
     - An output-port branch left 15 ps after its aim, inside the 20 ps
       tolerance, whose one far register gets a buffer of its own, puts that
       register outside the 50 ps port window, and the branch's mean hardly
       moves.
     - medium
     - Far pins before the last round are fed from ahead of their leaf, so
       they come early, not late. In the last round the buffer is fed from
       the pin's own net. A 10 ps tolerance for port branches was tried and
       left the earliest register 28 ps earlier, so it was set aside.
     - sign-off's port skew at SS, TT and FF (45.0 ps at FF in R14)
   * - CR-3
     - The SRAMs' 50 ps hold with a 40 ps lead at SS falls to about 20 ps of
       lead at FF: a queue write register driving a macro pin directly misses
       by 4 ps, a descriptor-write register aimed 20 ps ahead by 14 ps.
     - medium
     - The lead is a setup aid only. Hold at the macro inputs is repaired at
       FF by the ECO stage after the last clock round.
     - sign-off's hold at FF in both modes
   * - CR-4
     - The SRAM, tile and register branches part at the clock port, so 5%
       OCV falls on almost their whole insertion. On the descriptor path the
       40 ps lead gains about 6 ps of setup, and a path between the top and a
       tile loses about 25 ps to the derate.
     - medium
     - Open for the SRAM and tile branches; the register trees are joined
       (R16). Taking the SRAM and tile branches off the register tree's first
       levels would credit the common path back. The loss is inside the
       sign-off figures, which carry the full derate. The register tree
       itself is two trees that part at the clock port: the tree builder
       built one for the 44 clock gates and one, behind four delay buffers,
       for the 419 ungated registers. In R15 the worst setup path runs from
       the second to the first with about 5 ps of nominal skew and loses
       54 ps to the derate on 540 ps of uncommon insertion a side. Since
       R16 the tree stage grafts each leaf of the ungated registers' tree
       onto the gates' tree at a net of 336 to 412 ps at SS, and takes the
       registers' tree above its leaves and the chain at the port out; the
       setup miss fell from -70.4 to -12.0 ps at the first sign-off of R16.
       The SRAM and tile branches still part at the port.
     - sign-off's setup at SS on the descriptor path and on the paths
       between the gated and ungated registers
   * - CR-5
     - The branches are balanced at SS only. Delay buffers shrink by about
       half at FF while wire delay does not, so a branch balanced against a
       detour with delay buffers comes 35 ps early at FF, and a scan hop
       into the detoured branch misses hold by 13 ps.
     - medium
     - Hold is repaired at FF in both modes after the last clock round. No
       lock-up latch is added between branches.
     - sign-off's hold at FF in the shift mode
   * - CR-6
     - A south-strip leaf of input-port registers at 32 ps before the mean
       gets a buffer in the tree stage (rule: more than 30 ps early), ends
       near the mean and loses the 20 ps lead that its aim asks for.
     - low
     - Open. The tree stage's rule should count from the aim. The clock stage
       after routing moves such a leaf back only beyond its 20 ps tolerance.
     - the clock stage's report of each branch against its aim
   * - CR-7
     - The port budget of 570 ps was not restated for the aims, which leave
       550 ps on input paths and 560 ps on output paths.
     - low
     - Restated under timing budgets.
     - sign-off's port budgets
   * - CR-8
     - The trim rounds balance the tree at SS with delay buffers. At FF a
       buffer gives about half its delay at SS while wire does not, so a
       subtree brought up with two or three buffers comes earlier at FF than
       one without, and the spread and the port registers' window widen at
       FF (port skew 45.0 ps at FF in R14 against 50).
     - medium
     - Sign-off measures the port skew at every corner, and hold is repaired
       at FF in both modes after the last clock round.
     - sign-off's port skew and hold at FF
   * - CR-9
     - A split copy of a slow net's driver, placed at its late pins' centre,
       hangs up to 120 um of new input wire on the net above, which slows
       that net's other loads and everything below them.
     - high
     - Seen in trial R15a (a sibling's subtree 44 ps late). The copy stands
       beside its driver, so that the net above gains one pin and no wire.
     - the clock stage's report of the registers' arrivals after each round
   * - CR-10
     - The route fix routes again every net that the ECO's markers name (549
       in R16), after the ECO's last extraction. In R16 hold went from +5.0
       ps on the ECO's extraction to -6.2 ps on the route fix's: 89 skid
       entries below 5 ps at FF, 35 missing, captured behind a clock-stage
       buffer of 100.6 ps at FF. Which of the rerouted nets moved them was
       not traced.
     - medium
     - A threshold-voltage swap stage after the route fix judges the route
       fix's own extraction and swaps cells on the short paths to RVT, and on
       the long ones to SLVT, guarded by the other check's slack through the
       cell. It places and routes nothing, so it adds no markers. The ECO's
       markers themselves (654 in R16, from its first iteration on) are not
       diagnosed.
     - sign-off's hold at FF and setup at SS after the swap stage
   * - CR-11
     - The grafted leaves are fed through one or more delay buffers beside a
       tap net's driver, so the last part of a grafted register's clock is a
       delay chain and a long wire, not a tree: the graft balances at SS and,
       as CR-8 says of the trim rounds' chains, comes early at FF against
       wire-heavy branches.
     - medium
     - Hold is repaired at FF after the last clock round, and the swap stage
       closes what the route fix leaves.
     - sign-off's hold at FF
   * - CR-12
     - A timing view holds one clock-to-output value an arc for both checks.
       The tile's SS view was written for setup (late delays with the
       derate, at 206 ps of clock slew), and the top's sign-off read hold
       from ``u_tile4``'s outputs at SS 68 ps kinder than flat timing (R16:
       +65.9 ps against -2.8 ps). The top's flow repairs hold on the same
       view, so nothing in the flow saw the miss.
     - high
     - Hold binds on the tiles' outputs (setup there has 394 ps and more,
       flat, R16), so every corner's clock-to-output arcs now take the early
       delays at the sharp end of the clock's slew; on R16's layout the SS
       view so written reads that path 6.1 ps harder than flat timing. Setup
       through the arcs is read up to 40 ps kind, which the flat-timing check
       covers. R18, the first top built on these views, reads flat hold
       at SS from the tiles' outputs at +38.6 ps and up (R17: -12.8 ps), and
       flat timing passes at every corner.
     - flat timing, hold at SS from the tiles' outputs
   * - CR-13
     - The clock stage's branch moves may tap one net again and again across
       rounds, and the stage limits the slew only at register and gate clock
       pins. In R17 four of its buffers hung on one net from the south edge to
       the north band and saw 451 to 490 ps of slew at SS, over the 320 ps
       limit.
     - high
     - A branch tapped more than 25 um away gets its first buffer beside
       the tap, so the tap net takes one buffer input on a short stub (a
       clock gate so fed gets a second buffer beside it); a net takes at
       most three of the stage's buffers over all rounds, at most 60 um of
       new stub wire a round (far-pin buffers fed from ahead of their leaf
       count too), and none once a load on it sees over 100 ps at SS. The
       same wire made the three output-port registers behind one of the
       buffers 66 ps late at FF, where wire delay does not shrink. The stage
       reports every clock input over 100 ps and the port registers' worst
       offset at SS and FF after its last round. In R18 no clock input
       exceeded 182 ps at SS, sign-off's slew check passed (285.1 ps) and
       port skew passed at 49.7, 34.7 and 26.6 ps at SS, TT and FF.
     - sign-off's slew and port skew checks
   * - CR-14
     - The clock stage's trim rounds judge a subtree by its latest sink
       alone. In R18 one collect register behind a far-pin buffer, 100 ps
       after the mean, made the first trim round split off the subtree
       above its gate's 204 registers, which then got no delay buffers, and
       ended as the design's latest register (606.9 ps at SS); in a trial on
       R17's routing the last round also pulled the gate's other registers
       to 98 ps before the mean.
     - medium
     - A subtree is moved as a whole only where its sinks' mean lies after
       the target, and no further than keeps that mean within 10 ps of it;
       otherwise its late sinks are taken further down. Rerun on R18's
       second-round database: 503.9 to 601.9 ps, 2 registers over 40 ps
       from the mean (R18: 494.3 to 606.9 ps, 72). In full builds since
       R19.
     - the clock stage's report; the clock-tree check
   * - CR-15
     - With CR-14's change the trim rounds still could not move a register
       behind a far-pin buffer of the branch rounds that was fed over a long
       wire and had no delay chain to give back: two collect registers stood
       58 and 65 ps after the mean, and the descriptor-write index
       registers, aimed 20 ps ahead, 35 to 42 ps after it. And an SRAM held
       to the 10 ps tolerance was left 14 ps early in the last round: in
       R19 bank 0's high queue SRAM ended 57.8 ps before the mean, 104.7 ps
       before the latest register at SS.
     - medium
     - A late subtree of at most 16 registers with no chain to give back is
       fed again from an earlier tap of its own domain, a clock gate's own
       output included, with a second buffer beside a clock pin fed from
       afar; an SRAM takes the delay buffers that bring it nearest its aim.
       R20: registers 505.6 to 571.9 ps, none over 40 ps from the mean,
       SRAMs 488.4 to 508.9 ps; the clock-tree check 84.2 ps at SS.
     - the clock stage's report; the clock-tree check
   * - CR-16
     - The request queue's one-entry write buffer could not take the
       coalescer's next request in a cycle in which its write waited for a
       read in the same bank. At one read and one write a cycle the two
       pointers alternate banks together, so after an odd-length
       ``rq_ready`` stall every cycle brought the conflict, the skid buffer
       took a second wave and the hold rose: single-request streams were
       throttled to the output rate with about 11 requests in the unit.
     - high
     - A write buffer of one entry a bank (specification, Request queue).
       The buffer fills only after a read in the older entry's bank, so the
       coalescer stops only with all 128 entries allocated.
     - ``backpressure``: single-request waves with one ``rq_ready`` stall of
       each length from 1 to 8 cycles and with ``rq_ready`` low one cycle in
       four, ``op_ready`` checked against the allocated count at every edge
   * - CR-17
     - The top's timing views were written without the constraints' derate
       (``write_timing_model`` sets it aside), with every input and ``clk``
       at 0 ps of slew and ``scan_en`` free, so the chip would read port
       timing kinder than sign-off, hold at the output-port registers
       included, and see shift arcs at 1 GHz. No check read the views.
     - high
     - The views carry derated delays through a re-read SDF written with
       each input still driven on its routed net, the driver's slew at
       every input, ``scan_en`` at 0 and the outputs' SDF without the port
       load. Each corner has a hold view (output arcs from the early
       delays) and a setup view (from the late delays), read as the chip's
       minimum and maximum libraries. ``make handoff-check`` times the pair
       against the port budgets. On R23 every family matches sign-off
       within 1.4 ps at SS and FF.
     - ``make handoff-check``
   * - CR-18
     - The clock stage could reach a late register only from a net of its
       own gate's tree within 90 um. In R23 the leaf of the seven
       ``dw_index`` registers in the south strip stood 66 um north of them,
       above ``u_tile4``, and the gate 100 um away. Their clock crossed the
       tile with 145 ps of slew at SS, and they stayed 95 ps after the mean:
       port skew 82.9 ps at SS against 50.
     - high
     - A register whose leaf stands on the far side of a tile is moved
       beside the leaf before the first branch round (specification, Floorplan
       and clocking). In the last trim round, which splits nothing, a single
       late register is also fed from a tap near the buffers below its long
       wire. R25: port skew 32.0 ps at SS, registers 511.2 to 584.4 ps.
     - the clock stage's report; the sign-off clock check
