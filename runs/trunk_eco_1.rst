trunk_eco_1: trunk-layer ECO on the released layout (release 1.1)
=================================================================

``trunk_eco_1`` is the first change after release 1.0. It starts from
``route_10``'s final database (``build/flow/finish/6_final.odb``) as
``make`` rebuilds it from the RTL and flow scripts of release 1.0, which
stay unchanged, and runs as the stage ``make trunk-eco``
(flow/trunk_eco.tcl) after the released flow. It was built with four
threads at commit 4b5f496, from an empty build folder in which the
released flow had first rebuilt ``route_10``; the rebuilt layout gave
the same trunk report as ``route_10``.

Causes
------

Each net was opened in the released database. The gcells are 0.57 um
square.

.. list-table::
   :header-rows: 1

   * - Net
     - Off M6/M7 in ``route_10``
     - Cause
   * - ``clknet_13_21__f_clk``
     - 1.21 um on M3
     - The leaf buffer ``clkbuf_leaf_382_clk`` stands 0.7 um from its
       driver ``clkbuf_13_21__f_clk``. The router reached the leaf's pin
       on M3 from the driver's via stack, although the net's M7 trunk
       passes over the leaf's pin. The M3 wire ends 1.2 um from the
       driver's pin and 1.2 um from the leaf's, beyond the report's 1 um
       of pin access.
   * - ``_0002_``
     - 1.19 um on M2
     - The selection clock gate ``u_gate_select.u_cell`` and its first
       buffer ``clkbuf_0__0002_`` stand in adjacent sites, 1.2 um from
       pin to pin. The net lies in two neighbouring gcells whose guides
       hold every layer from M1 to M6, and the router joined the pins on
       M2.
   * - ``memory_branch71594``
     - 0.79 um on M4 and M5
     - An SRAM feed of 55 um whose guides are on M6 and M7 alone. Between
       (226.3, 179.3) and (228.0, 178.8) um, 2 to 4 um from any pin, the
       router left the guides for a staircase of M5 and M4 steps between
       three M6 segments, where other nets' wires held the M6 track
       ahead.
   * - ``memory_branch71531``
     - 0.80 um on M4 and M5
     - An SRAM feed of 54 um with two such staircases, at (256.5 to
       257.8, 188.6 to 188.8) um and (260.0 to 261.0, 180.1 to 180.4) um.

No cell needed to move: in each case a route on M6 and M7 was open, and
the router had chosen the lower layers by cost.

What the stage does
-------------------

1. It reads the released database and its DEF. Each net's wiring is
   cut where it leaves the trunk layers. The two short nets lose all of
   their wiring (137 and 3 DEF segments). The two SRAM feeds lose only
   their staircases: a window takes away every wire, patch and via of
   the net whose points all lie inside it, 20 segments of 56 on
   ``memory_branch71594`` and 30 of 65 on ``memory_branch71531``. What is
   left is written back as the DEF reader would write it.
2. The four nets are held to M6 and M7 (``set_net_routing``), which
   the ways into their pins may leave, and the detailed router joins what
   is left, routing the four nets first over the wiring of every other
   net. It moves other wires only to make way.
3. The stage checks the router's report and the wiring (0 violations,
   0 wiring faults), writes the database, DEF and netlists, times both
   modes at all three corners on the released layout and on its own,
   each in a session of its own, and compares the two DEFs
   (flow/compare_layouts.py).

An earlier form of the stage took all of each net's wiring away and had
the global router guide it again. It also gave 100%, but routed 47 nets
again, since the SRAM feeds took new paths through the signal wiring.
The SRAM feed ``memory_branch71531`` cut alone moved 29 neighbouring
nets, ``memory_branch71594`` 2, ``clknet_13_21__f_clk`` 1 and ``_0002_``
none. Marking every other net ``dont_touch`` changed nothing in the
result.

Results
-------

The trunk report (``make check-trunks``), in um:

.. list-table::
   :header-rows: 1

   * - Layer
     - ``route_10`` trunk
     - ``route_10`` pin access
     - ``trunk_eco_1`` trunk
     - ``trunk_eco_1`` pin access
   * - M2
     - 40.85
     - 39.66
     - 39.66
     - 39.66
   * - M3
     - 46.73
     - 45.52
     - 45.53
     - 45.53
   * - M4
     - 45.21
     - 44.78
     - 44.81
     - 44.81
   * - M5
     - 76.62
     - 75.46
     - 75.40
     - 75.40
   * - M6
     - 8,353.52
     - 0
     - 8,355.92
     - 0
   * - M7
     - 8,444.42
     - 0
     - 8,445.63
     - 0
   * - Share on M6 and M7 beyond pin access
     - 99.98% (4.0 um in 4 nets off M6/M7)
     -
     - 100.00% (none)
     -

Of the four nets' own wire, 5.0 um on M2 to M5 became 1.0 um (all of it
pin access), and M6 and M7 gained 3.6 um. The 29 neighbouring nets that
the router moved are signal nets near the two SRAM feeds. Their wire
grew by 1.65 um in all, from 2,402.3 um to 2,403.9 um.

What changed against the released layout, from the stage's compare and
from the sign-off's frozen check (``--only lock,frozen,goals``, whose
nine kept items all passed):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``trunk_eco_1``
   * - Cells added, removed, resized, moved
     - 0, 0, 0, 0
   * - Nets routed again
     - 33: the four trunk nets and 29 signal nets
   * - Router violations, wiring faults
     - 0, 0
   * - Hold buffers
     - 8,897, as in ``route_10``: 4,810 from the tree stage, 808 from
       global route and 3,279 from the ECO's hold round

Flow timing on extracted wires, setup / hold WNS in ps, TNS 0 in every
scene:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``route_10``
     - ``trunk_eco_1``
   * - ``func`` ``SS_aged``
     - +30.2 / +35.5
     - +30.2 / +35.5
   * - ``func`` ``TT``
     - +180.4 / +20.4
     - +180.4 / +20.4
   * - ``func`` ``FF``
     - +242.3 / +12.7
     - +242.3 / +11.9
   * - ``shift`` ``SS_aged``
     - +313.1 / +35.5
     - +313.1 / +35.5
   * - ``shift`` ``TT``
     - +535.8 / +20.4
     - +535.8 / +20.4
   * - ``shift`` ``FF``
     - +635.9 / +12.8
     - +635.9 / +12.0

Hold at ``FF`` stays above the ECO's floor of 8 ps, so no repair ran.

Views
-----

``make eco-views`` wrote the hand-off views from ``trunk_eco_1`` into
``build/flow/trunk_eco/views``. The LEF abstract and the netlist are
identical to release 1.0's. The insertion delays of both clocks in the
three Liberty models (at a clock transition of 0 ps) differ from
release 1.0's by at most 0.01 ps. In the port timing of the slow model
the clock-to-output arrivals of the ``preset_*`` outputs and of
``scan_out[9]`` grow by 1.76 ps and their slacks shrink by as much; no
other port moves by more. Where their clock comes from was not traced. ``make check-views`` passed on
the new views, with the same residue as on ``route_10``: -5.85 ps at
``scan_out[3]``, which the ECO does not change.

Sign-off
--------

The whole sign-off run ``signoff_9`` (runs/signoff_9.txt) gave SIGNOFF
PASS on ``trunk_eco_1`` with the configuration of release 1.1, on a
clean checkout of commit 070c72c: 29 checks pass, among them the frozen
check (all nine kept items unchanged) and the goals (0 cells added,
removed, resized and moved, 33 nets routed again, against bounds of 0
and 33). Setup / hold WNS in ps, TNS 0 everywhere, against ``signoff_7``
on ``route_10``:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``signoff_7`` (``route_10``)
     - ``signoff_9`` (``trunk_eco_1``)
   * - ``func`` ``SS_aged``
     - +33.4 / +37.2
     - +32.7 / +37.4
   * - ``func`` ``TT``
     - +176.6 / +19.2
     - +177.7 / +19.2
   * - ``func`` ``FF``
     - +239.1 / +11.3
     - +239.1 / +11.3
   * - ``shift`` ``SS_aged``
     - +315.9 / +37.2
     - +315.9 / +37.4
   * - ``shift`` ``TT``
     - +537.1 / +19.2
     - +537.1 / +19.2
   * - ``shift`` ``FF``
     - +636.6 / +11.3
     - +636.6 / +11.3

The worst setup path at ``SS_aged`` still ends at the source port's
ready register, and the worst hold at ``FF`` at ``wd_in[39]`` of input
buffer ``ram1`` (an estimate). Clock skew 59.9 ps, port skew 17.8 ps
(18.0 ps before), IR drop ``VDD`` 1.62% and ``VSS`` 1.96%, power
195.1 mW at ``TT`` (estimates), cell area 20,520 um2, all as on
``route_10`` within the figures' rounding but the port skew. The own
checks beside it all pass, the trunk report at 100.00%, and the SRAM
clock lead is 31.4 to 73.4 ps with a mean of 52.4 ps (52.1 ps before).
