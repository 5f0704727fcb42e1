route_12: route_11 with the port register clock stage
=====================================================

``route_12`` is ``route_11`` with one more stage on its final database.
The RTL, the constraints and every stage up to the SRAM clock stage are
those of ``route_11``, and the SRAM clock stage's DEF is byte for byte
the one of ``route_11``. It was built with ``make memory-eco`` and
``make port-eco`` at eight threads (routing and the ECO round at four),
and the sign-off run on a clean checkout rebuilt it from an empty build
folder.

Why
---

``signoff_10`` on ``route_11`` failed one item, the port skew of ``clk``:
three of the 404 port registers lay more than 48.1 ps (5% of the
period) after their mean clock arrival at ``SS_aged``, the worst
``u_east_reset.u_retime1``, 80.3 ps after it, and one at ``TT``.

The flow's own timing at ``SS_aged`` gave the same tail (410 registers
of ``clk`` reached from the inputs or reaching the outputs, mean
443.3 ps):

.. code-block:: text

   late u_east_reset.u_retime1                          521.9  +78.6
   late u_selection.u_error_tables.luma_a[9]$_DFF_P_    497.1  +53.8
   late u_selection.u_error_tables.luma_a[10]$_DFF_P_   495.8  +52.5
   late u_core_reset.g_stage[0].g_even.u_flop           494.6  +51.3
   late u_west_reset.g_stage[0].g_even.u_flop           494.6  +51.3

The clock path of ``u_east_reset.u_retime1``, from the database, with
each buffer's output arrival at ``SS_aged``:

.. code-block:: text

   clkbuf_7_7_0_clk      BUFx16f  (223.7, 135.8)  fanout 6  320.6
   eco_split76935        BUFx12f  (262.5, 129.9)  fanout 1  360.3
   eco_split76927        BUFx12f  (262.5, 124.2)  fanout 1  381.3
   clkbuf_8_22_0_clk     BUFx4    (262.9, 111.8)  fanout 1  412.6
   clkbuf_9_25_0_clk     BUFx4    (262.5, 104.2)  fanout 1  453.5
   clkbuf_10_57__f_clk   BUFx12f  (262.5,  85.0)  fanout 3  487.9
   clkbuf_leaf_642_clk   BUFx6f   (266.9,  99.4)  fanout 4  520.8

Below ``eco_split76935`` the branch clocks 15 registers, all at 521.5 to
521.9 ps, and runs about 45 um south through two level buffers with a single
load each, about 70 ps. The other four registers hang from
``clkbuf_7_6_0_clk`` through two ECO splits and ``clkbuf_8_20_0_clk``,
another single-load level buffer, above 226 registers at 493.8 to
498.4 ps. The tree builder balances its levels with such buffers, and
the ECO's slew round split the long wires above them, so both branches
carry a stage or two more than their length needs.

Port register clock stage
-------------------------

``make port-eco`` (``flow/port_eco.tcl``) takes, for each port register
of ``clk`` more than 30 ps after the mean at ``SS_aged``, single-load
level buffers out of its branch, from the register up, until the stages
taken out sum to its lateness less 20 ps. A buffer whose joined wire
would pass 85 um stays, and the walk stops at the first buffer whose
subtree holds a port register no later than the mean. The joined nets
are routed again. One round of the ECO script then repairs hold, since
the registers pulled early launch earlier, and the finish script fills
the rows.

.. code-block:: text

   port_eco: before: 410 port registers of clk, mean 443.3 ps, earliest -20.3 ps, latest +78.6 ps (u_east_reset.u_retime1)
   port_eco: u_core_reset.g_stage[0].g_even.u_flop: +51.3 ps late, clkbuf_8_20_0_clk (a stage of 31.3 ps) taken out, its driver now reaches 49.5 um
   port_eco: u_east_reset.u_retime1: +78.6 ps late, clkbuf_9_25_0_clk (a stage of 40.4 ps) taken out, its driver now reaches 27.4 um
   port_eco: u_east_reset.u_retime1: +78.6 ps late, clkbuf_8_22_0_clk (a stage of 30.4 ps) taken out, its driver now reaches 39.9 um
   port_eco: 3 buffers taken out, 0 router violations
   port_eco: after: 410 port registers of clk, mean 442.6 ps, earliest -19.6 ps, latest +34.6 ps (u_selection.u_preset_out.preset_data[31]$_SDFFE_PP0P_)

The same probe at the other corners on the final database gave the
latest port register +20.6 ps (``TT``) and +15.1 ps (``FF``) after the
mean, and the earliest -11.7 ps and -10.0 ps. These are the flow's own
figures and steer the stage; the sign-off run's are in
runs/signoff_11.txt.

Taking the three buffers out moved the 15 registers of the east branch
69 ps earlier (its leaf buffer's output from 520.8 to 451.7 ps) and the
226 of the west branch 34 ps earlier (495.6 to 462.0 ps at the leaf of
``luma_a[9]``), and hold fell to -10.2 ps at ``SS_aged``, -13.4 ps at ``TT`` and
-13.9 ps at ``FF``. At ``FF`` a single endpoint was below zero, the scan path from
``word_select_b[6]`` to ``luma_b[11]/SI``. The ECO round repaired hold
to its 12 ps margin with every placed cell locked:

.. code-block:: text

   eco: round port, 0 pins over their slew limit
   eco: round port, worst hold slack -13.9 ps
   eco: round port, 975 cells added or resized by hold repair
   eco: round port, 975 cells resized or added, 1698 nets routed again, 0 violations

The 975 cells are new hold buffers (931 BUFx2, 44 BUFx4); no cell
moved. The layout now has 10,579 hold buffers.

.. list-table::
   :header-rows: 1

   * - Scene
     - Setup WNS (ps), SRAM clock stage
     - After the port register clock stage
     - Hold WNS (ps), SRAM clock stage
     - After
   * - ``SS_aged`` func
     - +21.1
     - +22.4
     - +35.0
     - +36.2
   * - ``TT`` func
     - +166.3
     - +167.1
     - +20.0
     - +21.3
   * - ``FF`` func
     - +224.6
     - +225.4
     - +12.5
     - +13.4
   * - ``SS_aged`` shift
     - +344.3
     - +344.3
     - +35.0
     - +36.2

The own checks on the final layout (``make checks memory-clocks``) all
pass: SLVT 2.09%, trunk wire 100.00% on M6 and M7 beyond pin access
(M6 7,815.66 um, M7 8,318.66 um), 17 chains, the views within 0.88 ps.
The SRAM clock lead is now 5.0 to 92.0 ps, mean 51.6 ps (was 10.2 to
91.9 ps): the registers pulled early include some that launch an SRAM's
inputs.

Not done
--------

The stage mends the branches after the tree and the ECO. The tree
builder still balances its levels with single-load buffers far from the
centre of a level, and the ECO's slew round still splits the wires above
them, so a new layout may need the stage again. The SRAM clock lead's
minimum fell to 5.0 ps; the check asks only that it stays positive.
