Lupine-AGU integration notes
============================

``agu_top`` is delivered to the chip as one hard macro. It contains eight
instances of the hardened tile ``agu_tile`` in a row along its south edge,
two ``fakeram7_128x64`` descriptor-table macros and four ``fakeram7_64x256``
request-queue macros, and it is placed between the vector register file on
the south and the L1 data cache on the north. Both levels pass the sign-off
command; two of the project's own checks (flat timing of both levels, and
the clock tree across the hierarchy) do not, and are listed at the end. The
figures below come from run record R16, the build of release 1.2 (its top
made with ``make`` from R14's build from the clock-tree stage on, the tile
and the top's placement R13's), or from an earlier run where one is named.

Outline and pins
----------------

=========  =====================  ==============  ===========  ==================
level      outline                routing layers  supply pins  signal pin layers
=========  =====================  ==============  ===========  ==================
agu_top    652.320 x 142.560 um   M1 to M7        M8 and M9    M5 (north, south), M4 (west)
agu_tile   73.872 x 57.780 um     M1 to M6        M6           M5 (north, south), M4 (west, east)
=========  =====================  ==============  ===========  ==================

The top's pins lie on three edges. The east edge has none.

======  =====  ============================================================
edge    pins   ports
======  =====  ============================================================
south   2,279  operand port (``op_*``) and descriptor write port (``dw_*``)
north   347    request port (``rq_*``), ``clk`` and ``rst_n`` at the centre
west    94     APB (``apb_*``), ``scan_en``, ``scan_in``, ``scan_out``
======  =====  ============================================================

Lane ``l``'s ``op_index``, ``op_offset`` and ``op_mask`` pins lie directly
under tile ``l/4``, and the other south pins are near the centre. The south
pins reach 0.24 um into the die and the north and west pins 0.084 um, so the
neighbours can abut the macro on the south and north edges with their own
pins facing these. The register file must drive the south pins and the L1
must take the request port on the north edge within the port budgets below.

Power
-----

The top has M1 and M2 rails in its own cell rows, M5 and M6 straps where it
has rows, M7 straps over the tiles that land on the tiles' M6 straps, and M8
and M9 over the whole die. M8 and M9 carry power alone and are the supply
pins of the abstract.

=====  ==========  ========  =======  =========
layer  direction   width     spacing  pitch
=====  ==========  ========  =======  =========
M8     horizontal  1.6 um    0.8 um   10.8 um
M9     vertical    1.6 um    0.8 um   12.5 um
=====  ==========  ========  =======  =========

The static IR limit of 3% per rail is shared between the levels, because
their drops add: 0.5% in the tile and 2.5% in the top. The top's figures
assume that the chip feeds each rail through bumps on a 50 um pitch, landing
on the M9 strap nearest to each bump. There are 39 feed points for each rail,
in three rows at y = 21.28, 71.28 and 121.28 um. VDD is fed at x = 8.832 um
and every 50 um up to 608.832 um, and VSS at x = 43.932 um and every 50 um up
to 643.932 um. The sign-off configuration holds the exact list, which is
written from the top's grid by ``scripts/bump_sources.tcl``. A chip grid that
feeds the macro more sparsely than this must budget the extra drop itself.

=========  ===========  ====================  ===========
level      share        drop                  run
=========  ===========  ====================  ===========
agu_tile   0.5%         0.165%                R13
agu_top    2.5%         VDD 2.02%, VSS 2.18%  R16
=========  ===========  ====================  ===========

In the top's analysis each tile draws the power of its own sign-off run, and
each descriptor macro draws 1.0 mW and each queue macro 2.5 mW.

Clocks
------

``clk`` is the core clock, 1.0 GHz in the functional mode and 100 MHz in the
shift mode. The tree is built inside the macro from the ``clk`` pin, and its
insertion delay is the mean clock arrival at the top's registers. The tiles'
flops are clocked with the top's, because the tiles' branch arrives about one
tile insertion delay ahead.

========  ==================  ==================  =======================
corner    ``clk`` to top      tile ``clk`` pin    ``apb_clk`` to top
          registers           to tile registers   registers
========  ==================  ==================  =======================
SS        522.9 ps            230.6 ps            111.3 ps
TT        386.7 ps            169.3 ps            82.4 ps
FF        310.2 ps            134.7 ps            66.0 ps
========  ==================  ==================  =======================

The table's figures are R13's. In R16 the project's clock-tree check reads
the top registers' mean arrival as 562.7 ps at SS and 417.5 ps at TT.

The port budgets count from this mean arrival, so the chip's clock must reach
the registers of the register file and of the L1 that exchange data with the
unit at the same time as it reaches the unit's registers. The chip tree
should therefore treat the ``clk`` pin as a sink with the insertion delay
above, which the Liberty views carry. The timing assumes a clock uncertainty
of 30 ps for setup and 10 ps for hold, so the chip's jitter and its skew to
the neighbours must fit within these. The pin is modelled as driven by a
``BUFx2_ASAP7_75t_L``.

``apb_clk`` is 100 MHz and asynchronous to ``clk``. It serves only the APB
logic at the west end. The crossings between the two domains are inside the
macro and need no constraint at the chip level.

Resets
------

``rst_n`` and ``apb_rst_n`` are active low and asynchronous at the pins. Each
passes a two-stage synchronizer and a third flip-flop in its own domain, and
every ready and valid output of the domain stays low until the edge after
the release. The path from each reset pin to the first synchronizer stage is
bounded to 1,000 ps and has no hold check.

===============  ==========================================================
reset            minimum length
===============  ==========================================================
``rst_n``        4 ``clk`` cycles and 4 ``apb_clk`` cycles (40 ns in the functional mode)
``apb_rst_n``    4 ``clk`` cycles and 4 ``apb_clk`` cycles (40 ns in the functional mode)
===============  ==========================================================

The core reset needs the ``apb_clk`` cycles because the APB side must see it
and drop its request before the core leaves reset, so both clocks must run
during either reset.

Scan
----

The design has full scan with five chains at the top. Chains 0 to 3 are on
``clk``. Each passes the matching chain of every tile from ``u_tile0`` to
``u_tile7`` and then the top's own flops. Chain 4 is on ``apb_clk`` and holds
only the APB logic's flops. No chain crosses a clock domain, so there are no
lock-up latches, and the shift paths' hold is timed in the ``shift`` mode. The
kit's scan flop has an inverted output only, so the data invert at every
stage. Every clock gate opens while ``scan_en`` is 1. Shift runs at 100 MHz
on both clocks.

=====  ===========  ===============  ===============  ===========  =======
chain  clock        ``scan_in``      ``scan_out``     tile flops   length
=====  ===========  ===============  ===============  ===========  =======
0      ``clk``      ``scan_in[0]``   ``scan_out[0]``  8 x 409      5,584
1      ``clk``      ``scan_in[1]``   ``scan_out[1]``  8 x 410      5,593
2      ``clk``      ``scan_in[2]``   ``scan_out[2]``  8 x 410      5,592
3      ``clk``      ``scan_in[3]``   ``scan_out[3]``  8 x 410      5,595
4      ``apb_clk``  ``scan_in[4]``   ``scan_out[4]``  none         57
=====  ===========  ===============  ===============  ===========  =======

The lengths are those stitched in R12 and again in R13 (the top's chain report and the tile's).

Port budgets
------------

Every budget counts from the mean clock arrival at the unit's registers of
the clock named. An input delay is the time after that edge within which the
neighbour's register, logic and wire deliver the data to the pin. An output
delay is the time before the next edge that the neighbour needs from the pin
to its register. The minimum of 0 for every port means that the neighbour's
data may change right at the edge on an input and that the neighbour's
capture needs no hold margin beyond the edge on an output.

==========================================  ======  =========  ========  =============
ports                                       edge    clock      max       min
==========================================  ======  =========  ========  =============
``op_*`` and ``dw_*`` inputs                south   ``clk``    400 ps    0
``op_ready``, ``dw_ready``                  south   ``clk``    400 ps    0
``rq_ready``                                north   ``clk``    400 ps    0
``rq_*`` outputs                            north   ``clk``    400 ps    0
``apb_*``                                   west    apb_clk    4 ns      0
``scan_en``, ``scan_in[3:0]``,              west    ``clk``    400 ps    0
``scan_out[3:0]``, functional mode
the same in the shift mode                  west    ``clk``    4 ns      0
``scan_in[4]``, ``scan_out[4]``             west    apb_clk    4 ns      0
``rst_n``, ``apb_rst_n``                    north,  none       1,000 ps  no hold check
                                            west
==========================================  ======  =========  ========  =============

Every input is driven as by a ``BUFx2_ASAP7_75t_L`` and every output carries
4 fF. Every pin has a slew limit of 320 ps. The neighbours therefore need a
buffer at least as strong as a ``BUFx2_ASAP7_75t_L`` at each pin that they
drive, placed close to it, and no more than 4 fF on each output.

Delivered views
---------------

``make handoff`` writes the views of both levels into ``build/handoff/LEVEL/``
from the final databases, after ``make signoff``. Nothing is rebuilt, and a
missing input stops it.

=============================  ================================================================
file                           content
=============================  ================================================================
``LEVEL.gds``                  layout; the top's holds the tile's layout and empty SRAM cells
``LEVEL.lef``                  abstract with the occupied layers blocked
``LEVEL_SS.lib`` and so on     timing model for each corner, with the clock's insertion delay
``agu_top_SS_late.lib`` ...    the top's setup model for each corner, see below
``LEVEL.v``                    netlist of the final database
``LEVEL_SS.spef`` and so on    parasitics of the sign-off run's extraction
``LEVEL_func.sdc``,            constraints of each mode, with propagated clocks and every
``LEVEL_shift.sdc``            value written out, readable without the repository
``register_fanout.txt``        registers with the most sinks; first line PASS or FAIL
``stage_balance.txt``          the tile's stage balance; first line PASS or FAIL
``liberty/``                   the kit's sequential Liberty for the shift mode, see below
=============================  ================================================================

=======  ========  ============  ========================
corner   voltage   temperature   use
=======  ========  ============  ========================
SS       0.63 V    100 C         setup and hold
TT       0.70 V    25 C          clock slew
FF       0.77 V    0 C           hold
=======  ========  ============  ========================

The top's timing models are written from the routed top and its extracted
parasitics, one corner a session, with the functional constraints, ``scan_en``
held at 0 and the clocks propagated, so the shift paths carry no arcs. Every
delay in them carries the on-chip variation of the constraints, 0.95 early and
1.05 late (0.90 and 1.10 on the SRAMs), and every input, ``clk`` included, is
timed at the slew that a ``BUFx2_ASAP7_75t_L`` gives on that input's own load.
The chip must therefore time the ``agu_top`` cell without a derate of its own,
and drive ``clk`` and each input as the budgets assume, since the driver's
delay into the pin's lumped load is left to the chip's timer. An input's
setup and hold arcs reproduce both sign-off checks. A clock-to-output arc
holds one table, so the top has two models a corner. ``agu_top_SS.lib``
takes its output arcs from the early delays and serves hold, and
``agu_top_SS_late.lib`` takes them from the late delays and serves setup.
Their input arcs are equal. The chip reads them as its minimum and maximum
libraries (in OpenSTA ``read_liberty -min`` and ``-max``). Either one alone
reads one of the output checks kinder than sign-off, by up to 99 ps of
setup at SS with the hold model (R21).

The kit ships the SRAM macros as layout abstracts with one typical model each.
The SRAMs' GDS cells are empty, so the chip must merge their layouts. The
timing at every corner uses the typical model with a derate of 10% instead of
5%, and every figure on a path through an SRAM is an estimate. This includes
the top's worst setup path, which starts at a descriptor macro.

The kit's clock gates (``ICGx*``) carry a condition on the falling arc from
``CLK`` to ``GCLK``. With ``scan_en`` held at 1, OpenSTA and OpenROAD then
clock no register behind a gate, and the shift mode loses most of its paths
(2,880 unconstrained endpoints in the tile, R12). The hand-off's ``liberty/``
folder holds the kit's sequential Liberty with exactly that condition
removed, as the sign-off's timing reads it. The shift mode must be timed with
it, and its constraints were written with it.

The ASAP7 kit has one set of extraction rules, so the three SPEF files hold
the same extraction. ``make handoff-check`` reads each level's hand-off
netlist, SPEF and SDC in a fresh ``sta`` session, with only the kit's Liberty
(the sequential part from ``liberty/``), the SRAM models and the tile's
hand-off views. It compares the worst setup slack at SS and the worst hold
slack at SS and FF, in both modes, with the sign-off run's figures, and fails
on a difference of more than 2 ps. On R23, R16, R14 and R13 every figure agreed
within 0.3 ps (on R12 within 1.1 ps), and on R25 within 0.8 ps. The differences come from the reference register:
the hand-off SDC names one for all three corners, the sign-off run one for
each corner.

The check then times the top's SS and FF models alone, in a wrapper that
drives every input with a ``BUFx2_ASAP7_75t_L`` and loads every output with
4 fF, as the port budgets assume. Each port delay of the hand-off SDC counts
there from the arrival at its reference register on the netlist, taken late
for a maximum and early for a minimum, as sign-off takes it. The worst setup
and hold slack of the paths from the inputs is compared with the same paths
timed on the hand-off netlist, and that of the paths to the outputs with the
sign-off run's own figures for output paths, which the netlist must match as
well. The pair of models is read as the chip would read it. A difference of
more than 2 ps fails. On R23 every family agreed within 1.4 ps at SS and FF.
On R25 the SS output setup family failed at 2.4 ps (Open items), and every
other family agreed within 0.7 ps.

Open items
----------

The pending list in ``signoff/`` names every check that has not passed, with
its current figure.

The delivered build is still release 1.2 (R16), of the RTL before the
request queue's write buffer took one entry a bank (design review CR-16).
On it two own checks fail: flat hold at SS misses by 2.8 ps from
``u_tile4``'s lane outputs into the top's collect registers, and the clock
tree's skew across the hierarchy is 106.3 ps at SS against 100 ps. Its top
views were written without the derate and the port slews and with
``scan_en`` free (design review CR-17), so hold at the top's outputs should
be timed on its hand-off netlist and SPEF rather than on those views.

R25 is the layout of the current RTL on the fixed outline. Both levels
pass the sign-off command, and every own check passes: flat timing (setup
+0.1 ps and hold +6.1 ps at SS, hold +5.0 ps at FF), the clock skew across
the hierarchy (82.9 ps at SS) and the top's utilization (51.94%). It has not
been handed off as a release. Open on R25:

- the top's SS setup view (``agu_top_SS_late.lib``) gives the worst output
  setup slack, at ``dw_ready``, as 256.9 ps, and sign-off 259.4 ps. The
  2.4 ps lie on the pessimistic side but beyond the 2 ps that
  ``make handoff-check`` allows; the hand-off netlist reads 258.6 ps. Every
  other family of both corners agrees within 0.7 ps.

The tile's views, which the top's flow and sign-off read, are written
without three corrections that the top's view stage makes. The
clock-to-output SDF is written with the 4 fF port load, which the table then
adds again, the SDF's timing checks are read back with their late value for
hold as well, and the output tables are neither moved onto the net's load
nor derated. Each makes hold from the tiles' outputs read kinder
on the views. This was found by reading the scripts and is not measured; the
flat-timing check, which reads the tile's netlist, passes on R25.
