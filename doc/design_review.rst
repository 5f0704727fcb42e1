Design review
=============

The plan was reviewed before any design work by reviewers who had no
part in it and had only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and
reported only faults that they could show with a failing case. The plan
was changed wherever the table gives a fix, and the specification and
the interface document describe the design after those changes.
Findings DR-18 to DR-22 came from a second pass over the plan once the
design had been built, and the design now follows their fixes.

The last column names the run that checks each finding. Runs of the
top-level testbench (``cdef_search_tb``) are given by their ``+test``
plusarg and runs of the selector's unit testbench
(``cdef_selection_tb``) by their ``+case`` plusarg. Their results are
kept in the table of runs in runs/. The layout runs marked planned have
not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 7 35 9 30 19

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - DR-1
     - With 135 superblocks and a write latency of 3, the last
       best-so-far write-backs of a step's update pass fall on the same
       single-port macro as the next step's first reads. With 1 or 2
       superblocks the next step reads before its write has landed, and
       step 2 picks the pair of step 1 again. The even and odd split only
       separates the accesses inside one pass.
     - Serious
     - Each step ends with its update pass, and the next step starts
       after a fixed gap of the winner latency plus the write latency.
     - ``cdef_selection_tb`` ``+case=1``, ``2``, ``3``, ``135``,
       ``391``, ``510``. ``+test=sizes`` (1 and 3 superblocks) and
       ``+test=workload`` (2 superblocks), against the model
   * - DR-2
     - The configuration could be copied half-written. A 512x1080 frame
       changed to 512x2048 (``H/8`` from 0x087 to 0x100) with the high
       byte written first gives ``H/8`` = 0x187 if a frame starts between
       the two bytes, and the engine waits for 392 superblocks of a
       256-superblock stream.
     - Serious
     - Ring writes go to a shadow set and a COMMIT write makes it the
       committed set. The core copies only a committed set, and only
       while it is idle between frames. A ring reset clears the commit,
       and the core keeps its last copy.
     - ``+test=config`` (commit between the bytes of a field),
       ``+test=ring_reset`` (ring reset in mid-stream)
   * - DR-3
     - Ports accepted transfers during the reset synchroniser's latency.
       If ``rst_n`` falls just after an edge with ``recon_valid`` and
       ``recon_ready`` high, the ready stays high for up to three edges
       and those beats are lost. A ring byte in the first ``ring_clk``
       cycle after the release meets logic that is still in reset.
     - Serious
     - Asynchronous-assert, synchronous-release synchronisers built from
       ``DFFASRHQNx1`` and kept out of the scan chains. Every ready and
       valid output is ANDed with its domain's synchronised reset. The
       ring master keeps a quiet time of three ``ring_clk`` cycles.
     - ``+test=core_reset``, ``+test=ring_reset`` (reset asserted with
       valid high at each port, and an access in the first cycle after
       each reset ends)
   * - DR-4
     - With ``preset_ready`` held low for 60,000 cycles, the selection of
       the next 128x64 frame rewrites the best-so-far macros before the
       first frame's indices have left. A one-cycle drop of
       ``preset_ready`` loses or repeats an index, because macro read
       data is not held.
     - Serious
     - No beat of the next frame is accepted until the last output beat
       has been taken. A FIFO of the read latency plus two entries sits
       ahead of the output register.
     - ``+test=preset_hold`` (``preset_ready`` low for longer than a
       frame's processing), ``+test=stalls`` (one-cycle drops through
       the index stream)
   * - DR-5
     - A reset of the core alone lost frame alignment for good. With
       ``rst_n`` pulsed while superblock 37 of a 1080p frame is 300
       reconstruction and 200 source beats in, the producers carry on and
       the engine takes their next beats as a new frame.
     - Serious
     - First-beat flags ``recon_first`` and ``source_first``, and
       ``preset_last`` on the output. After a core reset, beats are
       discarded until each port presents a first-flagged beat.
     - ``+test=core_reset`` (core reset in mid-superblock with the
       producers carrying on)
   * - DR-6
     - Chroma was filtered with the next superblock's directions. In the
       128x64 frame, the direction search of superblock 1 overwrites the
       direction store during the chroma of superblock 0.
     - Serious
     - Two direction stores, chosen by superblock parity.
     - ``+test=workload`` and ``+test=directions``, against the model
   * - DR-7
     - Superblocks cut by the bottom edge were treated as full. 1080
       rows leave 56 rows in the last superblock row, and the buffer
       either waits for rows that never come or filters padding and
       biases the errors of the 30 superblocks in that row.
     - Serious
     - The frame size is held in 8-pixel units. An edge superblock
       carries and filters only its blocks inside the frame, as the
       interface document defines.
     - ``+test=sizes``, the 136x56 frame (three superblocks, all cut by
       the bottom edge and the last also by the right edge)
   * - DR-8
     - A 1920x1200 frame (570 superblocks) wraps onto rows 0 to 57 of
       the error tables and the best-so-far store, and a 26-bit scorer
       sum overflows once 513 superblocks are saturated.
     - Serious
     - A frame holds 1 to 512 superblocks. A commit out of range is
       refused, sets STATUS bit 0 and keeps the previous set. Scorer sums
       saturate.
     - ``+test=config`` (commits of 512 and 513 superblocks)
   * - DR-9
     - The first frame after a reset ran on the reset defaults. With
       both input streams valid as the reset ends, the first beat starts
       a frame before the ring's set reaches the core.
     - Serious
     - Both input readies stay low until the core holds a committed set
       with enable set. The copy is taken whenever the core is idle
       between frames.
     - ``+test=core_reset`` (inputs valid from the first cycle after the
       reset, the set committed later), ``+test=config`` (enable off)
   * - DR-10
     - With loading allowed across a frame boundary, the first
       superblock of a second back-to-back 128x64 frame counts about
       37,000 cycles, and its configuration changes under the running
       selector.
     - Minor
     - Fixed by the change for DR-4. The next frame's beats wait for
       the last output beat.
     - ``+test=back_to_back``
   * - DR-11
     - ``LANES`` is set to the count that brings the block nearest
       50,000 cells, which can be 14 or 19, while the exit criterion
       names 16 lanes.
     - Serious
     - No change. The requirements scale the bound inversely with the
       lane count, and the sign-off goal holds ``sb_cycles x LANES / 16``
       to 26,000, which restates the 16-lane bound. The specification
       records the count chosen.
     - The throughput goals on ``+test=workload``
   * - DR-12
     - M6 and M8 both run horizontally, so an M8 and M9 mesh without M7
       straps joins the M6 straps at few points, and the drop is that of
       a grid ending on M6 (about 7% with 50 um bumps).
     - Minor
     - Coarse M7 straps join M6 to M8, at the via pitches that the kit
       needs.
     - Static IR drop with bump feeds at sign-off (planned)
   * - DR-13
     - An outline sized from the cell area before the scan swap drifts
       to about 56.6% once the flops become ``SDFHx1``.
     - Minor
     - The outline is sized from the cell area of the scan netlist.
     - The floorplan check in CI on the placed design (planned)
   * - DR-14
     - The taps of pairs with primary strength 0 were described as lying
       "along direction 0", which read literally puts them on the wrong
       lines.
     - Minor
     - Reworded. Such pairs filter as direction 0, so their secondary
       taps lie on directions 2 and 6. The specification gives the tap
       offsets of every direction in a table.
     - ``+test=directions`` (every direction and the four pairs with
       primary strength 0, against the model)
   * - DR-15
     - A width that is not a multiple of 8 (1366) treats columns 1366
       and 1367 as missing, where AV1 counts taps up to the 8-pixel
       grid.
     - Minor
     - The frame size is held in 8-pixel units, and the producers pad to
       that grid.
     - None needed. The registers cannot hold such a size
   * - DR-16
     - The plan gave about 800 ps of logic per stage. After the
       ``SDFHx1`` clock-to-output at ``SS_aged`` (about 97 ps aged and
       derated), 30 ps of setup, the uncertainty and the clock derate on
       the unshared tree, about 750 ps is left, so a stage sized for
       800 ps fails. Whether the SRAM view is aged was left open.
     - Minor
     - Stages are sized for 750 ps. The ageing applies to the standard
       cells only, the SRAM read stays at 240 ps, and figures that rest
       on the SRAM views are estimates.
     - Placed timing at ``SS_aged`` (planned)
   * - DR-17
     - The block is placed twice. If the second instance sits 25 um off
       the first on a 50 um bump grid, its feeds miss its VDD straps,
       and with one feed point per bump the drop is about 2.7% against
       the limit of 2.5%.
     - Minor
     - The M9 strap pitch divides the bump pitch, and the integration
       notes require both instances to be placed on a multiple of it.
     - Static IR drop with bump feeds at sign-off (planned). The
       placement rule stands in the integration notes
   * - DR-18
     - Each input port opened the frame on its own first beat. With the
       source's first beat of frame ``N`` taken while the reconstruction
       stream offered nothing, a core reset made the source port discard
       the rest of ``N``, and the engine then paired reconstruction ``N``
       with source ``N + 1``.
     - Serious
     - The two first beats are taken together at one edge, only while a
       frame may start. A first beat offered alone waits unaccepted. A
       waiting port raises its registered ready only for a beat it has
       already seen, so it discards a beat without the first flag in two
       cycles and never takes a first beat by accident.
     - ``+test=first_pairing`` (source first beat alone, core reset,
       then both streams, against the model)
   * - DR-19
     - Ready and valid outputs were ANDed with the asynchronously
       asserted output of a synchroniser, so ``recon_ready``,
       ``source_ready``, ``preset_valid`` and ``ring_out_valid`` could
       fall at any point in a cycle, off the clock edge that a receiver
       samples on.
     - Serious
     - Two retiming flops follow the stages inside every synchroniser,
       and only their output resets the logic and gates the outputs.
       They are kit cells, so synthesis cannot merge them across the
       three core synchronisers. The ring synchroniser has one stage,
       which keeps the quiet time at three ``ring_clk`` cycles.
     - ``+test=reset_edges`` (each reset asserted in mid-cycle during
       traffic, every output checked to change only at a rising edge)
   * - DR-20
     - With both producers holding the first beats of frame ``N + 1``
       as frame ``N`` ends, the next frame could start before a set
       committed during ``N`` had reached the core.
     - Serious
     - No change needed. The core requests a fresh copy after each
       frame's last preset beat and takes no first beat until the copy
       has arrived, about 30 core cycles for an unchanged set and 100
       for a changed one. A set committed during ``N`` applies from
       ``N + 1``, and a commit that clears enable stops the engine at the
       next frame boundary.
     - ``+test=commit_back_to_back`` (new size committed during ``N``,
       enable cleared under steady traffic), ``+test=back_to_back``
   * - DR-21
     - A receiver could not tell where a preset list began after a core
       reset had cut the previous list short, because only the last beat
       was marked.
     - Minor
     - New output ``preset_first``, high with ``preset_valid`` on beat 0
       of every list and held with the data. After a core reset the next
       beat sent is beat 0 of a new list. A receiver drops an unfinished
       list on ``preset_first``.
     - ``+test=preset_first`` (core reset during the index beats),
       ``+test=core_reset``
   * - DR-22
     - Ring bytes of a packet could be separated by idle cycles, so a
       node that lost a byte, or came out of a ring reset in mid-packet,
       stayed out of step and served a wrong byte as a write.
     - Serious
     - Packets are framed by idle cycles. A node restarts its byte count
       on every idle cycle, never serves a packet cut short or the bytes
       after a third, and after a ring reset takes and passes on no byte
       until it has seen an idle cycle.
     - ``+test=ring_framing`` (a write cut after byte 1, then a whole
       write, and a ring reset released in mid-packet)
