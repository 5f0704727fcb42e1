Third placed run, 14 lanes
==========================

The flow of the second placed run on the RTL with ``LANES`` set to 14.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run (16 lanes)
     - This run (14 lanes)
   * - Synthesized cells
     - 109,940
     - 103,619
   * - Flops
     - 22,282
     - 21,052
   * - Setup WNS before repair
     - -141.7 ps
     - -60.4 ps
   * - Setup WNS
     - +40.4 ps
     - +38.4 ps
   * - Setup TNS
     - 0
     - 0
   * - Hold WNS
     - +7.7 ps
     - +4.0 ps
   * - Utilisation
     - 59.8%
     - 59.6%
   * - Instances after placement
     - 175,867
     - 169,469

The chains hold 1,301 flops each in the core domain and 211 in the ring
domain, and ``scan_en`` reaches 21,042 pins through 1,420 buffers. This
placement is the start of the clock tree and routing.
