Power recovery (release 5.0)
============================

Release 5.0 (``rba_lp``) is release 4.1's function on 1.0's outline, pins
and grid with 4.0's spare clusters, laid out again to draw at most 25.5 mW
on ``test=workload`` against 4.1's 26.52 mW. Its RTL is ECO 2's copy with
``lp/lp_id.patch`` (``ID`` at 0x7200_0500, and the acknowledge's
synchronizer reset by ``presetn``) and ``lp/lp_gates.patch`` (clock gates on
the offset counters C[2] to C[4] and on the core's shadow settings). The
final layout draws 25.193 mW by sign-off's power check, with setup
+74.5 ps at SS and hold +7.4 ps at FF, on commit ``0b5a4d8``
(``6_final.def`` sha256 ``753d60c9…0b48f13``).

Where the power went in 4.1
---------------------------

``scripts/power_table.py`` sums the sign-off power table of ``rba_eco2``
(``power/instances.tsv``, run on the release layout with ``signoff run
signoff/rba_eco2.toml --only power``; 26.524 mW, the recorded figure). Its
class sums equal sign-off's figures. Leaves and trunk are the ``clk_core``
tree's buffers named ``clkbuf_leaf`` and the others, with the region's root.

.. code-block:: text

   class             internal switching   leakage     total
   clock                0.819     1.512    0.0002     2.331
   sequential           4.137     0.290    0.0020     4.429
   combinational        1.035     1.877    0.0071     2.919
   macro                0.000     0.045    0.0000     0.045   (+16.80 fixed)

   unit                                flops  flops mW  other mW  total mW
   clock tree                              0     0.000     2.289     2.289
   lanes u_val_queue                    1547     1.278     0.572     1.850
   lanes u_out_stage                    1484     1.201     0.600     1.801
   lanes u_lvl_queue                     476     0.534     0.135     0.669
   port buffers                            0     0.000     0.499     0.499
   repair buffers                          0     0.000     0.436     0.436
   hold buffers                            0     0.000     0.282     0.282
   lanes u_offset_gen C[1] .. C[4]       896     0.982     0.078     1.060
   u_config.u_cfg_xfer                   201     0.195     0.000     0.195

   clock-gate group                                  flops  flops mW  gates mW
   ungated clk_core                                   1956     2.225     0.000
   u_lane[*].u_slice.u_out_stage.u_head_gate           742     1.082     0.010
   u_lane[*].u_slice.u_val_queue.g_entry[*].u_gate     896     0.532     0.015
   u_lane[*].u_slice.u_val_queue.u_port_gate           448     0.458     0.012

The design review's estimates against the table:

==========================  ===============  ====================================
Source                      Review           This table and the runs below
==========================  ===============  ====================================
wires                       up to 0.34 mW    0.26 mW measured (step 1)
counters C[2] to C[4]       about 0.6 mW     0.73 mW in their flops, which
                                             draw 0.002 mW gated (steps 2 and
                                             3), and their leaves' share
shadow settings             about 0.15 mW    0.16 mW in their 161 flops; the
                                             configuration transfer went from
                                             0.195 to 0.021 mW
sizing                      little           0.02 mW (step 3s)
other places                \-               the tree's trunk and gates placed
                                             away from their flops, 0.33 mW
                                             (steps 4 and 5)
==========================  ===============  ====================================

Steps
-----

Each step was taken to GDS with the flow and judged by sign-off's power and
slack checks on the final layout (``signoff run ... --only power,slack``),
since the flow takes about 4 minutes to GDS here. The steps are in the
order they were made. Cell area is the standard cells' area without RFs,
taps and fill, counted from the final DEF as sign-off counts it (step 3's
from the legalizer's movable area and the fixed spares, since its DEF was
replaced), and utilization is the metrics check's.

.. list-table::
   :header-rows: 1

   * - Step
     - Power (mW)
     - Gain
     - Cells (um2)
     - Util.
     - Setup, hold (ps)
     - Routed wire (um)
   * - 4.1, the tape-out base's layout
     - 26.524
     - \-
     - 4,246.9
     - 53.8%
     - +93.8, +5.0
     - 195,748
   * - 1: timing-driven placement without swelling (1.1's netlist)
     - 26.266
     - 0.258
     - 4,166.6
     - 53.2%
     - +91.5, +2.0 (flow)
     - 175,201
   * - 2: 5.0's netlist, first counter enable (``clear | count_up | head_end & C != 0``)
     - 25.370
     - 0.896
     - not kept
     - not kept
     - +180.0, +5.4
     - not kept
   * - 3: final counter enable (``clear`` moved under the test for 0)
     - 25.316
     - 0.054
     - 4,293.5
     - 54.2%, over
     - +109.6, +5.5
     - 180,906
   * - 3s: step 3 with sizing, 30 ps margin on global routes
     - 25.295
     - 0.021
     - 4,291.4
     - 54.2%, over
     - +54.6, +5.6
     - \-
   * - 3t: step 3 with clusters of 64 sinks
     - 25.117
     - 0.199
     - 4,298.7
     - 54.2%, over
     - +120.1, +6.8
     - \-
   * - 4: step 3 with the gates moved to their registers
     - 25.146
     - 0.170
     - 4,217.7
     - 53.6%
     - +118.3, +2.2
     - 181,005
   * - 5: step 4 with clusters of 64 sinks
     - 24.987
     - 0.159
     - 4,167.7
     - 53.2%
     - +174.6, -7.3
     - 180,612
   * - 5e: step 5 with the ECO's hold target of 5 ps
     - 24.996
     - \-
     - 4,174.9
     - 53.3%
     - +174.6, +2.5
     - 180,688
   * - 6: step 4 with the ECO's hold target of 8 ps
     - 25.150
     - 0.00
     - 4,220.3
     - 53.6%
     - +118.3, +6.0
     - 181,035
   * - 7: step 6 with the region's edge held at 1.0's (release 5.0)
     - 25.193
     - -0.043
     - 4,260.8
     - 53.9%
     - +74.5, +7.4
     - 177,524

Step 1 was run on 1.1's netlist with 4.0's spares and settings and
``place_routability`` 0, in a scratch folder. Its setup and hold are the
flow's final report, not sign-off's. The layout of step 2 was replaced in
its folder by step 3's before its area and wire were read, so only its
sign-off figures stand. Steps 3s and 3t were side runs on step 3, and
neither went into 5.0 as run: sizing gave 0.02 mW for 55 ps of setup, and
clusters of 64 sinks alone gave 0.2 mW but left the utilization at 54.2%.
Step 5e passed sign-off (SIGNOFF PASS, 28 passed, recorded then), but its
hand-off timing model failed the read-back, so 5.0 went on from step 4,
which draws 0.16 mW more. Step 6 failed the pin-compatibility read-back
against 1.0 on one shape of the grid:

.. code-block:: text

   handoff compat: FAIL shapes: pin VSS: base has M8 RECT 8.376 65.96 77.76 67.96, new has M8 RECT 8.376 65.96 78.192 67.96

The floorplan solves the region's east edge from the configuration logic's
area, and 5.0's configuration logic, without the shadow settings' muxes, is
smaller, so the edge, the RF columns and the straps that end at the edge
had moved 0.432 um east. Step 7 holds the edge at 1.0's 77.760 um, which
gives 4.0's floorplan report but for the cell area and the region's member
count.

Wires
~~~~~

1.0's netlist and 1.1's were placed side by side in scratch folders with
1.0's outline and flow, at several seeds, and the placed wire followed one
thing only: whether the routability mode took back the cells it had
swollen (GPL-9034). Taken back, either netlist placed to about 153k um;
kept, to about 171k um. 1.0's seed 1 took it back and 1.1's did not, and at
seeds 3 and 4 1.0 kept it too. The global route after placement overflowed
16 or 17 gcell edges either way. Per unit, the extra wire was spread over
every unit. With timing-driven placement alone 1.0 placed to 152.9k um and
1.1 to 154.2k um at seed 1.

Clock gates
~~~~~~~~~~~

The counters' gates are open in reset only: 12 to 14 of 4,805 workload
cycles, against 762 with the first enable, in which ``flush`` held
``clear`` high through the configuration phase. The shadow gate is open in
13 cycles. The gated counter flops draw 0.002 mW and the shadow flops
0.001 mW. The synthesized netlist grows by 305 cells and 43 um2 against 4.1's
(21,979 to 22,284 cells and 5,719.2 to 5,762.3 um2 by synthesis, 105 to 127
clock gates), because the counters keep their feedback mux and gain 21
tests for 0 of 32 bits.

``make lp-eq-gates`` proves the synthesized netlist equal to the ungated
function (4.1's RTL with ``lp/lp_id.patch`` alone), in a copy where the
672 gated flops take 4.1's register names:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

Without the renaming the checker found no pairing and ended with exit 2
(inconclusive) after about 1,325 s. The RTL's assertions that no gated
register changes with its gate shut were each seen to fire on a mutant: the
counter enable without ``head_end`` (``test=nesting``), without ``clear``
(``test=regs``), and the shadow enable without ``crst`` (``test=reset``,
where the bench's own checks passed).

The ``presetn`` case
~~~~~~~~~~~~~~~~~~~~

5.0's bench cuts a ``COMMIT`` with ``presetn`` alone inside ``test=reset``:
66 cuts at 22 ``pclk`` offsets and widths of 1, 2 and 5 cycles with
``clk_core`` running, 18 with ``clk_core`` stopped across the cut, and 5
cuts of the first ``COMMIT`` after ``rst_core_n`` alone. After each cut it
checks the first access after ``presetn``, ``CFG_VALID`` and ``LANE_CFG``,
traffic against the models of the old and the new settings, and a new
``COMMIT``. All twelve runs pass on 5.0's RTL in both simulators; ``test=reset``
takes about 4.5 s in Verilator. On 4.1's RTL (``make lp-bench-41``) the case
fails at 6 of the 66 running-clock cuts and nowhere else:

.. code-block:: text

   lp-bench-41: the added case fails on 4.1's RTL at 6 first STATUS reads and nowhere else
       cut 11 pclk after COMMIT, presetn low for 2 pclk
       cut 12 pclk after COMMIT, presetn low for 1 pclk
       ...
   read of 004 gave 007f0005 pslverr 0, expected 007f0003 pslverr 0 under mask 007f0f1a

That is the erratum of 1.0 to 4.1 in the Release notes. Three RTL mutants
(a mix of old and new shadows, ``CFG_VALID``'s synchronizer reset by
``presetn``, the transfer registers reset by ``presetn``) and two more for
the stopped-clock and ``rst_core_n`` cuts were each caught by the case.

Gates at their registers
~~~~~~~~~~~~~~~~~~~~~~~~

Step 3 overran the utilization ceiling by 0.2 points. Its hold buffers had
grown from 2,012 (step 1) to 2,837, with longer chains (820 buffers
driving other hold buffers, against 523) and more ends on the value queue's
entry registers and the walker's scan inputs. Its clock gates sat 15 um
from the middle of their flops on average, up to 34 um, and the tree was
7 to 9 levels deep. Moving each gate to the middle of its registers before
legalization took the gates to 0.8 um on average, the hold buffers to
2,008, and the cells from 4,293.5 to 4,217.7 um2 (step 4).

Tree with fewer levels
~~~~~~~~~~~~~~~~~~~~~~

Sink clusters of up to 64 flops (``-sink_clustering_size 64``) gave
``clk_core`` 215 buffers and 178 leaves in 5 to 7 levels, with a latency
of 268 to 300 ps, against the builder's own clusters on step 4 (282
buffers, 224 leaves, 6 to 8 levels, 309 to 324 ps) and 4.0's 299 buffers
and 229 leaves in 5 to 7 levels at 292 to 308 ps. A first try with
clusters of 40 gave 262 leaves in 6 to 9 levels and was dropped at the
tree's report. The port registers lay within -28.5 ps of the mean arrival
(limit 55.55 ps).

The shallower tree left lane 0's input registers (``in_lvl_data`` to
``lvl_ingress.port_data``) at -5.7 ps of hold at FF on the final layout,
while the ECO stage had read +5.5 ps and copied the layout unchanged. The
stage read the extracted wires after the constraints, and the port budgets
count from the mean clock arrival that the SDC finds when it is read. With
``eco_hold_target`` the stage reads them first, as sign-off does, sees
-5.7 ps, and repairs 133 ends with 70 buffers, routing 276 nets again:

.. code-block:: text

   eco: worst setup slack 155.2 ps, worst hold slack -5.7 ps on the routed design
   eco: 276 nets routed again
   func_ff    setup     322.4 ps   hold       5.0 ps

Sign-off then read +2.5 ps at lane 4's value inputs (step 5e), and the
hand-off read-back failed its timing model: ``apb_paddr[4]``'s hold at SS
was 31.4 ps more pessimistic in the model than flat (-42.8 against
-11.4 ps), over the 25 ps allowed. That was put down then to the
shallower ``pclk`` tree spreading the arrivals of the registers that the
port reaches; the section Timing model read-back below finds another
cause, and the figure was not measured again. With the builder's own
clusters (step 4) the worst gap was 18.1 ps. Steps 6 and 7
keep those clusters and set the ECO's target to 8 ps, 3 ps over the margin
for the 2.5 ps by which sign-off's extraction reads the lane inputs faster.
On step 7:

.. code-block:: text

   eco: worst setup slack 68.0 ps, worst hold slack 6.6 ps on the routed design
   eco: 8 nets routed again
   func_ss    setup      68.0 ps   hold      23.3 ps
   func_ff    setup     311.3 ps   hold       8.4 ps

Step 7's ``clk_core`` tree has 263 buffers and 219 leaves in 6 to 7 levels,
at 300 to 315 ps.

Power by class and unit, 4.1 and 5.0
------------------------------------

.. code-block:: text

   class             4.1 (mW)    5.0 (mW)
   clock               2.331       1.964
   sequential          4.429       3.592
   combinational       2.919       2.808
   macro switching     0.045       0.030

   unit                          4.1      5.0
   clock tree                  2.289    1.918
   lanes u_val_queue           1.850    1.845
   lanes u_out_stage           1.801    1.855
   lanes u_lvl_queue           0.669    0.679
   port buffers                0.499    0.503
   repair buffers              0.436    0.350
   hold buffers                0.282    0.286
   offset counters C[1]        0.250    0.248
   offset counters C[2]-C[4]   0.732    0.002
   u_config.u_cfg_xfer         0.195    0.021

5.0 against 4.1, by sign-off but for the lines marked:

===================================  ======================  ======================
Figure                               4.1 ``rba_eco2``        5.0 ``rba_lp``
===================================  ======================  ======================
power on ``test=workload``           26.524 mW               25.193 mW
setup at SS, hold at FF              +93.8 ps, +5.0 ps       +74.5 ps, +7.4 ps
drop ``VDD``, ``VDD_COL``, ``VSS``   1.05%, 1.45%, 1.78%     1.29%, 1.43%, 1.73%
utilization (metrics check)          53.8%                   53.9%
SLVT (metrics check)                 1.6%                    2.7%
wire length                          195,948 um              177,526 um
cells placed, cell area              28,503, 4,246.9 um2     28,294, 4,260.8 um2
hold buffers (netlist)               2,747                   2,458
``clk_core`` tree (builder)          299 buffers, 5 to 7     263 buffers, 6 to 7
                                     levels                  levels
===================================  ======================  ======================

Timing by path class in mode ``func`` on the extracted final layouts
(``make lp-timing-classes``, and the same target on 4.1's layout; the
router's timer, which reads setup some ps below sign-off's):

.. code-block:: text

   class          setup SS (ps)    hold FF (ps)
                  4.1     5.0      4.1     5.0
   reg_to_reg     84.3    68.0     13.9    18.6
   port_input    169.0   131.1      6.0    10.3
   port_output   151.7   203.8     57.7    57.0
   rf_input      164.7   205.6     29.9    40.2
   rf_output     543.7   546.1    107.9   101.5
   crossing      721.7   641.2     65.8    62.2
   scan          179.3   164.9      6.8     8.4

5.0's worst setup path is now an offset counter's own increment (lane 4,
C[3] bit 0 to bit 31), not the merge loop, and the lane inputs' worst
setup is ``out_ready`` into the output stage's moved gate enables (131 ps
in ``coloff``).

The power runs compare as follows. Both ran ``test=workload`` whole, with
no window, mode ``func`` at corner TT, the RFs' fixed 16.80 mW and the bump
sources of ``signoff/rba_7200.toml``:

======================  ================================  ================================
Power run               4.1 (``rba_eco2``)                5.0 (``rba_lp``)
======================  ================================  ================================
total item              26.52 mW on the run               25.19 mW on the run
                        test=workload, mode func,         test=workload, mode func,
                        corner TT                         corner TT
``workload_ns``         5,337.8                           5,337.8
annotated pins          100% of 106,435                   100% of 106,765
clocks                  clk_core 1.111 ns, pclk 10 ns     clk_core 1.111 ns, pclk 10 ns
======================  ================================  ================================

Release layout
--------------

``signoff run signoff/rba_lp.toml --record`` on the layout of commit
``0b5a4d8`` (``6_final.def`` sha256 ``753d60c9…0b48f13``), 26 minutes on
eight threads:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  slack        54 of 54 items passed
         setup/func/SS  0.074456 ns, u_lane[4] offset counter C[3] bit 0 to bit 31
         hold/func/FF   0.007386 ns
   PASS  power        4 of 4 items passed
         total  25.19 mW on the run test=workload, mode func, corner TT
   PASS  ir           VDD 1.2923 %, VDD_COL 1.4269 %, VSS 1.7301 % (at most 2.4)
   PASS  clocks       port skew clk_core 14.3 ps at SS (at most 55.55), mean 313.2 ps
   PASS  goals        5 of 5 items passed
   figures: power_mw=25.193 setup_slack_ns=0.074456 hold_slack_ns=0.007386
            wire_length_um=1.7753e+05 cell_area_um2=4260.8 synth_cells=22284
   SIGNOFF PASS rba_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks pass on the final netlist and layout (``make lp-own-checks``):
scan shift of the nine chains, reset from X, isolation with ``clk_core``
running and stopped, the APB read from X with ``ID`` (181 reads known,
``ID`` at 72000500), the testbench's twelve runs on the final netlist, the
setup margin (``func_ss`` +68.0 ps on the flow's final report, at least
30 ps) and its failing cases, the metrics (utilization 53.9%, aspect
1.5998, 1,333 west pins in order, SLVT 2.7%, port-register skew -15.6 ps)
and the rails. The APB read check fails with ``ID`` expected at 72000401
(``make lp-check-apb-id-case``). The synthesized, placed and final netlists
are equivalent to 5.0's RTL (``make lp-eq-synth``, ``lp-eq-place``,
``lp-eq-final``), and the spare check passes at placement and on the final
layout (56 clusters, 63.7 um2 free, 1.5%).

The hand-off views are written and read back (``make lp-handoff
lp-check-handoff``). The pin compatibility with 1.0 holds: 1,446 of 1,446
signal pin shapes, 163 of 163 supply shapes and 1,447 of 1,447 pin-order
lines are equal. On the models as first written, the timing model's
read-back failed on one port:

.. code-block:: text

   handoff lib: FAIL slack: apb_paddr[4] hold at SS: model -16.210 ps, flat 10.099 ps, 26.3 ps pessimistic against 2.0 and 25.0 ps allowed

Timing model read-back
----------------------

The model was first thought to merge ``pclk`` registers of different clock
arrival into one arc. Read on this layout, that does not hold. The
router's own flat timing of the final netlist and SPEF, with the
read-back's constraints, gives the port the same -16.21 ps as the model, so
the model is faithful to the router's timer, and the two timers differ. On
the worst path of each, stage delays agree to 0.1 ps up to the decode's
complex gates: ``u_config.u_walker._2114_`` (OA331x1) reads 30.6 ps in the
router and 51.4 ps in sign-off's timer, and the path through
``u_config.u_apb._454_`` (OA331x1) and ``_455_`` (AO332x1) reaches
``apb_pslverr`` at 174.8 ps in the router against at least 200.2 ps in
sign-off's. These gates have one net on two of their inputs (A1 and B1 of
``_2114_``), and the router times such inputs as switching together,
which makes the gate faster on the early side. Sign-off's timer takes each
input alone. The figures of the 64-sink tree (31.4 ps) and of step 6
(18.1 ps) above were taken the same way and were not measured again.

5.0's settings now give ``view_single_inputs 1``, and the models are
written with those inputs timed one by one (``make lp-handoff`` on the
unchanged layout ``753d60c9...``). Every read-back of the views then
passes (``make lp-check-handoff``, exit 0):

.. code-block:: text

   handoff lib: SS: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.19 ps (out_value[141] hold), most pessimistic -5.25 ps (out_level[52] setup)
   handoff lib: FF: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.08 ps (scan_in[0] hold), most pessimistic -3.37 ps (out_level[49] setup)
   handoff: every view in build/lp/handoff reads back
   handoff compat: the abstract and pin order equal the base

The other levels keep the router's default, so their models stay as
released; 1.1's SS model reads ``apb_paddr[4]``'s hold 21.4 ps pessimistic
in its release read-back, inside the bound.

CI
--

``.ci/run`` on a clean clone of ``7b25d35`` with an empty ``HOME``, alone on
the machine, gave 28 passed, 0 failed in 12 min 35 s. 5.0's group took
10 min 8 s beside the others: its function sign-off 236 s, synthesis with the gate
proof 44 s, the added case on 4.1's RTL 38 s, placement with its
equivalence 39 s, the spare check 4 s and the early sign-off 247 s.

Not done or not judged
----------------------

- The release runs of 5.0 (``signoff run --release`` on all seven levels
  and a clean-checkout ``make signoff``) were not made.

- The steps were judged on the final layout by sign-off's power check and
  not before routing. The project's own estimate before routing
  (``flow/power_estimate.tcl``) came later. Run afterwards on 4.0's and
  5.0's layouts, it gives:

  .. code-block:: text

     stage                                   4.0 (mW)   5.0 (mW)
     placement, ideal clocks                   24.48      23.41
     global route after the clock tree         26.67      25.29
     final, the flow's parasitics              26.64        -
     sign-off                                  26.52      25.19

  At placement it reads about 2.0 mW low for want of a clock tree, and on
  global routes after the tree it is within 0.15 mW of sign-off. The simulation's build
  takes about 9 minutes for each netlist.
- The 64-sink tree (step 5e) was not tried again with the models' inputs
  timed one by one, so whether it would pass the read-back now is not
  known; it also missed lane 0's input hold before repair.
- Step 2's area and wire were not read before its folder was reused.
- Sizing for power (``power_setup_margin``) was measured once, on step 3,
  and left off. It was not tried on the release layout.
- The gates were moved for every clock gate, the output stage's and the
  value queues' port gates included, whose enables come from the merge
  decision and the lane inputs.
