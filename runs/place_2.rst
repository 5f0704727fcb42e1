Second placed run
=================

The same flow after the RTL fixes of the first placed run, still at 16
lanes, with setup repair after detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - This run
   * - Setup WNS
     - -249.1 ps
     - +40.4 ps
   * - Setup TNS
     - -78.8 ns
     - 0
   * - Setup WNS before repair
     - not run
     - -141.7 ps
   * - Hold WNS
     - +5.6 ps
     - +7.7 ps
   * - Utilisation
     - 59.7%
     - 59.8% of 120,911 um2
   * - Synthesized cells
     - 108,501
     - 109,940

The worst path of each unit after repair:

.. code-block:: text

   lanes -> lanes                   +40.4   primary_zero -> magnitude_1
   u_direction -> u_direction       +41.4
   u_selector -> u_selector         +43.8
   u_tap_gen -> lanes               +44.2
   u_input_buffer -> u_input_buffer +46.1
   recon_valid -> in_ready          +71.7

Every path now meets the placed goal of the specification (no worse than
-48 ps) with margin for the clock tree. Equivalence of the stitched
netlist with the RTL passed, and the early sign-off run passed its
constraint and tap checks. The utilisation is above the 56% of the
outline because placement and repair add about 24% of cell area,
including 1,542 buffers on the ``scan_en`` tree.
