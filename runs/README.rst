Runs
====

One row for each run that decided something. Timing is at ``SS_aged``
in mode ``func``. Placed runs use ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - ``place_1``
     - bc98656
     - placement
     - -249.1
     - -78,817
     - +5.6
     - not routed
     - not routed
     - 59.7% of 119,832 um2
   * - ``place_2``
     - c739631
     - placement
     - +40.4
     - 0
     - +7.7
     - not routed
     - not routed
     - 59.8% of 120,911 um2
   * - ``place_3``
     - 570bb16
     - placement
     - +38.4
     - 0
     - +4.0
     - not routed
     - not routed
     - 59.6% of 120,911 um2

   * - ``route_1``
     - 570bb16
     - detailed route, fill, GDS
     - +27.2 (+36.6 by sign-off)
     - 0
     - +9.9 at ``FF`` (+9.1 by sign-off)
     - 2 gcells
     - 1
     - 60.25% of 119,245 um2

   * - ``route_2``
     - 570bb16
     - global route (stops on overflow); detailed route run past it
     - +16.8
     - 0
     - +7.5 at ``FF``
     - 2 gcells
     - 0
     - 60.3% of 119,245 um2

   * - ``route_3``
     - 6c18471
     - detailed route, ECO, fill, GDS; whole sign-off ``signoff_5``,
       and ``signoff_6`` (SIGNOFF PASS) on the same layout built again
     - +13.5 (+18.8 by sign-off)
     - 0
     - +1.5 at ``FF`` (+0.8 by sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 59.7% of 119,151 um2

   * - ``route_4``
     - 6c18471
     - ECO (stopped on a slow clock gate output)
     - +6.3 (route)
     - 0
     - +8.4 at ``FF`` (route)
     - 0
     - 0
     - not finished
   * - ``route_5``
     - 6c18471
     - global route (stops on overflow)
     - not routed
     - not routed
     - not routed
     - 1 gcell
     - not routed
     - not finished
   * - ``route_6``
     - 6c18471
     - detailed route, stopped by hand
     - not reported
     - not reported
     - not reported
     - 0
     - not reported
     - not finished
   * - ``route_7``
     - 6c18471
     - ECO, stopped by hand
     - +8.3 (route)
     - 0
     - +11.0 at ``FF`` (route)
     - 0
     - 0
     - not finished
   * - ``route_8``
     - 6c18471
     - ECO on ``route_3``'s routing, fill, GDS
     - +13.5
     - 0
     - +10.9 at ``FF``
     - 0
     - 0
     - not measured
   * - ``route_9``
     - 6c18471
     - global route (stops on overflow)
     - not routed
     - not routed
     - not routed
     - 1 gcell
     - not routed
     - not finished
   * - ``route_10``
     - 6c18471
     - detailed route, ECO, fill, GDS; whole sign-off ``signoff_7``,
       ``signoff_8``, releases ``release_1`` to ``release_3``
     - +30.2 (+33.4 by sign-off)
     - 0
     - +12.7 at ``FF`` (+11.3 by sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 60.49% of 119,151 um2; 8,897 hold buffers (4,810 tree, 808
       global route, 3,279 ECO)
   * - ``trunk_eco_1``
     - 6c18471
     - trunk-layer ECO on ``route_10``'s final database, fill kept, GDS;
       whole sign-off ``signoff_9``
     - +30.2 (+32.7 by sign-off)
     - 0
     - +11.9 at ``FF`` (+11.3 by sign-off)
     - not run (no global route)
     - 0
     - as ``route_10``; 8,897 hold buffers, none added
   * - ``route_11``
     - 18bb95c
     - detailed route, ECO, fill, trunk and SRAM clock stages, GDS;
       whole sign-off ``signoff_10`` (FAIL on the port skew of ``clk``)
     - +21.1 (+24.7 by sign-off)
     - 0
     - +11.4 at ``FF`` (+12.3 by sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 60.58% of 119,151 um2; 9,604 hold buffers (4,306 tree, 877
       global route, 4,421 ECO)
   * - ``route_12``
     - 18bb95c
     - ``route_11`` with the port register clock stage and its hold
       round, GDS; whole sign-off ``signoff_11`` (PASS)
     - +22.4 (+24.7 by sign-off)
     - 0
     - +13.4 at ``FF`` (+13.0 by sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - 60.64% of 119,151 um2; 10,579 hold buffers (4,306 tree, 877
       global route, 4,421 ECO, 975 port register clock stage)
   * - ``route_13``
     - 18bb95c
     - ``route_12`` with the clock slew stage (three tree buffers to
       SLVT), GDS; whole sign-off ``signoff_12`` (PASS)
     - +17.1 (+19.2 by sign-off)
     - 0
     - +13.4 at ``FF`` (+13.0 by sign-off)
     - 0
     - 0 (sign-off DRC passes)
     - as ``route_12``

``route_10.rst`` records ``route_4`` to ``route_10``. ``lanes.rst``
records how ``LANES`` was set. The ``signoff_*.txt`` files
hold short excerpts of the sign-off reports of the routed layout, and
``function_7.txt`` the function checks after the tests against surviving
mutants. ``signoff.csv`` holds the figures of ``signoff_11`` (rows ``cdef_search``)
and of ``signoff_9`` (rows ``cdef_search_eco``), which the sign-off
run's record check compares. ``signoff_8`` and the release runs
``release_1`` (stopped when memory ran out), ``release_2`` (stopped
unfinished) and ``release_3`` ran on a clean checkout of commit
68e5668. ``release_3`` gave SIGNOFF PASS with ``--release``, and its
commit is tagged ``v1.0``. ``trunk_eco_1.rst`` records the trunk-layer ECO of release 1.1, which
brings the clock trunk share to 100% with no cell added, moved or
resized. ``signoff_9`` is its whole sign-off run with the record, on a
clean checkout of commit 070c72c, and gave SIGNOFF PASS
(runs/signoff_9.txt).
``ir_shift25_eco.txt`` holds the same analysis on ``trunk_eco_1``,
with the same figures. ``ir_shift25.txt`` holds the IR drop of ``route_10`` with the bumps of an
instance moved by 25 um in x (both rails within 2.5%, ``VDD`` at
2.33%). ``sim_1.rst`` records the directed
reset runs, the full frame and the 16-lane workload.

``route_11.rst`` records the layout of the RTL with the front end's
8-bit superblock counts and the frame control's handshake out of the core
reset, with ``scan_en`` timed in shift mode and the outline given as
numbers, and its trunk and SRAM clock stages. ``signoff_10`` is its whole
sign-off with the record, on a clean checkout of commit 0638cf4: every
check passed but the port skew of ``clk`` (80.3 ps against 48.1 ps at
``SS_aged``), which stood on the pending list until ``route_12``. It rewrote the rows of
``cdef_search`` in ``signoff.csv``. ``ir_shift25_r11.txt`` holds the IR
drop of ``route_11`` with the bumps of an instance moved by 25 um.

``route_12.rst`` records the port register clock stage on ``route_11``'s
final database: it took three single-load level buffers out of the clock
branches of the late port registers of ``clk``, and one ECO round
repaired the hold that this cost. ``signoff_11`` is the whole sign-off of
``route_12`` with the record, on a clean checkout of commit 7328972 from
an empty build folder, and gave SIGNOFF PASS (port skew of ``clk``
34.5 ps against 48.1 ps at ``SS_aged``). It rewrote the rows of
``cdef_search`` in ``signoff.csv``.

``release_4`` is the run with ``--release`` of release 1.2, on a clean
checkout of commit 7f2768e (tag ``v1.2``) from an empty build folder.
It rebuilt ``route_12`` with the same final DEF byte for byte, gave
SIGNOFF PASS with 29 checks passing, and its record check found all 21
figures of ``signoff_11`` again (runs/release_4.txt).

``route_13.rst`` records the clock slew stage on ``route_12``'s final
database. Read on sign-off's ``SS_aged`` parasitics, three clock-path
pins of ``route_12`` were over the SDC's 50 ps (worst 50.97 ps at
``memory_branch68120/A``), which the sign-off command's electrical
check does not report (``electrical_1``, a run with ``--only
parasitics,electrical`` on ``route_12``, recorded there). The stage gave
their three drivers the SLVT cell of the same footprint; the worst
clock-path pin is now 47.94 ps. ``signoff_12`` is the whole sign-off of
``route_13`` with the record, on a clean checkout of commit c55ef53
from an empty build folder, and gave SIGNOFF PASS. It rewrote the rows
of ``cdef_search`` in ``signoff.csv`` (setup slack 24.7 to 19.2 ps,
power 195.125 to 195.129 mW).
