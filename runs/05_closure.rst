Closure at the specified outline
================================

The routed design of commit ``bee3c78`` passed sign-off at 52.4%
utilization on a die of 94.608 x 151.470 um (14,330 um2), because the
floorplan rounded both sides up. The outline now has a goal of at most
14,200 um2 at 53% utilization and not below 52.9%. Four layouts were routed
on the way, and the last one, of commit ``20bc542``, ended in SIGNOFF PASS
with every own check passing. The RTL is unchanged since ``fd462a7``.

Outline
-------

The growth from the synthesized area with scan flops to the routed cells
and taps was taken from the routed design of ``bee3c78``: 4,277.0 um2
against 3,692.6 um2, or 1.158. With the RFs (2,681.3 um2) and 53%, the die's
width solves to 94.10 um.

.. list-table::
   :header-rows: 1

   * - Commit
     - Die (um)
     - Die area (um2)
     - Cells and taps (um2)
     - Utilization
     - Result
   * - ``bee3c78``
     - 94.608 x 151.470, both rounded up
     - 14,330
     - 4,277.0
     - 52.40%
     - SIGNOFF PASS, under 53%
   * - scratch run, not committed
     - 93.744 x 150.120, width rounded down
     - 14,073
     - 4,342.6
     - 53.87%
     - routed only, dropped
   * - ``694007b``
     - 94.176 x 150.660, width to the nearest step
     - 14,189
     - 4,277.9
     - 52.92%
     - SIGNOFF PASS
   * - ``20bc542``
     - 94.176 x 150.660
     - 14,189
     - 4,277.9
     - 52.92%
     - SIGNOFF PASS

Rounding the width down gave the smaller die 65 um2 more cells after the
tree and repair, and a utilization near the top of the window, so the width
goes to the nearest 0.432 um step and the height to the nearest whole row.
The aspect ratio is 1.5998. The bands, the region's edge, the RF columns,
the configuration column and the merge guide follow from the die in the
floorplan script, and the Plan of rba, section Sizes and margins, gives the
new sizes. The drop estimate (``make ir-estimate``) was run again on the new
die, and the bump feeds in the sign-off configuration were taken from it.

Density and congestion
----------------------

``make check-metrics`` on the routed layout of ``20bc542``:

.. code-block:: text

   metrics: PD_COL       57.0% (3359.8 of 5893.8 um2)           cells in the region box
   metrics: always-on    49.6% (3599.3 of 7255.7 um2)           core outside the region
   metrics: band 0       41.5% (778.8 of 1878.5 um2)            lane 0, full core width
   metrics: band 1       59.9% (1126.0 of 1878.5 um2)           lane 1, full core width

The region is 7.4 points denser than the always-on area, under the 10
points at which the floorplan would be rebalanced, so it was left as
derived. The placement density map (``doc/density.png``) shows the empty
tiles of the south-east corner, below the third value RF column and east of
lane 0 and 1's logic, and at the north end of the configuration column. The
congestion map (``doc/congestion.png``) is highest just west of the level RF
column, and global routing ends without overflow.

Grid markers
------------

The two M9 spacing markers of ``bee3c78`` came from the power grid script.
The always-on M9 ``VDD`` strap at x = 5.30 to 6.22 um lay 0.26 um from the
region's west edge at 6.48 um. The grid generator cut it at the region and
filled the west strip above with two 1.0 um straps 0.52 um apart, and M9
needs 1 um beside any shape with an edge of 1 um or more (M9.S.8). The
strip is now 5.184 um wide, so the strap runs the full height. A second
cause showed at the region's south edge. Each of the seven ``VDD`` straps
that continue as ``VDD_COL`` in the region ended 0.5 um from it, and the
``VDD_COL`` straps and pins now start 1 um above. Giving the supply pins
their M8 straps through the grid generator then stretched every M8 strap
and left 0.5 um gaps at the region's west and east edges (M8.S.8), so the
M8 straps are drawn as before and added to the pins by script.

.. list-table::
   :header-rows: 1

   * - Commit
     - Router's DRC
     - Sign-off DRC sample, M8 and M9 markers
   * - ``bee3c78``
     - 2 (M9 spacing, ``VDD`` to ``VSS``)
     - 2 M9.S.8, at (3.256, 55.160) and (8.900, 64.840)
   * - ``694007b``
     - 0
     - 1 M9.S.8, at (8.900, 64.300)
   * - ``27bc0b8``
     - 0
     - 2 M8.S.8, at (6.844, 84.500) and (77.760, 73.700)
   * - ``20bc542``
     - 0
     - 0

The sample of ``694007b`` and later also shows 33 GATE.S.1 markers, a
rule that sign-off counts among the stock blocks' and does not judge. All
three sites lie at the west edge of an ``AO332x1`` cell with a filler
beside it, at (44.55, 148.23), (82.89, 63.99) and (83.32, 65.34) um. They
come from the kit's cells as placed, not from the grid, and were left.

Sign-off's DRC runs on 36 of the die's 160 windows, so a sample without a
marker does not prove the whole die clean. Two further draws of the final
layout (``--only drc --seed 2`` and ``--seed 3``) are recorded below.

Timing
------

The final report of the flow now reads the parasitics before the SDC, as
sign-off does, because the port budgets count from the mean clock arrival
found when the SDC is read. Worst paths of the sign-off run of
``20bc542`` (``scripts/signoff_paths.py build/signoff/NAME/timing``),
with TT left out:

.. list-table::
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Slack (ps)
     - Start
     - End
   * - setup
     - func, coloff
     - SS
     - +165.1
     - ``u_lane[2].u_slice.u_offset_gen.counter[65]``
     - ``u_lane[2].u_slice.u_offset_gen.counter[95]``
   * - setup
     - func
     - FF
     - +334.4
     - ``u_iso_sync.q``
     - ``scan_out[5]``
   * - setup
     - coloff
     - FF
     - +376.4
     - ``u_rst_core_sync.q``
     - ``in_lvl_ready[2]``
   * - setup
     - shift
     - SS
     - +4057.3
     - ``scan_en``
     - ``u_config.u_walker.g_entry[7].entry[5]``
   * - hold
     - every mode
     - FF
     - +6.5
     - ``u_config.u_walker.g_entry[25].entry[7]``
     - ``u_config.u_walker.g_entry[2].entry[7]`` (scan input)
   * - hold
     - every mode
     - SS
     - +23.5
     - ``in_val_data[355]``
     - ``u_lane[5].u_slice.u_val_queue.port_data[35]``

Hold by path class
------------------

``make timing-classes`` times the routed block one mode and one corner a
session on the DEF and the flow's SPEF, with the timer that sign-off uses.
Sign-off extracts its own parasitics and reads its own copies of the flop
libraries, so its figures differ by a few picoseconds and remain the
verdict. Worst hold slack in ps:

.. list-table::
   :header-rows: 1

   * - Class
     - func SS
     - func FF
     - coloff SS
     - coloff FF
     - shift SS
     - shift FF
   * - scan
     - +28.0
     - +8.0
     - +28.0
     - +8.0
     - +28.0
     - +8.0
   * - RF inputs
     - +163.1
     - +43.0
     - +163.1
     - +43.0
     - +163.1
     - +43.0
   * - RF outputs
     - +37.3
     - +104.8
     - +37.3
     - +104.8
     - +37.3
     - +104.8
   * - crossings and synchronizers
     - +177.1
     - +83.9
     - +211.3
     - +108.3
     - +177.1
     - +83.9
   * - input ports
     - +24.8
     - +8.8
     - +24.8
     - +8.8
     - +24.8
     - +8.8
   * - output ports
     - +127.3
     - +54.5
     - +127.3
     - +54.5
     - +127.3
     - +54.5
   * - register to register
     - +47.7
     - +13.7
     - +47.7
     - +13.7
     - +47.7
     - +13.7

Hold is thinnest on scan inputs and on lane-port inputs at FF, and the RF
inputs keep over 40 ps. The worst scan-input path reads +8.0 ps here and
+6.5 ps in sign-off. No hold margin was bought with delay cells.

The router's own timer, reading the database, put the outputs behind
``u_iso_sync`` 48 ps tighter than sign-off's timer (116.8 ps against
165.4 ps on ``out_offset[169]`` at SS). The cause was not found, and the
classes are timed with sign-off's timer on the DEF.

Sign-off and own checks
-----------------------

``signoff run signoff/rba.toml -j 8 --record`` on ``20bc542`` took 27
minutes:

.. code-block:: text

   SIGNOFF PASS rba: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  goals        3 of 3 items passed: die_area_um2 14189 (at most 14200)
   figures: die_area_um2=14189 core_area_um2=13150 cell_area_um2=4129.5 power_mw=26.18
            setup_slack_ns=0.16513 hold_slack_ns=0.006453

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bee3c78``
     - ``20bc542``
   * - Setup at SS
     - +188.3 ps
     - +165.1 ps
   * - Hold at FF
     - +4.6 ps
     - +6.5 ps
   * - Port-register skew, worst over modes, corners and clocks
     - 16.4 ps
     - 16.0 ps
   * - Clock latency, skew, slew (sign-off's figures)
     - 319 ps, 30 ps, 33.9 ps
     - 316 ps, 28 ps, 27.9 ps
   * - Static drop, worst net (VSS)
     - 1.67%
     - 1.91%
   * - Power at the workload, of which RFs
     - 26.2 mW, 16.8 mW
     - 26.2 mW, 16.8 mW
   * - Wire length
     - 192,000 um
     - 176,000 um
   * - DRC markers judged, of stock rules
     - 0, 25,816
     - 0, 27,821

``make own-checks`` on the same layout:

.. code-block:: text

   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   metrics: utilization  52.9%      52.9% to 54.0%, routed   PASS
   metrics: skew         worst -9.8 ps of mean 320.5 ps     PASS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122154 of 122154 other cells on VDD, clamps 467 of 467
   rails: PASS

The metrics check measures the port-register spread with the flow's SPEF
and its own mean, so its figure differs from sign-off's. The drop rose
from 1.67% to 1.91%, still under 2.4%. The worst ``VSS`` point is now a
buffer of the region's clock tree at (31.6, 106.9) um.

Not checked: the DRC windows outside the three draws, the RFs' layout and
timing, which the kit does not have, and the eight-cycle latency case.

Further draws of the DRC sample on the final layout:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Stock markers
     - M8 and M9 markers
   * - default
     - 36 of 160
     - 0
     - 27,821 in 14 rules
     - 0
   * - ``--seed 2``
     - 36 of 160
     - 0
     - 28,859 in 13 rules
     - 0
   * - ``--seed 3``
     - 36 of 160
     - 0
     - 27,318 in 14 rules
     - 0

