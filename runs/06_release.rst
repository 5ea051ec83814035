Release 1.0
===========

Release 1.0 is commit ``081f532``. Its layout is the one signed off on
``20bc542`` (``05_closure``). No file of the flow from synthesis to the GDS
changed after that commit (``flow/backend.mk`` changed only in its hand-off
rules), and a clean checkout rebuilt the same ``6_final.def`` byte for byte.

Release runs
------------

``signoff run signoff/rba.toml --release -j 8`` on ``081f532``, which also
compares every recorded figure with ``runs/signoff.csv``:

.. code-block:: text

   signoff 1.6d: rba (block, asap7); logs in build/signoff/release2
   PASS  lvs          7 of 7 items passed, 177 s
   PASS  slack        54 of 54 items passed, 258 s
   PASS  drc          3 of 3 items passed, 649 s
   PASS  ir           3 of 3 items passed, 715 s
   PASS  clocks       24 of 24 items passed, 1086 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=22447 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4129.5 wire_length_um=1.76e+05 power_mw=26.18 period_ns=1.111 setup_slack_ns=0.16513 hold_slack_ns=0.006453 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make signoff`` in a clean checkout of ``081f532`` with ``build/`` empty
(a link to an empty folder) ran synthesis, the flow to GDS, the whole
sign-off and the own checks:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_workload_cycles=3998 bench_workload_records=1999 bench_latency_cycles=6 synth_cells=22447 die_area_um2=14189 core_area_um2=13150 cell_area_um2=4129.5 wire_length_um=1.76e+05 power_mw=26.18 period_ns=1.111 setup_slack_ns=0.16513 hold_slack_ns=0.006453 timed_endpoints=49268 exceptions=14 excepted_endpoints=20600 max_delays_ns=11.111 cycles_per_record=2
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   metrics: PASS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122154 of 122154 other cells on VDD, clamps 467 of 467
   rails: VSS          195249 of 195249 cells on VSS
   rails: PASS
   (make signoff: 27 min 22 s elapsed, THREADS=4, sign-off -j 8)

``.ci/run`` on another clean clone of ``081f532``, with an empty ``HOME``,
ended in "8 passed, 0 failed" after 7 min 54 s.

Acceptance results
------------------

**LVS with VDD and VDD_COL apart.** Sign-off's lvs traced the GDS's metal
and vias to every cell pin with the supplies as separate nets (7 of 7
items). The rail check (``make check-rails``) reads the stream and the DEF:

.. code-block:: text

   rails: placement    195249 of 195249 DEF cells found in the GDS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122154 of 122154 other cells on VDD, clamps 467 of 467
   rails: VSS          195249 of 195249 cells on VSS
   rails: PASS

The counts include taps and fill. The register files have no layout, so
only the grid's vias on their pins are traced.

**Four-state simulation with the region off.** ``make check-isolation``
runs the final netlist from random flop values, forces every output of the
region unknown with the clamps closed, and compares the always-on lanes'
beats with the reference model. No block output and none of the 3,706
always-on registers went unknown:

.. code-block:: text

   isolation: region off, STATUS 00070003
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: region off with clk_core stopped, STATUS 00070003
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers

Hand-off views
--------------

``make handoff`` and ``make check-handoff`` on the release layout. A few
lines of each read-back:

.. code-block:: text

   handoff gds: extent (0.000, 0.000) to (94.176, 150.660) um, LEF size 94.176 x 150.660 um
   handoff gds: 488945 instances of 193 cells, empty: fakeregfile_128x64, fakeregfile_32x46
   handoff lef: supply pin VDD, POWER: M9 22, M8 66
   handoff lef: supply pin VDD_COL, POWER: M9 7, M8 7
   handoff lef: supply pin VSS, GROUND: M9 16, M8 45
   handoff lef: 1446 netlist ports, 1446 of them LEF pins
   handoff lib: SS: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.12 ps (in_val_data[311] setup), most pessimistic -21.23 ps (apb_paddr[6] hold)
   handoff lib: FF: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.10 ps (out_value[154] hold), most pessimistic -10.58 ps (apb_paddr[2] hold)
   handoff lib: SS: arcs through a register file, estimates from its typical view: none
   handoff sdc: func: 4355 commands, clocks clk_core 1111.000 ps, pclk 10000.000 ps, 13912 setup and 13898 hold endpoints, 1439 ports timed, 0 unconstrained, largest slack gap 0.000 ps
   handoff sdc: coloff: 4356 commands, ... 13486 setup and 13472 hold endpoints, 1003 ports timed, 0 unconstrained, largest slack gap 0.000 ps
   handoff sdc: shift: 4354 commands, ... 20238 setup and 20224 hold endpoints, 1439 ports timed, 0 unconstrained, largest slack gap 0.000 ps
   handoff netlist: rba linked, 27400 instances, 28850 nets, 1446 ports
   handoff spef: 28850 nets, 0 connected drivers without parasitics, 21 open drivers
   handoff upf: 12629 names read from build/handoff/rba_netlist.upf
   handoff upf: 26 isolation strategies over 456 clamps
   handoff upf: 20 names read from build/handoff/rba.upf
   handoff pins: 1446 pins of 1446 netlist ports, 7 lanes, east M4 57, east M6 56, west M4 667, west M6 666

The Liberty slacks are taken under a harness with zero external delays and
propagated clocks, so they compare the model with flat timing and are not
the block's margins. The 21 open drivers are unused read bits of the level
RFs. ``make check-handoff-cases``:

.. code-block:: text

   handoff_bad_gds_die
       handoff gds: FAIL die: extent 95.176 x 150.660 um from (0.000, 0.000) against the LEF's 94.176 x 150.660 um
   handoff_bad_gds_empty
       handoff gds: FAIL empty: cell INVx1_ASAP7_75t_L has no layout
   handoff_bad_gds_top
       handoff gds: FAIL top: expected the one top cell rba, found rba_final
   handoff_bad_lef_merged
       handoff lef: FAIL merged: 175 shapes of VDD touch VDD_COL, first on M9 (73.7, 2.151)
   handoff_bad_lef_ports
       handoff lef: FAIL ports: 1 netlist ports have no LEF pin: out_end
   handoff_bad_lib_arc
       handoff lib: FAIL arc: out_end has no setup arc at SS, flat slack 617.226 ps
   handoff_bad_lib_slack
       handoff lib: FAIL slack: out_valid setup at SS: model 604.753 ps, flat 553.171 ps, 51.6 ps optimistic again...
   handoff_bad_netlist_ports
       handoff netlist: FAIL ports: 1 netlist ports are no LEF pin: spare_in
   handoff_bad_pins_duplicate
       handoff pins: FAIL duplicate: 1 ports listed more than once: in_lvl_data[0]
   handoff_bad_pins_missing
       handoff pins: FAIL missing: 1 ports not listed: out_end
   handoff_bad_pins_order
       handoff pins: FAIL order: west position 0 holds in_lvl_data[16], the decoder expects in_lvl_data[0]
   handoff_bad_sdc_endpoints
       handoff sdc: FAIL endpoints: 6326 endpoints timed for setup only by the resolved SDC, such as u_config.u_ap...
   handoff_bad_sdc_lint
       handoff sdc: FAIL lint: build/handoff_check/cases/handoff_bad_sdc_lint/views/sdc/rba_func.sdc line 3: comma...
   handoff_bad_sdc_slack
       handoff sdc: FAIL slack: 484 endpoints differ in setup slack by more than 1.0 ps, worst u_lane[6].u_slice.u...
   handoff_bad_spef_coverage
       handoff spef: FAIL coverage: 1 driven nets have no parasitics, such as _0704_/Y
   handoff_bad_spef_read
       handoff spef: FAIL read: [WARNING STA-1650] build/handoff_check/cases/handoff_bad_spef_read/views/rba.spef ...
   handoff_bad_upf_isolation_netlist
       handoff upf: FAIL isolation: 20 faults, such as: clamp u_clamp[3].u_iso.g_one[0].u_or: strategy iso_col_one...
   handoff_bad_upf_names
       handoff upf: FAIL names: create_power_domain -elements u_lane[7]: no u_lane[7] in rba
   handoff_bad_upf_names_bits
       handoff upf: FAIL names: set_isolation -elements u_lane[6]/u_slice/out_level[8:4]: out_level has 8 bits, no...
   handoff_bad_upf_names_netlist
       handoff upf: FAIL names: 1 fault, such as: create_power_domain -elements clkbuf_0_u_lane_3__u_slice_u_out_s...
   handoff_bad_upf_parse
       handoff upf: FAIL parse: build/handoff_check/cases/handoff_bad_upf_parse/views/rba.upf: invalid command nam...
   handoff: the good set passes, 21 bad cases fail

The summary line at the end of the case run was added to
``checks/handoff.mk`` after the release commit, and the cases were run
once more with it.

The first resolved SDC files were written by the router's timer, which
chose reference registers up to 2.9 ps from sign-off's, and the SDC
read-back failed on 1 ps. They are now written by sign-off's timer on the
DEF, and the slacks agree exactly. The LEF case first damaged one strap by
its coordinates on an older layout and changed nothing on this one. It now
damages every ``VDD_COL`` shape.

Not checked: the Liberty models at input slews other than 0 ps and loads
other than 4 fF, the resolved SDC files in a timer other than OpenROAD's,
and both UPFs in a UPF reader of a synthesis, layout or simulation tool.
