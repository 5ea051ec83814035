Design review
=============

The Plan of rba was reviewed before any design work by reviewers who had no
part in it and were given only the requirements and the plan. Three of them
each looked for one kind of fault across the whole design: ordinary
operation, limits and errors and mode changes, and the budgets. A fourth
reading covered the budgets and power again. They worked concrete cases
through the plan by reading and arithmetic, and no flow was run. Each finding
below was checked against the plan, and the plan was changed as stated.

A second reading of the corrected plan together with the Interface of rba
found six more cases, listed as A to F. Their fixes are in the plan and the
Interface.

A finding is high when it gives wrong output, loses data or misses a target
with no way around it, medium when it breaks a special case or a mode
change, and low when it affects a measurement or another lane count. Where a
run is marked as not built yet, the finding is open until that run exists.
Results are given in the runs record.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Without the levels, nesting is lost at depth 3 and 4. The records
       [[[1, 2]]], [[[1], [2]]] and [[[1]], [[2]]] of a required
       list<list<list<int64>>> column give the same value, offset and
       validity beats, whichever level's offset is sent.
     - high
     - Every lane also drives ``out_level``, the entry's {rep, def} (8 bits).
       The west edge grows to 1,143 pins, in line with the requirement's
       figure of about 1,150.
     - ``test=nesting`` with these three records and a depth-4 set, and
       ``test=random``. The testbench rebuilds every record from the output
       beats and compares it with what was sent.
   * - 2
     - ``COMMIT`` followed at once by ``ENABLE`` = 1 lets traffic in while
       the walker still runs. Ingress flags the new query's entries with the
       old maximum definition level, and later values shift by one without
       an error. Schema writes or a second ``COMMIT`` while enabled tear the
       configuration.
     - medium
     - ``COMMIT`` clears ``CFG_VALID``, which returns only with the new
       shadows. Schema writes, ``COMMIT`` and enabling get ``apb_pslverr``
       while enabled, while the walker runs and while the handshake is in
       flight. An illegal schema sets an error and keeps the old
       configuration.
     - ``test=commit`` (``COMMIT``, then ``ENABLE`` = 1 on the next access
       with every sender valid, first record checked against the model) and
       ``test=schema`` (refused writes change nothing).
   * - 3
     - Cells added by repair, hold fixing and the clock tree belong to no
       domain. A region net can detour through a ``VDD`` buffer that has no
       clamp, or an always-on net (``scan_en``, a reset, ``iso_core``) can
       pass a buffer on ``VDD_COL`` rows and go unknown when the rail is
       off. A supply check by instance name and a simulation that forces
       only ``u_lane[3..]`` both miss it.
     - high
     - After every step that adds cells, a flow step gives each new cell a
       domain from its connections. A check on the routed design compares
       each cell's rail with that rule.
     - The domain check on the placed design (``tests/domain_check``), the
       rail check on the routed design (``checks/rails``), and the isolation
       simulation (``make check-isolation``), which forces every cell of the
       region, by hierarchy and by placement in the DEF, to X with
       ``col_iso`` high, traffic on the always-on lanes and pulses on
       ``scan_en`` and ``rst_core_n``. It passes on the placed netlist; the
       final netlist's run comes with routing.
   * - 4
     - Flops behind clock gates miss the synchronous reset. With
       ``rst_core_n`` low the load enables are 0 and the gates stay shut,
       so heads, offsets and output slices keep stale or unknown values and
       an old entry leaves after the reset. After ``VDD_COL`` returns, the
       region's gated counters keep their power-up state.
     - high
     - Every clock gate's enable is ORed with its domain's reset, and with
       ``iso_core`` in the region.
     - ``test=reset`` (core reset in mid-traffic), ``test=iso`` (counters
       start from 0 after a ``col_iso`` cycle), sign-off's netlist runs from
       random starts, and the four-state reset check of the netlist
       (``make check-reset-x``), which passes on the placed netlist with
       every control output known. Data registers whose valid bits are
       reset (the walker's table, the output slots' fields) have no reset
       of their own, so the check judges the outputs, not every flop.
   * - 5
     - ``col_iso`` changes the merge's lanes in mid-record. A held beat's
       switched-lane fields drop to 0 while ``out_valid`` stays high, and a
       schema loaded while the rail was off lets the switched lanes join
       some records late.
     - medium
     - The active mask is loaded only with the shadows. ``col_iso`` may
       change only while the core is disabled and idle. If ``iso_core``
       rises on a lane in the mask, the sticky ``ISO_ERR`` is set and the
       lane is dropped.
     - ``test=iso``: ``col_iso`` rising with a held beat, and falling in
       mid-record under a six-leaf schema, each expecting ``ISO_ERR`` and no
       misaligned record.
   * - 6
     - The flush can hang on a lost value, a stream stopped in mid-record or
       a sender 128 entries ahead of its values. After ``rst_core_n`` alone
       the readys stay low while ``IDLE`` reads 1, and nothing tells
       software why.
     - medium
     - Disabling stops ingress and flushes the queues and the merge once the
       current beat is taken. The value stream never waits for level
       readiness. ``STATUS`` shows whether the core holds a valid
       configuration, and a core reset alone requires a new ``COMMIT``.
     - ``test=stall`` (each stall cause, then disable, a bounded wait for
       ``IDLE``, ``COMMIT`` and a clean record) and ``test=reset``
       (with an access in the first cycle after the reset).
   * - 7
     - With the switched lanes' status flags clamped to 0, ``IDLE`` waits
       for lanes that are off, and the block cannot be reconfigured while
       ``VDD_COL`` is off.
     - medium
     - The idle reduction ignores lanes held by ``iso_core``, and every
       clamp's off value is stated. Idle flags clamp to 1.
     - ``test=iso``, which reconfigures with ``col_iso`` high and a time-out
       on ``IDLE``, on the RTL and, in sign-off, on the final netlist.
   * - 8
     - Clamps driven only by the synchronized ``iso_core`` open while
       ``clk_core`` is in reset, because the synchronizer resets to its idle
       value, or while ``clk_core`` is stopped. Unknowns from the dead region
       then reach the outputs and the ``pclk`` status flops.
     - medium
     - ``iso_core`` resets to 1. The clamps on the ports take ``col_iso`` or
       ``iso_core``. Those of the merge flags and idle flags take
       ``iso_core`` alone, so that the pin reaches no register unsynchronized,
       and a switched lane outside the active mask counts as idle (release
       5.1; earlier releases clamp them from the pin too). ``scan_mode``
       alone opens them.
     - The isolation simulation with the rail off (``make
       check-isolation``), once with a core reset in mid-traffic and once
       with ``clk_core`` stopped when ``col_iso`` rises, on every level's
       final netlist.
   * - 9
     - Sign-off would count the RF power twice. The kit's RF Liberty gives
       each RF about 5 mW of clock and leakage power, to which the required
       allowance is added, so the 12 RFs would count about 74 mW instead of
       14.4 mW.
     - high
     - Sign-off reads run-time copies of the RF Liberty files with the power
       groups removed, timing unchanged and still typical-only.
     - The first routed sign-off, where the macro power must read 14.4 mW
       and each RF 1.8 or 0.6 mW on its own rail. At seven lanes it read
       16.8 mW (runs record, Whole sign-off at seven lanes).
   * - 10
     - The bump plan cannot hold 2.4%. The 50 um grid gives the die about
       six sites. With both north-half sites on ``VDD_COL``, ``VSS`` has two
       bumps, both at y <= 75 um, and the north half has no ``VSS`` feed. An
       estimate scaled from a recorded ASAP7 grid puts single feed points at
       about 8% on ``VSS``.
     - high
     - Each bump feeds the M9 straps under its 20 um pad. ``VSS`` gets at
       least as much M8 and M9 as the other two rails together. The offset
       under the bump grid is chosen for the drop and stated in the
       Integration notes. The drop is estimated at the floorplan.
     - The grid analysis on the placed design with the bump feeds and 1.25
       times the estimated power (2.01% on VSS against 3%), and sign-off's
       drop check on the routed design, fed at the bumps (1.91% on VSS
       against 2.4%).
   * - 11
     - A core sized for 53% from the first synthesis misses the target.
       Scan flops, port buffers, taps, hold buffers at the RF inputs and
       repair take the routed design to about 59 to 65%.
     - medium
     - The 53% is the routed design's. The core is sized from the projected
       final area, about 1.25 times the first synthesis, near 100 by 160 um,
       and corrected at RTL freeze.
     - The floorplan check in CI after global placement
       (``tests/floorplan_check``), and the metrics check on the routed
       design, where the core, sized from 1.158 times the synthesized area
       and rounded to the nearest site step and row, gives 52.92%.
   * - 12
     - The goal of 2.0 cycles per record can never pass if the count takes
       in the pipeline fill or a chunk end that costs a beat of its own
       (2.006 for 1,000 records).
     - low
     - ``workload_cycles`` runs from the first ``out_end`` beat to the last,
       over the records that end after the first, and a chunk end is
       dropped in its record-end cycle.
     - ``test=workload``, which prints both figures. An ideal merge gives
       2.0.
   * - 13
     - The kit's RF simulation models cannot run the netlist. The 128x64
       model is single-port against a 1R1W LEF, the 32x46 model does not
       compile, and both OR new data into old and ignore the write mask.
     - medium
     - The project writes its own models of both RFs from the Liberty pins,
       with plain writes under the mask.
     - The netlist runs of every testbench run in sign-off, with
       ``test=workload`` and ``test=random`` long enough that every level RF
       wraps.
   * - 14
     - At seven lanes two always-on value RFs share a column below the
       region edge at 68.7 um and leave 1.5 um between them, less than a
       halo.
     - low
     - The floorplan script computes the RF columns from ``LANES`` and adds
       a column where needed.
     - The floorplan script at ``LANES`` = 7 through the floorplan check.
   * - A
     - Repair buffers between a region flop and its clamp would stay on
       ``VDD`` under a rule that looks only at loads. That leaves a powered
       buffer with a floating input while ``VDD_COL`` is off.
     - high
     - The domain rule counts a clamp's data input as a region load. A check
       requires every always-on input pin with a region driver to be a
       clamp's data input.
     - The domain check on the placed design (``tests/domain_check``) and
       the rail check on the routed design (``checks/rails``).
   * - B
     - If only a lane at the next record's start waited, the lanes could
       drift apart within a record, and an absent entry had no code.
     - high
     - The merge waits while any active lane has no entry (the Interface of
       rba, section Merge rule), and an absent lane drives ``out_level`` =
       8'hF0.
     - ``test=nesting`` (a late entry on one lane) and ``test=random``.
   * - C
     - Enabling again before the flush had finished would lose newly
       accepted data.
     - medium
     - ``BUSY`` stays high from the disabling write until ``IDLE`` is seen
       in ``pclk``. Enabling, ``COMMIT`` and schema writes get
       ``apb_pslverr`` meanwhile.
     - ``test=flush``
   * - D
     - ``presetn`` alone cleared ``ENABLE``, while the plan said that the
       core keeps streaming.
     - medium
     - ``presetn`` alone disables and flushes the core exactly as a write of
       ``ENABLE`` = 0 does, and the core keeps its configuration.
     - ``test=reset``
   * - E
     - One ``out_offset`` is sent where several levels open lists, and which
       one, and when the counters restart, was not defined.
     - medium
     - ``out_offset`` is ``C[R]`` or ``C[e+1]`` as the Interface of rba,
       section Offsets and validity, gives, taken before the entry is
       counted. The outer levels follow from ``out_level`` by counting. The
       counters restart at a chunk end, at a flush and at a reset.
     - ``test=nesting`` and ``test=random``, in which the testbench rebuilds
       every record.
   * - F
     - A rejected ``COMMIT`` kept the old configuration but left
       ``CFG_VALID`` cleared.
     - low
     - ``CFG_VALID`` is the core's flag, hidden only while the walker or the
       transfer runs. A rejection restores it, and enabling runs the old
       configuration.
     - ``test=commit``

The reviewers also worked through the following and found them sound: the
pin count per lane, the RF area (2,298 um2), the value-RF stagger at six
lanes, the merge loop at about 440 ps of 1,020 ps, the port paths (633 ps in
and 578 ps out before derates), the derivation of 2.4% from 3% at 1.25
times the power, a latency of six to eight cycles, the output buffer's
throughput, and the timing of the isolation synchronizer against the
four-cycle rule.

Speed grade 8800
----------------

The section Speed grade 8800 of the Plan of rba was checked against the
requirements and the grade's limits before a layout of the grade relied on
it. Concrete cases were worked through it: the workload's power and drop at
1.1 GHz on 1.0's grid, the RF paths under the grade's derate, the cells that
timing may add on a fixed outline, and the planned cell count. Severity is
judged as above. Where the grade's release sign-off covers a finding, its
figures are in the runs record. A second, independent reading of the
section, given only the requirements, the grade's limits and the Plan, found
four more faults, 19 to 22, each fixed in the Plan or the checks.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - At 1.1 GHz the workload draws about 32.0 mW, with the RFs at
       20.58 mW (2.2 and 0.74 mW each) and 1.0's 9.34 mW of logic scaled by
       1100 / 900. On 1.0's grid the ``VSS`` drop scales from 1.91% to
       2.33% against 2.4%, which leaves about 0.9 mW for the sizing, hold
       buffers and SLVT that timing needs. Sign-off on 1.1's layout at
       1.1 GHz reads 2.33%.
     - high
     - The grid is changed before a layout relies on it. ``VSS`` gets
       3.2 um straps on M9 and a second, 0.64 um strap on M8 in every
       10.8 um pitch, and ``VDD`` and ``VDD_COL`` are widened to 1.6 um on
       M9. The pitch, strap centres and bump feeds are unchanged, and the
       bumps stay at 1.0's offset of (15, 0) um.
     - Sign-off's drop on the grade's final layout at (15, 0) um, in the
       grade's release sign-off (1.62% on ``VSS`` at 32.25 mW on the first
       layout with this grid), the drop estimate on the placed design
       (``make g8800-ir-estimate``) and the grade's bump sweep (``make
       g8800-bump-sweep``).
   * - 16
     - The 50% early derate halves the RF's clock-to-output to 109 ps. With
       the RF clocks two stages below the clock port, as in 1.0, 1,152 of
       the 1,232 read-data endpoints of 1.1 fail hold at SS by up to
       49.9 ps, at 909 ps and at 900 MHz alike. Hold buffers on every read
       bit would cost area and drop. With the late derate and the shorter
       cycle the RF inputs fail setup by up to 12.7 ps.
     - high
     - The RF clock buffers hang four stages below the port
       (``rf_clock_stage``), which clocks the RFs later, within the window
       that the RF inputs' hold at FF leaves. Release 1.1 keeps its own 10%
       derate and is not changed.
     - Sign-off's setup and hold on the grade at SS and FF, in the grade's
       release sign-off. For 1.1, the runs record, Speed grade 8800: release
       1.1 at 909 ps, which times it under the 50% derate at both periods.
   * - 17
     - On a fixed outline every cell that timing adds raises utilization.
       1.0's window of 52.9% to 54%, checked only once routed, would either
       fail the grade late or leave it unbounded at global placement, where
       each timing fix is judged.
     - medium
     - The specification's 53% stands, and growth for timing is allowed up
       to 55% of the core, about 4% more used area. The metrics check holds
       the routed layout to 52.9% to 55%, and the placed design to 52.5%
       (finding 21).
     - ``make g8800-check-metrics-place`` on the placed design, also in CI,
       and the metrics check of ``make g8800-own-checks`` on the final
       layout, in the grade's release sign-off.
   * - 18
     - The grade's limits plan 45,000 cells, and sign-off's size check lets
       the synthesized netlist hold 1.5 times that (67,500, buffers and ties
       aside). The check sees only the synthesized netlist, about 21,900
       cells at 909 ps, so it cannot catch the cells that sizing, buffering
       and hold repair add in the layout.
     - low
     - The setting stays twice the 22,447 cells synthesized at seven lanes,
       as 1.0's ceiling of 50,000 was about twice, and the growth in the
       layout is bounded by utilization (finding 17).
     - Sign-off's size check in the grade's release sign-off, and the
       metrics checks of finding 17.
   * - 19
     - The merge loop's step table still allows 70 um a leg, from six
       lanes. At seven lanes lane 6's band centre lies 75 um from the
       merge, so the loop through lane 6 has about 150 um of wire and the
       steps add up to about 449 ps, not 440 ps.
     - low
     - The Plan gives the seven-lane figure and judges the loop by
       sign-off's slack, not by the table.
     - Sign-off's setup slack on the grade, in the grade's release
       sign-off.
   * - 20
     - The loop's allowance of 5% of the period for the derates shrinks to
       45 ps at 909 ps, while the clock latency does not. Lane 6 in the
       region's branch and lane 0 in the always-on branch part near the
       root, so 5% OCV costs up to 31 ps on the clocks and about 21 ps on
       the data, about 52 ps.
     - low
     - The Plan states the shortfall and leaves the loop to sign-off's
       timer, which derates both clock paths and the data.
     - Sign-off's setup slack on the grade, in the grade's release
       sign-off.
   * - 21
     - A bound of 55% at global placement cannot hold the routed 55%. The
       clock tree, hold buffers and repair come after global placement, and
       on 1.0 they added 4.4 points of the core, so a placement at 54.9%
       would route near 58%, and only ``make signoff`` would show it.
     - low
     - The placed design is held to 52.5%, the routed bound less the 2.5
       points that the grade grew from global placement to the routed
       layout (51.1% to 53.6%). The check's own settings
       (``grade8800/checks.tcl``) carry the bound.
     - ``make g8800-check-metrics-place``, also in CI, and its case
       ``metrics_bad_utilization_placed``, which fails.
   * - 22
     - The Plan called 50,000 cells a ceiling, while the grade's section
       said the size check allows 1.5 times the setting, so the two
       sections gave different bounds for the same key.
     - low
     - The Plan states the rule once: the cell count in the limits is the
       planned size, and the size check allows 1.5 times it.
     - Sign-off's size check in the grade's release sign-off.

Compact part
------------

The budgets of the compact part, its limits and the section Compact part of
the Plan of rba were read by a reviewer who had no part in them, looking for
faults against the requirements. It worked by reading and arithmetic on the
released design's figures, and ran no flow. Findings 23 to 27 came from that
reading and were fixed in the Plan and the limits before the part's first
layout. A second, independent reading of the corrected section, given only
the requirements, the part's limits and the Plan, is listed from 28 on.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Two value RFs per column, two and one below the region, cannot be
       placed. The region starts at y = 64.8 um and the core at 2.16 um, so
       62.6 um lie below it. Two value RFs and the 2.16 um halo between
       them take 69.4 um, so lane 2's RF would reach 71.5 um, inside the
       region.
     - high
     - Lanes 0 to 2 keep 1.0's three value columns below the region, the
       third at x = 67.8 um and ending at 76.2 um of the core's 77.76 um.
       The north half takes two value RFs per column, and the configuration
       logic leaves the full-height east column.
     - The part's floorplan report (each RF's place), the floorplan check's
       halo and RF faults, and sign-off's placement check on the final
       layout.
   * - 24
     - Density had no bound, and 1.0's split with a 14.3 um east column
       puts the region at 3,360 / 4,701 um2 = 71.5% of an 11,063 um2 core
       (the always-on side then at 56.6%, corrected by finding 34). The grade's one global-routing
       overflow came at 41.7% cell density beside lane 3's level RF, where
       the later RF clock's hold buffers gather.
     - high
     - The region's east edge is set from the area split, at 71.28 um, for
       both sides near 63%. The configuration logic moves into the
       always-on south half and a narrow north-east strip. Each domain's
       placed density has a bound in the part's check settings, and
       global-route overflow at placement fails the part's checks.
     - The part's placed metrics (density of each domain) and global route
       at every placement (``make compact-check-place``), also in CI.
   * - 25
     - The ``VDD_COL`` bump at (65, 100) um can feed nothing. Its pad spans
       x = 55 to 75 um, where the ``VDD_COL`` M9 straps lie at 63.36 and
       74.16 um. A region ending at 63.5 um cuts the first and leaves the
       second outside, so all ``VDD_COL`` current enters at (15, 100) um,
       about 3.3% against 2.4% by a sheet estimate.
     - medium
     - The region's east edge keeps a whole ``VDD_COL`` strap under each
       ``VDD_COL`` pad. The floorplan check counts the straps that each
       bump feeds and fails on a bump that feeds none.
     - The floorplan check and its failing case, and sign-off's drop at
       (15, 0) um in the part's release sign-off.
   * - 26
     - The specification's outline of 1.6:1 at 53% cannot hold in the slot.
       1.6:1 on a 150.66 um edge needs 94.16 um, and 53% of the core is
       5,863 um2 against the 6,962 um2 needed. The metrics check enforces
       1.6 and 52.9% to 55% and would fail the first placement.
     - medium
     - The Plan states that 1.6:1 and 53% remain the outline of the
       DDR5-7200 part as released, and that the compact part's outline is
       the slot. Its checks get their own aspect and utilization window.
     - The part's metrics check at placement and on the final layout.
   * - 27
     - The stated width broke the die limit and the site grid. 80.05 x
       150.66 um is 12,060.3 um2, over 12,060, and 80.05 um is 185.3 steps
       of 0.432 um.
     - low
     - The width is 79.92 um (185 steps): a die of 12,041 um2 and a core of
       75.60 x 146.34 um, about 62.9% with 1.1's cells.
     - Sign-off's goal ``die_area_um2``.
   * - 28
     - The section set the part's own aspect and utilization window, while
       the requirements ask for 1.6:1 at 53%. At 53% this function needs a
       core of 6,962 / 0.53 = 13,136 um2, more than the part's whole die
       limit of 12,060 um2, so no layout in the slot can meet both.
     - high
     - The Plan states the conflict and the part's window (aspect 1.885,
       62% to 65% routed, at most 61.5% placed, each domain at most 65%
       placed), and the departure from the requirements' outline is listed
       in ``signoff/pending`` under a key of the project's own and in the
       README.
     - The part's metrics check at placement and on the final layout.
   * - 29
     - With the region's edge at 71.28 um, the M9 ``VDD`` strap at 69.76 to
       71.36 um crosses it, the same kind of edge on which 1.0's grid once
       split a strap under the spacing rule.
     - medium
     - The strap is ``VDD`` on both sides, since the region's grid carries
       ``VDD`` as its second net, and the grid draws it whole (checked in
       the layout). Edges at 68.688 and 72.144 um, which clear every M9
       strap, were placed and routed too (runs record, Compact part): the
       first overflowed one global-routing edge after the clock tree, and
       the second lost a port buffer in repair. The edge stays at 71.28 um.
     - Sign-off's grid and DRC checks on the final layout, and the
       floorplan check's count of the straps under each pad.
   * - 30
     - The density balance averaged the always-on side over two narrow
       strips. Its south half, which holds lanes 0 to 2, the merge and most
       of the configuration logic, is about 70% full on 1.0's figures. With
       the configuration logic guided into it, lanes 0 to 2's value-queue
       logic was pushed to the west edge at 84% local density.
     - medium
     - The configuration logic is no longer guided. It is placed in the
       south-east and the north-east strip behind the APB pins, and the
       west part of the south half places at about 63%.
     - The part's placed metrics and global route (``make
       compact-check-place``), and the density figures by area in the runs
       record.
   * - 31
     - The part's limits hold only the workload run's latency, which
       measures 6 cycles, and not the one-pair run's 8.
     - medium
     - None needed. The part's sign-off configuration includes the shared
       settings, whose goal ``bench_max_latency_cycles`` reads
       ``test=latency`` against 9 cycles, as for every level.
     - Sign-off's goals in the part's release sign-off.
   * - 32
     - The section did not say which own checks run on the part.
     - medium
     - The Plan lists them: scan shift through every chain, the reset and
       APB read checks, isolation with ``clk_core`` running and stopped,
       the metrics, the rail check, and every read-back of the views.
     - ``make compact-own-checks`` and ``make compact-check-handoff``.
   * - 33
     - A later RF clock gives the RF inputs setup time and takes it from
       the read data. With the 50% late derate the RF's clock-to-output
       reads 327 ps instead of 240 ps, and the clock comes later, so the
       read data lose at least 137 ps against 1.0, which the section did
       not budget.
     - low
     - The Plan budgets the read-data paths and gives their worst slack on
       the routed layout.
     - Sign-off's setup at SS, and the timing by class in the runs record.
   * - 34
     - The densities given for 1.0's split cannot both hold. With the
       region ending at 63.5 um it takes 4,701 um2 (71.5%), which leaves
       6,362 um2 always-on at 56.6%, not 69.6%.
     - low
     - Corrected in the Plan and in finding 24.
     - Reading only.
   * - 35
     - The section gave the north-east strip as 6.26 um and the region's
       edge as 71.28 um, which leaves 6.48 um.
     - low
     - The Plan gives both: the strip is 6.48 um, and its cells start
       0.216 um east of the region, where the rows are cut.
     - The floorplan report.
   * - 36
     - The merge loop's long wires run north and south between the lane
       bands, not east and west. The loop's length holds because the bands
       keep their heights.
     - low
     - Corrected in the Plan.
     - Sign-off's setup on the loop paths.
   * - 37
     - The east pins keep 1.0's y, and lane 2's value RF with its halo
       reaches within 0.28 um of the core's east edge at y = 29.0 to
       67.0 um. About 39 east pins, the scan pins, ``clk_core``, ``pclk``,
       the resets and the first APB pins, have no room for a cell behind
       them and reach the logic over the RF on M5 to M7.
     - low
     - The pins must keep 1.0's place, and the RF's place follows from
       finding 23. Putting lane 0's value RF in the east column instead
       cost 45 ps of setup at placement. The port paths are judged by
       sign-off.
     - Sign-off's port timing, electrical and routing checks.
   * - 38
     - The section gave no figures for the part's check windows, and the
       Plan gives 52.9% to 54% for the routed window of 1.0 and 52.9% to
       55% for the grade's without saying which is which.
     - low
     - The Plan states the part's window once, and the Limits section names
       the level of each window.
     - The metrics checks.

Tape-out base and ECO 2
-----------------------

The section Tape-out base and ECO 2 of the Plan of rba changes the physical
architecture. Findings 39 to 43 come from a budget review of the section, by
a reader with no part in it, working from the Plan, the Interface, the APB
unit, the flow scripts and the sign-off help; no flow was run. It looked for
faults in normal operation, at limits and mode changes, and against the
budgets, and each fix is in the Plan, the Interface or the sign-off
configurations as stated. An independent reading of the corrected section,
given only the requirements, the locked limits and the Plan, is listed from
44 on.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 39
     - Bits 30, 29, 28 and 25 of ``ID`` have no flop behind them. The APB
       unit registers its read data in the setup phase as
       {``read_top``, 7'b0, ``read_low``}, so bits 30 to 24 are tied to 0.
       A decode of ``apb_paddr`` ORed straight onto those ports starts at
       10 - 5 - 5 - 0.033 ns = -33 ps before its first gate and fails
       setup in ``func`` and ``coloff``. The change also takes most of four
       clusters, so a configuration column with only four would be spent
       by this one fix.
     - high
     - ECO 2 loads a spare ``pclk`` flop like ``read_low`` for those four
       bits and drives each of their ports through a spare buffer. Bits 10
       and 0 are ORed into the read data ahead of ``read_low``. The change
       is counted cell by cell before the ECO script is written, and the
       configuration column holds at least eight clusters.
     - Sign-off of ``rba_eco2``: setup slack in ``func`` and ``coloff``,
       ``port_buffers`` and ``frozen``. The patched testbench's reads of
       ``ID`` on the final netlist of ``rba_eco2``.
   * - 40
     - The allowance for constant ``apb_prdata[24]`` to ``[30]`` stood in
       the shared sign-off settings that every level includes. After ECO 2
       bits 25, 28, 29 and 30 switch, so on ``rba_eco2`` those names match
       no constant output and fail, while taking them out of the shared
       settings fails the structure check of every other level. The
       Interface's rule that every register resets to 0 no longer holds
       either.
     - medium
     - The allowance moves into each level's own sign-off configuration,
       and ``rba_eco2`` lists only bits 24, 26 and 27. The Interface states
       ``ID`` as the one register with a fixed value instead of reset 0.
     - Sign-off of every level on the release commit.
   * - 41
     - A cluster on each side of a lane's RFs, in the lane's own domain,
       cannot be placed for lane 5. Its value RF sits in column 2 at
       x = 67.824 um, whose halo ends at 77.480 um, against the region's
       edge at 77.760 um. The 0.28 um left cannot take a cluster, and east
       of it lies the configuration column, always-on and on ``pclk``.
     - medium
     - Every lane band holds at least two clusters in its own domain, one
       west of the level RF column and one in a channel between RF
       columns.
     - The placement check of the spares, which counts clusters by band and
       domain, in the placement checks of ``rba_spare`` and in CI, shown
       failing once on a layout without one of a band's clusters.
   * - 42
     - The spare mix named cells that the flow bars. The small-drive xp33
       and xp5 cells match the flow's don't-use pattern ``*xp*``, and a
       flop with reset pins can only be a ``DFFASRHQN``, which is barred
       too.
     - low
     - The cluster is named cell by cell from allowed cells: one
       ``DFFHQNx1`` (no reset pin), one each of ``NAND2x1``, ``NOR2x1``,
       ``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, two ``INVx1``, one
       ``BUFx2`` and one ``TIELOx1``, 1.137 um2 by the kit's Liberty. About
       56 clusters make the 1.5% of the routed cell area.
     - The spare-cell report of ``rba_spare`` (cells by type, area,
       clusters by band and domain).
   * - 43
     - ``ID`` cannot tell the earlier parts apart. Only 4.1 answers 0x010,
       and 1.0, 1.1, 2.0, 3.0 and 4.0 all answer it as unmapped, so a
       compact part and a 4.0 part read the same.
     - low
     - The Plan and the Interface say what ``ID`` identifies: the part and
       its revision from 4.1 on, and otherwise only a part released before
       4.1.
     - The Interface of rba, section Registers.
   * - 44
     - A read of ``ID`` whose setup phase falls in the last cycles of the
       APB reset could complete with bits 30, 29, 28 and 25 at 0, if the
       new flop cleared on ``prst`` while ``read_low`` were decided again
       after it.
     - medium
     - ``read_id`` is loaded exactly as ``read_low``: cleared on ``prst``
       and on the transfer, loaded in the setup phase, held otherwise. An
       access that waits through the reset is decided again once ``prst``
       falls, for both alike.
     - The patched testbench (``test=regs``) reads ``ID`` at offsets of -2
       to 5 cycles around the end of ``presetn`` on the RTL, on the
       synthesized netlist and on the final netlist of ``rba_eco2``.
   * - 45
     - The one negative address test, 0x014, differs from 0x010 in
       ``apb_paddr[2]`` only. A decode of ``apb_paddr[4:2]`` alone would
       pass it, answer aliases such as 0x030 as ``ID`` and OR 0x0401 into
       mapped registers.
     - medium
     - The ECO decodes all ten bits of ``apb_paddr[11:2]``, as the base's
       decode does. The patched testbench reads 0x010 with each decoded
       bit flipped in turn and compares all 32 bits with the register
       model.
     - The patched testbench (decode-width reads), and the gate check of
       the ECO's network against the patched RTL.
   * - 46
     - A miswired clear would leave the ``ID`` flop at 1 after its
       transfer, so that every later read shows 0x7200_0000 on top of its
       value. No test read a register straight after ``ID``.
     - medium
     - Back-to-back reads of ``ID`` then ``STATUS``, and a write of ``ID``
       then a read of ``STATUS``, with no idle cycle, are added to the
       patched testbench.
     - The patched testbench, and the sign-off's mutants of the patched
       RTL.
   * - 47
     - The new ``pclk`` paths from ``apb_paddr``, ``apb_psel``,
       ``apb_penable`` and ``apb_pwrite`` into the ``ID`` flop and the new
       gates ahead of ``read_low[0]``, ``read_low[10]`` and
       ``apb_pslverr`` have no hold budget, and a metal-only change has no
       delay cells to mend a miss.
     - medium
     - The ECO taps the base's own decode and qualifier nets rather than
       the ports, so each new path keeps the base's input buffers and
       gates ahead of it, and adds at most three gates to any path from an
       APB input.
     - Sign-off hold at FF in ``func`` and ``coloff`` on ``rba_eco2``.
   * - 48
     - An exception for the used spares as whole instances could hide a
       used spare that was moved or resized.
     - medium
     - The ECO script compares every cell's master, place and orientation
       with the base, used spares included, and stops on any change. The
       sign-off's ``[frozen]`` table excepts nothing: a used spare changes
       only its connections, which no kept item compares, so a moved or
       resized spare still fails ``base_layers``.
     - The ECO report (cells added, removed, moved or resized: 0), and the
       sign-off's ``frozen`` check with its goals of 0.
   * - 49
     - A bound of "at most the ECO script's count" on ``nets_rerouted``
       would let a script that reroutes the whole block pass.
     - medium
     - The bound is a fixed number in ``signoff/rba_eco2.toml``, the 26
       nets whose pins the ECO's network changes, and the ECO script stops
       when the wire of any other net differs from the base.
     - The ``nets_rerouted`` goal of ``rba_eco2`` and the ECO report's
       list of nets rerouted without a change of pins (none).
   * - 50
     - If CI stopped before the spares were placed, their check would find
       none and fail, or be skipped and never see their ties and clocks.
     - medium
     - The spares are placed within the placement stage, after global
       placement and before repair, so CI's placement of ``rba_spare``
       holds them.
     - CI's spare-cell step and its failing cases on ``rba_spare``'s
       placed layout.
   * - 51
     - ``ID`` stood only in the Plan, while the Interface holds the register
       table, and the hand-off Liberty of 4.1 needs arcs from ``pclk`` to
       the four new output bits.
     - medium
     - The Interface's register table has ``ID`` from release 4.1. The
       views of ``rba_eco2`` are written from its own routed database.
     - The hand-off read-back of ``rba_eco2``.
   * - 52
     - The net from the ``ID`` flop to four spare buffers at the ports can
       be long, with no slew, capacitance or antenna figure.
     - low
     - The ECO takes the free buffers nearest each port.
     - Sign-off's electrical and antenna checks on ``rba_eco2``.
   * - 53
     - The used flop keeps its spare's name and holds the inverse of
       ``read_id``, and the base has 56 flops that the RTL lacks, so the
       equivalence pairing is not stated.
     - low
     - The ECO's flop holds ``read_id`` itself, and an inverter after its
       inverted output gives the value. Sign-off's ``equiv`` and ``rtl``
       pair the renamed register by function. The project's equivalence
       check pairs registers by name, so it compares a copy of the final
       netlist in which the spare flop takes the RTL register's name
       (``eco/eco2_names.py``), while the layout keeps the spare's own.
     - Sign-off's ``equiv`` and ``rtl`` checks on ``rba_eco2``, and
       ``make eco2-eq-final``.
   * - 54
     - A spare flop, a plain ``DFFHQNx1`` on no chain, looks like a
       functional flop that the scan swap missed.
     - low
     - Spares are told apart by their names and tied inputs, in the spare
       check. The ``ID`` flop of 4.1 is its one functional flop off the
       chains (Plan, section Test).
     - The scan shift check on both levels, and the spare check on
       ``rba_spare``.
   * - 55
     - One ``TIELOx1`` holds 18 inputs of its cluster.
     - low
     - No limit applies, since neither the cell library nor the
       constraints limit fanout. The tie's load is 18 gate inputs on a
       short net.
     - Sign-off's electrical check on ``rba_spare``.
   * - 56
     - The list of what a metal-only ECO can do left out isolation. The
       switched lanes' port buffers and clamps sit in the always-on west
       strip, which holds no spares, and a spare in ``PD_COL`` cannot
       drive an always-on net or a port unclamped.
     - low
     - The Plan lists these cases among those that need new base layers.
     - The Plan of rba, section Tape-out base and ECO 2.
   * - 57
     - A cluster's domain could be set twice: by its place at insertion,
       and by its connections in the later domain step, which would take a
       region spare flop out of the group before the tree exists.
     - low
     - The flow step checks after its own domain step that no spare has
       changed domain and stops otherwise.
     - The spare check's domain fault on the placed and the routed layout
       of ``rba_spare``.

Power recovery
--------------

The section Power recovery of the Plan sets the budget of release 5.0.
Findings 58 to 64 come from a budget reading of the plan by a reader with
no part in it, working from the released run records, the sign-off figures
of 4.0 and 4.1, the RTL and the sign-off help, hunting faults against the
budgets and at mode changes; no flow was run. Findings 65 to 73 come from
a second reader with no part in the section, who read the Plan's own
section, the RTL and bench patches, the flow scripts and settings and
4.1's power table, and worked the gate enables through each mode by hand.
Each fix is in the Plan, the RTL, the bench, the settings or an own check
as stated.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 58
     - Nothing fixed the power run's corner or mode. A level's own
       configuration could name the slow corner, which scales the logic's
       9.7 mW by about 0.81 and meets 25.5 mW with no design change.
     - high
     - The part's locked limits hold the power run at mode ``func`` and
       corner TT, the defaults of 4.1's run. The workload stays whole, with
       4.1's plusargs and bump sources, and the run record compares them.
     - Sign-off's lock and power checks on ``rba_lp``, and the comparison
       of the power runs in the run record of release 5.0.
   * - 59
     - Gating the offset counters on their present load condition
       (``clear``, ``drop``, ``advance & count_up[k]``) moves the end of the
       merge loop onto a clock-gate enable, with a gate's longer setup and
       an earlier clock, and leaves the loop near 0 ps.
     - high
     - A gate's enable takes register outputs only, a superset of the load
       condition. ``advance`` and ``drop`` stay in the flops' data logic.
     - Sign-off setup on ``rba_lp`` (at least 30 ps), and ``make
       lp-eq-gates``, which proves the gated netlist equal to the ungated
       function.
   * - 60
     - The utilization room of 4.0 (about 118 um2 above 52.9%) is spent
       before sizing starts if the shorter placement and the removed
       feedback muxes give back area.
     - high
     - Each step's area is measured in order and sizing takes only what is
       left. If wires and gating alone go below 52.9%, the outline stays
       1.0's and the figure goes into ``signoff/pending``, with no cell
       added.
     - The metrics check on the placed and final layouts of ``rba_lp``,
       and the run record's area by step.
   * - 61
     - The locked testbench cannot pass unchanged on a part with ``ID``.
       Its schema run reads 0x010 as unmapped, and ECO 2's patched bench
       expects 0x7200_0401.
     - high
     - 5.0's bench is the locked bench with ECO 2's patch, the expected
       ``ID`` at 0x7200_0500 and the added ``presetn`` case. ``test=workload``
       is unchanged, as ``lp/lp_tb.patch`` shows.
     - Sign-off's bench, gate simulation and mutants on ``rba_lp``.
   * - 62
     - "Hold at least +5 ps, as in 4.0" fails on 4.0 itself, whose sign-off
       hold is +4.98 ps.
     - low
     - Hold is repaired as in 4.0, with 5 ps in hand.
     - Sign-off hold at FF on ``rba_lp``.
   * - 63
     - A tree with the fewest levels that meet the port-register skew can
       clock port registers up to about 20 ps later at FF, which takes the
       lane inputs' hold from +5.4 ps to about -15 ps and adds hold
       buffers on about 570 input bits.
     - low
     - The tree's criteria include the lane inputs' hold at FF.
     - Sign-off hold at FF, and the input ports class of the timing report
       of ``rba_lp``.
   * - 64
     - The plan called the part's lock 1.0's limits with a power goal, but
       it also lowers the cell ceiling to 45,000, and its comment gave 1.0's
       cell count as 1.1's.
     - low
     - The plan and the comment state the file as it is.
     - Sign-off's lock check.
   * - 65
     - The draft of the Plan's section named the clock-tree, hold and sizing
       steps, but the level's settings left them off: no gate was moved,
       the tree had 7 to 9 levels and the ECO stage ran only because hold
       was negative.
     - high
     - ``lp/settings.tcl`` sets ``place_clock_gates`` 1 and
       ``eco_hold_target`` 8, and the section names them. Clusters of 64
       sinks and ``power_setup_margin`` were each run and left off, with
       the runs that measured them.
     - The flow logs of ``rba_lp`` (gates moved, tree levels, ECO repair),
       and sign-off power and hold on ``rba_lp``.
   * - 66
     - The budget counted the leaf buffers of the gated flops twice, in the
       gate lines and in the tree line, and the tree line had no source.
     - medium
     - Each leaf counts once, in the gate lines. The tree line takes only
       the trunk's 0.73 mW from 4.1's power table, of which about a third
       is assumed to go.
     - The run record's power by unit and clock-gate group on ``rba_lp``
       against 4.1.
   * - 67
     - The wire figures quoted were 1.1's netlist, not 5.0's, which places
       and routes longer with its gates.
     - low
     - The section gives 5.0's own figures (155.9k um placed, 177.5k um
       routed).
     - Sign-off's ``wire_length_um`` on ``rba_lp``, and the runs table.
   * - 68
     - The first layout with the gates broke the utilization ceiling
       (54.2%): the counters' enables and zero tests added 43 um2, and
       830 more hold buffers came with gates placed away from their flops.
       The section planned only for the floor.
     - medium
     - Gates are moved to their registers, which took 76 um2 of cells back,
       and the section watches both ends of the window.
     - The metrics check on the final layout of ``rba_lp`` (53.9%), and the
       run record's area by step.
   * - 69
     - Moving every gate lengthens the enables that come from the merge
       decision (the output stage's) and from the lane inputs (the value
       queues' port gates).
     - medium
     - Kept for every gate, and those classes are timed in the run
       record.
     - ``make lp-timing-classes`` (merge to output stage, lane inputs to
       value queue) and sign-off setup on ``rba_lp``.
   * - 70
     - A shallower tree gives the RFs, which hang two stages below the
       clock port, less lead on their input hold, and larger clusters
       spread the port registers' arrivals.
     - medium
     - The tree's criteria include the RFs' input hold and the hand-off
       model's bounds, and its latency is reported against 4.0's. Both holds
       are repaired. The tree of 64-sink clusters missed the lane inputs'
       hold and the model's bound and was left off; that model was written
       with the router's timing of joined gate inputs, which 5.0's models
       no longer use (Plan, Hand-off timing models).
     - Sign-off hold at FF, the timing classes of ``rba_lp``, the port
       skew of sign-off's clock check, and the hand-off read-back of the
       timing model.
   * - 71
     - Nothing checked the 30 ps of setup that sizing must keep, since
       sign-off's bar is 0 ps.
     - low
     - An own check reads the final timing report's setup at SS
       (``make lp-check-setup``), with failing cases.
     - ``make lp-check-setup`` and ``make lp-check-setup-case``.
   * - 72
     - The ``presetn`` case starts from a valid configuration with
       ``clk_core`` running. It misses a cut with ``clk_core`` stopped,
       where the acknowledge cannot fall, and a cut of the first
       ``COMMIT`` after ``rst_core_n`` alone.
     - medium
     - The case is extended with both (see the run record).
     - ``test=reset`` on ``rba_lp`` and ``make lp-bench-41``.
   * - 73
     - The section said 5.0 changes only ``ID``, though its RTL also resets
       the acknowledge's synchronizer, and it did not say that 5.0's bench
       changes ``capture_beat`` for the simulator's build.
     - low
     - The section names both function changes and the bench change, and
       the Release notes list the erratum.
     - The Release notes of rba, release 5.0.

Level packing of release 5.2
----------------------------

Release 5.2 changes the rule by which the packer closes a level word (Plan,
Data flow through a lane). Findings 74 to 78 come from a reading of the
changed sections of the Plan and the Interface by a reader with no part in
them, given only the requirements and those documents. The reader worked
cases cycle by cycle, and ran a small cycle model of the stated rules on
about 31,000 random patterns of one-pair, two-pair and empty beats with
gaps and held lanes, which found no bubble while demand was continuous, no
read of a word in the cycle it is written and no overflow of the RF. No
fault was found in the close rule itself.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 30 26

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 74
     - "A record whose entries are all in the queue leaves a beat a cycle"
       fails when a lane's next record starts with a value that has not
       arrived. By the merge rule that head is class none, so lanes 0 and
       1 with [a], [b] and [x, y, z], [w], and b's value accepted ten
       cycles late, give x's record 15 cycles instead of 4.
     - medium
     - The Plan states the condition: the entry that follows the record on
       each lane, with its value, must be queued too. The merge rule is
       the Interface's and is not changed by 5.2.
     - The Plan, Data flow through a lane. No bench case sends such a late
       value.
   * - 75
     - "Five cycles for beats of one pair or two, back to back or not" is
       wrong. A start that arrives while the previous record is open waits
       for its record end (data beat at edge 6), a two-pair beat of two
       one-entry records gives 8 for its second entry, and beats back to
       back that arrive faster than they leave build a queue.
     - low
     - The Plan gives five cycles for an entry that the merge takes at
       once into empty queues, and 6 and 8 for the two cases, inside the
       limit of nine.
     - The Plan, Latency. ``test=latency`` measures the first case only.
   * - 76
     - "A backlog builds only while the lane is held" is false: two-pair
       beats of one long record into a lane that advances every cycle keep
       a backlog of two.
     - low
     - The Plan says a backlog builds while pairs arrive faster than the
       lane emits them.
     - The Plan, Data flow through a lane.
   * - 77
     - The Plan did not say whether ``backlog`` is a register, when the
       read pointer advances or how the fill mask is written. A registered
       ``backlog``, a read pointer that moves with the last pair of a word,
       or a fill mask kept from an earlier lap each give a bubble or stale
       pairs.
     - medium
     - The Plan states that ``backlog`` is compared in the same cycle from
       the pointer registers, that the read pointer advances with the read,
       and that the whole fill mask is written with every write, as the
       RTL does.
     - ``test=stall``'s queued records, ``make lp2-bench-51`` and the
       bounded proof ``make lp2-prove-packing``.
   * - 78
     - The worst stall pattern found by the cycle model (three one-pair
       beats, then one-pair and two-pair beats in turn) fills words with
       three pairs, and a lane takes about 87 entries with nothing
       leaving, below the bench's 113 to 120.
     - low
     - None needed: 87 is over the 60 that the Interface promises.
     - The bench's stall patterns do not send it (README, open points).
