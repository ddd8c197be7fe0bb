Lupine-AGU interface
====================

This manual gives what is seen at the ports and software-visible registers of
``agu_top`` and of its hardened tile ``agu_tile``, cycle by cycle, so that the
block can be verified from it. Times are rising edges of ``clk`` unless another
clock is named. A transfer on a valid/ready port happens at an edge where both
signals are sampled high. On the operand and descriptor write ports the
source may change or withdraw its offer before the transfer; only what is
sampled at the transfer edge counts. Every ready and valid output is driven from a
flip-flop and does not depend on the valid or ready it is paired with.

Ports of agu_top
----------------

Core clock, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~~~

============  =====  =====  ==============================================
signal        dir    width  meaning
============  =====  =====  ==============================================
``clk``       in     1      core clock, 1.0 GHz
``rst_n``     in     1      core reset, active low, asynchronous at the pin
``scan_en``   in     1      scan shift enable, 0 in functional mode
``scan_in``   in     5      chains 0 to 3 on ``clk``, chain 4 on ``apb_clk``
``scan_out``  out    5      chain outputs, same numbering
============  =====  =====  ==============================================

Operand port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

===============  =====  =====  ==================================================
signal           dir    width  meaning
===============  =====  =====  ==================================================
``op_valid``     in     1      an instruction is offered
``op_ready``     out    1      the unit accepts an instruction at this edge
``op_index``     in     1024   lane ``l`` index in bits ``[32l+31:32l]``
``op_offset``    in     1024   lane ``l`` byte offset in bits ``[32l+31:32l]``
``op_mask``      in     32     lane ``l`` takes part when bit ``l`` is 1
``op_desc``      in     7      descriptor table entry
``op_imm``       in     12     immediate offset, added to every lane offset
``op_soffset``   in     32     scalar offset, added to every lane address
``op_store``     in     1      1 for a store, 0 for a load
``op_tag``       in     8      returned with every request of the instruction
===============  =====  =====  ==================================================

Descriptor write port (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ================================
signal         dir    width  meaning
=============  =====  =====  ================================
``dw_valid``   in     1      a descriptor write is offered
``dw_ready``   out    1      the write register is empty
``dw_index``   in     7      table entry to write
``dw_data``    in     128    the descriptor, format below
=============  =====  =====  ================================

Request port (north edge)
~~~~~~~~~~~~~~~~~~~~~~~~~

=============  =====  =====  ===========================================================
signal         dir    width  meaning
=============  =====  =====  ===========================================================
``rq_valid``   out    1      a request is offered
``rq_ready``   in     1      the L1 takes the request at this edge
``rq_line``    out    41     line address, byte address ``[47:7]``
``rq_lanes``   out    32     lanes served by this request
``rq_offset``  out    224    lane ``l`` byte offset in the line, bits ``[7l+6:7l]``
``rq_zero``    out    32     load lanes that are out of range and read as zero
``rq_size``    out    2      element size code of the instruction
``rq_store``   out    1      the instruction is a store
``rq_tag``     out    8      the instruction's ``op_tag``
``rq_first``   out    1      first request of the instruction
``rq_last``    out    1      last request of the instruction
``rq_split``   out    1      the single lane of this request straddles into the next line
=============  =====  =====  ===========================================================

Once ``rq_valid`` is high, it and every payload signal hold until the
transfer, except that a core reset withdraws the request (see Resets).

APB (west edge)
~~~~~~~~~~~~~~~

===============  =====  =====  ==============================================
signal           dir    width  meaning
===============  =====  =====  ==============================================
``apb_clk``      in     1      APB clock, 100 MHz, asynchronous to ``clk``
``apb_rst_n``    in     1      APB reset, active low, asynchronous at the pin
``apb_addr``     in     12     byte address
``apb_sel``      in     1      select
``apb_enable``   in     1      access phase
``apb_write``    in     1      1 for a write
``apb_wdata``    in     32     write data
``apb_rdata``    out    32     read data, valid while ``apb_ready`` is high
``apb_ready``    out    1      the access completes at this ``apb_clk`` edge
``apb_slverr``   out    1      the access failed, valid while ``apb_ready`` is high
===============  =====  =====  ==============================================

``apb_clk`` may stop between accesses, but not during either reset.

``apb_rdata`` and ``apb_slverr`` are 0 in every cycle in which ``apb_ready``
is low. ``apb_ready`` is high for exactly one cycle for each access.

Descriptor format
-----------------

=========  ============  ==============================================
bits       field         meaning
=========  ============  ==============================================
[47:0]     base          byte address of the buffer
[61:48]    stride        record size ``S`` in bytes; 0 marks a raw buffer
[93:62]    records       record count, or byte size of a raw buffer
[94]       swizzle       thread-interleaved swizzling enabled
[96:95]    index stride  ``is`` = 8, 16, 32 or 64 for codes 0 to 3
[98:97]    element size  ``es`` = 2, 4, 8 or 16 bytes for codes 0 to 3
[127:99]   reserved      ignored
=========  ============  ==============================================

Address and range
-----------------

All arithmetic is unsigned. For lane ``l`` let ``idx`` be its index, ``off`` =
lane offset + ``op_imm`` as a 33-bit sum (no wrap), and ``sb`` = base +
``op_soffset``. The buffer is structured when ``S`` is not 0 and raw when it
is. In a raw buffer ``idx`` is taken as 0.

================  =================================================================================  =================================
case              address, modulo 2^48                                                               in range
================  =================================================================================  =================================
no swizzle        ``sb + idx*S + off``                                                               structured: ``idx < records`` and ``off < S``; raw: ``off < records``
swizzle           ``sb + ((idx/is)*S + (off/es)*es)*is + (idx%is)*es + off%es``                      as above
================  =================================================================================  =================================

The scalar offset moves the address but takes no part in the range check. A
lane is live when its mask bit is 1 and it is in range. A lane whose mask bit
is 1 and which is out of range is a zero lane in a load and a dropped lane in
a store. A lane whose mask bit is 0 is neither. The line of a lane is address
``[47:7]`` and its byte offset is address ``[6:0]``. A lane straddles when
byte offset + ``es`` > 128.

Requests
--------

Live lanes are grouped into runs in lane order. Lane ``k`` joins the run of
lane ``k-1`` when both are live, both have the same line and neither
straddles. Every run becomes one request, and the requests of an instruction
leave in the order of their lowest lane, with no request of another
instruction between them. Instructions leave in the order in which they were
accepted.

==============  ====================================================================
field           value in a request
==============  ====================================================================
``rq_line``     the run's line; 0 in an empty request
``rq_lanes``    one bit for each lane of the run; 0 in an empty request
``rq_offset``   the byte offset of each lane of the run, 0 in every other lane field
``rq_zero``     the zero lanes of the instruction in its first request, else 0
``rq_size``     element size code of the descriptor
``rq_store``    ``op_store``
``rq_tag``      ``op_tag``
``rq_first``    1 in the first request of the instruction
``rq_last``     1 in the last request of the instruction
``rq_split``    1 when the run is one straddling lane
==============  ====================================================================

An instruction with no live lane sends one empty request (``rq_lanes`` = 0,
``rq_first`` = ``rq_last`` = 1), which carries its zero lanes and asks the L1
for no data. A store's out-of-range lanes appear in no request.

A request with ``rq_split`` = 1 is one transfer for one element that covers
bytes ``rq_offset`` to 127 of line ``rq_line`` and bytes 0 to ``rq_offset`` +
``es`` - 129 of line ``rq_line`` + 1 (modulo 2^41). The L1 accesses both lines
for it. No second request is sent.

Throughput and latency
----------------------

The unit accepts one instruction in every cycle in which ``op_ready`` is high,
and sends at most one request a cycle. With ``rq_ready`` high, an instruction
that makes one request leaves no bubble, so a stream of aligned unit-stride
waves of 4-byte elements is accepted at one instruction a cycle (32 lanes a
cycle). An instruction of ``R`` requests occupies the coalescer for ``R``
cycles.

The block latency, from the edge that accepts an instruction to the first edge
at which its first request can be transferred, is 11 cycles with an empty
queue and ``rq_ready`` high. It is the same in every format and mode.

Back-pressure
-------------

``op_ready`` is low in a cycle when any of these holds: the core is in reset
(from the edge at which the core reset is asserted to the edge after the one
that releases it), the pipeline hold is asserted, or a descriptor write is
pending, and high in every other cycle. The hold is asserted when the two-entry skid
buffer ahead of the coalescer is full, and freezes every pipeline stage from
the operand registers to the coalescer input at once, so no accepted
instruction is lost or repeated however long ``rq_ready`` stays low.

Descriptor writes
-----------------

A descriptor write is taken into a one-entry write register. ``dw_ready`` is
high while that register is empty and the core is out of reset. Once the
register is full, ``op_ready`` is low until the table macro has been written.
The macro is written at the first edge at which no table read result is held
waiting behind a hold, normally the edge after the write was accepted, so one
write costs one operand cycle and ``dw_ready`` returns high in the cycle after
that.

============================================  ===================================================
case                                          outcome
============================================  ===================================================
write and instruction accepted at one edge    the instruction reads the old descriptor
instruction accepted after a write            it reads the new descriptor
writes back to back                           one write every two cycles, applied in order
write while a table read waits behind hold    the write waits until the read is captured
============================================  ===================================================

The table is not changed by either reset. Its entries are undefined after
power-up until written.

Request queue
-------------

The queue holds up to 128 requests in four single-port macros, two banks of
two macros side by side, selected by bit 0 of the entry number. In each cycle
a bank serves either one read or one write. Where the read of one entry and
the write of another meet in the same bank, the read goes first and the write
waits in a write buffer of one entry a bank. This changes no order and no
content and holds up no other request. A two-entry prefetch
behind the read side keeps one request leaving every cycle while ``rq_ready``
is high.

APB registers
-------------

All registers are in the core domain, 32 bits wide, at word addresses.

=========  =============  ======  ==============  =============================================
address    name           access  reset           content
=========  =============  ======  ==============  =============================================
``0x000``  ``ID``         RO      ``0x41475501``  block identifier
``0x004``  ``CTRL``       RW      ``0x00000001``  bit 0 is the count enable, other bits read 0
``0x008``  ``LOAD_OOR``   RO/WC   0               zero lanes of loads, counted
``0x00C``  ``STORE_OOR``  RO/WC   0               dropped lanes of stores, counted
=========  =============  ======  ==============  =============================================

A write of any value to a counter clears it, and a lane counted in the same
cycle is lost. Counters saturate at ``0xFFFFFFFF`` and count only while
``CTRL[0]`` is 1. A lane is counted when its instruction enters the
coalescer's skid buffer, which is about six cycles after it is accepted, so a
counter read while instructions are in flight returns any value between the
counts before and after them. Any other address, and a write to ``ID``,
completes with ``apb_slverr`` = 1, read data 0 and no effect.

An access takes the setup cycle, then at least three ``apb_clk`` cycles
while it crosses into the core domain by a four-phase request and
acknowledge handshake, and completes with ``apb_ready`` in the cycle after
them, so ``apb_ready`` is high in the fourth access cycle at the earliest. The address, write
data and direction are held in the APB domain until the core has
acknowledged, and the read data and error flag are held in the core domain
until the APB side has taken them.

Resets
------

================  =============================================================================================  ===========================================
reset             what it clears                                                                                 minimum length
================  =============================================================================================  ===========================================
``rst_n``         every valid bit of the pipeline, skid, coalescer, queue pointers, write register, hold,        4 ``apb_clk`` cycles and 4 ``clk`` cycles
                  ``CTRL`` and the counters, the core side of the APB handshake
``apb_rst_n``     the APB access state, the request flag and the acknowledge synchronizer                        4 ``apb_clk`` cycles and 4 ``clk`` cycles
================  =============================================================================================  ===========================================

Both pins are synchronized into their own clock by two flip-flops, and a
third flip-flop applies the reset. The core reset is asserted after the third
``clk`` edge at which ``rst_n`` is sampled low and released after the third
edge at which it is sampled high. ``op_ready``, ``dw_ready`` and ``rq_valid``
fall at the same edge at which the core reset is asserted. ``op_ready`` and
``dw_ready`` rise again at the edge after the one that releases it, and
``rq_valid`` no earlier, so no transfer is accepted or
offered while the logic behind the port is in reset, including the first reset
cycle. The APB side treats ``apb_ready`` the same way with its own reset. A request that was
offered when the core reset arrives is withdrawn. Instructions in flight and
requests in the queue are discarded. So is a descriptor write that has not
been written to the macro by the edge at which the core reset is asserted,
one accepted at that edge included, and the table keeps the old entry. An
instruction accepted at that edge is discarded too. ``apb_ready`` is low likewise while the
APB side is in reset.

``rst_n`` is also synchronized into the ``apb_clk`` domain. While the APB side
sees the core in reset, a pending access ends with ``apb_slverr`` = 1 and
read data 0, with ``apb_ready`` high in the cycle after the third ``apb_clk``
edge at which ``rst_n`` is sampled low, and a new access completes that way in its first access cycle.
An access whose start is sampled while ``rst_n`` is low ends with
``apb_slverr``; one whose start is four or more ``apb_clk`` edges after
``rst_n`` rose is performed. The start is the setup cycle, or, for an access
offered during an APB reset, the first cycle after the APB side's reset is
released. With the minimum reset length the APB side has
dropped its request before the core reset is released, so an access that
ended with ``apb_slverr`` is never performed later, and whatever it did
before the reset is cleared by the reset.

An access that is offered while the APB side is in reset is not taken until
the reset has ended. The APB side starts an access on ``apb_sel`` alone, so an
access whose setup cycle fell in the reset is taken up from its access phase
and completes normally, with ``apb_ready`` no earlier than the edge after the
APB side's reset is released. ``apb_enable`` is not needed for this and is
not read.

An APB reset alone leaves the core domain untouched. An access cut short by
it is performed at most once, with the address and data that were offered,
because the held address and data have no reset and the core acts only on a
rising request. An access that the master still offers when the APB reset
ends is taken up again and may be performed a second time, which none of
these registers can show.

Scan
----

In the ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz. Every
flip-flop is a scan flop on a chain of its own clock domain, and every clock
gate passes the clock while ``scan_en`` is 1. The scan flops of the kit have
only an inverted output, so a chain inverts the data at every stage: a chain
of ``n`` flops gives at ``scan_out`` the value shifted in ``n`` cycles
earlier, inverted when ``n`` is odd. Each synchronizer lies on its chain as an
ordered segment, first stage then second, and no chain ends on a first stage.
In the RTL the scan outputs are 0; the chains are stitched after placement.

Ports of agu_tile
-----------------

The tile serves ``LANES`` = 4 lanes. Tile ``t`` serves lanes ``4t`` to
``4t+3``; its local lane ``j`` is wave lane ``4t+j``.

===================  =====  ==========  ================================================================
signal               dir    width       meaning
===================  =====  ==========  ================================================================
``clk``              in     1           core clock
``rst_n``            in     1           synchronous reset, active low
``hold``             in     1           freeze every stage
``in_valid``         in     1           a wave slice is presented
``in_index``         in     32*LANES    lane indices
``in_offset``        in     32*LANES    lane offsets
``in_mask``          in     LANES       lane mask
``in_imm``           in     12          immediate offset
``in_soffset``       in     32          scalar offset
``in_base``          in     48          descriptor base
``in_stride``        in     14          descriptor stride
``in_booth``         in     24          radix-4 Booth digits of the stride, ``{neg, two, one}`` per digit
``in_records``       in     32          descriptor record count
``in_swizzle``       in     1           swizzle enable
``in_raw``           in     1           stride is 0
``in_index_shift``   in     4           one-hot, bit ``k`` for ``is`` = 8 << ``k``
``in_elem_shift``    in     4           one-hot, bit ``k`` for ``es`` = 2 << ``k``
``out_valid``        out    1           the slice's results are presented
``out_line``         out    41*LANES    lane lines
``out_byte``         out    7*LANES     lane byte offsets
``out_live``         out    LANES       mask bit set and in range
``out_oor``          out    LANES       mask bit set and out of range
``out_straddle``     out    LANES       byte offset + ``es`` > 128
``scan_en``          in     1           scan shift enable
``scan_in``          in     4           chain inputs
``scan_out``         out    4           chain outputs
===================  =====  ==========  ================================================================

Booth digit ``j`` (0 to 7) of the stride ``s`` is ``-2 s[2j+1] + s[2j] +
s[2j-1]`` with ``s[-1]`` = ``s[14]`` = ``s[15]`` = 0, encoded as one =
``s[2j] ^ s[2j-1]``, two = ``s[2j+1] & ~s[2j] & ~s[2j-1] | ~s[2j+1] & s[2j] &
s[2j-1]`` and neg = ``s[2j+1] & ~(s[2j] & s[2j-1])``, in bits ``[3j+2:3j]``.

The tile samples its inputs at an edge where ``in_valid`` is 1 and ``hold``
is 0, and presents the results with ``out_valid`` = 1 after the fourth such
edge counted from there, so its port-to-port latency is 4 cycles in every
format. While ``hold`` is 1 every stage, valid bits included, keeps its
content. ``out_valid`` is cleared by reset; the other outputs are undefined
until the first result.
