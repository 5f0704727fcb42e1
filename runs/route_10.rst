route_4 to route_10: trunk wire, SRAM clock lead and hold after the ECO
=======================================================================

These runs started from the placement of ``route_3`` (RTL 6c18471, the
same scan netlist and outline) and changed the clock tree stage and the
ECO. ``route_10`` is the final layout. Each was built with four threads
from the stage that changed.

Causes on ``route_3``
---------------------

The trunk report left 7.1 um of trunk wire on M2 to M5 in seven nets.
Each was opened in the routed database:

.. list-table::
   :header-rows: 1

   * - Net
     - Off M6/M7
     - Cause
   * - ``clknet_7_5_0_clk``, ``clknet_6_3_0_clk``, ``clknet_9_4_0_clk``
     - 1.75, 1.44, 1.17 um on M3
     - five tree buffers (levels 6 to 10) stacked in adjacent rows near
       (145, 218) um, pins 1.6 to 1.9 um apart; the router joined each
       driver to its load on M3, since their via stacks to M6 met in the
       same gcells
   * - ``_0002_``
     - 1.19 um on M2
     - the selection clock gate and its first buffer in adjacent sites,
       joined on M2
   * - ``clknet_13_21__f_clk``
     - 1.17 um on M3
     - a leaf buffer 0.75 um from the buffer that drives it
   * - ``memory_branch71495``, ``clknet_1_0_0_clk``
     - 0.26 and 0.13 um on M5
     - short M5 steps between M6 segments, away from any pin

Table ``a7`` was fed from ``clknet_13_0_0_clk``, a level-13 net at the
end of a 90 um trunk from ``clkbuf_12_7_0_clk``. The tree stage chose
it by the arrival at the driver's output, which leaves out that wire.
After routing the trunk edge was over the clock slew limit at
``SS_aged``, and the ECO sized ``clkbuf_12_7_0_clk`` up and split the
wire with a buffer, which made ``a7`` later still: 477.6 ps against its
launching registers' 456.3 ps. The ECO's sizing of four clock buffers
also moved the clock at the registers below them, and took hold at
``FF`` from +9.4 to +1.5 ps. The ECO did not time hold again.

Attempts
--------

``route_4``
  Tree buffers within 4 um of their driver were moved out to 8 um (261
  stages), SRAM feeds were chosen by the arrival at the tap, and a
  feed that missed by over 10 ps was chosen again. Setup fell to
  +6.3 ps at ``SS_aged`` after routing, the trunk share to 99.87% (leaf
  nets that drive a clock gate now carried SRAM feeds and lengthened
  stages), and the ECO stopped on the output of the selection clock
  gate, whose first buffer had moved 8 um away.
``route_5``
  As ``route_4``, and a second feed that came out worse was put back.
  One gcell overflowed after global routing, and the stage stopped.
``route_6``
  As ``route_5``, with late misses weighed twice and the SRAM target
  10 ps earlier. Stopped by hand, because it kept the clock gate fault
  of ``route_4``.
``route_7``
  Clock gate nets left out of the feeds and the moves. Routed with setup
  +8.3 ps and the SRAM clock lead 40.0 to 69.2 ps, but the trunk share
  was 99.85%: the leaf buffers that were moved lengthened the nets that
  drive the three clock gates, which route with the signals. Stopped by
  hand in the ECO for ``route_10``.
``route_8``
  The clock tree and routing of ``route_3`` with the new ECO: hold at
  ``FF`` came back from +1.5 to +10.9 ps for 3,561 hold buffers, setup
  unchanged at +13.5 ps. The trunk share and ``a7`` stay as in
  ``route_3``, so the SRAM clock check fails on it.
``route_9``
  Only stages that drive stages moved. Setup after the tree was
  +23.5 ps, but one gcell overflowed after global routing.
``route_10``
  Only a buffer between two nets that drive buffers alone moves (24
  stages), and SRAM feeds hang only on such nets, because the router
  gives the trunk layers to those nets alone and routes every net that
  reaches a clock gate or a register with the signals. 11 SRAM feeds were
  chosen again and 5 of them put back.

The ECO now times hold after its slew round and, when any scene is
below 8 ps, repairs hold to the stage's 12 ps margin with every other
cell locked. On ``route_10`` the slew round sized two clock buffers and
split one SRAM feed, which took hold at ``FF`` from +9.4 to +5.5 ps; the
hold round added 3,279 buffers and brought it to +12.7 ps::

    eco: round 1, 3 pins over their slew limit
    eco: memory_branch74618/A, clkbuf_0__0002_ BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    eco: clkbuf_5_11_0__0003_/A, clkbuf_4_5_0__0003_ BUFx12f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_L
    eco: memory_branch74648/A, wire split by eco_split85141 (BUFx12f_ASAP7_75t_L) at (206.2, 113.4)
    eco: round 2, worst hold slack 5.5 ps
    eco: round 2, 3279 cells resized or added, 6416 nets routed again, 0 violations
    eco: round 3, nothing to repair, the routed design stands

Results
-------

Flow timing on extracted wires, setup / hold WNS in ps, TNS 0 in every
scene:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``route_3`` before ECO
     - ``route_3`` after ECO
     - ``route_10`` before ECO
     - ``route_10`` after ECO
   * - ``func`` ``SS_aged``
     - +13.5 / +24.3
     - +13.5 / +16.1
     - +30.3 / +25.1
     - +30.2 / +35.5
   * - ``func`` ``TT``
     - +179.4 / +15.4
     - +179.0 / +5.6
     - +179.2 / +14.5
     - +180.4 / +20.4
   * - ``func`` ``FF``
     - +239.1 / +9.4
     - +238.5 / +1.5
     - +239.6 / +9.4
     - +242.3 / +12.7
   * - ``shift`` ``SS_aged``
     - +302.9 / +24.3
     - +302.9 / +16.1
     - +313.8 / +25.1
     - +313.1 / +35.5
   * - ``shift`` ``TT``
     - +530.8 / +15.4
     - +530.8 / +5.6
     - +536.1 / +14.5
     - +535.8 / +20.4
   * - ``shift`` ``FF``
     - +632.5 / +9.4
     - +632.5 / +1.5
     - +636.0 / +9.4
     - +635.9 / +12.8

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_3``
     - ``route_10``
   * - Trunk share on M6 and M7 beyond pin access
     - 99.96% (7.1 um in 7 nets)
     - 99.98% (4.0 um in 4 nets, 17,007 um of trunk)
   * - SRAM clock lead at ``SS_aged`` (``make memory-clocks``)
     - -21.2 to 56.5 ps, mean 35.4 ps (fails)
     - 31.4 to 73.4 ps, mean 52.1 ps (passes; 51.9 ps before the ECO)
   * - Overflow, router violations
     - 0, 0
     - 0, 0 (0 in the ECO)

The four nets left off M6 and M7 on ``route_10``: ``clknet_13_21__f_clk``
(1.21 um on M3, the leaf buffer 0.7 um from its driver, as on
``route_3``), ``_0002_`` (1.19 um on M2, the clock gate and its buffer in
adjacent sites), and ``memory_branch71594`` and ``memory_branch71531``
(0.79 and 0.80 um in short M4 and M5 steps 2 to 4 um from any pin,
between M6 segments of two SRAM feeds). The first two come from cells
that the tree stage leaves in place by design, and the last two from the
router's choice of layer for a step. Three attempts (``route_4``,
``route_7``, ``route_10``) did not reach 100%, so the row stays in
``signoff/pending`` with this figure.

Sign-off
--------

The whole sign-off run ``signoff_7`` (runs/signoff_7.txt) gave SIGNOFF
PASS on ``route_10``. Setup / hold WNS in ps, TNS 0 everywhere, against
``signoff_6`` on ``route_3``:

.. list-table::
   :header-rows: 1

   * - Scene
     - ``signoff_6`` (``route_3``)
     - ``signoff_7`` (``route_10``)
   * - ``func`` ``SS_aged`` / ``TT`` / ``FF``
     - +18.8 / +176.6 / +236.1, hold +15.8 / +4.9 / +0.8
     - +33.4 / +176.6 / +239.1, hold +37.2 / +19.2 / +11.3
   * - ``shift`` ``SS_aged`` / ``TT`` / ``FF``
     - +306.8 / +533.0 / +633.7, hold +15.8 / +4.9 / +0.8
     - +315.9 / +537.1 / +636.6, hold +37.2 / +19.2 / +11.3

The worst hold at ``FF`` now ends at ``wd_in[39]`` of input buffer
``ram1`` (an SRAM path, so an estimate), and the worst setup at
``SS_aged`` at the source port's ready register. Clock skew 59.9 ps (was
65.6), port skew 18.0 ps against 48.1 (was 25.2), IR drop VDD 1.62% and
VSS 1.96% (estimates), 195.1 mW at ``TT`` (an estimate), cell area
20,520 um2 (20,279 before, the ECO's hold buffers). The own checks beside
it all pass but the trunk share. ``memory-clocks-fault`` fails on
``route_10`` as it must (table ``a0`` clocked 65.2 ps late with 150 ps on
its buffer).

Not run on these layouts: sign-off on any but ``route_10``, and the own
checks on ``route_4`` to ``route_9``.
