First routed run
================

The placement of ``place_3`` taken through the clock tree, routing and
fill, with the flow's own timing in every scene. Timing here is the
flow's estimate from its own parasitics, before sign-off extraction.

Clock tree
----------

The 22 SRAM clock pins are taken off the tree before it is built and
hung on the register tree after it, about 50 ps ahead of the registers
that launch their inputs. The tree has 924 clock nets. Its trunks are
held to M6 and M7.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS before repair (ps)
     - Hold WNS before repair (ps)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``SS_aged``, ``func``
     - -10.9
     - -60.7
     - +17.8
     - +16.4
   * - ``FF``, ``func``
     - +226.6
     - -81.1
     - +221.7
     - +11.8
   * - ``SS_aged``, ``shift``
     - +413.5
     - -60.7
     - +414.2
     - +16.4
   * - ``FF``, ``shift``
     - +690.9
     - -81.1
     - +691.2
     - +11.8

Routing
-------

Global routing left 3 congested gcells, 2 after repair, which the
detailed router resolved. Detailed routing ended with one violation: a
metal spacing fault between the ``rst_n`` pin and a VSS strap on M5 at
the south edge (x = 153.96 um). Setup at ``SS_aged`` is +27.2 ps and
hold is met in every scene (+9.9 ps at ``FF``).

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``SS_aged``, ``func``
     - +27.2
     - 0
     - +20.0
   * - ``FF``, ``func``
     - +224.4
     - 0
     - +9.9
   * - ``SS_aged``, ``shift``
     - +388.0
     - 0
     - +20.0
   * - ``FF``, ``shift``
     - +679.3
     - 0
     - +9.9

The project's own checks on this layout:

.. code-block:: text

   trunk_report: trunk wire 10780.29 um, of which 134.87 um is pin access within 1.00 um of a pin
   trunk_report: share on M6, M7: 99.44% of the trunk wire beyond pin access (98.20% of all trunk wire)
   trunk_report: FAIL trunk share on M6, M7 is 99.44%, below 100%
   vt_share: PASS, SLVT share 4.65% within 32%
   utilisation: utilisation 60.25%, target 56% at the outline

The trunk misses by 59 um of wire on M2 to M5 beyond pin access, where
the detailed router joined nearby clock buffers in the lower layers. The
tree's latency spread reaches 401 ps between the earliest and latest
SRAM clock pins (``u_table_a6`` at 135 ps, ``u_table_b7`` at 536 ps).
