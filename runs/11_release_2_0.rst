Release 2.0
===========

Release 2.0 is commit ``21edfa3``: releases 1.0 and 1.1 as they were, with
speed grade 8800 added (``09_grade8800_start``, ``10_grade8800``). 1.0's and
1.1's RTL, patch, constraints and layouts are unchanged. The flow scripts
gained settings for the grade whose defaults are 1.0's, and on the release
commit ``make final eco1-final g8800-final`` gave these final DEFs:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def`` sha256
   * - release 1.0
     - ``9281fddf…08f95b55``, as released
   * - release 1.1 (ECO 1)
     - ``e277dfd9…a254b065``, as released
   * - speed grade 8800
     - ``3f99b53e…57794dba6``, as recorded in ``10_grade8800``

Release runs
------------

``signoff run signoff/NAME.toml --release -j 4`` on ``21edfa3``, the three
runs side by side. Each ended in SIGNOFF PASS with every recorded figure
matched.

``rba8800``:

.. code-block:: text

   signoff 1.6d: rba8800 (block, asap7); logs in /var/cache/rba-so/rel20_rba8800
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 1097 s
   PASS  power        4 of 4 items passed, 1146 s
   PASS  ir           3 of 3 items passed, 1641 s
   PASS  drc          3 of 3 items passed, 1845 s
   PASS  clocks       24 of 24 items passed, 3024 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=21906 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4217.6 wire_length_um=1.9147e+05 power_mw=32.26 period_ns=0.909 setup_slack_ns=0.020819 hold_slack_ns=0.006896 timed_endpoints=49270 exceptions=14 excepted_endpoints=20604 max_delays_ns=10.909 cycles_per_record=2
   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rba_eco1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 245 s
   PASS  clocks       24 of 24 items passed, 2990 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``rba``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       24 of 24 items passed, 2941 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clean checkout
--------------

``make signoff`` in a clean clone of ``21edfa3`` under ``/var/cache``, with
``build/`` empty, built 1.0 from synthesis to GDS and signed it off with its
own checks, then ECO 1 on it, then speed grade 8800 from 1.1's sources, each
with the whole sign-off and its own checks. The clone has no locked copy
beside it, so the lock check is not applicable there. It ran beside the
three release runs above.

It ended with exit 0 after 5,987 s. Its final DEFs have the three sha256
sums above, and the verdicts and the grade's own checks were:

.. code-block:: text

   SIGNOFF PASS rba: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba8800: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: utilization  53.6%     52.9% to 55.0%, routed   PASS
   metrics: slvt         4.0% (1116 of 28134)     at most 25.0%     PASS
   metrics: PASS
   rails: PASS

The own checks of 1.0 and 1.1 passed as well. ``make signoff`` does not run
the grade's hand-off read-back, whose timing-model miss is listed in the
README.

Continuous integration
----------------------

``.ci/run`` on another clean clone of ``21edfa3``, with an empty ``HOME``,
ended in "15 passed, 0 failed" after 10 min 23 s. The grade's steps (its
synthesis and placement, its early sign-off and its placed utilization)
run beside 1.0's steps and finished within them.
