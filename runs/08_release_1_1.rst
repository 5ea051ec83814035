Release 1.1
===========

Release 1.1 is commit ``2f11de7``: release 1.0 with ECO 1 (``07_eco1``).
Its layout is 1.0's routed database with the 26 cells and 54 rerouted nets
of the ECO stage. 1.0's RTL, constraints and flow scripts are those of
``081f532``, and a clean checkout of the release commit rebuilt 1.0's
``6_final.def`` byte for byte (sha256 ``9281fddf…08f95b55``, as from
``4c1ea74``).

Release runs
------------

``signoff run signoff/rba_eco1.toml --release -j 4`` on ``2f11de7``:

.. code-block:: text

   signoff 1.6d: rba_eco1 (block, asap7); logs in /var/cache/rba-so/rel_eco1
   PASS  frozen       6 of 6 items passed, 216 s
   PASS  equiv        6 of 6 items passed, 229 s
   PASS  lvs          7 of 7 items passed, 337 s
   PASS  slack        54 of 54 items passed, 566 s
   PASS  ir           3 of 3 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 1645 s
   PASS  gatesim      24 of 24 items passed, 1661 s
   PASS  clocks       24 of 24 items passed, 2638 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=21934 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4131.8 wire_length_um=1.7668e+05 power_mw=26.18 period_ns=1.111 setup_slack_ns=0.16513 hold_slack_ns=0.006436 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``signoff run signoff/rba.toml --release -j 4`` on ``2f11de7``:

.. code-block:: text

   signoff 1.6d: rba (block, asap7); logs in /var/cache/rba-so/rel_rba
   PASS  lvs          7 of 7 items passed, 260 s
   PASS  slack        54 of 54 items passed, 934 s
   PASS  ir           3 of 3 items passed, 1232 s
   PASS  drc          3 of 3 items passed, 1642 s
   PASS  clocks       24 of 24 items passed, 2868 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=22447 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4129.5 wire_length_um=1.76e+05 power_mw=26.18 period_ns=1.111 setup_slack_ns=0.16513 hold_slack_ns=0.006453 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` in a clean checkout of ``2f11de7`` with ``build/`` a link
to an empty folder built 1.0 from synthesis to GDS, signed it off with its
own checks, then built ECO 1 on it and signed that off with its own checks.
Its 1.0 ``6_final.def`` has the sha256 above, and its ECO ``6_final.def``
equals the one of the ECO's recorded run (sha256 ``e277dfd9…a254b065``):

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   metrics: PASS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122154 of 122154 other cells on VDD, clamps 467 of 467
   rails: PASS
   PASS  frozen       6 of 6 items passed, 234 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=21934 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4131.8 wire_length_um=1.7668e+05 power_mw=26.18 period_ns=1.111 setup_slack_ns=0.16513 hold_slack_ns=0.006436 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: PASS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122107 of 122107 other cells on VDD, clamps 467 of 467
   rails: PASS
   (make signoff: 4247 s elapsed, THREADS=4, sign-off -j 8, exit 0)

``.ci/run`` on another clean clone of ``2f11de7``, with an empty ``HOME``,
ended in "11 passed, 0 failed" after 973 s of steps, with the release runs
above sharing the machine.

Hand-off views of 1.1
---------------------

``make eco1-handoff eco1-check-handoff eco1-check-compat-cases`` on the ECO
layout (the same ``6_final.def`` as the release runs):

.. code-block:: text

   handoff gds: extent (0.000, 0.000) to (94.176, 150.660) um, LEF size 94.176 x 150.660 um
   handoff lef: supply pin VDD, POWER: M9 22, M8 66
   handoff lef: supply pin VDD_COL, POWER: M9 7, M8 7
   handoff lef: supply pin VSS, GROUND: M9 16, M8 45
   handoff lib: SS: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.12 ps (in_val_data[303] setup), most pessimistic -21.36 ps (apb_paddr[4] hold)
   handoff sdc: func: 4355 commands, clocks clk_core 1111.000 ps, pclk 10000.000 ps, 13912 setup and 13898 hold endpoints, 1439 ports timed, 0 unconstrained, largest slack gap 0.000 ps
   handoff netlist: rba linked, 27426 instances, 28876 nets, 1446 ports
   handoff spef: 28876 nets, 0 connected drivers without parasitics, 21 open drivers
   handoff compat: pins 1449 of 1449 equal in name, direction, use and other attributes (1449 in the new LEF)
   handoff compat: shapes signal 1446 of 1446 equal, supply 163 of 163 equal
   handoff compat: OBS 15 of 15 shapes equal on 15 layers (15 in the new LEF)
   handoff compat: pin order 1447 of 1447 lines equal (1447 in the new file)
   handoff compat: the abstract and pin order equal the base
   handoff_bad_compat_shapes_moved fails as it should:
       handoff compat: FAIL shapes: pin out_end: base has M4 RECT 0 64.992 0.24 65.016, new has M4 RECT 0 65.088 0.24 65.112
   handoff_bad_compat_order_swap fails as it should:
       handoff compat: FAIL order: line 2 is 'west 1 in_lvl_data[1] M6 0.120 2.320', base 'west 0 in_lvl_data[0] M4 0.120 2.220'
   handoff_bad_compat_shapes_supply fails as it should:
       handoff compat: FAIL shapes: pin VDD_COL: base has M9 RECT 73.7 65.3 74.62 148.509

The 1.1 LEF abstract and pin order are byte for byte 1.0's. The netlist has
26 instances more than 1.0's (27,426 against 27,400).
