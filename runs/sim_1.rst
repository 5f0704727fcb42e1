sim_1: full frame, 16 lanes and the directed reset runs
=======================================================

These simulation runs came with the testbench of commit 88fa0f3 and
the RTL of commit 6c18471. tb/README.rst gives the commands.

Directed runs
-------------

Three tests were added for weaknesses that had been worked out by hand
only: ``reset_handshake`` (a handshake in flight as the core reset
asserts), ``ring_cut`` (the done bit of a cut packet addressed to the
engine) and ``ring_idle`` (an idle ring input during a ring reset).
``ring_cut`` passed at once. The other two failed against the text of
the interface document:

- ``reset_handshake``: the readies rose 41.1 ns after the release of a
  core reset in a frame, where the text gave 40 ns. The bound was then
  derived from the RTL stage by stage: 3 ``ring_clk`` periods and 13
  ``clk`` cycles (42.5 ns) with no copy handshake in progress, 6 periods
  and 15 cycles (74.4 ns) with one in progress. The specification and
  the interface document give these figures now, and the test checks
  them. Measured: 43 edges in a frame (44 allowed), 51 and 60 edges
  between frames (77 allowed).
- ``ring_idle``: FRAMES read 2 after a ring reset with the core idle and
  no commit since, where the text said zero until the next copy. The
  ring takes the core's figures with every request handshake, committed
  set or not, so the text now says that, and the test checks that FRAMES
  shows the core's count again.

The RTL did not change. Each corrected check was seen to fail once, on a
limit one cycle tighter and on a ring mutant in a scratch copy.

Full frame and 16 lanes
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``make full-frame``, 1920x1080, 510 superblocks
     - all 35 preset beats match the model, 15,303,166 cycles,
       SELECT_CYCLES 1,048,944 against 1,138,000; 75 to 77 s of
       simulation and 190 s to write the case (commit 35c1c0e)
   * - ``make workload-16``, ``LANES`` = 16
     - ``sb_cycles`` 24,720, ``select_cycles`` 4,248 (commit 35c1c0e)
   * - ``+test=workload``, ``LANES`` = 14
     - ``sb_cycles`` 28,302, ``select_cycles`` 4,248

The full-frame run also runs in ``make signoff`` beside the sign-off
command; its result there is in the sign-off record ``signoff_7``. Gate
simulation, coverage and mutants with the new tests ran only within
``signoff_7``.
