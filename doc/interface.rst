Interface
=========

This document gives what you see at every port and register of
``cdef_search``, and is complete enough to write a testbench from. The
AV1 arithmetic that the engine performs is in the specification, in the
section on the filter.

Ports
-----

Every port is synchronous to ``clk`` except the register ring, which is
synchronous to ``ring_clk``. Data is sampled on the rising edge.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0395 GHz (0.962 ns)
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asserted asynchronously
   * - ``recon_valid``, ``recon_ready``
     - in, out
     - 1, 1
     - Reconstruction beat handshake
   * - ``recon_first``
     - in
     - 1
     - Marks the first reconstruction beat of a frame
   * - ``recon_data``
     - in
     - 128
     - Sixteen reconstructed pixels
   * - ``source_valid``, ``source_ready``
     - in, out
     - 1, 1
     - Source beat handshake
   * - ``source_first``
     - in
     - 1
     - Marks the first source beat of a frame
   * - ``source_data``
     - in
     - 128
     - Sixteen source pixels
   * - ``preset_valid``, ``preset_ready``
     - out, in
     - 1, 1
     - Preset beat handshake
   * - ``preset_first``
     - out
     - 1
     - Marks the first beat of a frame's output
   * - ``preset_last``
     - out
     - 1
     - Marks the last beat of a frame's output
   * - ``preset_data``
     - out
     - 64
     - Preset list and per-superblock indices
   * - ``ring_clk``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - Register ring reset, active low, asserted asynchronously
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 8
     - Byte from the previous node of the ring
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 8
     - Byte to the next node of the ring
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Holds both synchronised resets inactive
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     - Scan chains 0 to 15 in the core domain, chain 16 in the ring domain

``scan_en``, ``scan_mode`` and ``scan_in`` must be held low in
functional operation. ``scan_out`` reads zero until the chains are
stitched in the layout.

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are high. A valid output stays high, with its data unchanged, until
the transfer, and the producers on the input ports must do the same.
Ready outputs are registers and do not depend combinationally on the
valid inputs. Inside a frame a ready can rise and fall in any cycle.

Frame geometry
--------------

A frame is 8-bit 4:2:0. Its width ``W`` and height ``H`` are multiples
of 8, and are programmed as ``W/8`` and ``H/8``. The frame is divided
into superblocks of 64x64 luma pixels in raster order, ``ceil(W/64)``
columns by ``ceil(H/64)`` rows. A frame holds 1 to 512 superblocks.

Superblock ``n`` in column ``X`` and row ``Y`` has its luma origin at
``(x0, y0) = (64X, 64Y)``, width ``w = min(64, W - x0)`` and height
``h = min(64, H - y0)``. Both are multiples of 8, so an edge superblock
carries only whole 8x8 blocks. Its chroma is ``w/2`` by ``h/2``.

Reconstruction stream
---------------------

For each superblock in order, the reconstruction port carries three
planes in this order: luma, Cb, Cr. Each plane includes a border of two
pixels on every side.

.. list-table::
   :header-rows: 1

   * - Plane
     - Rows
     - Pixels per row
     - Frame rows
     - Frame columns
   * - Y
     - ``h + 4``
     - ``w + 4``
     - ``y0 - 2`` to ``y0 + h + 1``
     - ``x0 - 2`` to ``x0 + w + 1``
   * - Cb, Cr
     - ``h/2 + 4``
     - ``w/2 + 4``
     - ``y0/2 - 2`` to ``y0/2 + h/2 + 1``
     - ``x0/2 - 2`` to ``x0/2 + w/2 + 1``

The pixels of a plane are densely packed in raster order. Pixel ``k`` of
the plane is in beat ``k / 16`` of that plane, in bits
``8(k mod 16) + 7`` down to ``8(k mod 16)``. The last beat of a plane is
padded with pixels that the engine ignores, and the next plane starts in
a new beat. A full superblock takes 289 + 81 + 81 = 451 beats.

Border pixels that lie outside the frame (above row 0, left of column 0,
at or beyond ``W`` or ``H``) must still be sent. Their values are
ignored, since the filter treats them as unavailable.

Source stream
-------------

The source port carries, for each superblock in order, the source pixels
of luma (``h`` rows of ``w``), then Cb and Cr (``h/2`` rows of ``w/2``
each), with no border. Packing is as for the reconstruction stream, each
plane starting in a new beat. A full superblock takes 256 + 64 + 64 =
384 beats.

First-beat flags
----------------

``recon_first`` and ``source_first`` must be high on the first beat of a
frame (superblock 0, first luma beat) and low on every other beat. Inside
a frame the flag is ignored.

The two first beats of a frame are taken together, at the same rising
edge of ``clk``, and never one alone. A frame can start only while the
engine is idle and holds a configuration copy with enable set (see
Configuration copy). A first beat that is offered before its partner on
the other port waits, unaccepted, until the other port offers its own.

While a port waits for a first beat, after a core reset and after each
frame's last preset beat, it discards the beats that have the first flag
low. Because ready is a register, the port raises it only for a beat
that it has already seen at its input, so each discarded beat takes at
least two cycles. The port then lowers ready for the next beat until it
has seen it, so a first beat is never taken by accident. Discarding, like
the start of a frame, needs a configuration copy with enable set and a
copy handshake completed since the last core reset or the last preset
beat.

.. list-table::
   :header-rows: 1

   * - Beat waiting at a port
     - Beat at the other port
     - Result
   * - First flag low
     - Any
     - Discarded, one beat every two cycles or slower
   * - First flag high
     - First flag high
     - Both taken at the same edge, and the frame starts
   * - First flag high
     - None, or first flag low
     - Waits, ready low

Each port then takes exactly the frame's beats. After its last beat it
takes nothing until the frame's last preset beat has been transferred.

Preset output
-------------

After the last superblock of a frame has been processed, the engine
selects the frame's presets and sends ``3 + ceil(N/16)`` beats, where
``N`` is the number of superblocks. ``preset_first`` is high on beat 0
only and ``preset_last`` on the last beat only. Both are held with the
data while ``preset_valid`` is high and ``preset_ready`` low. A receiver
must drop any unfinished list when it sees ``preset_first``, because a
core reset can cut a list short, and the next beat after the reset is
beat 0 of a new list.

.. list-table::
   :header-rows: 1

   * - Beat
     - Bits
     - Content
   * - 0
     - 25:0
     - Frame error: the sum over the superblocks of the error of each
       superblock's chosen preset (saturating at ``2^26 - 1``)
   * - 0
     - 31:26
     - Zero
   * - 0
     - 59:32
     - Frame cost: frame error plus lambda times signalling bits
   * - 0
     - 63:60
     - Preset count ``P``: 1, 2, 4 or 8
   * - 1
     - ``16p + 15`` to ``16p``
     - Preset ``p`` (0 to 3): bits 11:6 the luma pair, 5:0 the chroma
       pair, 15:12 zero
   * - 2
     - ``16(p-4) + 15`` to ``16(p-4)``
     - Preset ``p`` (4 to 7), as in beat 1
   * - ``3 + i/16``
     - ``4(i mod 16) + 3`` to ``4(i mod 16)``
     - Preset index of superblock ``i`` (0 to ``P - 1``), bit 3 zero

Presets numbered ``P`` and above are zero, as are index fields beyond the
last superblock.

A strength pair is numbered ``4 * pri + sec_code``, with the primary
strength ``pri`` from 0 to 15 and the secondary strength 0, 1, 2 or 4
for ``sec_code`` 0 to 3.

Register ring
-------------

The ring is a chain of nodes on ``ring_clk``. A byte is transferred on
each rising edge of ``ring_clk`` at which ``ring_in_valid`` is high. The
ring has no back-pressure. Each byte taken is passed on to
``ring_out_valid`` and ``ring_out_data`` exactly one ``ring_clk`` cycle
later, changed as described below.

Packets are framed by idle cycles. The three bytes of a packet must be
sent on consecutive cycles of ``ring_clk``, and packets must be separated
by at least one idle cycle (``ring_in_valid`` low). A node counts the
bytes from each idle cycle on:

.. list-table::
   :header-rows: 1

   * - Input since the last idle cycle
     - Result
   * - Three bytes, or the first three of a longer run
     - A packet, passed on or served as described below
   * - One or two bytes
     - Passed on as they came, with byte 0 changed as a packet's would be
       (done set at hop count zero, the hop count less one above it), and
       never served
   * - Bytes after the third
     - Passed on unchanged, and never served

A packet that lost a byte upstream therefore has no effect on any
register.

A packet is three bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Content
   * - 0
     - 7
     - Done. Set by the node that served the packet
   * - 0
     - 6:0
     - Hop count
   * - 1
     - 7
     - Write (1) or read (0)
   * - 1
     - 6:0
     - Register address
   * - 2
     - 7:0
     - Data

``ring_out_data`` holds the last byte passed on while
``ring_out_valid`` is low, and reads zero from the third rising edge of
``ring_clk`` after ``ring_rst_n`` falls until the next byte.

A node passes a packet with done set unchanged. A packet with done clear
and a hop count above zero is passed on with the hop count less one. A
packet with done clear and a hop count of zero is served by the node: it
leaves with done set, byte 1 unchanged, and byte 2 replaced by the
register's value after the access (for a write, the value written,
masked to the register's width; for a write to a read-only register,
which changes nothing, its value; for an unknown address, zero).

Registers
---------

Writes to addresses 0x00 to 0x07 go to the shadow set. A write to COMMIT
checks the shadow set and, if it is legal, copies it to the committed set
in the same ``ring_clk`` cycle. Reads of 0x00 to 0x07 return the shadow
set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Reset
     - Function
   * - 0x00
     - WIDTH_LO
     - 7:0
     - 0xF0
     - ``W/8``, bits 7:0
   * - 0x01
     - WIDTH_HI
     - 1:0
     - 0x0
     - ``W/8``, bits 9:8
   * - 0x02
     - HEIGHT_LO
     - 7:0
     - 0x87
     - ``H/8``, bits 7:0
   * - 0x03
     - HEIGHT_HI
     - 1:0
     - 0x0
     - ``H/8``, bits 9:8
   * - 0x04
     - LAMBDA_LO
     - 7:0
     - 0x00
     - Lambda, bits 7:0
   * - 0x05
     - LAMBDA_HI
     - 7:0
     - 0x00
     - Lambda, bits 15:8
   * - 0x06
     - DAMPING
     - 1:0
     - 0x0
     - CDEF damping minus 3 (damping 3 to 6)
   * - 0x07
     - CONTROL
     - 0
     - 0
     - Enable
   * - 0x08
     - COMMIT
     - none
     - none
     - A write commits the shadow set. Reads as zero
   * - 0x09
     - STATUS
     - 2:0
     - 0x0
     - Read only. Bit 0: the last commit was refused. Bit 1: a set has
       been committed since the ring reset. Bit 2: the core has copied
       the latest committed set
   * - 0x0A
     - FRAMES
     - 7:0
     - 0x00
     - Read only. Frames completed by the core, modulo 256, as of the
       core's last request handshake
   * - 0x0B, 0x0C
     - SB_CYCLES
     - 15:0
     - 0x0000
     - Read only. ``sb_cycles`` of the last completed frame, saturating,
       bits 7:0 at 0x0B
   * - 0x0D to 0x0F
     - SELECT_CYCLES
     - 23:0
     - 0x000000
     - Read only. ``select_cycles`` of the last completed frame,
       saturating, bits 7:0 at 0x0D

FRAMES, SB_CYCLES and SELECT_CYCLES are carried from the core with every
request handshake, whether or not it copies a set, so they are updated
while the core is idle between frames, by handshakes at most six
``ring_clk`` periods and six ``clk`` cycles (65.8 ns) apart. They read
zero from a ring reset until the core's next request handshake. While
the core is idle, that handshake comes within six ``ring_clk`` periods
and three ``clk`` cycles (62.9 ns) of the release of ``ring_rst_n``,
even when no set has been committed since the reset. A handshake under
way as a frame starts still completes and may refresh FRAMES, SB_CYCLES
and SELECT_CYCLES, but its set is not taken and it does not set STATUS
bit 2. After that the core makes no request until the frame's last
preset beat.

The reset values describe 1920x1080 (240 by 135 in 8-pixel units,
510 superblocks). A commit is refused when ``W/8`` or ``H/8`` is zero or
the frame holds more than 512 superblocks. A refused commit sets STATUS
bit 0 and leaves the committed set unchanged. A legal commit clears
STATUS bit 0 and bit 2, and sets bit 1.

Configuration copy
------------------

The core works from its own copy of the committed set. While it is idle
between frames, it repeatedly asks the ring for the committed set, and
copies it when one has been committed since the ring's reset. The copy
and the FRAMES count cross between the clocks by a request and
acknowledge handshake, so a copy is always a whole committed set. A
commit that reaches the ring in the same ``ring_clk`` cycle as the ring
captures the set for a copy is taken by the next copy.

From the start of a frame until its last preset beat has been
transferred, no copy is taken. After that beat, the core asks the ring
for the committed set again and takes no first beat of the next frame
until the copy has arrived. A set committed during frame ``N`` therefore
applies from frame ``N + 1``, even when both producers already offer the
first beats of ``N + 1`` as ``N`` ends. A commit with enable clear stops
the engine at the next frame boundary, and the input readies stay low.

After the transfer of a frame's last preset beat, a port raises its
ready for a waiting first beat within three ``ring_clk`` periods and six
``clk`` cycles (35.8 ns) when the committed set is unchanged, because one
handshake takes it. When the set has changed, the ready rises within nine
``ring_clk`` periods and 16 ``clk`` cycles (105.4 ns), because a changed
set is taken by the second handshake and the ports then wait four more
cycles.

Resets
------

Each reset is asserted asynchronously and passes a synchroniser into its
own clock domain, followed by two retiming flops. Every output therefore
changes only just after a rising edge of its own clock, even when
``rst_n`` or ``ring_rst_n`` falls in the middle of a cycle. A ready or
valid output falls just after the second rising edge of its clock after
its reset is asserted. A transfer at either of those two edges still
takes place.

At power-up the handshake outputs hold whatever their flops powered up
with until the second rising edge of their clock with the reset
asserted. Keep the neighbouring valids and readies low, or ignore the
handshakes, until then.

Core reset (``rst_n``) alone:

- The current frame is abandoned. The error tables, best-so-far store
  and input buffer contents are lost. The preset list of an abandoned
  frame is cut off without a last beat, so the receiver can tell it
  from a whole one.
- ``recon_ready``, ``source_ready`` and ``preset_valid`` are low from the
  second rising edge of ``clk`` after ``rst_n`` falls until after it is
  released. The ring and its registers are not affected. The core clears
  its frame count and cycle figures, so the first request handshake that
  it raises after the reset brings zeros into FRAMES, SB_CYCLES and
  SELECT_CYCLES.
- The core's reset ends just after the fourth rising edge of ``clk``
  after ``rst_n`` rises. The core then requests the committed set and keeps both
  input readies low until it holds one with enable set. It then discards
  beats on each port and starts the next frame as described under
  First-beat flags.
- A first beat that waited at one port during the reset is still paired
  with the other port's first beat. The next preset beat sent is beat 0
  of a new list, with ``preset_first`` high.

Ring reset (``ring_rst_n``) alone:

- The ring's registers return to their reset values and the committed
  set is cleared (STATUS bit 1 low). ``ring_out_valid`` is low from the
  second rising edge of ``ring_clk`` after ``ring_rst_n`` falls.
- The core keeps its last copy and goes on with its frame. Until a set
  is committed again, the core's requests copy nothing.
- The ring master must stay quiet for three ``ring_clk`` cycles after
  ``ring_rst_n`` rises. A byte presented at any of the first three rising
  edges of ``ring_clk`` after the release is neither taken nor passed
  on. The byte at the fourth edge is taken if the input was idle at the
  third.
- After a ring reset, the node takes and passes on no byte until it has
  seen an idle cycle at its input, where the third edge after the release
  counts. The tail of a packet that is passing as the reset ends is
  therefore neither served nor passed on (``ring_out_valid`` stays low),
  and the next packet after an idle cycle is served.

First cycle after a core reset ends: the input readies and
``preset_valid`` are low, so a beat presented there is not transferred.
When the ring already holds a committed set with enable set, a port
raises its ready for a waiting beat within three ``ring_clk`` periods
and 13 ``clk`` cycles of the release of ``rst_n`` (42.5 ns) when
``rst_n`` falls in a frame, at least six ``ring_clk`` periods and six
``clk`` cycles (65.8 ns) after its first beats are transferred and before
the edge that transfers its last preset beat, or when ``rst_n`` stays
low for at least that time. Otherwise a copy handshake can be under way,
which completes first, and the ready rises within nine ``ring_clk``
periods and 16 ``clk`` cycles (105.4 ns). The Specification document
derives both bounds under Clocks, resets and modes.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - Input buffer macro
     - Tap generator read, direction search read, input write in one cycle
     - The tap generator's read goes first, then the direction search's,
       then the write. A write that loses waits, and the port's ready
       falls if its skid buffer is full. Reads and writes never address
       the same word, because a region is rewritten only after the
       tap generator has passed its last pixel
   * - Best-so-far macro
     - Next step's first read against the last write-back of the update
       pass
     - The next step starts only after the last write-back has landed,
       so it always reads the updated value
   * - Best-so-far macro
     - Read and write-back inside the update pass
     - Even and odd superblocks are in different macros and the
       write-back trails the read by an odd number of cycles, so they
       never meet
   * - Error tables
     - Superblock write against selector read
     - Never together: no input is taken while the selector runs
   * - Committed set
     - Ring commit against the core's copy
     - The copy sees the set before the commit, as described above
   * - Preset output
     - Back-pressure on ``preset_ready``
     - The beat is held, and no index is lost or repeated

Throughput
----------

With both inputs always valid and ``LANES`` filter lanes, a full
superblock takes ``64 * (ceil(4096/LANES) + ceil(2048/LANES))``
filter cycles, and the next superblock's luma is loaded and searched
while the current one's chroma is filtered. The figures that the
engine counts, and reports in SB_CYCLES and SELECT_CYCLES, are:

.. list-table::
   :header-rows: 1

   * - Figure
     - Definition
     - Bound
   * - ``sb_cycles``
     - The largest number of cycles between consecutive completed
       error-table rows of a frame, the first counted from the frame's
       first accepted input beat
     - ``26000 * 16 / LANES``
   * - ``select_cycles``
     - Cycles from the last error-table row of a frame to the transfer of
       its last preset beat, stalled cycles included
     - ``2200 * N + 16000``, with ``preset_ready`` high

A frame is complete when its last preset beat is transferred. Both
counters start afresh with each frame. A testbench can check them
against its own count of cycles from the first input beat to the last
preset beat, which is at least ``select_cycles`` plus the sum of the
row intervals.
