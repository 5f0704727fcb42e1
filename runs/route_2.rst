Second routed run
=================

The first routed run (``route_1``) left slow edges, unbuffered ports,
one router violation, two overloaded gcells and SRAM clocks that lag
their launching registers. This run takes the same RTL through the flow
with fixes for each. It ran in a build folder of its own, and its
figures are the flow's own, from its own extraction. Sign-off did not
run on it.

Fixes
-----

- Slew: ``repair_design`` runs with the test ports freed from case
  analysis at placement, after the tree and after the global-route
  repair, and the scene report counts slew and capacitance misses in
  every scene.
- Port buffers: ``buffer_ports`` buffers every input and output after
  placement, and ``scan_mode`` and ``scan_en`` get a buffer each.
- Router violation: the pins are placed after the power grid, off the
  M5 straps of the south edge.
- SRAM clocks: each SRAM's clock buffer is fed from an earlier net of
  the tree through repeaters every 60 um, so every macro's clock leads
  the mean arrival at its launching registers by 30 to 56 ps.
- Overflow: soft placement blockages beside the pin edge of every joint
  between stacked macros. The stop on overflow is back in the route
  stage.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_1``
     - This run
   * - Hold buffers (tree and global route)
     - 7,477
     - 5,858
   * - Overflowed gcells after global routing
     - 2
     - 2 (not fixed)
   * - Router violations
     - 1
     - 0, in a detailed route run past the overflow stop
   * - Ports wired straight into logic
     - 256
     - 0
   * - Slew misses at ``SS_aged``, ``TT``, ``FF``
     - 1,515, 172, 88 (sign-off)
     - 3, 1, 0 (flow, routed)
   * - Setup WNS, ``func``, ``SS_aged``
     - +27.2 ps
     - +16.8 ps
   * - Hold WNS, ``func``, ``FF``
     - +9.9 ps
     - +7.5 ps

The gcell at (262.2, 174.4) um still overflows. It lies over the top
corner of a table B macro in the row of its ``clk`` pin, and the nets
that crowd it are clock trunks held to M6 and M7 and repair-buffer nets,
not cells in the channel, so the blockages do not clear it. The route
stage therefore stops at global routing until that is solved. Three
routed slew misses remain: two data pins at 98.8 and 91.0 ps, and one
clock buffer input at 58.6 ps against the 50 ps clock limit.
