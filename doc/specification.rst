CDEF strength search engine
===========================

``cdef_search`` finds the CDEF strengths of an AV1 frame for the
encoder. For each 64x64 superblock of an 8-bit 4:2:0 frame it finds the
direction of every 8x8 luma block, filters every pixel with the
constrained directional enhancement filter at all 64 strength pairs, and
sums the squared error against the source for each pair and plane. After
the frame's last superblock, a greedy selector picks 1, 2, 4 or 8 presets
and the preset of every superblock, and sends them to the entropy coder
and the loop filter.

The block is one flat level on ASAP7, clocked at 1.0395 GHz (0.962 ns,
seven times the 148.5 MHz pixel clock of 1080p60). The SoC places it
twice, once for each encoder core. The ports, stream formats, registers
and reset behaviour are given in the interface document
(doc/interface.rst), and what the SoC must provide is given in the
integration notes (doc/integration.rst). This document gives the
arithmetic, the units, the memories and the schedule, and the plan for
clocks, test and layout that you build the block to.

Data flow
---------

Data flows west to east across the block, in the same order as the
bands of the floorplan.

#. The reconstruction and source streams enter on the west edge, each
   through a skid buffer with a registered ready, and are written into
   the input buffer. The buffer holds one superblock, the reconstruction
   with its 2-pixel border and the source pixels.
#. The direction search reads each 8x8 luma block and writes its
   direction and variance into one of two 64-entry stores, chosen by
   superblock parity. Chroma is filtered with the directions of its own
   superblock while the next superblock's directions are found.
#. The tap generator builds each pixel's tap set once, one pixel a
   cycle, into a double-buffered staging register of ``LANES`` tap sets.
#. The filter lanes sweep a full group over the 64 strength pairs, one
   pair a cycle, and each lane outputs the squared error of its pixel at
   that pair. The error tree sums the lanes, and the pair's accumulator
   adds the sum.
#. After the last group of a plane, each accumulator is scaled,
   saturated to 16 bits and written to the error tables, 16 errors in
   one write.
#. When the frame's last superblock has been written, the selector runs
   eight greedy steps over the tables, keeping every superblock's best
   error so far in its own store, and picks the cheapest of the sets of
   1, 2, 4 and 8 presets.
#. The preset output sends the preset list and every superblock's index
   from the east edge.

The register ring on the south edge holds the frame size, lambda,
damping and enable. The core copies the committed set only while it is
idle between frames. No input is accepted while the selector runs,
because the error tables hold one frame.

Filter arithmetic
-----------------

The engine computes exactly what the AV1 bitstream specification
(section 7.15, CDEF process) computes for 8-bit video, for every pair.
The numbers that the design and its testbench need are these.

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
   * - Strength pair ``q``
     - ``pri = q >> 2`` (0 to 15), ``sec = {0, 1, 2, 4}[q & 3]``
   * - Tap offsets ``(row, col)`` of direction ``d``, ``k = 0`` and
       ``k = 1``
     - 0: (-1, 1), (-2, 2). 1: (0, 1), (-1, 2). 2: (0, 1), (0, 2).
       3: (0, 1), (1, 2). 4: (1, 1), (2, 2). 5: (1, 0), (2, 1).
       6: (1, 0), (2, 0). 7: (1, 0), (2, -1)
   * - Primary taps
     - Direction ``d``, offsets ``+o`` and ``-o`` for ``k = 0, 1``.
       Weights 4 and 2 for even ``pri'``, 3 and 3 for odd ``pri'``
       (the adjusted strength below, for luma)
   * - Secondary taps
     - Directions ``(d + 2) mod 8`` and ``(d - 2) mod 8``, ``+o`` and
       ``-o``, weight 2 for ``k = 0`` and 1 for ``k = 1``
   * - Direction used
     - ``d`` is the block's direction when the pair's ``pri`` is not 0,
       and 0 when it is. With ``pri = 0`` the secondary taps therefore
       lie on directions 2 and 6
   * - Luma strength adjustment
     - ``v = var >> 6``, ``i = v ? min(floor(log2(v)), 12) : 0``,
       ``pri' = var ? (pri * (4 + i) + 8) >> 4 : 0``. Chroma uses ``pri``
       unchanged. The direction rule above uses the unadjusted ``pri``
   * - Damping
     - ``D = 3 + DAMPING`` for luma, ``D - 1`` for chroma
   * - Constrain
     - ``c(diff, s) = 0`` if ``s = 0``, else
       ``sign(diff) * min(|diff|, max(0, s - (|diff| >> max(0, D - floor(log2(s))))))``
   * - Sum
     - ``sum`` of weight times ``c(tap - x, pri')`` over the primary taps
       and weight times ``c(tap - x, sec)`` over the secondary taps
   * - Output
     - ``y = x + ((8 + sum - (sum < 0)) >> 4)``, clipped to the minimum
       and maximum of ``x`` and every available primary and secondary
       tap
   * - Unavailable tap
     - A tap outside the frame is replaced by ``x``. That adds nothing to
       the sum and leaves the clip range as it is, which is exactly the
       result of leaving the tap out
   * - Chroma direction
     - A 4x4 chroma block takes the direction of the collocated 8x8 luma
       block

Direction search
----------------

For each 8x8 luma block the engine forms ``x = pixel - 128`` and the line
sums of the eight directions, as in section II of the reference
paper on the Daala directional deringing filter (Valin) and in the AV1
specification, section 7.15.2. The partial sums are indexed as follows,
for pixel row ``i`` and column ``j``:

.. list-table::
   :header-rows: 1

   * - Direction
     - Line
   * - 0
     - ``i + j``
   * - 1
     - ``i + j/2``
   * - 2
     - ``i``
   * - 3
     - ``3 + i - j/2``
   * - 4
     - ``7 + i - j``
   * - 5
     - ``3 - i/2 + j``
   * - 6
     - ``j``
   * - 7
     - ``i/2 + j``

The cost of a direction is the sum of each line sum squared, times
``840 / n`` for a line of ``n`` pixels (divisors 840, 420, 280, 210,
168, 140, 120, 105 for ``n`` from 1 to 8). Directions 1, 3, 5 and 7 count
only lines 0 to 2 and 8 to 10 with their lengths (2, 4 and 6), and lines
3 to 7 as full lines of 8. The largest cost wins, ties to the lowest
direction. ``var = (cost[d] - cost[(d + 4) mod 8]) >> 10``. Costs fit in
30 bits.

Errors
------

For each superblock the engine sums ``(y - source)^2`` over the
superblock's luma pixels for each pair (the luma errors), and over its Cb
and Cr pixels together (the chroma errors). Each sum is kept in 28 bits,
then stored as ``min(65535, sum >> 6)``. The shift of 6 keeps a mean
square error below 1,024 per luma pixel unsaturated.

Selection
---------

``L[n][j]`` and ``C[n][k]`` are the stored luma and chroma errors of
superblock ``n``. The selector keeps ``best[n]`` for each superblock,
17 bits, which starts at ``2^17 - 1``.

Step ``t`` (1 to 8) scores every candidate ``(j, k)``:
``total(j, k) = sum over n of min(best[n], L[n][j] + C[n][k])``,
saturating at ``2^26 - 1``. The candidate with the smallest total wins,
ties to the lowest ``64j + k``. It becomes preset ``t - 1``, and each
``best[n]`` becomes ``L[n][j] + C[n][k]`` where that is strictly smaller,
with the superblock's index set to ``t - 1``.

After steps 1, 2, 4 and 8 the set's cost is its total plus lambda times
``N * log2(P) + 12 * P`` signalling bits, for ``P`` presets and ``N``
superblocks. The cheapest set is sent, ties to the smaller ``P``. A
superblock's index for ``P`` presets is the lowest-numbered preset among
the first ``P`` with the smallest ``L + C``.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Top
     - ``cdef_search``
     - Reset synchronisers, datapath and selector clock gates, reset
       gating of the ready and valid outputs
   * - Input ports
     - ``cdef_input_port``
     - Skid buffer with a registered ready, one for each input stream
   * - Input buffer
     - ``cdef_input_buffer``
     - Four 256x128 macros, unpacked rows, region status
   * - Direction search
     - ``cdef_direction``
     - Line sums, costs, winner and strength scale, two 64-entry stores
       chosen by superblock parity
   * - Tap generator
     - ``cdef_tap_gen``
     - Tap sets of ``LANES`` pixels into a double-buffered staging
       register
   * - Front control
     - ``cdef_front``
     - Superblock order, frame start, input sequencing
   * - Filter lane
     - ``cdef_filter_lane``
     - One pixel at one pair a cycle, squared error out
   * - Error tree
     - ``cdef_error_tree``
     - Sum of the lanes' squared errors
   * - Error accumulators
     - ``cdef_error_acc``
     - 64 accumulators in a rotating register, scaling, table writes
   * - Datapath
     - ``cdef_datapath``
     - Pair sweep, lanes, tree and accumulators
   * - Selection
     - ``cdef_selection``
     - Error tables on ``clk`` and the selector on the gated selector
       clock
   * - Error tables
     - ``cdef_error_tables``
     - Sixteen 256x256 macros in two banks
   * - Scorer
     - ``cdef_scorer``
     - One candidate's saturating total in a pass
   * - Selector
     - ``cdef_selector``
     - Steps, passes, minimum tree, cost, best-so-far updates
   * - Best so far
     - ``cdef_best_store``
     - Two 256x32 macros, even and odd superblocks
   * - Preset output
     - ``cdef_preset_out``
     - FIFO and output register
   * - Register ring
     - ``cdef_ring``
     - Byte ring, shadow and committed sets, status, ring side of the
       copy handshake
   * - Frame control
     - ``cdef_frame_ctrl``
     - Core side of the copy, frame state, throughput counters, clock
       gate enables
   * - Wrappers
     - ``cdef_sram_256x128``, ``cdef_sram_256x256``, ``cdef_sram_256x32``,
       ``cdef_clock_gate``, ``cdef_reset_sync``, ``cdef_sync``
     - Macros, clock gate, reset synchroniser and two-stage synchroniser

``LANES`` is a parameter from 14 to 20, planned at 16. It is set after
the first synthesis to the count that brings the block nearest 50,000
standard cells. At 16 lanes synthesis gave 109,940 cells, 2,293 of them
in each lane, so every lane count lies above the estimate and 14 lanes
comes nearest, at about 105,300 cells. ``LANES`` is therefore 14. The
count by unit and the reasoning are in the run record on setting
``LANES``.

Memories
--------

The block contains 22 SRAM macros of the kit, each behind its own
wrapper. The hierarchical name of every macro contains its token
(``table_a0`` to ``table_b7``, ``best_even``, ``best_odd``,
``buffer_ram0`` to ``buffer_ram3``), and the floorplan finds the macros
by these names.

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Organisation
   * - Error tables
     - ``fakeram7_256x256``
     - 16
     - Bank A (``table_a0`` to ``table_a7``) holds superblocks 0 to 255,
       bank B (``table_b0`` to ``table_b7``) superblocks 256 to 511.
       Macro ``m`` of a bank holds errors ``16m`` to ``16m + 15`` of a
       superblock's row, luma pairs in macros 0 to 3 and chroma pairs in
       4 to 7
   * - Best so far
     - ``fakeram7_256x32``
     - 2
     - ``best_even`` holds the even superblocks and ``best_odd`` the odd
       ones. A word holds the 17-bit best error, the 3-bit running index
       and the indices for 2 and 4 presets, 23 of its 32 bits
   * - Input buffer
     - ``fakeram_256x128``
     - 4
     - 940 of the 1,024 words, each plane stored with its rows aligned
       to whole words

A 1080p frame has 510 superblocks, so the error tables use

``510 superblocks x 128 errors x 16 bits = 1,044,480 bits``

of their ``16 x 256 x 256 = 1,048,576``. A frame of 512 superblocks, the
largest that a commit accepts, fills them.

The input buffer words follow from the plane sizes of a full superblock
at 16 pixels a word, with every row starting in a new word.

.. list-table::
   :header-rows: 1

   * - Plane
     - Rows
     - Pixels per row
     - Words per row
     - Words
   * - Reconstruction Y
     - 68
     - 68
     - 5
     - 340
   * - Reconstruction Cb and Cr
     - 2 x 36
     - 36
     - 3
     - 216
   * - Source Y
     - 64
     - 64
     - 4
     - 256
   * - Source Cb and Cr
     - 2 x 32
     - 32
     - 2
     - 128
   * - Total
     -
     -
     -
     - 940

Read data is registered inside the macro and is not held in a cycle
after an edge at which the macro was not enabled, so every reader takes
it in the cycle after the read. In a selector pass only the luma macro
that holds pair ``j`` and the chroma macro of group ``g`` are enabled in
the bank being read, so each bank delivers 16 luma bits and 256 chroma
bits a cycle and no 2,048-bit row crosses the die. All signal pins of
these macros are on one vertical edge on M4.

Schedule and throughput
-----------------------

A full superblock has 4,096 luma and 2,048 chroma pixels, which makes
393,216 filter operations over the 64 pairs. Luma groups never mix with
chroma groups, while Cb and Cr share groups, so a superblock takes
``64 x (ceil(4096 / LANES) + ceil(2048 / LANES))`` filter cycles. The
bound on ``sb_cycles`` is ``26,000 x 16 / LANES``, rounded down.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Luma groups
     - Chroma groups
     - Filter cycles
     - Bound
     - Spare
   * - 14
     - 293
     - 147
     - 28,160
     - 29,714
     - 1,554
   * - 15
     - 274
     - 137
     - 26,304
     - 27,733
     - 1,429
   * - 16
     - 256
     - 128
     - 24,576
     - 26,000
     - 1,424
   * - 17
     - 241
     - 121
     - 23,168
     - 24,470
     - 1,302
   * - 18
     - 228
     - 114
     - 21,888
     - 23,111
     - 1,223
   * - 19
     - 216
     - 108
     - 20,736
     - 21,894
     - 1,158
   * - 20
     - 205
     - 103
     - 19,712
     - 20,800
     - 1,088

The input buffer frees the luma region once the tap generator has passed
the last luma pixel. The next superblock's luma and its directions are
therefore loaded during this superblock's chroma, and its chroma during
the next luma, and sweeps run back to back. Only the frame's first
superblock waits for a load, of 12 luma rows and the first row of
directions (about 120 cycles). The spare must cover that wait and the
pipeline latency from the last sweep to the last table write, and it
narrows as ``LANES`` grows.

The selector runs 8 steps. A step is 256 scoring passes and one update
pass, and a pass reads one superblock row a cycle, so selection takes
``8 x (256 + 1) x N`` cycles for ``N`` superblocks plus gaps that do not
grow with the passes. The gaps are the pipeline fill of each step, the
fixed wait of about 10 cycles for the last write-back of a step to land,
the costing after steps 1, 2, 4 and 8, and the ``3 + ceil(N / 16)``
output beats. The bound of ``2,200 N + 16,000`` leaves
``16,000 + 144 N`` cycles for the gaps.

.. list-table::
   :header-rows: 1

   * - ``N``
     - Passes ``8 x 257 x N``
     - Bound ``2,200 N + 16,000``
     - Left for the gaps
   * - 1
     - 2,056
     - 18,200
     - 16,144
   * - 2 (128x64 workload)
     - 4,112
     - 20,400
     - 16,288
   * - 135 (960x540)
     - 277,560
     - 313,000
     - 35,440
   * - 510 (1080p)
     - 1,048,560
     - 1,138,000
     - 89,440

At 1.0395 GHz a 1080p60 frame time is ``1,039,500,000 / 60 =
17,325,000`` cycles (17.3 M). At 16 lanes the filter takes
``510 x 24,576 = 12,533,760`` cycles and the selector's passes
1,048,560, 13.6 M in all before gaps. At the bounds a frame takes
``510 x 26,000 + 1,138,000 = 14,398,000`` cycles (14.4 M), and at 14
lanes ``510 x 29,714 + 1,138,000 = 16,292,140`` (16.3 M), both inside
the frame time.

The workload run of the top-level testbench (a 128x64 frame of two
superblocks) prints ``FIGURE lanes``, ``FIGURE superblocks``,
``FIGURE sb_cycles`` and ``FIGURE select_cycles``. The sign-off goals
hold ``sb_cycles x LANES / 16`` to at most 26,000 and
``select_cycles - 2,200 N`` to at most 16,000, with ``LANES`` from 14
to 20.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode ``func``
     - Mode ``shift``
     - Uncertainty (setup, hold)
   * - ``clk``
     - 0.962 ns
     - 10 ns
     - 30 ps, 8 ps
   * - ``ring_clk``
     - 10 ns
     - 10 ns
     - 30 ps, 8 ps

The two clocks are asynchronous to each other. Maximum transition is
90 ps on data nets and 50 ps on clock nets at every corner. In ``shift``
both clocks run at 100 MHz and every port has 4.5 ns in and out.
``scan_mode`` is high in test and holds both synchronised resets
inactive, and ``scan_en`` is the shift enable. ``func`` holds both low.
``shift`` holds only ``scan_mode``, and times ``scan_en`` against its
4.5 ns budget on ``clk`` into the core's registers and on ``ring_clk``
into the ring's, so both the shift and the capture paths are timed there.

The core uses synchronous resets, because the scan flops of ASAP7 have
no asynchronous reset. Each reset port passes an asynchronous-assert,
synchronous-release synchroniser into its own domain, built from the
kit's ``DFFASRHQNx1``. Two retiming flops (``DFFHQNx1``) follow the
stages inside every synchroniser, and only their output resets the logic
and gates the port handshakes. The assertion therefore reaches the
logic and the ports only at a rising edge of the domain's clock, however
the reset pin falls, and the retiming flops also settle a metastable
assertion. They are instantiated as cells, because synthesis would
otherwise merge the equal registers of the three core synchronisers, and
as flops of a synchroniser they stay out of the scan chains.

.. list-table::
   :header-rows: 1

   * - Instance
     - Port
     - Domain
     - Stages
     - Retiming flops
     - Assertion at the output, edges
     - Release at the output, edges
   * - ``u_core_reset``
     - ``rst_n``
     - ``clk``
     - 2
     - 2
     - 2
     - 4
   * - ``u_west_reset``
     - ``rst_n``
     - ``clk``
     - 2
     - 2
     - 2
     - 4
   * - ``u_east_reset``
     - ``rst_n``
     - ``clk``
     - 2
     - 2
     - 2
     - 4
   * - ``u_ring_reset``
     - ``ring_rst_n``
     - ``ring_clk``
     - 1
     - 2
     - 2
     - 3

The edges are rising edges of the domain's clock after the reset pin
falls or rises. The ring synchroniser has a single stage, because with
the two retiming flops it already gives the ring master's quiet time of
three ``ring_clk`` cycles after a ring reset, and at 100 MHz each
retiming flop has a full 10 ns to settle. ``recon_ready`` and
``source_ready`` are ANDed with the output of ``u_west_reset``,
``preset_valid`` with that of ``u_east_reset`` and ``ring_out_valid``
with the ring's. The two port copies of the core synchroniser are placed
at their edges, because the core's own synchronised reset reaches some
20,000 registers through a buffer tree that is too slow for a port
budget. They assert and release on the same edges as the core's, and a
copy that releases a cycle apart is harmless, because the readies and
``preset_valid`` stay low for many cycles after a core reset. Because the
flops reset synchronously, the clock of a domain must run while its reset
is asserted.

Clock gates sit behind ``cdef_clock_gate``, a wrapper around the kit's
ICG cell. The test enable of every gate is ``scan_en``, and every enable
includes the domain's reset, so the gated flops see the reset. An enable
that rises after an edge gives a gated edge at the next one.

.. list-table::
   :header-rows: 1

   * - Gate
     - Gated logic
     - Enabled while
   * - ``u_gate_datapath``
     - Filter lanes, error tree, accumulators
     - A frame is open, or in reset
   * - ``u_gate_select``
     - Selector and its best-so-far store
     - The selector runs, or in reset
   * - Inside ``u_front``
     - Direction search
     - It has work, or in reset

The error tables stay on ``clk``, because the datapath writes them and
the selector reads them.

The configuration crosses from ``ring_clk`` to ``clk``, and the status
back, by a request and acknowledge handshake. The request, the
acknowledge and the ring's synchronised reset are the only signals that
pass two-stage synchronisers (``cdef_sync``), the reset through
``u_ring_reset_sync`` inside ``cdef_frame_ctrl``. The core raises its
request while idle, the ring captures the committed set and the core's
status into transfer registers and raises the acknowledge, and the core
copies the set after the acknowledge has passed its synchroniser. The
data buses are stable whenever they are read, and the constraints give
them a maximum delay in place of a false path. After each frame's last
preset beat the core requests a fresh copy, and it takes no first beat
of the next frame until that copy has arrived, so a set committed during
frame ``N`` applies from frame ``N + 1``. A copy takes one handshake
when the set is unchanged, and two handshakes and four settling cycles
when it has changed (Interface, Configuration copy gives the times).

``copy_request`` and ``copy_taken`` are cleared by the ring reset, not
by the core reset. The ring's synchronised reset passes
``u_ring_reset_sync`` and clears them at the third ``clk`` edge after it
reaches the ring. The core reset only blocks a new request and the take
of a set (``request_raise`` and ``copy_ready`` include it), so a request
under way at a core reset completes normally, but its set is not taken
and it does not set STATUS bit 2. The status registers have no reset and
load only as a request rises. The status bus therefore stays unchanged
from the rise of a request until the ring has captured it or can no
longer do so, and ``copy_taken``, which changes as the request falls,
stays unchanged until the ring has sampled it, across a core reset.

The first copy after a core reset decides when the ports can raise their
readies. The table below counts its stages from the rising edge of
``clk`` before the release of ``rst_n``, which is the worst case. A
signal that crosses to the other clock is sampled at that clock's next
rising edge, at most one of its periods later, and the count includes
the edge that a synchroniser may miss. The copied set always differs
from the core's reset copy, because that copy has enable clear, so the
ports always wait the four settling cycles. A handshake is in progress
at the release when the core raised its request before the reset reached
it and has not yet seen the acknowledge of that request fall.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Stage
     - No handshake in progress
     - Handshake in progress
   * - ``u_core_reset`` releases just after the fourth edge, and
       ``cdef_frame_ctrl`` raises the request at the fifth
       (``request_raise``)
     - 5 ``clk``
     - none
   * - A request can still rise at the second edge after ``rst_n``
       falls, where the reset reaches the core, and it stands through
       the reset. With ``rst_n`` low for less than a cycle, that edge is
       the second of the count
     - none
     - 2 ``clk``
   * - ``cdef_ring`` passes the request through ``u_request_sync``, and
       at its third edge captures the set and the status and raises the
       acknowledge
     - none
     - 3 ``ring_clk``
   * - The core passes the acknowledge through ``u_ack_sync``, which is
       left out of the core reset, and drops the request at the next
       edge (``request_done``). The core reset has cleared
       ``request_clean``, so the set is not taken
     - none
     - 3 ``clk``
   * - ``cdef_ring`` passes the low request through ``u_request_sync``
       and drops the acknowledge at its third edge
       (``copy_ack <= request_sync``)
     - none
     - 3 ``ring_clk``
   * - The core sees the low acknowledge through ``u_ack_sync`` and,
       its reset having ended, raises the request at the next edge
     - none
     - 3 ``clk``
   * - ``cdef_ring`` passes the request through ``u_request_sync``, and
       at its third edge captures the set and the status and raises the
       acknowledge (``capture``)
     - 3 ``ring_clk``
     - 3 ``ring_clk``
   * - The core passes the acknowledge through ``u_ack_sync`` and takes
       the set at the next edge (``request_done``, ``copy_ready``,
       ``copy_take``)
     - 3 ``clk``
     - 3 ``clk``
   * - ``settle`` counts down four cycles, then ``frame_enable`` rises
     - 4 ``clk``
     - 4 ``clk``
   * - ``cdef_input_port`` registers the ready for a waiting beat
     - 1 ``clk``
     - 1 ``clk``
   * - Total
     - 3 ``ring_clk`` and 13 ``clk``, 42.5 ns
     - 9 ``ring_clk`` and 16 ``clk``, 105.4 ns

Scan
----

Scan is full. Every flop except those of the synchronisers is swapped to
an ``SDFH`` cell after the floorplan, and the chains are stitched by
location after the first global placement. The core domain has 16
chains (``scan_in[15:0]`` to ``scan_out[15:0]``) and the ring domain one
(``scan_in[16]`` to ``scan_out[16]``). The reset synchronisers are built
from ``DFFASRHQNx1``, which has no scan input, and the flops of the
``cdef_sync`` synchronisers are left out of the swap, so no chain passes
a synchroniser.

``SDFH`` has only a QN output, and the next flop's scan input is taken
from it, so each flop inverts the shifted data. A chain of odd length
delivers its pattern inverted, and the scan shift simulation must check
each chain with its own parity. The scan ports stand in the RTL with
``scan_out`` tied low and are listed as inserted, so the equivalence
checker maps them.

Timing budget
-------------

Setup and hold are checked at ``SS_aged`` and at ``FF`` in both modes,
with extracted parasitics and 5% on-chip variation. A register-to-register stage in ``func`` at ``SS_aged``
leaves about 750 ps for logic.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 962
   * - ``SDFHx1`` clock-to-output, aged and derated
     - -97
   * - Setup of the capturing flop
     - about -30
   * - Setup uncertainty
     - -30
   * - 5% derate on the data path and the unshared clock branches
     - about -55
   * - Logic per stage
     - about 750

An SRAM read costs 240 ps, the macro's typical 218 ps plus 10%. The
ageing applies to the standard cells only, because the SRAMs have a
typical abstract alone, so the read time, and every timing figure that
rests on an SRAM view, is an estimate. A stage that begins at a macro
read leaves about ``(962 - 240 - 30 - 30) / 1.05 = 630`` ps for logic
(estimate). Every macro input needs 55 ps of hold, 50 ps plus the same
10% (estimate). Each macro's clock pin is fed about 50 ps ahead of the
registers that launch its inputs, so that hold costs few buffers. The
clock tree stage aims at 60 ps, because routing made the SRAM branches
3 to 34 ps later than that stage's estimate in run ``route_3``. After
routing every lead must be above zero and their mean within 15 ps of
50 ps. The ECO's slew round can split an SRAM branch and make it later,
so a last stage takes one buffer out of the branch of each SRAM that
leads by less than 20 ps. Each
of the 256 write-bus nets is padded once at its driver, ahead of its
fan-out to 16 macros.

The two one-cycle loops are the accumulator add (28 bits) and the
scorer sum (26 bits), both far inside the period. Every port has a
register next to its pin, because the port budgets count from the mean
clock arrival at the registers. The port budgets are given in the
integration notes.

The block is one flat level, so flat timing across a hierarchy does not
apply to it. Its own static timing covers every path from port to port.

First floorplan
---------------

The outline is a rectangle at 56% utilisation, macros included. It is
fixed at RTL freeze from the cell area of the scan netlist, with every
flop at its ``SDFH`` area. The flow then lays it out as numbers, so a
netlist that differs by a few cells keeps its edges and pins. The figures
below are the first estimate, and the macro sizes come from the SRAM
abstracts.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Count
     - Total (um2)
   * - ``fakeram7_256x256``
     - 33.25 x 84
     - 2,793.00
     - 16
     - 44,688.00
   * - ``fakeram_256x128``
     - 16.72 x 84
     - 1,404.48
     - 4
     - 5,617.92
   * - ``fakeram7_256x32``
     - 8.36 x 42
     - 351.12
     - 2
     - 702.24
   * - All macros
     -
     -
     - 22
     - 51,008.16

With about 9,000 um2 of standard cells the block needs
``(51,008 + 9,000) / 0.56 = 107,157`` um2. The height is set by four
84 um macros stacked with rows above and below, so the outline is about
306 x 350 um (107,100 um2).

.. list-table::
   :header-rows: 1

   * - Band, west to east
     - Width (um)
     - Contents
   * - West ports
     - 14
     - Skid buffers and write pipeline of both input ports
   * - Input buffer
     - 17
     - The four 256x128 macros stacked, mirrored so that their pins face
       east
   * - Datapath
     - 49
     - Direction search, tap generator, lanes, error tree,
       accumulators, and the driver of the 256-bit table write bus on
       the east side
   * - Table pair A
     - 88.5
     - Bank A: luma macros mirrored with pins east, a 22 um channel with
       the bank's read select and write fan-out, chroma macros with pins
       west
   * - Selector
     - 31.5
     - 16 scorers, the minimum tree, the two 256x32 macros and the
       selector's control
   * - Table pair B
     - 88.5
     - Bank B, as pair A
   * - East port
     - 17
     - Preset output registers
   * - Total
     - 305.5
     -

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at ``LANES`` = 14 with 15,758.9 um2 of standard cells
in its scan netlist, which gave an outline of 340.254 x 350.460 um. The
changes for findings DR-18 to DR-22 of the design review (paired first
beats, retimed resets, ``preset_first`` and ring framing) leave a scan
netlist of 15,715.6 um2, with each of its 21,053 flops at the ``SDFHx1``
area, so the block needs ``(15,715.6 + 51,008.2) / 0.56 = 119,150`` um2.
The height stays at 350.46 um (1,298 rows of 0.27 um, four 84 um macros at
a pitch of 86.4 um and the rows above and below them), which gives a
width of 339.981 um, rounded up to the site grid of 0.054 um:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Outline
     - 339.984 x 350.460 um
   * - Core area
     - 119,151 um2
   * - Macro area
     - 51,008.2 um2 (estimate from the SRAM abstracts)
   * - Standard cells at the scan area
     - 15,715.6 um2
   * - Utilisation at the outline
     - 56.0%

The floorplan lays out this outline as given in ``flow/settings.tcl``
and reports the utilisation that the current netlist has at it, and the
floorplan check fails on any other outline. The RTL of ``route_11``
and ``route_12`` reads 56.02% there.

The bands keep the plan's input buffer column of 17 um. Each table pair
is 91.5 um wide, two macro columns of 33.25 um and a channel of 25 um,
3 um wider than planned, because global routing overflowed by a track or
two in table pair B's channel beside the joints, where the pins of both
columns and the SRAM clock feeds meet. Stacked macros stand 2.4 um apart
for the pins at each joint. The logic bands share the remaining width in
the plan's proportions: west ports 17.58 um, datapath 61.52 um, selector
39.55 um and east port 21.34 um. Placement, the ``scan_en`` tree and
timing repair add cells, so the placed design reads about 59.7%.
The reconstruction and source ports are on the west edge and the preset
port on the east edge. The ring, the clock and reset pins and the scan
ports are on the south edge, with ``clk`` near the middle.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1, M2
     - Standard-cell rails
   * - M5, M6
     - Straps, with M5 straps over every macro to reach its M4 supply
       stripes
   * - M7
     - Coarse straps that join M6 to M8, since both run horizontally.
       They take a few percent of the M7 tracks from signals and clock
       trunks
   * - M8, M9
     - Mesh. The M9 straps are the block's supply pins

Static IR drop must stay within 2.5% on each rail (VDD and VSS)
separately. It is analysed with feeds from SoC bumps on a 50 um pitch
for each rail, each bump applied as feed points on the M9 straps under a
16 um pad, and with every macro at its full-access power.

.. list-table::
   :header-rows: 1

   * - Macro
     - Power at full access (mW)
     - Count
     - Total (mW)
   * - ``fakeram7_256x256``
     - 5
     - 16
     - 80
   * - ``fakeram_256x128``
     - 3
     - 4
     - 12
   * - ``fakeram7_256x32``
     - 1.5
     - 2
     - 3

These powers are assumptions for the analysis, not figures of the
abstracts, so any drop computed from them is an estimate. The M9 strap
pitch divides the 50 um bump pitch, so that every instance placed on a
multiple of the strap pitch sees the same feed pattern.

Routing and threshold voltages
------------------------------

Signals are routed on M1 to M7. M8 and M9 carry only the power grid.
Clock trunks, which are every clock net above the nets that drive the
flops, are routed only on M6 and M7, and a project script reports the
trunk length by layer. SLVT cells may be at most 32% of the cells,
measured by a project script. Flops and clock buffers are LVT, and LVT is
otherwise unrestricted.

Corners and the aged library
----------------------------

.. list-table::
   :header-rows: 1

   * - Corner
     - Role
     - Library
   * - ``SS_aged``
     - Slow
     - The kit's SS Liberty (0.63 V, 100 C) with delay and output
       transition tables scaled by 1.07, built by a script at build time
   * - ``TT``
     - Typical
     - The kit's TT Liberty
   * - ``FF``
     - Fast
     - The kit's FF Liberty

The scaling stands for ten years of ageing and applies to the standard
cells only. The setup and hold constraint tables of the cells are not
scaled.
The SRAM models are typical only at every corner.

Hand-off views
--------------

The block is handed to the SoC as its GDS, a LEF abstract, Liberty
timing models at ``SS_aged``, ``TT`` and ``FF``, the routed netlist,
SPEF at each corner and the SDC of both modes. The integration notes
describe each view. Every figure in them that rests on the SRAM
abstracts, such as the timing of a path through a macro, is an estimate.
