route_11: the mended RTL on the frozen outline
==============================================

``route_11`` is a new layout of the RTL with two mends: the front end
counts 128 superblock columns and rows, and the frame control keeps its
request and ``copy_taken`` out of the core reset. It is the first run
with ``scan_en`` free in shift mode, with the outline given as numbers,
with the trunk stage that works from the trunk report, and with the SRAM
clock stage. It was built with ``make finish``, ``make trunk-eco`` and
``make memory-eco`` at eight threads (routing at four) from an empty
build folder, and again from the clock tree on at commit 0638cf4, whose
bound on ``scan_en`` across the clocks made the hold repair meet its
endpoints in another order (two pairs of hold buffers swap names and
places; every stage's timing is the same to 0.1 ps). ``make signoff`` on
a clean checkout rebuilt it with the same DEFs byte for byte: at commit
4284afe from an empty build folder to the trunk stage, and at 0638cf4
from the clock tree to the final layout.

Attempts
--------

The first attempt was stopped after placement, because the SDC comments
were still to change and a stage runs again when its inputs change. The
second reached the clock tree and was stopped there. Its timing before
repair read this in shift mode:

.. code-block:: text

   cts before repair: shift_SS_aged  shift     -5126.5   -1058558.6      -43.3     -10180.3
   cts before repair: shift_FF       shift     -4432.4    -923516.3      -31.6     -11548.0

The worst paths ran from ``scan_en`` to the SE pins of the ring's 212
flops. ``scan_en`` had its budget against ``clk`` alone, so these paths
were a crossing from ``clk`` to ``ring_clk``, bounded at 962 ps, and the
4.5 ns input delay alone broke the bound. The repair was chaining
buffers onto them. ``scan_en`` now has the same 4.5 ns budget against
``ring_clk`` as well, and a path from one clock's budget to a register of
the other is a false path, because the other budget times it. With that
SDC on the tree of the second attempt, the worst ``scan_en`` setup slack
at ``SS_aged`` was +3.8 ns (placement parasitics), and hold on one SE
pin was -29 ps before repair. The third attempt is ``route_11``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 102,955 cells, 21,064 flops; 14 lanes of 2,300 cells
   * - Floorplan
     - 339.984 x 350.460 um as frozen, 56.02% starting utilisation
       (15,739.0 um2 of cells at the scan flop's area, 51,008.2 um2 of
       SRAMs)
   * - Placement
     - ``scan_en`` reaches 21,046 pins through 1,482 buffers in 46
       levels; setup -139.3 ps before repair
   * - Clock tree
     - 1,879 clock nets, 12 SRAM clocks hung again, 4,306 hold buffers;
       setup +9.2 ps, hold +25.8 ps (``SS_aged``), +12.0 ps (``FF``)
   * - Route
     - 0 congested gcells, 877 hold buffers, 0 router violations; setup
       +26.3 ps, hold +7.4 ps at ``FF``
   * - ECO, three rounds
     - 9 and 7 cells against slow edges, then 4,421 hold buffers with
       7,927 nets routed again, 0 violations; setup +21.1 ps, hold
       +12.2 ps at ``FF``
   * - Trunk stage
     - 6 trunk nets routed again, 0 router violations, 40 nets routed
       again in all (34 neighbours), no cell changed; hold +11.4 ps at
       ``FF``
   * - SRAM clock stage
     - 5 branch buffers taken out, 0 router violations, 0 wiring faults;
       setup +21.1 ps, hold +12.5 ps at ``FF``; SRAM clock lead 10.2 to
       91.9 ps, mean 53.5 ps

The layout has 9,604 hold buffers (4,306 tree, 877 global route, 4,421
ECO), against 8,897 in ``route_10``. In shift mode the worst setup slack
is +344.3 ps at ``SS_aged`` in every stage from the route on, and hold is
that of ``func``.

Trunk stage
-----------

The trunk report on the finished layout gave 99.75% of the trunk wire
beyond pin access on M6 and M7, with six nets off them:

.. code-block:: text

   trunk_report: off the trunk layers: clknet_leaf_1_clk                           28.64 um
   trunk_report: off the trunk layers: clknet_leaf_2_clk                           10.97 um
   trunk_report: off the trunk layers: eco_split73221                               0.35 um
   trunk_report: off the trunk layers: clknet_7_7_0_clk                             0.17 um
   trunk_report: off the trunk layers: eco_split73228                               0.13 um
   trunk_report: off the trunk layers: eco_split73232                               0.13 um

The stage destroyed the wiring of these six and routed them again on M6
and M7 beyond pin access. The router moved the wires of 34 other nets to
make way. The report then gave 100.00%.

.. list-table::
   :header-rows: 1

   * - Layer
     - Finished (um, pin access in brackets)
     - After the trunk stage
     - Final, after the SRAM clock stage
   * - M2
     - 39.09 (39.09)
     - 39.27 (39.27)
     - 38.92 (38.92)
   * - M3
     - 48.70 (47.67)
     - 45.62 (45.62)
     - 45.04 (45.04)
   * - M4
     - 55.91 (52.07)
     - 50.09 (50.09)
     - 49.73 (49.73)
   * - M5
     - 112.58 (77.07)
     - 76.63 (76.63)
     - 76.38 (76.38)
   * - M6
     - 7,829.44
     - 7,830.66
     - 7,824.54
   * - M7
     - 8,276.99
     - 8,316.48
     - 8,318.27
   * - Share beyond pin access
     - 99.75%
     - 100.00%
     - 100.00%

SRAM clock stage
----------------

The own checks beside the first sign-off run, on the layout after the
trunk stage, stopped at the SRAM clock lead:

.. code-block:: text

   memory_clocks: 22 SRAMs at SS_aged, lead min -6.4 ps, mean 49.6 ps, max 91.9 ps (plan 50 ps)
   memory_clocks: FAIL an SRAM is clocked 6.4 ps after its launching registers

The same check on the earlier databases shows where the leads went:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Tree stage estimate against target (ps)
     - Route
     - After ECO round 1
     - After the ECO
   * - ``u_table_b0``
     - 375.4 against 377.8
     - +50.5
     - +36.7
     - +19.8
   * - ``u_table_b1``
     - 372.9 against 377.8
     - +52.1
     - +19.3
     - +4.1
   * - ``u_table_b5``
     - 375.9 against 380.6
     - +48.9
     - +11.9
     - -2.4
   * - ``u_table_b7``
     - 460.7 against 382.6
     - -13.9
     - -7.3
     - -6.2

``u_table_b7`` found no tree net near it that arrives early enough, so
the tree stage hung it from the west half of the tree through six
repeaters of about 25 ps each. The other three led by about 50 ps after
routing. The ECO's slew rounds then split the wires from
``clkbuf_7_7_0_clk`` to their branches, once for ``u_table_b0`` and twice
for ``u_table_b1`` and ``u_table_b5``, and each split buffer added about
20 ps. The lead check itself passed the placement and timing of every
other SRAM.

``make memory-eco`` takes one buffer out of the branch of each SRAM that
leads by less than 20 ps: the one whose removal leaves the shortest
wire, never the SRAM's own buffer and never the top of the branch, whose
input net also clocks registers. It took out ``memory_branch68048``
(``u_table_b0``, the wire now 46.0 um), ``eco_split76929`` (``u_table_b1``,
9.7 um), ``eco_split76928`` (``u_table_b5``, 10.5 um),
``memory_branch68081`` (``u_table_b7``, 79.2 um) and
``memory_branch68090`` (``u_best_odd``, 81.1 um). The router left 0
violations. The leads are now 37.7, 22.3, 15.1, 10.2 and 27.8 ps, and
the check passes:

.. code-block:: text

   memory_clocks: 22 SRAMs at SS_aged, lead min 10.2 ps, mean 53.5 ps, max 91.9 ps (plan 50 ps)
   memory_clocks: PASS

The trunk report still gives 100.00%, and the view check still passes
with the worst arc 0.88 ps off.

Not done
--------

The SRAM clock stage mends the branches after the ECO. The tree stage
still hangs ``u_table_b7`` through six repeaters, and the ECO's slew
round still splits SRAM branches, so a new layout may need the stage
again.

The trunk stage routes whole nets again. It does not keep the parts of a
net that already lay on M6 and M7, so it moves more neighbouring wires
than the cut windows of release 1.1 did.
