Setting LANES
=============

The specification asks for ``LANES`` between 14 and 20, set after the
first synthesis so that the cell count comes nearest the estimate of
50,000 cells. Synthesis of the second placed run, at 16 lanes, counted
its cells by unit:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
   * - ``u_front.u_tap_gen``
     - 24,678
     - 7,576
   * - ``u_front.u_direction``
     - 17,847
     - 3,966
   * - ``u_front.u_input_buffer``
     - 6,247
     - 652
   * - ``u_front`` ports and control
     - 3,981
     - 991
   * - ``u_datapath.lanes`` (16)
     - 36,689
     - 4,017
   * - ``u_datapath`` tree, accumulators and control
     - 5,248
     - 2,244
   * - ``u_selection``
     - 13,393
     - 2,428
   * - ``u_ring``, ``u_frame_ctrl``, synchronisers and gates
     - 1,857
     - 408
   * - Total
     - 109,940
     - 22,282

A lane costs 2,293 cells, so every lane count from 14 to 20 lies above
the estimate, and 14 lanes comes nearest at about 105,300 cells. The
count is twice the estimate because the double-buffered tap staging
(181 bits a lane, twice) and the direction search's line sums and cost
pipeline are larger than the estimate allowed for. The locked planned
size is 100,000 cells and the synthesized netlist may hold 1.5 times
that, so the design stays within the size check.

At 14 lanes a superblock takes 28,160 filter cycles. The workload run
measured 28,302 cycles, which normalises to 24,764 at 16 lanes against
the bound of 26,000.
