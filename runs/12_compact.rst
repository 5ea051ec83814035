Compact part: layout and sign-off
=================================

The compact part is release 1.1's sources synthesized with the part's
constraints and laid out by the flow of release 1.0 in ``build/compact``,
with the settings in ``compact/settings.tcl``, on the chip's slot of
79.920 x 150.660 um. ``make compact-final`` builds it from floorplan to GDS
in about three minutes. Synthesis gives 21,916 cells with +5.7 ps of worst
slack at SS, in 12 seconds.

Runs
----

The first layout routed. We then judged seven more variants at global
placement and routed four of them, each in a scratch folder with the part's
settings and one change. "Overflow before repair" is the global router's
first pass on the placed design, before its own rip-up; every placed
variant ended its global route with no overflow. Setup is the router's at
SS with ideal clocks after placement.

.. list-table::
   :header-rows: 1

   * - Layout
     - Region edge, configuration logic
     - Placed
     - Routed
   * - A, first
     - 71.28 um, guided into the south half and the north-east strip
     - setup +127.0 ps; overflow before repair 1,691; 3.4% of the die over
       100%; lanes 0 to 2's west logic at 84% (90% routed)
     - routed clean, +131.8 ps, hold +8.3 ps, 3,046 hold buffers after the
       tree; utilization 64.3%, domains 64.4% and 64.2%
   * - B
     - 71.28 um, unguided
     - +75.1 ps; 1,088; 1.5%; west logic 63%
     - routed clean, +106.0 ps, hold +4.5 ps; the release layout
   * - A2
     - as A, placement density 0.68
     - +124.5 ps; 1,080; 2.2%; west logic 87%
     - not routed
   * - C
     - as B, placement density 0.68
     - +96.4 ps; 989; 2.4%
     - not routed
   * - D
     - 71.28 um, guided into the south-east corner and the north-east
       strip
     - +49.1 ps; 1,453; north-east strip at 92%
     - not routed
   * - E
     - 68.688 um, clear of every M9 strap, unguided
     - +100.1 ps; 816; 2.1%; domains 63.0% and 58.6%
     - global route after the tree overflowed one edge (below)
   * - F
     - 72.144 um, unguided
     - +114.2 ps; 1,189; 2.1%
     - routed clean, +148.9 ps, hold +5.3 ps; sign-off failed
       ``port_buffers`` (below)
   * - G
     - as E, lanes 0 and 2 swap value columns
     - +55.3 ps; 844; 2.1%
     - routed clean, +105.5 ps

The first layout showed the cause of its dense corner. The configuration
logic's guide box in the south half took the room beside lanes 0 to 2's
value RFs, so their value-queue logic went to the west edge (its centre at
x = 16 to 19 um against 31 to 60 um in the grade) at 84% local density:

.. code-block:: text

   u_config.u_walker                         2036  x   55.2 y   37.1
   u_lane[0].u_slice.u_val_queue              669  x   16.2 y   13.4
   u_lane[1].u_slice.u_val_queue              669  x   16.7 y   32.3
   u_lane[2].u_slice.u_val_queue              669  x   19.3 y   50.2

Unguided (B), the walker goes to the south-east and the schema registers
to the north-east strip, the value-queue logic returns beside its RFs, and
the west logic places at 63%. The independent reading of the Plan then
asked for an edge clear of the M9 ``VDD`` strap at 69.76 to 71.36 um.
Edge E placed best but overflowed one global-routing edge once the tree's
1,679 hold buffers were in, on M6 beside lane 2's level RF::

  violation type: Horizontal congestion
    srcs: net:net1244 net:net1248 net:net1253 net:u_lane\[2\].u_slice.u_lvl_queue._280_ ...
    comment: capacity:4 usage:5 congestion:1
    bbox = (22.8000, 50.7300) - (23.3700, 51.3000) on Layer -

That gcell row holds an M6 strap pair, so it has four tracks. Edge F routed
with the best slack, but the repair on global routes removed the port
buffer of ``apb_paddr[3]``, and sign-off failed it::

  FAIL  electrical   18 of 19 items passed, 697 s
          fail port_buffers: 1 ports meet logic with no buffer or pad between: apb_paddr[3]

Swapping lanes 0 and 2's value columns (G), to give the east pins room
behind them, cost 45 ps of setup at placement. B was the only variant that
passed every sign-off check, so it is the release layout. The ``VDD``
strap that crosses its edge is ``VDD`` on both sides, since the region's
grid carries ``VDD`` as its second net, and the grid draws it whole.

Sign-off
--------

``signoff run signoff/rba7200c.toml --record`` on the release layout, whose
``6_final.def`` has sha256 ``98ed3513…e4af50d3``, ended in SIGNOFF PASS
on commit ``39fece0`` and wrote the figures under ``rba7200c`` in
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 427 s
   PASS  drc          3 of 3 items passed, 1202 s
   PASS  ir           3 of 3 items passed, 1254 s
   PASS  clocks       24 of 24 items passed, 2178 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=12041 core_area_um2=11063 cell_area_um2=4202.7 wire_length_um=1.8135e+05 power_mw=26.342 period_ns=1.111 setup_slack_ns=0.10473 hold_slack_ns=0.003377 ...
   SIGNOFF PASS rba7200c: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks of ``make compact-own-checks`` and every read-back of
``make compact-check-handoff`` pass on it:

.. code-block:: text

   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: aspect       1.8851 (79.920 x 150.660 um)           1.89 +-1%                      PASS
   metrics: slvt         0.9% (267 of 28115)                    at most 25.0%                  PASS
   metrics: skew         worst +23.7 ps of mean 308.0 ps        55.55 ps (5.0% of 1111 ps)     PASS
   rails: VDD_COL      55954 of 55954 region cells on VDD_COL
   rails: PASS

Before and after
----------------

Release 1.1 as released, timed with its own 10% RF derate, against the
part under its 50% derate. Setup is at SS and hold at FF, by OpenROAD on
each routed DEF and SPEF (``make timing-classes``), unless sign-off is
named. Every class has a TNS of 0 on both.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - ``rba7200c``
   * - die
     - 94.176 x 150.660 um, 14,189 um2
     - 79.920 x 150.660 um, 12,041 um2
   * - utilization (cells, taps, RFs)
     - 52.9%
     - 63.6%
   * - density ``PD_COL``, always-on
     - 57.0%, 49.6%
     - 63.9%, 63.2%
   * - setup, register to register
     - +158.0 ps
     - +126.1 ps
   * - setup, lane inputs, lane outputs
     - +169.1 ps, +165.4 ps
     - +101.8 ps, +168.4 ps
   * - setup, RF inputs, RF read data
     - +189.3 ps, +586.7 ps
     - +197.5 ps, +453.8 ps
   * - setup, crossings, scan in ``func``
     - +716.0 ps, +190.2 ps
     - +721.7 ps, +187.4 ps
   * - setup and hold, sign-off
     - +165.1 ps, +6.4 ps
     - +104.7 ps, +3.4 ps
   * - hold at FF, RF inputs, RF read data
     - +43.0 ps, +104.8 ps
     - +23.6 ps, +57.4 ps
   * - SLVT
     - 2.1% (569 of 27,412)
     - 0.9% (267 of 28,115)
   * - cells synthesized, cell area
     - 21,934, 4,131.8 um2
     - 21,916, 4,202.7 um2
   * - power on ``test=workload``
     - 26.18 mW
     - 26.34 mW
   * - drop ``VDD``, ``VDD_COL``, ``VSS``
     - 1.27%, 1.45%, 1.91%
     - 0.98%, 1.56%, 1.42%
   * - wire length
     - 176,684 um
     - 181,350 um
   * - global-route overflow
     - 0
     - 0
   * - router DRC markers, judged DRC markers
     - 0, 0
     - 0, 0

The worst lane-input path is ``out_ready`` into the output clock gates of
lanes 3 to 6, 67 ps less than 1.1's worst lane input, and it still leaves
102 ps. The RF read data lost 133 ps, which the Plan
budgets at about 137 ps from the derate and the later RF clock. The grade's
grid holds the drop below 1.6% on the narrower die.

Not checked
-----------

The DRC deck ran on 36 of the die's 128 windows, and 32,806 stock markers
are not judged. Sign-off's hold at FF is +3.4 ps, thinner than 1.1's
+6.4 ps. Every RF figure rests on a typical-only view.
