Third routed run
================

This run takes the RTL with the design review fixes DR-18 to DR-22
(commit 6c18471) through the whole flow at commit 107432a, from
synthesis to GDS. It is the layout of the whole sign-off run
``signoff_5``. The figures below are the flow's own, from its own
extraction, unless a line says otherwise. The route stage ran with four
router threads (``ROUTE_THREADS=4``), the other stages with four.

Overflow at the macro joints
----------------------------

``route_2`` stopped at global routing on two gcells at the clk pin corner
of table B's second macro, where stacked macros stood 0.24 um apart.
Trials on the frozen RTL showed the cause and the fix step by step:

- Stack pitch 86.4 um (2.4 um between macros): the overflow moved into
  the new gaps, because nets crossing the macro columns took them. Three
  gcells over on M2 and M4.
- The gaps closed to M2 and M4 beyond 3 um from the pin edge: 0 congested
  gcells, and the detailed route ended with 0 violations.
- The same flow on the review RTL: 4 gcells over beside the joints in
  table pair B's channel, where both columns' pins and the SRAM clock
  feeds meet.
- Wider joint keep-outs (9 by 16 um): 5 gcells, at the south edge and in
  the channel. Not taken.
- Channels of 25 um in place of 22: 0 congested gcells before and after
  the repair at global route. Taken.

Slow clock edges
----------------

With the tree aimed at 40 ps and SRAM feed repeaters every 60 um, the
routed design had 27 clock pins over the 50 ps limit (worst 71.6 ps at a
feed repeater), because the routed edges came out 1.3 to 1.8 times the
tree builder's estimate. Aiming at 28 ps with repeaters every 40 um left
4 clock pins and one data pin. The ECO stage then sized up four drivers
and split one clock wire with a buffer, and routed the 9 nets again with
0 violations.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``route_2``
     - This run
   * - Cells after synthesis (flops)
     - 103,619 (21,052)
     - 102,560 (21,060)
   * - Outline
     - 340.254 x 350.460 um
     - 339.984 x 350.460 um
   * - Placed setup WNS, ideal clocks
     - +41.6 ps
     - +43.5 ps
   * - Utilisation, placed
     - 59.7%
     - 59.72%
   * - Hold buffers (tree and global route)
     - 5,858
     - 5,557
   * - Congested gcells after global routing
     - 2 (stage stopped)
     - 0 before and after repair
   * - Router violations
     - 0 (past the stop)
     - 0, and 0 in the ECO
   * - Slew misses at ``SS_aged``, ``TT``, ``FF``
     - 3, 1, 0
     - 5, 0, 0 routed; 0, 0, 0 after the ECO
   * - Setup WNS, ``func``, ``SS_aged``
     - +16.8 ps
     - +13.5 ps
   * - Hold WNS, ``SS_aged``, ``TT``, ``FF``
     - not recorded, not recorded, +7.5 ps
     - +16.1, +5.6, +1.5 ps after the ECO (+24.3, +15.4, +10.5 before)
   * - Clock trunk wire on M6 and M7
     - 99.88%
     - 99.96% (7.1 um in 7 nets, each 0.1 to 1.8 um beyond pin access)
   * - SLVT share
     - not measured
     - 1.35%
   * - Filler cells
     - not recorded
     - 1,326,623

From the ECO stage::

    eco: round 1, 5 pins over their slew limit
    eco: clkbuf_13_0_0_clk/A, wire split by eco_split84222 (BUFx12f_ASAP7_75t_L) at (139.3, 270.8)
    eco: round 1, 5 cells resized or added, 9 nets routed again, 0 violations
    eco: round 2, 0 pins over their slew limit
    eco: FF             func        238.5          0.0        1.5          0.0

Rebuilt from a clean checkout
-----------------------------

The layout was built again from an empty build folder at commit 5ce1875
(``make gds views``, four threads a stage, 30 minutes) for the whole
sign-off run ``signoff_6``. Every stage gave the same figures as above:
the ECO's timing table, the trunk report (16,221.41 um of trunk wire)
and the SLVT count (2,131 cells) are the same, and the layout picture
is identical byte for byte. The hand-off views (LEF, Liberty for each
corner in a session of its own, SPEF, netlist and SDC) were built from
this layout.

SRAM clock lead after routing
-----------------------------

``make memory-clocks`` times the final layout on extracted wires at
``SS_aged`` in ``func`` mode and, for each SRAM, compares the clock
arrival at its clock pin with the mean arrival at the clock pins of the
registers that launch its address, enables and first data bit::

    memory_clocks: 22 SRAMs at SS_aged, lead min -21.2 ps, mean 35.4 ps, max 56.5 ps (plan 50 ps)

Table ``a7`` is the only SRAM clocked after its launching registers
(477.6 ps against their mean of 456.3 ps), and table ``a3`` leads by
14.4 ps. The other twenty lead by 22 to 57 ps.

Open
----

Hold at ``FF`` fell from +10.5 to +1.5 ps, because the sized clock
buffers moved their subtrees' arrivals. The ECO does not repair hold.
The trunk share misses 100% by short jogs next to pins. The SRAM clocks
lead their launching registers by -21.2 to 56.5 ps after routing, mean
35.4 ps, against the plan's 50 ps.
