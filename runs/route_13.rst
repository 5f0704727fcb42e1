route_13: route_12 with the clock slew stage
============================================

``route_13`` is ``route_12`` with one more stage on its final database,
``make slew-eco`` (``flow/slew_eco.tcl``). The RTL, the constraints and
every stage up to the port register clock stage are those of
``route_12``: the port register clock stage's DEF, rebuilt from an empty
build folder at eight threads (routing and the ECO rounds at four), was
byte for byte the one of ``route_12`` (sha256 d5f43eb2...).

Why
---

The SDC holds every pin on a clock path to 50 ps of slew, and the
data pins to 90 ps. Read on the parasitics that sign-off extracted from
``route_12`` at ``SS_aged``, three clock-path pins were over 50 ps. The sign-off command's electrical check passed them: its
slew report at ``SS_aged`` names only the worst data pin (76.8 ps
against 90 ps) and none of the clock-path pins. The ECO's slew round,
which counts on the flow's own extraction, had seen them just under the
limit and left them.

The sign-off run ``electrical_1``, ``signoff run`` with ``--only
parasitics,electrical -v`` on ``route_12`` as rebuilt at commit
df203a7, passed 13 of 13 items, with this line at ``SS_aged`` in both
modes:

.. code-block:: text

   pass slew/func/SS_aged: 0 pins over; worst u_selection.u_error_tables._8309_/A 0.07683 ns (at most 0.09)

The figures below come from a session of the layout tool that read the
database, the ``func`` SDC and the ``SS_aged`` SPEF of
``electrical_1``, and listed the slew of each named pin; the flow's
figures are the stage's own:

.. list-table::
   :header-rows: 1

   * - Pin
     - Driver, its net's loads
     - Flow's extraction (ps)
     - Sign-off's extraction (ps)
   * - ``memory_branch68120/A``
     - ``clkbuf_4_2_0_clk`` BUFx16f, 5
     - 49.8
     - 50.97
   * - ``memory_branch68063/A``
     - ``clkbuf_4_0_0_clk`` BUFx12f, 4
     - 49.5
     - 50.33
   * - ``eco_split76934/A``
     - ``clkbuf_7_7_0_clk`` BUFx16f, 6
     - 49.6
     - 50.12
   * - ``eco_split76935/A``
     - ``clkbuf_7_7_0_clk``
     - 49.3
     - 49.66
   * - ``clkbuf_5_2_0_clk/A``
     - ``clkbuf_4_0_0_clk``
     - 47.9
     - 48.73

The three drivers sit high in the tree of ``clk`` and drive long nets.
``clknet_4_2_0_clk`` runs from (151, 149) to loads up to 90.7 um away
(``memory_branch68120``, a buffer of an SRAM's clock branch), and its
nearest load, 1 um from the driver, already
sees 37.1 ps (flow) or 36.6 ps (sign-off): most of the slew is the
driver's edge into the whole net, and the wire adds about 13 ps to the
far end. The flow's extraction gave these pins 0.4 to 1.2 ps less than
sign-off's.

Clock slew stage
----------------

The stage times the final database at ``SS_aged``, ``TT`` and ``FF`` in
both modes on the flow's extraction, and lists every clock-path pin
over 47 ps, the SDC's 50 ps less a margin of 3 ps, more than twice the
largest gap between the two extractions above, and every other pin over
the SDC's 90 ps. The driver of each such pin takes
the same cell at SLVT, whose layout, pins and footprint are those of the
LVT cell, so no cell moves and no wire changes. The stage then counts
again and fails if a pin is still over 47 ps or any slack is negative.

.. code-block:: text

   slew_eco: before: worst setup slack 22.4 ps, worst hold slack 13.4 ps
   slew_eco: before: 8 pins over 47 ps
   slew_eco: memory_branch68120/A: 49.8 ps, driver clkbuf_4_2_0_clk BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   slew_eco: eco_split76934/A: 49.6 ps, driver clkbuf_7_7_0_clk BUFx16f_ASAP7_75t_L -> BUFx16f_ASAP7_75t_SL
   slew_eco: memory_branch68063/A: 49.5 ps, driver clkbuf_4_0_0_clk BUFx12f_ASAP7_75t_L -> BUFx12f_ASAP7_75t_SL
   slew_eco: after: 3 drivers swapped, 0 pins over 47 ps, worst setup slack 17.1 ps, worst hold slack 13.4 ps

The layout comparison against the port register clock stage's DEF gives
3 cells resized, 0 added, removed or moved, and 0 nets routed again.
The layout picture drawn from the new DEF is byte for byte that of
``route_12``.

After the stage, the same session on the ``SS_aged`` SPEF of the whole
sign-off ``signoff_12`` on ``route_13`` gave the figures below, with
the ``func`` SDC and again with the ``shift`` SDC; the SPEF of
``electrical_1`` gave the same, since the wires did not change. The flow's figures come
from a trial run of the stage with a 45 ps target, which swapped the
same three drivers and then listed every pin still over 45 ps; the
stage itself prints only the pins over its target.

.. list-table::
   :header-rows: 1

   * - Pin
     - Flow's extraction (ps)
     - Sign-off's extraction (ps)
   * - ``memory_branch68120/A``
     - 46.6
     - 47.94
   * - ``memory_branch68063/A``
     - 46.8
     - 47.67
   * - ``eco_split76934/A``
     - 46.5
     - 46.99
   * - ``eco_split76935/A``
     - 46.1
     - 46.52
   * - ``clkbuf_5_2_0_clk/A``
     - 45.2
     - 46.01

With the clock-path limit lowered to 46 ps in that session, and
``scan_en`` and ``scan_mode`` free, these and
``eco_split76936/A`` (46.13 ps) and ``eco_split76938/A`` (46.06 ps)
were the only pins over it at ``SS_aged`` in either mode, so no
clock-path pin of the layout is above 47.94 ps there. ``TT`` and ``FF``
were not read in this session; the stage's own count at those corners
found no pin over 47 ps.

Timing
------

The faster drivers bring the clock earlier to everything below them.
The worst setup path of ``func`` at ``SS_aged`` ends at the SRAM
``u_table_a3`` (``wd_in[72]``), whose clock passes ``clkbuf_4_0_0_clk``
(4.8 ps faster) and reaches the SRAM 5.3 ps earlier, so its setup slack
fell by 5.3 ps.

.. list-table::
   :header-rows: 1

   * - Scene (flow's extraction)
     - Setup WNS (ps), ``route_12``
     - ``route_13``
     - Hold WNS (ps), ``route_12``
     - ``route_13``
   * - ``SS_aged`` func
     - +22.4
     - +17.1
     - +36.2
     - +30.8
   * - ``TT`` func
     - +167.1
     - +162.1
     - +21.3
     - +21.3
   * - ``FF`` func
     - +225.4
     - +220.2
     - +13.4
     - +13.4
   * - ``SS_aged`` shift
     - +344.3
     - +344.3
     - +36.2
     - +30.8

The trial run with the 45 ps target also showed the stage failing as
it should: eight pins stayed between 45.2 and 46.8 ps after the swap,
and the stage stopped with an error naming their count and the slack.

Views
-----

``make views`` wrote the hand-off views from the final database of
``route_13`` (final DEF sha256 da3ec38b...) in the working build, and
``make check-views`` passed on them: 1,532 arcs compared, worst
+0.86 ps at ``scan_out[5]`` against the 10 ps tolerance. The integration
notes take the figures below from these views; they were read from the
Liberty tables with the table reader of the view check, at the table's
first index, a clock pin transition of 0 ps.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min / max (ps), ``route_12``
     - ``route_13``
     - ``ring_clk`` min / max (ps), both
   * - ``SS_aged``
     - 310.9 / 485.3
     - 305.2 / 474.0
     - 132.6 / 142.7
   * - ``TT``
     - 224.0 / 341.7
     - 221.0 / 335.9
     - 93.3 / 99.8
   * - ``FF``
     - 187.0 / 279.3
     - 185.2 / 276.2
     - 76.0 / 81.0

At ``SS_aged`` the four arrivals grow by 19.9 to 20.3 ps at a pin
transition of 90 ps. In the ``SS_aged`` model the ring outputs switch
280.7 to 575.8 ps after ``ring_clk`` over all table points, and the
arcs of ``scan_en`` against ``clk`` span 1,135.9 to 1,180.0 ps (setup)
and 264.6 to 308.0 ps (hold). The ``route_12`` column is the one the
integration notes gave before.

Not done
--------

The stage mends the tree after the fact. The tree stage aims at 28 ps
for the 50 ps limit, but the ECO's slew round, also run in the port
register clock stage, counts on the flow's extraction against the full
50 ps, and the SRAM clock stage joins wires of up to 85 um without
counting slew, so a new layout can again bring clock-path pins near the
limit.
Where the SLVT twin is not enough, the stage stops; it has no larger
cell or wire split of its own. Sign-off's electrical check does not
report the clock-path limit, so the figures above come from the session
described, which is not part of ``make signoff`` or of CI.
