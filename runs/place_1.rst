First placed run
================

The first run of the whole design through synthesis, floorplan, scan
stitching and placement, at 16 lanes, with the RTL as first integrated.
Placed timing was taken at ``SS_aged`` in mode ``func`` with ideal
clocks, scan flops, clock gates, 5% OCV and 30 ps of setup uncertainty.
The placement step did not yet repair setup.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup WNS
     - -249.1 ps
   * - Setup TNS
     - -78.8 ns
   * - Hold WNS
     - +5.6 ps
   * - Utilisation
     - 59.7% of 119,832 um2, macros included
   * - Instances after placement
     - 176,917

The worst path of each pair of units:

.. code-block:: text

   u_datapath.lanes -> u_datapath.lanes          -249.1   110  secondary_negative_1 -> offset_2
   u_selection.u_selector -> u_selector          -187.1   358  r_pair[4] -> k_luma[3]
   u_datapath -> u_datapath.lanes                -169.3   448  primary_zero -> lanes[7].upper_1
   u_front.u_input_buffer -> u_input_buffer      -166.6   141  u_walker.blocks_wide[0] -> itself
   u_frame_ctrl -> u_datapath.lanes              -142.7    76  damping[0] -> lanes[3].secondary_size_1
   u_front.u_tap_gen -> u_tap_gen                -106.7     9  chroma -> window_direction
   u_error_tables -> u_selector                  -104.5     2  u_table_b0 rd_out -> k_luma[13]
   u_front.u_tap_gen -> u_datapath.lanes          -99.1   269  tap_centre -> lanes[1].lower_1
   u_front.u_direction -> u_direction             -94.2    65  square -> multiple
   port -> u_front.u_recon_port                   -68.7     1  recon_valid -> in_ready
   u_core_reset -> port                           -64.2     1  stage 1 -> preset_valid

Diagnosis
---------

Three causes stood out. The lanes' first stage took the tap differences
and the constrain of all twelve taps straight from the long wires of the
staging buffer. Static controls (the primary-zero select and the
damping) fanned out from one register to every lane. The selector picked
the luma word with a wide mux after the macro read in the same cycle.
The port paths suffered from a ready that depended on the valid input
through the skid buffer's logic, and from the core reset's tree of some
19,000 loads ahead of the ``preset_valid`` gate.

Fixes
-----

- Lanes register their tap differences first, constrain in a stage of
  their own and keep their own copies of the strengths and the damping
  shift. The error tree has a register at every level.
- The table word is selected at its bank from registered one-hot
  selects, chroma reads one cycle after luma, the winner reduction takes
  one compare a stage and the cost product is split.
- Each input beat lands in a register next to its pin, the walker works
  out the next superblock's geometry ahead, the unpacker tracks its
  position in registers, the beat totals and the direction costs take
  one more stage each.
- The port handshakes are gated by reset synchronisers of their own.
- The placement step now repairs setup after detailed placement.

The result is in the second placed run (``place_2.rst``).
