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

``lanes.rst`` records how ``LANES`` was set. The ``signoff_*.txt`` files
hold short excerpts of the sign-off reports of the routed layout, and
``function_7.txt`` the function checks after the tests against surviving
mutants. ``signoff.csv`` holds the figures of ``signoff_6``, which the
sign-off run's record check compares.
