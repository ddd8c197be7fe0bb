R08 top clock tree, global route and a whole sign-off run without routing
=========================================================================

The fourth placement of R07 went through the clock-tree stage and into the
route stage. Detailed routing was not reached in this session, so the
sign-off command was run once on a final database written from the clock-tree
database (``flow/agu_top/final.tcl`` on ``cts.odb``, streamed to GDS with the
routed tile), to judge everything that needs no routing.

Clock tree
----------

The hold repair found 7,756 endpoints and stopped at its buffer allowance
(RSZ-0060, 7,784 buffers); the stage report after it::

    worst slack max -13.94   (placement parasitics, propagated clocks)
    worst slack min -124.13

Global route after the tree
---------------------------

The hold buffers at the operand inputs sit in the south strip, where the
instruction fields are broadcast to all eight tiles. Global routing then
overflowed by 12,360, almost all of it in the south strip, and rip-up rounds
took two to three minutes each without clearing it::

    Total          7447262       1327889           17.83%            28 / 18 / 12360
    worst slack max -292.99
    tns max -104831.15

The worst paths run from the descriptor table macros through the decode into
the tiles. The macros' outputs change at 1,115 ps, so their clock pins are
reached about 875 ps after the edge: the register leaf that each hangs on is
37 to 46 um away, and with routed parasitics that wire is slow. Setup repair
on a fifth of the failing endpoints left -198 ps. The route stage was stopped
in its hold repair at global route.

Sign-off run on the clock-tree database
---------------------------------------

``signoff run signoff/agu_top.toml``::

    SIGNOFF FAIL agu_top (not signed off): 6 passed; failed: gatesim, equiv, placement, macros,
      grid, antenna, drc, levels, goals; open: rtl, structure, crossings, routing, power, ir,
      lvs, corners, parasitics, ...

Every check listed as failed failed only because its pending row had become
stale: each passed (gate-level simulation, equivalence of the synthesized and
final netlists, placement, macros, grid, DRC on 185 of 923 windows with the
SRAMs as black boxes, levels and goals). Structure and crossings then passed
with an allowance for the 31 unread APB write-data bits and entries for the
APB handshake (``--only structure,crossings``). Extraction found no routed
net, so timing, power and IR were not judged, and routing and LVS report the
open nets. The RTL comparison leaves 5,007 registers unmatched and 33
differing, all downstream of the 223 register clones, while equivalence of
the synthesized and final netlists passes; this is not explained yet.

Next
----

- Hang each SRAM's clock pin on a buffer placed at the pin, and clock the
  descriptor macros early, since their inputs come from write registers with
  slack and their outputs feed the longest path.
- Give the south strip room for the operand inputs' hold buffers and the
  instruction-field broadcast, which changes the top's outline.
- Reduce the skew between the gated trees, which causes most of the scan-path
  hold repair.

Not run on this database: flat timing and the clock-tree check (both need the
top's sign-off parasitics), and the register fanout, SLVT, floorplan and scan
checks of the final top.
