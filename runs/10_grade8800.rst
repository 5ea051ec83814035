Speed grade 8800: layout and sign-off
=====================================

The grade's layout is release 1.1's sources synthesized at 909 ps and laid
out by the flow of release 1.0 in ``build/g8800``, with the settings in
``grade8800/settings.tcl``. ``make g8800-final`` builds it from floorplan to
GDS in about four minutes. ``signoff run signoff/rba8800.toml --record`` on
this layout ended in SIGNOFF PASS (28 checks passed, 5 not applicable) and
wrote the figures under ``rba8800`` in ``runs/signoff.csv``. The final DEF
has sha256 ``3f99b53e…57794dba6``. Moving the metrics settings out of the
flow's settings (commit ``3bc7f21``) rebuilt it byte for byte.

Runs
----

Four layouts were judged on the way. Each was built by ``make g8800-final``
and judged with the sign-off command on a copy of its files.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Result
   * - first
     - 1.0's flow and grid at 909 ps, RF clocks two stages below the port
     - routed at +20.7 ps setup by the router's timer, sign-off slack
       passes; 4,955 hold buffers after the clock tree
   * - second
     - RF clocks four stages below the port (``rf_clock_stage``)
     - 2,146 hold buffers; sign-off setup +23.7 ps, hold +1.4 ps at FF,
       VSS drop 2.12% at 32.14 mW, every check but the record passes
   * - third
     - the new grid, hold repaired with 10 ps in hand
     - global route overflowed one gcell edge beside lane 3's level RF,
       from the added hold buffers
   * - release
     - the new grid, hold repaired with 8 ps in hand
     - SIGNOFF PASS, setup +20.8 ps, hold +6.9 ps, VSS drop 1.63%

The first layout showed where the RF derate bites. Its RFs were clocked as
in 1.0, about 90 ps ahead of their flops at FF, and with the early derate
their clock-to-output reads 109 ps, so hold repair strung up to three
BUFx4 on each read-data bit::

  62.7  103.0 ^ clkbuf_rf_13771/Y (BUFx16f_ASAP7_75t_R)
 109.0  221.5 v u_lane[0]...u_rf/rdata_out[43] (fakeregfile_128x64)
  17.5  239.0 v hold7388/Y (BUFx4_ASAP7_75t_R)
  16.5  255.4 v hold7389/Y (BUFx4_ASAP7_75t_R)
  16.3  271.8 v hold7390/Y (BUFx4_ASAP7_75t_R)

Hanging the RF buffers two stages deeper moved the RF clock later, cut the
hold buffers to 2,146 and left the RF inputs' hold at +16.4 ps at FF.

The second layout passed sign-off on 1.0's grid at 2.12% of drop. We still
changed the grid, because the same grid gave 2.33% on 1.1's layout at the
same power and the margin moved with the placement of single clock buffers
(the Plan of rba, section Speed grade 8800). With the new grid the worst
``VSS`` point sits at an RF clock buffer in the region's west, at 1.63%.

Sign-off's hold at FF on the second layout was 5 ps below the router's own
figure after routing, so hold is now repaired with 8 ps in hand. At 10 ps
the extra 500 buffers overflowed one global-routing edge::

  violation type: Horizontal congestion
  comment: capacity:8 usage:9 congestion:1
  bbox = (22.8000, 74.6700) - (23.3700, 75.2400) on Layer -

Before and after
----------------

Release 1.1's routed layout timed with the grade's constraints (runs record,
Speed grade 8800: release 1.1 at 909 ps) against the grade's release
layout. Slacks by class come from ``make timing-classes`` and
``make g8800-timing-classes`` (OpenROAD on the DEF, mode func), the whole
block's from sign-off. TNS is the sum over failing endpoints.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 at 909 ps
     - ``rba8800``
   * - setup, offset counters (reg_to_reg), SS
     - -44.0 ps, TNS -205.1 ps
     - +13.8 ps, TNS 0
   * - setup, merge decision and clamps, SS
     - -35.8 ps, TNS -528.5 ps
     - met (every reg_to_reg path at +13.8 ps or more)
   * - setup, RF inputs, SS
     - -12.7 ps, TNS -93.6 ps
     - +163.4 ps
   * - setup, RF outputs, SS
     - +297.5 ps
     - +163.7 ps
   * - setup, lane inputs, SS
     - +44.0 ps
     - +29.6 ps
   * - setup, lane outputs, SS
     - +53.4 ps
     - +83.0 ps
   * - setup, scan, SS
     - +89.2 ps
     - +112.4 ps
   * - setup, whole block, func (sign-off)
     - -44.0 ps, TNS -866.4 ps
     - +20.8 ps, TNS 0
   * - hold, RF outputs, SS
     - -49.9 ps on 1,152 endpoints
     - +46.9 ps
   * - hold, whole block, FF (sign-off)
     - +8.0 ps (OpenROAD on the DEF)
     - +6.9 ps
   * - SLVT share
     - 2.1% (569 of 27,412)
     - 4.0% (1,116 of 28,134)
   * - cells, synthesized and placed
     - 21,934 and 27,412
     - 21,906 and 28,134
   * - utilization
     - 52.94%
     - 53.59%
   * - power at 1.1 GHz
     - 31.90 mW
     - 32.26 mW
   * - drop ``VDD``, ``VDD_COL``, ``VSS``
     - 1.55%, 1.76%, 2.33% (1.0's grid)
     - 1.30%, 1.53%, 1.63%
   * - wire length
     - 176,684 um
     - 191,466 um
   * - DRC, judged markers
     - 0
     - 0 (27,170 stock markers in 13 rules, not judged)

The port registers' clock arrives at 280.5 ps on average at SS, and none is
more than 34.8 ps from it against 45.45 ps allowed. The grade's power is
20.63 mW in the RFs and 11.64 mW in the logic, of which 2.82 mW is the clock
tree.

Own checks
----------

On the final netlist and layout (``make g8800-own-checks``), every check
passes: scan shift through all nine chains, the reset check, the APB read
check, isolation with ``clk_core`` running and stopped, the metrics
(utilization 53.6%, aspect 1.5998, 1,333 west pins in order and 113 east,
SLVT 4.0%, signals up to M7, port registers within 34.4 ps of their mean)
and the rail check. The placed design is at 51.1% against the bound of
52.5% (``make g8800-check-metrics-place``). The synthesized and final
netlists are proved equal to release 1.1's RTL (``make g8800-eq-synth``,
``make g8800-eq-final``).

The hand-off read-back (``make g8800-check-handoff``) passes for the LEF,
netlist, SDC, UPF, GDS and pin order, and the pin-compatibility check shows
the outline, the 1,446 signal pins and the pin order equal to 1.0's. It
fails in one place. The SS timing model is up to 2.28 ps more optimistic
than flat timing on 90 setup slacks of lane 4's clamped outputs and its scan
output, against the 2 ps that the check allows (``out_value[315]``: model
558.7 ps, flat 556.4 ps). The path runs from ``u_iso_sync`` through lane
4's clamp enable, an INVx13 driving 38 fF into the clamps' AND gates, to the
output buffers. The model is written by the router, and the router's own
timer, run on the flat netlist with the check's constraints, gives that port
559.4 ps against OpenROAD's 556.4 ps. It reads the clamp-enable inverter at
24.8 ps (OpenROAD 25.8 ps) and the AND gate behind it at 52.8 ps (53.1 ps),
so the model carries the router's delay calculation on that net. The second
layout's model was within 0.17 ps on every port. Reading the parasitics
before the constraints, or clearing the port budgets, left the model
unchanged, and a model written by OpenROAD from the DEF was 20 ps optimistic
on lane inputs, so it cannot stand in. The miss stays listed in the README.

What was not run
----------------

The DRC deck ran on 36 of the 160 windows that sign-off draws, as in every
run of this project. The RF figures (power, RF path timing) rest on the
RFs' typical-only views and are estimates. Bump offsets other than
(15, 0) um were judged only by the drop estimate of the placed design
(``runs/bump_sweep_8800.rst``), not by sign-off.
