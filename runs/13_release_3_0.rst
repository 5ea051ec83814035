Release 3.0
===========

Release 3.0 is commit ``bf53c28``: releases 1.0, 1.1 and 2.0 as they were,
with the compact part added (``12_compact``) and release 2.0's open points
closed. 1.0's and 1.1's RTL, patch, constraints and layouts are unchanged,
and so are the grade's. The flow scripts gained settings for the part whose
defaults are 1.0's, and on the release commit the four final DEFs were:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def`` sha256
   * - release 1.0
     - ``9281fddf…08f95b55``, as released
   * - release 1.1 (ECO 1)
     - ``e277dfd9…a254b065``, as released
   * - speed grade 8800 (2.0)
     - ``3f99b53e…57794dba6``, as released
   * - compact part
     - ``98ed3513…e4af50d3``, as recorded in ``12_compact``

Release runs
------------

``signoff run signoff/NAME.toml --release -j 2`` on ``bf53c28``. The
four runs were started eight to eighteen minutes apart (see Memory
below). Each ended in SIGNOFF PASS with every recorded figure matched.

``rba7200c``:

.. code-block:: text

   signoff 1.6d: rba7200c (block, asap7); logs in /var/cache/rba-so/rel30_rba7200c
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        54 of 54 items passed, 2036 s
   PASS  ir           3 of 3 items passed, 2648 s
   PASS  drc          3 of 3 items passed, 4000 s
   PASS  clocks       24 of 24 items passed, 5618 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=21916 die_area_um2=12041 core_area_um2=11063 cell_area_um2=4202.7 wire_length_um=1.8135e+05 power_mw=26.342 period_ns=1.111 setup_slack_ns=0.10473 hold_slack_ns=0.003377 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba7200c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rba8800``, now with its own design description:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       24 of 24 items passed, 5480 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``rba_eco1``:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  clocks       24 of 24 items passed, 5297 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``rba``:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  clocks       24 of 24 items passed, 5079 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The own-key row ``rba7200c-outline`` in ``signoff/pending`` is not read by
sign-off, and the release bars of ``rba7200c`` passed with it in place.

Continuous integration (``.ci/run``) on a clean clone of ``bf53c28`` with
an empty ``HOME``, run beside the release runs: 18 passed, 0 failed, in
15 min 46 s.

Clean checkout
--------------

``make signoff`` in a clean clone of ``bf53c28`` under ``/var/cache``, with
``build/`` empty, built 1.0 from synthesis to GDS and ECO 1's sources, then
ran the four levels side by side, each with the flow to GDS, the whole
sign-off, its own checks, its hand-off views and their read-back. The clone
has no locked copy beside it, so the lock check is not applicable there.
It ended with exit 0 after 5,872 s, and its final DEFs have the four sha256
sums above:

.. code-block:: text

   === signoff-rba: exit 0, log build/signoff/logs/rba.log
   SIGNOFF PASS rba: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === signoff-eco1: exit 0, log build/signoff/logs/eco1.log
   SIGNOFF PASS rba_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   === signoff-g8800: exit 0, log build/signoff/logs/g8800.log
   SIGNOFF PASS rba8800: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   === signoff-compact: exit 0, log build/signoff/logs/compact.log
   SIGNOFF PASS rba7200c: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   make signoff exit 0

Every own check and read-back passed on each level. The compact part's:

.. code-block:: text

   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: PASS
   rails: PASS
   handoff lib: SS: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.23 ps (in_val_data[437] setup), most pessimistic -21.08 ps ...
   handoff lib: FF: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.09 ps (in_val_data[264] hold), most pessimistic -10.66 ps ...
   handoff: every view in build/compact/handoff reads back
   handoff compat: the abstract and pin order equal the base on the outline 79.92 x 150.66 um, with the east pins moved -14.256 um, ...

The grade's Liberty read-back, now under its own constraints and with the
views written with ``scan_mode`` free:

.. code-block:: text

   handoff lib: SS: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.21 ps (in_lvl_valid[5] hold), most pessimistic -19.07 ps ...
   handoff lib: FF: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.08 ps (apb_psel setup), most pessimistic -9.57 ps ...
   handoff: every view in build/g8800/handoff reads back

1.0 and 1.1 read back within +0.12 ps at SS and +0.10 ps at FF, as in
their release records.

Memory
------

The first attempt ran the four release runs at ``-j 3`` beside this
``make signoff``, whose four levels each run sign-off at four threads. The
47 GB of the machine ran out while several of the routing check's tiles
(about 4.8 GB each) ran at once, and the kernel killed one tile of the
grade's release run and the main process of another release run::

  ERROR routing      5 of 6 items passed, 1217 s
          error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 62 STEP 2428 ;; ...

The four release runs were stopped and started again at ``-j 2``, one
every eight to eighteen minutes, while ``make signoff`` went on. No process
of ``make signoff`` was killed, and all four of its levels ended in SIGNOFF
PASS. Sampled every 30 s in the quarter hour that it ran alone, the memory
in use stayed between 17 and 25 GB.
