Integration notes
=================

``rba`` is a hard block, placed four times on the chip, once beside each
DDR5-7200 channel. Its west edge abuts the channel's decoder, which drives
seven lanes of level and value streams into it, and the aligned output leaves
on the same edge. An APB4 port on the east edge loads the schema. Lanes 3
to 6 run from the switched rail ``VDD_COL``, which the chip's power manager
turns off when a query needs three columns or fewer. The ports and registers
are specified in the Interface of rba, and the design itself in the Plan of
rba.

Releases
--------

Release 1.0 is the first hand-off. Release 1.1 is ECO 1 on 1.0's routed
layout, and changes one register behaviour. In 1.0 a read of
``LANE_CFG[i]`` before the first successful ``COMMIT`` returns unknown bits,
because the settings behind it have no reset, so a four-state simulation of
the chip's APB fabric carries X and silicon returns whatever the flops
powered up with. From 1.1 on ``LANE_CFG[i]`` reads 0 whenever
``STATUS.CFG_VALID`` reads 0, and no APB read returns an unknown bit once
``presetn`` has ended. The Interface of rba, section Registers, gives the
rule case by case. Software that reads ``LANE_CFG`` only with
``CFG_VALID`` set sees no difference.

Nothing changed at the ports. The LEF abstract and the pin order of 1.1 are
equal to 1.0's, and ``make eco1-check-handoff`` compares them (macro,
every pin with its shapes, supply pins included, the obstructions and the
pin order line by line). The GDS, netlist, SPEF and Liberty models change
only inside the APB logic, where 26 gates were added. In ``func`` and
``coloff`` the timing at the ports moves by 0.3 ps at most. In ``shift``
the APB inputs that feed the new gates keep 4.0 ns of setup margin. A chip
built with 1.0's views can take 1.1's without any change to its floorplan
or routing, and ``make eco1-handoff`` writes them under the same names.

Release 2.0 adds speed grade 8800, the same function at 1.1 GHz on the same
outline and signal pins, described in the next section. It is a second part,
not a change to 1.1. Release 3.0 adds the compact part, 1.1's function at
900 MHz in the narrower slot of the chip's cost-reduced floorplan, described
under Compact part. It is a third part.

Release 4.0 is the tape-out base of the DDR5-7200 part: 1.1's function laid
out again on 1.0's outline, pins, grid and bump offset, with spare cells
for later fixes by metal only. Its abstract and pin order equal 1.0's
(``make spare-check-handoff``), so it takes 1.1's place with no change to
the chip's floorplan or routing, but its GDS, netlist, SPEF and timing
models are new throughout. Release 4.1 is ECO 2 on 4.0 by metal only. It
adds the read-only register ``ID`` at APB offset 0x010, which reads
0x7200_0401, so that software can read the part and its revision. Releases
before 4.1 answer that address as unmapped. The abstract, pin order and
base layers of 4.1 equal 4.0's, and only the metal of 26 nets inside the
APB logic changes, so a mask set of 4.0 takes 4.1 with new metal masks
alone. ``apb_prdata[30]``, ``[29]``, ``[28]`` and ``[25]`` are now driven
from a register through a buffer, with 4.1's timing models giving their
arcs from ``pclk``.

Speed grade 8800
----------------

Speed grade 8800 (``rba8800``) is release 1.1's function for a DDR5-8800
channel, whose 1:4 controller clock is 1.1 GHz. It has the same RTL and
testbench as 1.1, and is synthesized and laid out again for ``clk_core`` at
909 ps. Its outline (94.176 by 150.660 um), its 1,446 signal pins and its
pin order are 1.0's, so either grade fits the same slot, and ``make
g8800-check-handoff`` compares its LEF abstract and pin order with 1.0's.
Release 1.1 stays the DDR5-7200 part. Everything below this section
describes 1.0 and 1.1, and this section gives what differs for the grade.

``make g8800-handoff`` writes the grade's views into ``build/g8800/handoff``
under the names of 1.0's. Its resolved SDC files carry the grade's clocks
and port budgets:

.. list-table::
   :header-rows: 1

   * - Item
     - 1.0 and 1.1
     - ``rba8800``
   * - ``clk_core``
     - 1.111 ns
     - 0.909 ns
   * - ``in_*`` inputs, input delay
     - 445 ps
     - 365 ps
   * - ``in_*`` readys and ``out_*``, output delay
     - 500 ps
     - 410 ps
   * - ``scan_*`` in ``func`` and ``coloff``
     - 555 ps
     - 454.5 ps
   * - APB, ``pclk`` and scan shift
     - as 1.0
     - as 1.0
   * - RF derate, early and late
     - 10%
     - 50%
   * - port registers' mean clock arrival at SS, worst spread
     - 315.5 ps, 10.7 ps
     - 280.5 ps, 34.8 ps (limit 45.45 ps)

The decoder and the reader keep 40% and 45% of the cycle, as with 1.0.
Uncertainty (33 ps setup, 8 ps hold), derates, drivers and loads are 1.0's.

The supply pins keep their centres and layers but not their widths. On M9
the ``VSS`` straps are 3.2 um wide (2.0 um in 1.0) and the ``VDD`` and
``VDD_COL`` straps 1.6 um (0.92 um). On M8 each 10.8 um pitch gains a
second ``VSS`` strap of 0.64 um at 5.4 um, so the ``VSS`` pin has 91 M8
shapes instead of 45. The ``VDD`` and ``VDD_COL`` pins have the same shape
counts as in 1.0 (88 and 14). A chip grid that lands on 1.0's strap
centres serves both grades.

At 1.1 GHz the workload draws 32.26 mW (20.63 mW in the RFs), against
26.18 mW for 1.0 at 900 MHz. With the bumps at 1.0's offset of (15, 0) um,
``VSS`` on the corner site, sign-off's static drop is 1.30% on ``VDD``,
1.53% on ``VDD_COL`` and 1.63% on ``VSS``, against 2.4%. On 1.0's grid the
same power would have dropped about 2.33%, so the grade's grid is wider on
M8 and M9 (the Plan of rba, section Speed grade 8800). The drop estimate's
sweep of bump offsets (``runs/bump_sweep_8800.rst``, at 1.25 times the
estimated power against 3%) passes at 38 offsets of phase 0 and 37 of
phase 1, against 35 and 33 for 1.0, and (15, 0) um in phase 1 reads 1.86%
(1.0: 2.01%). Ten offsets of each phase that hold for 1.0 do not hold for
the grade, all with the grid's y offset at 30 to 45 um, such as (15, 30)
and (20, 35) um. Every other offset that holds for 1.0 holds for the grade.

Release 1.1 does not hold at 900 MHz under the grade's 50% RF derate. Setup
still holds in every mode and corner (worst +158.0 ps at SS, RF inputs
+189.3 ps, RF outputs +499.5 ps). The early derate halves the RFs' 218 ps
clock-to-output to 109 ps, and 1,152 of the 1,232 RF read-data endpoints
then fail hold at SS by up to 49.9 ps in ``func``, ``coloff`` and
``shift``, while FF keeps +17.6 ps. With 1.1's own 10% derate the same
paths have +37.3 ps at SS and +104.8 ps at FF, so 1.1 meets its own limits
and stays as released. The grade clocks its RFs later to meet hold under
the 50% derate (runs record, Speed grade 8800: release 1.1 at 909 ps).

Compact part
------------

The compact part (``rba7200c``) is release 1.1's function at 900 MHz for
the chip's cost-reduced floorplan, whose block slots are 79.920 by
150.660 um. It has the same RTL and testbench as 1.1 and is synthesized and
laid out again for the slot. The west edge, with its 1,333 lane pins, is
1.0's in place, layer and order, so the decoder and the reader abut it as
before. The 113 east pins keep 1.0's order, layers and y positions on the
new east edge at x = 79.920 um, 14.256 um west of 1.0's. ``make
compact-handoff`` writes the part's views into ``build/compact/handoff``
under 1.0's names, and ``make compact-check-handoff`` reads them back and
compares the abstract and pin order with 1.0's (every west pin equal, every
east pin equal but for the move of the edge).

Release 3.1 replaces 3.0's GDS and DEF. They differ in two ``VSS`` straps
of the grid, each 11 nm longer at the V5 cut that joins them, so that the
cut has the kit's enclosure. The abstract, netlist, resolved constraints,
netlist UPF and pin order are 3.0's, and the timing models differ by at
most 0.01 ps, since the extraction sees the longer straps beside five nets.
A chip that placed 3.0 takes 3.1's views with no other change.

.. list-table::
   :header-rows: 1

   * - Item
     - 1.1
     - ``rba7200c``
   * - die
     - 94.176 x 150.660 um, 14,189 um2
     - 79.920 x 150.660 um, 12,041 um2
   * - clocks, port budgets, uncertainty
     - 1.111 ns, 445 and 500 ps, 33 and 8 ps
     - the same
   * - RF derate, early and late
     - 10%
     - 50%
   * - ``PD_COL``
     - x = 7.344 to 77.760 um over the north half
     - x = 7.344 to 71.280 um over the north half
   * - port registers' mean clock arrival at SS, worst spread
     - 321.2 ps, 9.8 ps
     - 308.0 ps, 23.7 ps (limit 55.55 ps)
   * - power on the workload, drop on ``VSS``
     - 26.18 mW, 1.91%
     - 26.34 mW, 1.42%

The RF derate is the speed grade's 50%, since 10% credits the typical-only
RF views with speed that the slow corner does not have. The part's RFs are
clocked later than 1.1's to hold under it, which the chip sees only as
latency inside the block.

The supply pins keep their layers, M8 and M9, and follow the part's grid,
which is the speed grade's: ``VSS`` 3.2 um and ``VDD`` and ``VDD_COL``
1.6 um wide on M9, and a second 0.64 um ``VSS`` strap on M8 in each
10.8 um pitch. The strap centres are 1.0's, counted from the same core
corner, so the straps that fall on the narrower die are where 1.0 has them.
``VDD`` has 86 shapes (88 in 1.0), ``VDD_COL`` 13 (14) and ``VSS`` 105 (61).
The region ends at 71.28 um, so only one ``VDD_COL`` M9 strap, at 63.36 um,
lies under the pad of the ``VDD_COL`` bump at (65, 100) um. The floorplan
check counts the straps under each pad and fails on a bump that feeds none.

With the bumps at 1.0's offset of (15, 0) um, ``VSS`` on the corner site,
the die keeps all eight of 1.0's sites and their nets. Sign-off's static
drop at the workload's 26.34 mW is 0.98% on ``VDD``, 1.56% on ``VDD_COL``
and 1.42% on ``VSS``, against 2.4%. The drop estimate's sweep of bump
offsets (``runs/bump_sweep_compact.rst``, at 1.25 times the estimated power
against 3%) passes at 35 offsets of phase 0 and 41 of phase 1, against 35
and 33 for 1.0, and (15, 0) um in phase 1 reads 1.93% (1.0: 2.01%). 21
offsets of each phase hold for both. The offsets with x at 30 to 40 um that
hold for 1.0 fail here, because the second column of bumps then falls off
the narrower die; so do (15, 30), (15, 35), (20, 30), (20, 35) and
(20, 40) um in both phases. Many offsets with x at 0 to 25 um and y at 10
to 45 um hold here and not for 1.0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Function
   * - ``clk_core``
     - 900 MHz (1.111 ns) or slower, the channel controller's clock
   * - ``pclk``
     - 100 MHz (10 ns) or slower, asynchronous to ``clk_core`` at any ratio
   * - ``rst_core_n``
     - reset of the ``clk_core`` domain, active low, asynchronous at the pin
   * - ``presetn``
     - reset of the ``pclk`` domain, active low, asynchronous at the pin

Either clock may run at its stated frequency or slower, at any ratio to the
other, and either may be paused or stopped. Each reset pin is synchronized
inside the block in its own clock domain, and all logic resets
synchronously. A reset therefore acts only while its clock runs. Hold each
reset low for at least three edges of its own clock, which covers the two
synchronizer stages and the edge at which the registers clear.

At power-on, assert both resets, start both clocks and release the resets in
either order. The core then has no configuration and keeps its readys and
``out_valid`` low until software has configured and enabled it.

Either reset can later be applied alone. A core reset loses the queued data
and the core's configuration, and software must commit again. An APB reset
disables and flushes the core, which keeps its configuration. The Plan of
rba, section Resets, gives both cases cycle by cycle.

In functional use ``scan_en`` and ``scan_mode`` must be tied low.

Port timing
-----------

The budgets are taken from the mean arrival of the clock at the block's port
registers, which are balanced to within 5% of the period (56 ps) of that
mean. The figures of the release layout are in the runs record. The hand-off
SDC files name, for each clock, the register nearest that mean as the
reference pin of every port budget, so a chip-level tool needs no procedure
of the project to read them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the block
   * - ``in_*`` inputs
     - ``clk_core``
     - input delay 445 ps
   * - ``in_*`` readys, ``out_*``
     - ``clk_core``
     - output delay 500 ps
   * - ``out_ready``
     - ``clk_core``
     - input delay 445 ps
   * - ``apb_*``
     - ``pclk``
     - 5 ns each way
   * - ``col_iso``
     - none
     - asynchronous

The readys and ``out_valid`` are driven from registers. ``col_iso`` also
closes the clamps on the switched lanes' port outputs directly, so those
outputs change without a clock edge when it rises. Inside the block it
reaches only its two synchronizers.

Power domains
-------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Voltage
     - Feeds
   * - ``VDD``
     - 0.7 V
     - ``PD_TOP``: lanes 0 to 2, the merge, the clamps, APB and schema
   * - ``VDD_COL``
     - 0.7 V, switched off chip
     - ``PD_COL``: lanes 3 to 6 and their RFs
   * - ``VSS``
     - 0 V
     - the whole block

The UPF declares both domains, their supplies, the power states of
``VDD_COL`` and the isolation that the block's own clamps provide. ASAP7 has
no isolation or switch cells, and the chip must insert none on the block's
boundary. Two files are handed over. ``rba.upf`` is the intent of the RTL and
names the switched lanes ``u_lane[3]`` to ``u_lane[6]`` and the clamp
controls, ``iso_en`` and, from release 5.1, ``merge_iso_en``, for RTL
simulation and for a new synthesis. ``rba_netlist.upf``
describes the flat routed netlist. It lists the region's cells by their
netlist names and describes the clamps that the netlist already holds. The
clamp enable reaches the clamps through buffers and inverters, so it has one
isolation strategy for each net that drives a clamp's enable pin.

Each clamp is one kit cell in the always-on area and gives the off value
below while ``VDD_COL`` is off:

.. list-table::
   :header-rows: 1

   * - Signals of a switched lane
     - Off value
     - Cell
   * - ``in_lvl_ready``, ``in_val_ready``
     - 0
     - AND
   * - ``out_value``, ``out_offset``, ``out_validity``
     - 0
     - AND
   * - ``out_level`` bits [7:4]
     - 1
     - OR
   * - ``out_level`` bits [3:0]
     - 0
     - AND
   * - merge flags and ``scan_out``
     - 0
     - AND
   * - idle flag
     - 1
     - OR

A switched-off lane therefore reads as absent (``out_level`` = 8'hF0) on the
west edge.

The power manager drives ``col_iso`` and switches ``VDD_COL`` at its
external regulator. ``col_iso`` closes the clamps on the ports directly and
also passes a two-flop synchronizer on ``clk_core`` whose output closes the
clamps towards the merge and holds the switched lanes in synchronous reset. Before power-down, software must have committed a
schema with no leaf on lanes 3 to 6 and left the block disabled and idle.
Then:

#. Raise ``col_iso``. The clamps on the ports close at once, with or without
   ``clk_core``.
#. Two ``clk_core`` edges later the clamps towards the merge close and the
   switched lanes are held in reset.
#. At least four ``clk_core`` cycles after ``col_iso`` rose, remove
   ``VDD_COL``. In this sequence ``clk_core`` may be stopped through them.

To power up:

#. Restore ``VDD_COL`` with ``col_iso`` still high and ``clk_core``
   running. The region's flops come up unknown, are held in reset, and the
   closed clamps keep the unknowns inside.
#. Wait at least four ``clk_core`` cycles after ``VDD_COL`` is within its
   limits, so that every region flop has seen a reset edge, then lower
   ``col_iso``.
#. Two ``clk_core`` edges later the region leaves reset and the clamps
   open.
#. Software may then commit a schema that uses lanes 3 to 6.

``col_iso`` must not change while the block is enabled or while a switched
lane is active. If it does, the block sets ``ISO_ERR``, drops the switched
lanes at one ``clk_core`` edge and keeps the others aligned, provided that
``clk_core`` runs four cycles before ``VDD_COL`` is removed (Release notes of
rba, Errata, for releases up to 5.0).

Bumps and power grid
--------------------

The chip's bumps sit on a 50 um grid, ``VDD`` and ``VSS`` alternating in both
directions, with two sites in the north half of each block given to
``VDD_COL``. Each bump feeds the block's M9 straps under its 20 um pad. The
die is 94.176 by 150.660 um. The drop figures hold at one offset of the
block under the grid, which is fixed in the floorplan settings
(``flow/setup.tcl``). The grid's sites fall at x = 15 and 65 um and
y = 0, 50, 100 and 150 um from the die's south-west corner, with ``VSS`` at
(15, 0). The two ``VDD_COL`` sites are (15, 100) and (65, 100), and the north
half keeps one ``VDD`` and one ``VSS`` site. Every copy must be placed north
up at that same offset and phase.

The block's static drop limit is 3% at 1.25 times the power of all seven
lanes streaming, checked as 2.4% at the workload's power, from the bumps to the
cells. The drop in the package and the chip up to the bumps adds to it and
must be budgeted by the chip. The estimate on the placed design at this
offset, at 1.25 times an estimated 27.7 mW (``make ir-estimate``), gives:

.. list-table::
   :header-rows: 1

   * - Rail
     - Worst drop
     - Limit
   * - ``VDD``
     - 1.24%
     - 3%
   * - ``VDD_COL``
     - 1.79%
     - 3%
   * - ``VSS``
     - 2.01%
     - 3%

The same estimate was run at every other offset of the grid in 5 um steps,
with either net on the corner site: 182 placements in which every net has a
bump. The runs record "Drop estimate by bump-grid offset" gives each one.
115 of them exceed 3%. The worst is an offset of (45, 0) um with ``VSS`` on
the corner site, at 10.7%. The chip must therefore keep the offset and phase above. Another
placement can be used only if the table shows it under 3% and the drop is
analysed again there, since the bump feeds are part of the sign-off
configuration. Sign-off's drop at the workload's power is given in the runs
record.

Pins
----

Signals use M1 to M7 inside the block, and M8 and M9 carry only power.
Lane pins alternate between M4 and M6 on the west edge, in the decoder's
column-major order, from south to north:

.. list-table::
   :header-rows: 1

   * - Position, south to north
     - Pins
   * - 1
     - lane 0
   * - 2
     - lane 1
   * - 3
     - lane 2
   * - 4
     - ``out_valid``, ``out_ready``, ``out_end``
   * - 5
     - lane 3
   * - 6
     - lane 4
   * - 7
     - lane 5
   * - 8
     - lane 6

Within a lane the 190 pins are contiguous, in the order ``in_lvl_data``,
``in_lvl_valid``, ``in_lvl_ready``, ``in_val_data``, ``in_val_valid``,
``in_val_ready``, ``out_value``, ``out_offset``, ``out_validity``,
``out_level``. That is 7 x 190 + 3 = 1,333 pins on the west edge, at a
pitch of 0.110 um (``build/flow/2_floorplan.rpt``). The APB pins, both
clocks, both resets, ``col_iso`` and the scan pins are on the east edge,
113 pins in all. The LEF abstract gives the exact position of every pin.

Hand-off views
--------------

``make handoff`` builds these from the final routed design into
``build/handoff``, and ``make check-handoff`` reads each one back. Every
read-back fails on the damaged copies in ``tests/cases``
(``make check-handoff-cases``).

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - Produced
     - Read back
   * - GDS
     - the final DEF merged with the kit's cell layouts. The register files
       stay empty cells, since the kit has no layout of them
     - in KLayout: top cell ``rba``, die equal to the LEF size, no empty cell
       but the register files, shapes on M1 to M9
   * - LEF
     - abstract of the final layout, with ``VDD``, ``VDD_COL`` and ``VSS`` as
       separate supply pins on their M8 and M9 straps
     - with the kit's LEFs in OpenROAD: every pin with its shapes by layer.
       Fails on a missing supply pin, one without M8 or M9 shapes, shapes of
       two supply pins touching, or pins that differ from the netlist's ports
   * - Liberty, SS and FF
     - timing model of the routed block, one session a corner, from the
       ``func`` constraints without driving cells
     - in the timing engine under a wrapper, every port's setup and hold slack
       against flat timing of the routed block at the same corner
   * - SDC, by mode
     - the ``func``, ``coloff`` and ``shift`` constraints read on the routed
       block and written out resolved: numbers and reference pins only
     - plain ``read_sdc`` on the routed design: the same clocks, timed
       endpoints and ports as the project's constraints, slacks within 1 ps
   * - netlist, SPEF
     - the final netlist with scan, and the extracted parasitics
     - the netlist links with the LEF's ports, the SPEF covers every
       connected driver
   * - UPF
     - ``rba.upf`` for the RTL, ``rba_netlist.upf`` written from the final
       layout for the netlist
     - every name resolves, in the RTL elaborated with its hierarchy or in
       the netlist. Every clamp is in one strategy with its own enable net,
       value and sense. Both declare the same supplies and power states,
       command for command
   * - pin order
     - every port with its edge, order, layer and position
     - every port once, lane ports west in the column-major order, each on
       its LEF shape

The Liberty model may be at most 2 ps more optimistic and 25 ps more
pessimistic than flat timing at any port. Its clock-to-output arcs carry no
OCV derate, while its setup and hold arcs do, so it matches flat timing only
when the chip applies the same 5% cell and net derates to the block's arcs.
It must be timed with propagated clocks, since it holds the tree's
insertion delay. No boundary arc passes a register file. The RFs' own
timing views are typical only, so every figure of paths through them is an
estimate. The asynchronous pins (``rst_core_n``, ``presetn``, ``col_iso``)
are not compared. The resolved SDC files were read back only in OpenROAD,
and neither UPF has been read by a synthesis, layout or simulation tool's
UPF reader.

Acceptance results
------------------

Two results of the release layout are recorded in the runs record with
their counts. LVS of the final GDS keeps ``VDD`` and ``VDD_COL`` apart:
sign-off's lvs traces the metal to every cell pin, and the rail check
(``make check-rails``) finds every region cell on ``VDD_COL`` and every
clamp on ``VDD``. The four-state simulation of the final netlist
(``make check-isolation``) forces the region's outputs unknown with the
clamps closed, once with ``clk_core`` running and once stopped, and no block
output or always-on flop goes unknown.

Scan
----

There are nine chains (``LANES`` + 2), so ``scan_in`` and ``scan_out`` are
9 bits wide. Chain i of 0 to 6 holds lane i, chain 7 the other ``clk_core``
flops and chain 8 the ``pclk`` flops. No chain crosses a clock or power
domain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
   * - 0 to 6
     - 650 each
   * - 7
     - 189
   * - 8
     - 1,482

The lengths are from the scan swap of the routed run at seven lanes
(``build/flow/3_scan.log``). Both clocks shift at 100 MHz with
``scan_mode`` and ``scan_en`` high. The kit's scan flop has an inverting
output, so each chain inverts the data at every flop. The chains of lanes 3
to 6 can be shifted only with ``VDD_COL`` on.

Configuring the block
---------------------

Software changes the schema only while the core is disabled and idle. Every
write must have all four ``apb_pstrb`` bits set.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Step
     - Access
     - Expect
   * - 1
     - write ``CTRL`` = 0
     - always accepted
   * - 2
     - read ``STATUS`` until ``IDLE`` = 1 and ``BUSY`` = 0
     - the flush ends once the output beats held in the block are taken
   * - 3
     - write ``NODES``, then ``NODE[1]`` to ``NODE[NODES-1]``
     - no ``apb_pslverr``
   * - 4
     - write ``COMMIT``
     - ``BUSY`` rises and ``CFG_VALID`` reads 0
   * - 5
     - read ``STATUS`` until ``BUSY`` = 0
     - the walker takes one ``pclk`` cycle per node, and the transfer a few
       cycles of each clock
   * - 6
     - check ``SCHEMA_ERR`` = 0 and ``CFG_VALID`` = 1
     - on an error ``ERR_CAUSE`` gives the reason, and the old configuration
       stays
   * - 7
     - write ``CTRL`` = 1
     - the readys of the active lanes rise

``LANE_CFG[i]`` and ``STATUS.ACTIVE`` can be read after step 6 to confirm
what the core holds.

For example, three columns on lanes 0 to 2: a required int64, a list of
int64 and an optional int64 inside a list. ``NODES`` is 5, node 0 is the
root and is not written.

.. list-table::
   :header-rows: 1

   * - Node
     - Address
     - ``PARENT``
     - ``REP``
     - ``LEAF``
     - ``LANE``
     - Value
   * - 1
     - 0x104
     - 0
     - 0 (required)
     - 1
     - 0
     - 0x080
   * - 2
     - 0x108
     - 0
     - 2 (repeated)
     - 1
     - 1
     - 0x1C0
   * - 3
     - 0x10C
     - 0
     - 2 (repeated)
     - 0
     - 0
     - 0x040
   * - 4
     - 0x110
     - 3
     - 1 (optional)
     - 1
     - 2
     - 0x2A3

After a successful ``COMMIT``, ``LANE_CFG[0]`` to ``LANE_CFG[2]`` read
0x80000000 (``R`` = 0, ``D`` = 0), 0x80000111 (``R`` = 1, ``D`` = 1,
``T[1]`` = 1) and 0x80000121 (``R`` = 1, ``D`` = 2, ``T[1]`` = 1), and
``STATUS.ACTIVE`` reads 3'b111.
