Integration notes
=================

``cdef_search`` is the CDEF strength search engine of the AV1 encoder, a
flat ASAP7 block that the SoC places twice, once for each encoder core.
The two instances are identical and are built from the same views. Each
runs on its core's clock at 1.0395 GHz and takes its configuration from
the SoC's register ring at 100 MHz. The interface document
(doc/interface.rst) specifies what is seen at the ports and registers,
and the specification (doc/specification.rst) gives the design and its
physical plan. These notes give what you need to place and connect the
block.

Ports and budgets
-----------------

Budgets are external delays at the pin, counted from the mean arrival of
the clock at the block's own registers. Every port has a register next
to its pin, and the block's clock insertion delay is in its Liberty
model, so you balance ``clk`` to the block from that model. Every input
is modelled as driven by ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 16 8 40 36

   * - Interface
     - Edge
     - Ports
     - Budget in ``func``
   * - Reconstruction
     - West
     - ``recon_valid``, ``recon_first``, ``recon_data[127:0]`` in,
       ``recon_ready`` out
     - Input 430 ps, output 400 ps
   * - Source
     - West
     - ``source_valid``, ``source_first``, ``source_data[127:0]`` in,
       ``source_ready`` out
     - Input 480 ps, output 400 ps
   * - Presets
     - East
     - ``preset_valid``, ``preset_first``, ``preset_last``,
       ``preset_data[63:0]`` out, ``preset_ready`` in
     - Output 400 ps, input 480 ps
   * - Register ring
     - South
     - ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``,
       ``ring_in_data[7:0]`` in, ``ring_out_valid``,
       ``ring_out_data[7:0]`` out
     - 4.5 ns in and out, on ``ring_clk``
   * - Clock and reset
     - South
     - ``clk``, ``rst_n`` in
     - ``rst_n`` is asserted asynchronously
   * - Test
     - South
     - ``scan_en``, ``scan_mode``, ``scan_in[16:0]`` in,
       ``scan_out[16:0]`` out
     - 45% of the period
   * - Supply
     - M9
     - ``VDD``, ``VSS``
     - Static IR drop within 2.5% on each rail

In the scan shift mode (``shift``) both clocks run at 100 MHz and every
port has 4.5 ns in and out. In functional operation ``scan_en``,
``scan_mode`` and ``scan_in`` must be held low. Clock transition at
``clk`` and ``ring_clk`` must stay within 50 ps, and data transition
within 90 ps, at every corner.

Placement and supply
--------------------

The block's supply pins are its M9 straps, VDD and VSS. The SoC feeds
them from bumps on a 50 um pitch for each rail, each bump applied as
feed points on the M9 straps under a 16 um pad, and the block's IR drop
analysis assumes exactly that pattern. The M9 strap pitch divides the
50 um bump pitch. You must place both instances at offsets from the bump
grid that are a multiple of the M9 strap pitch, so that both see the
same bump pattern. An instance placed off that multiple has bumps that
miss its VDD straps, and its drop then exceeds the limit. Place both in
the same orientation, because a mirrored instance keeps the pattern only
if its straps land on the same bump positions.

Integration must confirm the 50 um bump pitch. A different pitch needs a
new grid and a new IR analysis of the block.

The limit of 2.5% on each rail covers the path from the bump to the
cells. Any drop in SoC metal between a bump and the block's M9 straps
adds to it and must be budgeted by integration. The analysis takes every
macro at its full-access power (5 mW for each of the sixteen 256x256,
3 mW for each of the four 256x128 and 1.5 mW for each of the two 256x32
macros), which is an assumption, so the block's drop figure is an
estimate.

Signals in the block use M1 to M7, and its clock trunks M6 and M7. M8
and M9 carry only the supply.

Register ring
-------------

The ring is a daisy chain on ``ring_clk``. Connect ``ring_out_valid``
and ``ring_out_data`` of one node to ``ring_in_valid`` and
``ring_in_data`` of the next. Each instance passes every byte on one
``ring_clk`` cycle after it takes it, and serves a packet whose hop
count has reached zero, so the master addresses an instance by its
position in the chain. The ring has no back-pressure.

Idle cycles frame the packets. The master sends the three bytes of a
packet on consecutive ``ring_clk`` cycles and leaves at least one idle
cycle (``ring_in_valid`` low) before the next packet. Every node starts
counting bytes afresh after an idle cycle, so a packet that lost a byte
on its way is passed on but never served, and the nodes are in step
again at the next packet.

After ``ring_rst_n`` rises, the master must stay quiet for three
``ring_clk`` cycles. A byte presented at any of the first three rising
edges after the release is neither taken nor passed on, and the byte at
the fourth edge is taken. After the release a node also waits for an idle
cycle at its input before it takes or passes on a byte, so the tail of a
packet that was under way during the reset is dropped. The count holds when ``ring_rst_n`` is
released in step with ``ring_clk``, meeting the recovery time of the
first edge. If your reset is released without regard to ``ring_clk``,
keep the master quiet for one cycle more. With a common ``ring_rst_n``
the quiet time applies to the whole chain, and a node in reset passes no
bytes to the nodes behind it.

Reset sequencing
----------------

The two resets are independent, and either can be asserted alone. Each
passes the block's own synchroniser in both directions, so the logic and
the port handshakes see it only at clock edges. The assertion acts at the
second rising edge after the reset falls, for both resets. The release
acts at the fourth ``clk`` edge after ``rst_n`` rises and at the third
``ring_clk`` edge after ``ring_rst_n`` rises. The logic behind them resets synchronously, so
each clock must run while its reset is asserted and during the release.
``scan_mode`` holds both synchronised resets inactive.

At power-up you can use this order:

#. Assert both resets with both clocks running, and hold your valids and
   readies on the engine's ports low for the first two edges of each
   clock, while the engine's handshake outputs are not yet defined.
#. Release ``ring_rst_n`` and keep the ring quiet as above.
#. Write the frame size, lambda, damping and CONTROL with enable set,
   then write COMMIT.
#. Release ``rst_n``. It can also be released earlier, since the core
   keeps both input readies low until it holds a committed set with
   enable set.

A core reset alone abandons the current frame. Its preset list is cut
off without ``preset_last``, and the next list starts with
``preset_first``, so the receiver must drop an unfinished list when
``preset_first`` arrives. The producers must restart with a first-flagged
beat, because the engine discards beats until both ports present one, and
takes the two first beats together. A
ring reset alone returns the ring's registers to their defaults and
clears the commit, while the core keeps its last copy and goes on with
its frame. The master must commit again before the core takes a new
configuration.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - The routed layout of the block
   * - LEF
     - Abstract of the block with its pins, obstructions and M9 supply
       straps
   * - Liberty
     - Timing model at each corner, ``SS_aged`` (the kit's SS library
       aged by the project), ``TT`` and ``FF``
   * - Netlist
     - The routed netlist with its scan chains
   * - SPEF
     - Extracted parasitics at each corner
   * - SDC
     - Constraints of ``func`` and ``shift``

The SRAM macros have typical abstracts only. Every figure that rests on
them is an estimate: the timing of every path through a macro in the
Liberty models, the macro area and the drop of the power grid.
