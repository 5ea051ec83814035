Speed grade 8800: release 1.1 at 909 ps
=======================================

Before the grade's first layout we timed release 1.1's routed layout with
the grade's constraints, to see which paths the shorter cycle breaks and
what kind of fix each needs. The layout is ECO 1's ``6_final.def`` (sha256
``e277dfd9…a254b065``) with the flow's ``6_final.spef``. The constraints are
those of ``rba8800``: ``clk_core`` at 909 ps, lane ports 365 ps before the
inputs and 410 ps after the outputs, APB and scan as in 1.0, and a 50% derate,
early and late, on the RFs at both corners.

At 909 ps, 67 endpoints fail setup in func at SS (WNS -44.0 ps, TNS -866.4
ps) and 32 in coloff (-44.0 ps, -291.7 ps). Shift and every mode at FF pass
setup. Hold fails at SS on 1,152 of the 1,232 RF read-data endpoints in all
three modes (-49.9 ps). That failure comes from the RF derate, not from the
period, and it is there at 900 MHz too. Lane ports, APB, scan and the
crossings all pass. Every RF figure here rests on the RFs' typical-only
timing view and is an estimate.

Failing paths
-------------

Each cell gives WNS, TNS and the number of failing endpoints. TNS sums the
worst slack of each failing endpoint. An endpoint is counted in the class of
its worst path. The classes follow the cause, so a counter bit reached
through the merge counts under the merge. No path fails at FF.

.. list-table::
   :header-rows: 1

   * - Class
     - Check
     - func, SS
     - coloff, SS
     - shift, SS
   * - offset counters
     - setup
     - -44.0, -205.1, 10
     - -44.0, -134.1, 7
     - none
   * - merge decision and clamps
     - setup
     - -35.8, -528.5, 35
     - -15.2, -16.8, 2
     - none
   * - level ingress to level queue
     - setup
     - -21.8, -39.3, 2
     - -21.8, -47.2, 3
     - none
   * - RF inputs
     - setup
     - -12.7, -93.6, 20
     - -12.7, -93.6, 20
     - none
   * - RF outputs
     - hold
     - -49.9, -40,709, 1,152
     - -49.9, -40,709, 1,152
     - -49.9, -40,709, 1,152
   * - whole block
     - setup
     - -44.0, -866.4, 67
     - -44.0, -291.7, 32
     - none

Offset counters
~~~~~~~~~~~~~~~

The worst path of the block runs inside one 32-bit offset counter, from a
low bit to bit 31 of the same counter. Synthesis at 1,111 ps built the
increment's carry as a chain of ten OR cells, all RVT and mostly x1, and the
chain alone takes 677 of the 879 ps between the two clock pins. Lanes 0, 1,
2 and 6 fail. The increment is formed from the counter alone, one cycle
ahead of the advance bit (the Plan of rba, section Data flow through a
lane), so a prefix carry fits without any change to the loop. Synthesis at
909 ps should build it, and LVT on what remains critical can follow.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
        6    4.3   70.6  117.6  464.2 v u_lane[2].u_slice.u_offset_gen.counter[65]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
        2    1.3   28.9   73.1  537.6 v u_lane[2].u_slice.u_offset_gen._0777_/Y (OR4x1_ASAP7_75t_R)
        2    2.1   42.4   78.5  616.3 v u_lane[2].u_slice.u_offset_gen._0794_/Y (OR5x1_ASAP7_75t_R)
        3    2.4   45.1   89.0  705.8 v u_lane[2].u_slice.u_offset_gen._0837_/Y (OR5x1_ASAP7_75t_R)
        4    2.8   40.6   67.1  773.0 v remap2900/Y (OR3x1_ASAP7_75t_R)
        (five more OR3x1_ASAP7_75t_R of 61 to 66 ps)
        2    1.5   18.9   45.2 1140.7 v u_lane[2].u_slice.u_offset_gen._0888_/Y (OR2x2_ASAP7_75t_R)
        1    0.5   14.0   50.5 1191.3 ^ u_lane[2].u_slice.u_offset_gen._0893_/Y (XOR2x2_ASAP7_75t_R)
        1    0.8   21.5   34.5 1225.8 ^ remap3747/Y (AO22x1_ASAP7_75t_R)
                                 1181.8   data required time
                                  -44.0   slack (VIOLATED)

Merge decision and clamps
~~~~~~~~~~~~~~~~~~~~~~~~~

In func every failing merge path starts at ``u_iso_sync.q``, the
synchronized ``iso_core``. It passes the clamp enable (``col_iso`` or
``iso_core``, an OR2x6 and its inverter tree), a clamp's AND into the merge's
reduction, the ``go`` term and the advance buffers, and ends in the lanes'
``count``, ``used`` and offset counter bits (22 counter bits, 10 ``used``
bits, 3 ``count`` bits). The merge part is already mostly SLVT. What fails
is the sum of three things:

- The capturing flops in the region hang on the region's branch, whose
  leaves arrive 55 ps before the always-on leaf of ``u_iso_sync`` (286.5
  against 341.6 ps), with only 9.1 ps of common path credit.
- The decision leaves the merge through an AND3x1 with a 109 ps slew on
  9.9 fF, and the advance bit then fans out through a BUFx2.
- At the lane end the ``count`` and pointer updates are chains of five to
  seven AND2x2 cells, mostly RVT, about 33 ps each.

In coloff the clamps are closed by case analysis, and the two failures start
at ``u_rst_core_sync.q`` (an LVT flop whose output has a 109 ps slew) and
reach the advance buffers through the reset term of the decision. Behind the
``iso_core`` path, the loop itself is now tight too. Lane 6's
``head_ready`` to lane 0's ``counter[107]`` has -2.6 ps, where the Plan of
rba (section Merge loop timing) gives about +210 ps for the loop at 1,111
ps. That path starts with an INVx1 driving 10.4 fF at a 115 ps slew on its
way to the clamp.

The fixes are the clock tree first (the region branch's leaves brought to
the always-on leaves' arrival, or ``u_iso_sync`` on an earlier leaf), then
size and Vt on the decision's output gate, the advance buffers and the
head-flag drivers, and synthesis at 909 ps for the lane-end counters. The merge stays where the
floorplan puts it. No grid change is involved.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                   28.0    1.6  341.6 ^ u_iso_sync.q$_SDFF_PP1_/CLK (SDFHx1_ASAP7_75t_SL)
        3    1.9   32.1   57.6  399.2 ^ u_iso_sync.q$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_SL)
        2    9.8   26.9   25.9  445.2 ^ _0704_/Y (OR2x6_ASAP7_75t_SL)
        1    5.7   50.3   57.4  596.2 ^ u_clamp[5].u_iso.g_zero[104].u_and/Y (AND2x2_ASAP7_75t_R)
        2    1.6   20.5   39.0  637.3 ^ u_merge._086_/Y (OA222x2_ASAP7_75t_SL)
        2    9.9  109.0   64.9  702.2 ^ remap3028/Y (AND3x1_ASAP7_75t_SL)
        7   10.7   62.9   49.2  756.9 ^ rebuffer597/Y (BUFx2_ASAP7_75t_SL)
        (seven AND2x2 in u_lane[5].u_slice.u_val_queue, 31 to 35 ps each)
        1    0.6   20.2   59.5 1187.9 v u_lane[5].u_slice.u_val_queue._0982_/Y (AO33x2_ASAP7_75t_R)
                   31.7    2.2 1195.5 ^ u_lane[5].u_slice.u_val_queue.count[7]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                          -33.0 1162.5   clock uncertainty
                            9.1 1171.6   clock reconvergence pessimism
                                 -35.8   slack (VIOLATED)

Level ingress to level queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A port register of the level ingress reaches the level queue's write pointer
through the packer's fill logic and a five-cell AND2 incrementer, all RVT,
and fails by 21.8 ps in lane 2. The cause and fix are those of the
counters, synthesis at 909 ps and then Vt.

RF inputs
~~~~~~~~~

Each RF's two clock pins share one buffer, hung two stages below the clock
port, so they arrive at 162 to 214 ps at SS, against 346 ps on average for
the ``clk_core`` registers. The flow clocks the RFs early on purpose,
because the RF asks 50 ps of hold on its inputs. The writes pay for it in
setup. The worst is the packer's path into a level RF's ``wdata_in[43]``,
launched at 345.8 ps and captured at 172.5 ps in the next cycle, with the
RF's 50 ps setup time. 20 endpoints (``wdata_in`` and ``wmask_in``) in lanes
0, 2 and 3 fail by up to 12.7 ps. The setup time is not derated, so this is
the period alone. It was +189.3 ps at 1,111 ps.

RF outputs
~~~~~~~~~~

The RF's clock-to-output is 218 ps in its view, and the 50% early derate
makes it 109 ps. The read clock arrives at 162 ps, while the value queue's
prefetch registers that take ``rdata_out`` sit behind their clock gate and
three more buffers at 350 ps. With one AND2 between them, hold fails by 49.9
ps. Every RF has failing bits (up to 49.9 ps in the value RFs and 43.9 ps in
the level RFs). FF passes with 17.6 ps because the tree is faster there and
the RF's view is the same at both corners. With 1.1's own 10% derate the same
path has +37.3 ps at SS.

One fix serves both RF classes, a later RF clock. It has a window, because
the RF inputs' hold at FF limits how late the clock may come. At FF the tree
is about half as slow as at SS (346 and 180 ps mean arrival), so a move of X
at SS is about 0.52 X at FF. The read data's hold at SS asks X of at least
50 ps. The write inputs' hold at FF (+43.0 ps on ``wdata_in``) allows X up
to about 80 ps, and the read address's (+48.2 ps on ``raddr_in``) up to
about 90 ps. The RF outputs' setup has 297.5 ps at SS to pay for it. A move
of 60 to 70 ps at SS, about one buffer stage, fits with room on both sides.
Separate buffers for ``rclk`` and ``wclk`` would widen the window. Hold
buffers on 1,152 read bits would cost area and drop, so they are the
fallback.

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
                   56.3   12.2  162.2 ^ u_lane[2].u_slice.u_val_queue.u_ram.g_value.u_rf/rclk (fakeregfile_128x64)
        1    1.4    7.4  109.0  271.2 v u_lane[2].u_slice.u_val_queue.u_ram.g_value.u_rf/rdata_out[4] (fakeregfile_128x64)
        2    1.2   14.3   29.1  300.6 v u_lane[2].u_slice.u_val_queue._0808_/Y (AND2x2_ASAP7_75t_R)
                   34.2    1.6  350.4 ^ u_lane[2].u_slice.u_val_queue.g_entry[0].data[4]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                            8.0  358.4   clock uncertainty
                          -16.6  341.7   clock reconvergence pessimism
                            8.9  350.6   library hold time
                                 -49.9   slack (VIOLATED)

Classes that pass
~~~~~~~~~~~~~~~~~

Lane ports pass, judged with OpenROAD on the DEF as sign-off times them. The
router's own timer reads the outputs 29 to 51 ps low (Tools, the section on
the routed block's timing), so its port figures are not used here. The worst
input is ``out_ready`` into a lane 6 output clock gate's enable, at +47.1 ps.
The ``in_*`` ports have +60.9 ps. ``col_iso``, bounded by one core period,
has +44.0 ps to a counter bit and +103.1 ps to the outputs. The worst output
is ``out_offset[169]`` at +53.4 ps, from ``u_iso_sync`` through the clamp
enable, where one BUFx3 drives 51 clamps at a 112 ps slew. Resizing that tree
for the merge paths gives the outputs margin as well.

APB and the configuration keep their large margins, because ``pclk`` is
unchanged. The APB ports have +4,036.4 ps, and the ``clk_core`` shadow
registers +210.8 ps. Scan capture into ``scan_out`` has +89.2 ps in func
(half a period of budget), shift +4,049.2 ps, and scan hold +8.0 ps at FF. The
crossings, bounded by one core period, have +514.0 ps.

Hold at FF does not depend on the period, and with the derate only the RF
outputs move (104.8 to 17.6 ps). The block's worst hold at FF stays +8.0 ps
on a scan input in this timer (sign-off's own extraction gave +6.4 ps for
1.1).

Before and after
----------------

Worst slack by class in func (ps). The flow's classes are those of ``make
timing-classes``. 1.1 is timed with its own constraints on the same DEF.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.1, setup SS
     - 909 ps, setup SS
     - 1.1, hold SS
     - 909 ps, hold SS
     - 1.1, hold FF
     - 909 ps, hold FF
   * - reg_to_reg
     - +158.0
     - -44.0
     - +47.8
     - +47.8
     - +13.8
     - +13.8
   * - rf_input
     - +189.3
     - -12.7
     - +163.1
     - +163.1
     - +43.0
     - +43.0
   * - rf_output
     - +586.7
     - +297.5
     - +37.3
     - -49.9
     - +104.8
     - +17.6
   * - port_input
     - +169.1
     - +44.0
     - +24.7
     - +24.7
     - +9.1
     - +9.1
   * - port_output
     - +165.4
     - +53.4
     - +127.3
     - +127.3
     - +54.5
     - +54.5
   * - scan
     - +190.2
     - +89.2
     - +27.9
     - +27.9
     - +8.0
     - +8.0
   * - crossing
     - +716.0
     - +514.0
     - +177.1
     - +177.1
     - +84.7
     - +84.7

Register paths and RF inputs lose the 202 ps of the period. RF outputs lose
87 ps more, the late derate's share of the RF's 218 ps. The worst lane input
(``out_ready``) loses 122 ps and the worst output 112 ps, because their
budgets shrank by 80 and 90 ps. At 909 ps the worst of port_input is
``col_iso``, bounded by one core period.

What the grade's layout should do
---------------------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Fix
   * - offset counters, level ingress to level queue
     - synthesis at 909 ps, then LVT where still needed
   * - merge decision and clamps
     - clock tree (region branch against ``u_iso_sync``), size and Vt on
       the decision's output gate, the advance buffers and the head-flag
       drivers, synthesis of the lane-end counters at 909 ps
   * - RF inputs and RF outputs
     - clock tree (RF clocks 60 to 70 ps later at SS), hold buffers only as
       a fallback
   * - lane ports, APB, scan, crossings
     - none needed. The clamp enable tree's sizing also helps the outputs.

None of the timing classes asks for a placement, floorplan or grid change.
The grid change of the grade comes from the drop budget. 1.1's layout has
2.1% SLVT (569 of 27,412 cells), so Vt has plenty of room.

Release 1.1 under the 50% derate
--------------------------------

With 1.0's constraints at 1,111 ps and only the RF derate raised to 50%,
setup holds in every mode and corner. The worst is +158.0 ps (the same
counter path), with RF inputs at +189.3 ps and RF outputs at +499.5 ps at SS.
Hold fails. The same 1,152 RF read-data endpoints fail at SS in func,
coloff and shift (-49.9 ps, TNS -40,709 ps), while FF keeps +17.6 ps on the
RF outputs and +8.0 ps on the block. Release 1.1 meets its own 10% limit and
is not changed.

How the figures were made
-------------------------

The tables come from two runs of the path class timing, one session per mode
and corner, on the DEF with OpenROAD's timer, which agrees with sign-off
within 0.3 ps:

.. code-block:: text

   make timing-classes THREADS=4 TIMING_SDC_DIR=constraints/rba8800 \
     TIMING_DEF=build/eco1/flow/6_final.def TIMING_SPEF=build/eco1/flow/6_final.spef \
     TIMING_DIR=DIR_909
   make timing-classes THREADS=4 TIMING_SDC_DIR=checks/rf_derate50 \
     TIMING_DEF=build/eco1/flow/6_final.def TIMING_SPEF=build/eco1/flow/6_final.spef \
     TIMING_DIR=DIR_900

``checks/rf_derate50`` holds 1.0's constraints with only the 50% RF derate
added. The 1.1 columns come from ``make timing-classes`` with 1.0's own
constraints on the same DEF and SPEF. The failing endpoint counts, the TNS
and the path reports come from a working copy of ``flow/timing_classes.tcl``
that also wrote every endpoint's worst path and ran ``report_checks -fields
{slew cap fanout}`` on the worst of each class. Its twelve tables were
identical to those of the two runs. That copy is not part of the project.

Not checked
-----------

Sign-off's timer with its own extraction was not run on 1.1 at 909 ps. The
figures use the flow's SPEF, which read 1.1's FF hold 1.6 ps higher than
sign-off did. The router's timer was not used. No fix was tried on this
layout, so the fixes above are judged from the path reports only. Power and
drop at 1.1 GHz are not part of this record.
