Integration notes
=================

``cdef_search`` is the CDEF strength search engine of the AV1 encoder, a
flat ASAP7 block of 339.984 x 350.460 um that the SoC places twice, once
for each encoder core. The two instances are identical and use the same
views. Each runs on its core's clock at 1.0395 GHz (0.962 ns) and takes
its configuration from the SoC's register ring at 100 MHz. The interface
document gives what is seen at the ports and registers, and the
specification gives the design and its physical plan. These notes give
what you need to place, connect, time and test the two instances.

The figures below come from the final layout ``route_13`` and its
sign-off run ``signoff_12``, unless a figure names another run. Figures
that rest on the SRAM abstracts are estimates, as the last section
explains.

Hand-off views
--------------

``make views`` writes every view from the final layout into
``build/flow/slew_eco/views``, and ``make check-views`` checks that they
agree (see the design checks document).

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Content
   * - LEF abstract
     - ``cdef_search.lef``
     - Outline, signal pins on M4 (west and east edges) and M5 (south
       edge), the supply pins ``VDD`` and ``VSS`` as their M9 straps only,
       and obstructions over the whole block on M1 to M8
   * - GDS
     - ``build/flow/slew_eco/gds/cdef_search.gds``
     - The routed layout. The SRAMs stand in it as empty cells, to be
       merged as described under SRAM layouts
   * - Liberty
     - ``cdef_search_SS_aged.lib``, ``cdef_search_TT.lib``,
       ``cdef_search_FF.lib``
     - Timing model at each corner, with the insertion delay of both
       clocks and the arcs of ``scan_en``. ``SS_aged`` is the kit's SS
       library aged by the project
   * - Netlist
     - ``cdef_search.v``
     - The routed netlist with its scan chains
   * - SPEF
     - ``cdef_search_SS_aged.spef``, ``cdef_search_TT.spef``,
       ``cdef_search_FF.spef``
     - Extracted parasitics at each corner
   * - SDC
     - ``cdef_search_func.sdc``, ``cdef_search_shift.sdc``
     - The block's constraints in ``func`` and ``shift``, standalone

The SDC views hold only numbers and object names, and source nothing. The
port delays in them are referred to the clock pin of one register
(``-reference_pin``), the one whose arrival lies closest to the mean
arrival at the registers. They are meant for timing the block itself with
its netlist and SPEF. At the SoC you time the block through its Liberty
model, whose port arcs already include these budgets.

The view check compares the ``SS_aged`` model with the final layout's
own timing in ``func``, on the same SPEF and the same SDC, at a pin
transition of 0 ps and the 10 fF load. It allows 10 ps between the two.
Setup and hold at the inputs agree within 0.1 ps. The clock-to-output
arcs leave out the 5% derate (see Ports and budgets), so the check
divides the layout's arrival by the derate first. What remains is up to
0.86 ps (``scan_out[5]``) on the views of ``route_13``. The
tolerance of 10 ps is a fifth of the 50 ps by which the check's fault
target moves an arc. The models are written with ``scan_en`` free, so
they carry its setup and hold arcs against ``clk``, about 1.15 ns and
0.29 ns at ``SS_aged``. ``scan_en`` therefore cannot switch within a
functional cycle, and ``func`` holds it low. The models also hold arcs
of ``scan_en`` against ``ring_clk``, for chain 16, which the check does
not compare, because the SDC of the models gives ``scan_en`` a budget on
``clk`` alone.

Placement and supply
--------------------

The block's supply pins are its M9 straps. The 13 ``VDD`` and 14
``VSS`` straps are 1.6 um wide and run the full height of the block. The
``VDD`` straps are centred at x = 18.75 + 25k um and the ``VSS`` straps
at x = 6.25 + 25k um, in the block's own coordinates.

The block's IR drop was analysed with the SoC's bumps on a 50 um pitch
for each rail, each bump fed at five points on the strap under a 16 um
pad. In the block's coordinates the ``VDD`` bumps stand at
(18.75 + 50i, 25 + 50j) um and the ``VSS`` bumps at
(6.25 + 50i, 50 + 50j) um, so every bump lands on a strap of its own rail
(design review finding DR-17). You must place each instance so that the
SoC's bumps fall on exactly these positions. With a ``VDD`` bump of the
SoC at (Xv, Yv), and its ``VSS`` bumps offset by (-12.5, +25) um, the
allowed orientations and origins are:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Orientation
     - Origin x
     - Origin y
     - Pins
   * - ``N`` (R0)
     - Xv - 18.75 + 50m um
     - Yv - 25 + 50n um
     - As in the LEF
   * - ``FS`` (MX)
     - Xv - 18.75 + 50m um
     - Yv - 325.46 + 50n um
     - South edge pins move to the north edge

m and n are any integers. The other orientations are not allowed. ``FN``
and ``S`` put the ``VSS`` bumps on other straps than those analysed, and
the rotations turn the straps across the bump columns. An instance moved
by 25 um in x (origin x = Xv - 43.75 + 50m um, in either orientation)
still finds a strap under every bump, but ``VDD`` then has six bump
columns instead of seven. Its drop rises to 2.46%, which leaves the SoC
0.3 mV (table below), so use that position only where the SoC's grid is
shown to drop less between the bump and the strap. The origin must
also lie on the SoC's own placement grid for macros, so choose the bump
grid with both in view. The bump pitch of 50 um must be confirmed by the
SoC. Any other pitch needs a new grid and a new analysis of the block.

Static IR drop may reach 2.5% on each rail, counted from the bump to the
cells. The drops of the SoC's metal between a bump and the block's M9
straps and of the block itself add, so the SoC has what the block leaves.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Block, ``signoff_12`` (estimate)
     - Left for the SoC's grid
     - Moved 25 um in x, ``ir_shift25_r11`` (estimate)
     - Left for the SoC's grid when moved
   * - ``VDD``
     - 2.5% (17.5 mV)
     - 1.54% (10.8 mV)
     - 0.96% (6.7 mV)
     - 2.46% (17.2 mV)
     - 0.04% (0.3 mV)
   * - ``VSS``
     - 2.5% (17.5 mV)
     - 1.86% (13.0 mV)
     - 0.64% (4.5 mV)
     - 1.90% (13.3 mV)
     - 0.60% (4.2 mV)

With the instance moved, the worst ``VDD`` drop lies at the west edge
(x = 0.2 um), 43.75 um from the nearest bump column instead of 18.75 um.

Signals inside the block use M1 to M7 and its clock trunks M6 and M7. M8
and M9 carry only its supply grid. The LEF obstructs M1 to M8 over the
whole block, so the SoC routes no signal across it below M9.

Clocks
------

The block has two clocks, asynchronous to each other. Each enters at its
south-edge pin and drives its own tree inside the block. You balance
``clk`` and ``ring_clk`` to each instance from the insertion delay in its
Liberty model. The table gives the earliest and latest arrival at the
block's registers for a rising clock with a transition of 0 ps at the
pin, from the Liberty views of ``route_13``.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min (ps)
     - ``clk`` max (ps)
     - ``ring_clk`` min (ps)
     - ``ring_clk`` max (ps)
   * - ``SS_aged``
     - 305.2
     - 474.0
     - 132.6
     - 142.7
   * - ``TT``
     - 221.0
     - 335.9
     - 93.3
     - 99.8
   * - ``FF``
     - 185.2
     - 276.2
     - 76.0
     - 81.0

At ``SS_aged`` both delays grow by about 20 ps at a pin transition of
90 ps. Keep the transition at both
clock pins within 50 ps at every corner. Both clocks must run while
their resets are asserted, because the logic behind the synchronisers
resets synchronously.

Ports and budgets
-----------------

Each budget is the external delay allowed outside the block, counted
from the mean arrival of the clock at the block's own registers. Every
input is taken as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF. Every port has a register next to its pin.

.. list-table::
   :header-rows: 1
   :widths: 15 8 8 33 18 18

   * - Interface
     - Edge
     - Layer
     - Ports
     - ``func``
     - ``shift``
   * - Reconstruction
     - West
     - M4
     - ``recon_valid``, ``recon_first``, ``recon_data[127:0]`` in,
       ``recon_ready`` out
     - In 430 ps, out 400 ps, on ``clk``
     - 4.5 ns
   * - Source
     - West
     - M4
     - ``source_valid``, ``source_first``, ``source_data[127:0]`` in,
       ``source_ready`` out
     - In 480 ps, out 400 ps, on ``clk``
     - 4.5 ns
   * - Presets
     - East
     - M4
     - ``preset_valid``, ``preset_first``, ``preset_last``,
       ``preset_data[63:0]`` out, ``preset_ready`` in
     - Out 400 ps, in 480 ps, on ``clk``
     - 4.5 ns
   * - Register ring
     - South
     - M5
     - ``ring_in_valid``, ``ring_in_data[7:0]`` in, ``ring_out_valid``,
       ``ring_out_data[7:0]`` out
     - 4.5 ns in and out, on ``ring_clk``
     - 4.5 ns
   * - Clocks
     - South
     - M5
     - ``clk``, ``ring_clk`` in
     - 0.962 ns and 10 ns
     - 10 ns each
   * - Resets
     - South
     - M5
     - ``rst_n``, ``ring_rst_n`` in
     - Asynchronous. Pin to synchronisers within 962 ps (``rst_n``) and
       4.5 ns (``ring_rst_n``)
     - 4.5 ns
   * - Test
     - South
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]`` in,
       ``scan_out[16:0]`` out
     - 433 ps (45% of ``clk``), chain 16 on ``ring_clk`` 4.5 ns;
       ``scan_en`` and ``scan_mode`` held low
     - 4.5 ns; ``scan_mode`` held high, ``scan_en`` on ``clk`` and on
       ``ring_clk`` for chain 16
   * - Supply
     - Top
     - M9
     - ``VDD``, ``VSS``
     - 2.5% static IR drop on each rail
     -

The minimum external delay of every budget is 0 ps. Data transition at
every input must stay within 90 ps at every corner. In functional
operation ``scan_en``, ``scan_mode`` and ``scan_in`` must be held low.

The Liberty models include the block's 5% on-chip variation in their
setup and hold arcs, but not in their clock-to-output arcs. Apply the
same cell-delay derate to the instances at the SoC (1.05 late, 0.95
early), or the outputs are 5% optimistic, but no check derate, because
the setup and hold arcs already include it. The models leave out the setup of ``rst_n`` and ``ring_rst_n`` against their
own bounds, which the block's SDC gives as a ``set_max_delay`` on each.

Resets
------

Both resets are active low, asserted asynchronously and independent of
each other. Each passes a synchroniser of the block into its own clock
domain, followed by two retiming flops, so the logic and the port
handshakes see the reset only at rising edges of their clock.
``scan_mode`` holds every synchronised reset inactive.

.. list-table::
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - Reset
     - Synchronisers
     - Assertion acts at
     - Release acts at
     - Ready after release
   * - ``rst_n``
     - ``u_core_reset``, ``u_west_reset``, ``u_east_reset``, two stages
       and two retiming flops each, on ``clk``
     - Second ``clk`` edge after the fall
     - Fourth ``clk`` edge after the rise
     - Input readies within 105.4 ns, once the ring holds a committed
       set with enable set, and within 42.5 ns when ``rst_n`` falls late
       enough in a frame or stays low for at least 65.8 ns (Interface,
       Resets)
   * - ``ring_rst_n``
     - ``u_ring_reset``, one stage and two retiming flops, on
       ``ring_clk``
     - Second ``ring_clk`` edge after the fall
     - Third ``ring_clk`` edge after the rise
     - The ring takes the byte at the fourth edge, after an idle cycle

A transfer at either of the two edges up to the assertion still takes
place. At power-up the handshake outputs are undefined until the second
edge of their clock with the reset asserted, so keep the neighbouring
valids and readies low until then.

At power-up you can use this order:

#. Assert both resets with both clocks running.
#. Release ``ring_rst_n`` and keep the ring quiet for three ``ring_clk``
   cycles.
#. Write the frame size, lambda, damping and CONTROL with enable set,
   then write COMMIT.
#. Release ``rst_n``. It can also be released earlier, since the core
   keeps both input readies low until it holds a committed set with
   enable set.

A core reset alone abandons the current frame. Its preset list is cut off
without ``preset_last``, and the next list starts with ``preset_first``,
so the receiver must drop an unfinished list when ``preset_first``
arrives. Both producers must restart with the first beat of the same
frame, because the engine pairs first beats by their flags alone and
discards other beats until both ports present one. A ring reset
alone returns the ring's registers to their defaults and clears the
commit, while the core goes on with its last copy. The master must commit
again before the core takes a new configuration.

If ``ring_rst_n`` is released without regard to ``ring_clk``, keep the
master quiet for one cycle more, because the release may then miss the
recovery time of the first edge.

Register ring
-------------

The ring is a daisy chain on ``ring_clk`` with no back-pressure. Chain the
two instances between the ring master's output and its input:

.. list-table::
   :header-rows: 1

   * - From
     - To
   * - Master ``ring_out_valid``, ``ring_out_data[7:0]``
     - Instance 0 ``ring_in_valid``, ``ring_in_data[7:0]``
   * - Instance 0 ``ring_out_valid``, ``ring_out_data[7:0]``
     - Instance 1 ``ring_in_valid``, ``ring_in_data[7:0]``
   * - Instance 1 ``ring_out_valid``, ``ring_out_data[7:0]``
     - Master's ring input, or the next node

Each instance passes a byte on one ``ring_clk`` cycle after it takes it,
and serves a packet whose hop count has reached zero. A packet for
instance 0 therefore carries hop count 0 and one for instance 1 hop count
1, counted from the master or from the nodes ahead of instance 0. The
master sends the three bytes of a packet on consecutive cycles and
leaves at least one idle cycle before the next, and it reads each answer
after the packet has passed both instances. With a common ``ring_rst_n``
the quiet time after a reset applies to the whole chain, and a node in
reset passes no bytes to the nodes behind it.

Time the wires between the instances from the Liberty models. In the
``SS_aged`` model of ``route_13`` the ring outputs switch 0.28 to 0.58 ns
after the ``ring_clk`` edge at the pin, over the model's tables of clock
slew and output load, far inside the 10 ns period.

Scan
----

Each instance has 17 scan chains. Every flop is a scan flop except those
of the synchronisers. Shift with ``scan_mode`` and ``scan_en`` high and
both clocks at 100 MHz, and capture with ``scan_en`` low and
``scan_mode`` high, also at 100 MHz. ``scan_en`` has 4.5 ns on each
clock in ``shift``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Flops per chain (placement of ``route_11``, kept in ``route_13``)
   * - 0 to 15
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``clk``
     - 1,301 (chain 0) or 1,302
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 212

Connect each instance's 17 chains to the SoC's test controller on their
own, or join chains of the same clock across the two instances. Do not
join a ``clk`` chain with a ``ring_clk`` chain, since the block has no
lockup latch between its domains. The scan flops have only an inverting
output, so a chain with an odd number of flops and inverters delivers its
pattern inverted. Take the chains and their polarity from the netlist
view. ``scan_en`` is also the test enable of the block's clock gates, and
the block buffers it internally.

Power
-----

One instance draws 195.1 mW at ``TT`` on the sign-off workload in
``signoff_12`` (an estimate), so the two draw about 390 mW. The figure
includes every SRAM at its assumed full-access power (5 mW for each of
the sixteen 256x256, 3 mW for each of the four 256x128 and 1.5 mW for
each of the two 256x32 macros). The activity comes from a simulation without cell
delays, so glitch power is left out.

SRAM layouts
------------

The SRAMs have abstracts only, so the GDS holds each of them as an empty
cell with the macro's name. Before tape-out you merge the SRAMs' own
layouts into these cells, in both instances.

.. list-table::
   :header-rows: 1

   * - Cell
     - Size
     - Instances in each block
   * - ``fakeram7_256x256``
     - 256 words of 256 bits
     - 16
   * - ``fakeram_256x128``
     - 256 words of 128 bits
     - 4
   * - ``fakeram7_256x32``
     - 256 words of 32 bits
     - 2

Estimates
---------

The SRAM abstracts give each macro's pins, blockages and typical timing,
but no layout, no timing at the slow and fast corners and no power. Every
figure that rests on them is an estimate:

- the timing of every path through an SRAM, in the Liberty models at
  every corner, and the SRAMs' share of the clock insertion delay,
- the IR drop of both rails, which rests on the assumed SRAM powers and
  on their LEF supply pins,
- the power of an instance,
- the macro area.

The DRC and LVS of ``signoff_12`` took the SRAMs as black boxes with their
LEF pins, so the merged GDS must be checked again at the SoC.
