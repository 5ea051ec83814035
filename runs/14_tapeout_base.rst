Tape-out base and ECO 2
=======================

The tape-out base ``rba_spare`` is release 1.1's synthesis (``make
eco1-synth``, 21,934 cells) laid out again by the flow of release 1.0 in
``build/spare``, on 1.0's outline of 94.176 x 150.660 um, pins, grid, bump
offset and constraints, with 56 spare clusters placed by the flow step
``flow/spares.tcl`` (``spare/settings.tcl``). ``make spare-final`` takes it
from floorplan to GDS in about two and a half minutes at four threads. ECO 2
(``rba_eco2``) then rewires 13 of its spare cells by metal only
(``eco/eco2.tcl``).

Tape-out base
-------------

The first layout routed clean and is the release layout. The clusters are
placed after the scan stitch and before repair, fixed, and their gates and
ties kept from repair. A cluster is one row of 4.212 um (1.137 um2 by the
kit's views, not the 1.43 um2 first planned), so the 1.5% of the routed cell
area takes 56 clusters rather than 45. They are 560 cells and 63.7 um2, 1.45%
of the 4,395 um2 of cells and taps at final. None of them moved between
placement and the final database.

The spare check (``make spare-check-place``) on the routed layout::

   band  y (um)            domain     west channel config elsewhere total
   0       2.16 to  23.07  always-on     1       2      1         3     7
   1      23.07 to  43.97  always-on     2       2      1         2     7
   2      43.97 to  64.88  always-on     1       1      1         4     7
   3      64.88 to  85.78  always-on     0       0      3         0     3
   3      64.88 to  85.78  PD_COL        2       4      0         3     9
   4      85.78 to 106.69  always-on     0       0      1         0     1
   4      85.78 to 106.69  PD_COL        1       3      0         2     6
   5     106.69 to 127.59  always-on     0       0      2         0     2
   5     106.69 to 127.59  PD_COL        3       2      0         2     7
   6     127.59 to 148.50  always-on     0       0      2         0     2
   6     127.59 to 148.50  PD_COL        1       2      0         2     5
   56 clusters named, 56 whole and free, 11 in the configuration column
   spare flop clocks: 45 on clk_core, 11 on pclk
   PASS

Its 17 failing cases (``make spare-check-cases``) each remove, move or
rewire spares in a copy of the layout and fail with their own fault, among
them a band without its west cluster, seven clusters in the configuration
column, a cluster split across the region's edge and a spare flop on a
chain.

Release 1.1's netlist is slower on 1.0's outline than 1.0's was. A scratch
layout of it without spares reached 48.8 ps after the tree against 43.6 ps
with them, and its placed wire length was 172.2k um without spares and
172.5k um with, against 153.9k um for 1.0. So the lower setup slack and the
longer wires come with 1.1's synthesis, not with the spares. The worst path
is the merge loop from lane 6's ``head_ready`` to lane 4's offset counter.
That scratch layout also overflowed one M6 edge at lane 3's level RF, which
the spare level did not. The port buffers, kept from repair, stay
``BUFx2`` (repair resized 118 of them on 1.0), and the lane ports still
have 169 ps in and 152 ps out.

Sign-off, ``signoff run signoff/rba_spare.toml --record`` on the layout
whose ``6_final.def`` has sha256 ``0f10bfe2...``::

   PASS  slack        54 of 54 items passed
   PASS  ir           VDD 1.0499 %, VDD_COL 1.454 %, VSS 1.7791 % (at most 2.4)
   PASS  clocks       port skew clk_core 20.4 ps (at most 55.55)
   PASS  equiv        6221 of 6221 registers' next states proved equal
   figures: setup_slack_ns=0.093774 hold_slack_ns=0.00498 power_mw=26.524
            wire_length_um=1.9575e+05 cell_area_um2=4246.9
   SIGNOFF PASS rba_spare: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``make spare-own-checks``) pass: scan shift of the nine
chains, reset and APB read from X, isolation with ``clk_core`` running and
stopped, the metrics (utilization 53.8%, aspect 1.5998, 1,333 west pins in
order, SLVT 1.6%, port-register skew +18.8 ps) and the rails. The final
netlist is equivalent to release 1.1's RTL (``make spare-eq-final``), and
every read-back of the hand-off views passes, with every signal pin and the
pin order equal to 1.0's (``make spare-check-handoff``).

ECO 2
-----

The network was counted cell by cell before the layout script ran. Built
from ports and register outputs alone it takes 27 cells (18 two-input
gates, four inverters, one flop and four buffers), more than the planned
23. The network script (``eco/eco2_patch.py``) simulates every net of the
base that depends only on the APB inputs and the ``prst`` and ``ready``
registers on all 2^15 values of those, and finds four that the change
needs: the setup-phase read qualifier (``u_config.u_apb._103_``), the
decode of ``apb_paddr[5:2]`` = 4'b0100 (``u_config.u_schema._0685_``,
inverted), the zero decode of ``apb_paddr[11:6]`` (``u_config.u_apb._043_``)
and the hold term ``~prst & ~psel`` (``net462``). Over these the network is
13 cells from six clusters, all always-on and on ``pclk``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Spare
     - Function
   * - load_1
     - ``spare_39_nand2``
     - not (upper address bits zero and a read in the setup phase)
   * - load_id
     - ``spare_16_nor2``
     - a read of ``ID`` is decided
   * - id_1, id_d
     - ``spare_17_aoi22``, ``spare_17_inv2``
     - next state of ``read_id``: hold and ``read_id``, or ``load_id``
   * - read_id_n
     - ``spare_17_dffhqn``
     - the ``read_id`` register
   * - read_id
     - ``spare_55_inv2``
     - ``read_id`` from the flop's inverted output
   * - id_bit30, id_bit29, id_bit28, id_bit25
     - ``spare_18_buf``, ``spare_55_buf``, ``spare_17_buf``, ``spare_19_buf``
     - the four ports, 9 to 30 um from the buffers
   * - low0_d, low10_d, error_d
     - ``spare_39_xor2``, ``spare_17_xor2``, ``spare_16_xor2``
     - new D of ``read_low[0]``, ``read_low[10]`` and ``apb_pslverr``

The check of the network (``eco/eco2_cells_check.py``) compares the three
changed D pins, the flop's next state and the four ports with the patched
RTL's next-state functions on every value of their inputs, and fails when
a gate is swapped (``--mutate load_1=NOR2x1``: four of eight targets
differ). The first network stored ``read_id``'s complement in the flop and
was two cells smaller, but the equivalence checker found no relation
between the registers, so the flop now holds ``read_id`` itself. The
checker also pairs registers by name, so ``make eco2-eq-final`` compares a
copy of the netlist in which the spare flop takes the RTL register's name,
and proves it equivalent. Renaming the cell in the layout was tried and
rejected, since sign-off counts it as one cell removed and one added.

The changed nets are routed incrementally in the ECO's own session. On a
stand-in base with made-up clusters that way moved three untouched
neighbours, so a second way was written that holds every other net as
special wiring in a scratch session and splices the new wires back
(``ECO2_ROUTING=hold``). On the real base the plain way moved none, and
the script stops if it ever does, so it is the default. The ECO report
(``build/eco2/flow/eco2_report.txt``)::

   Cells of the tape-out base added, removed, moved or resized: 0
   Nets changed: 26
   Nets rerouted: 17 with wires that differ from the tape-out base
   Nets rerouted that the ECO did not change: 0
   Router DRC violations: 0

The four buffers that drove the tie cells' 0 onto ``apb_prdata[30]``,
``[29]``, ``[28]`` and ``[25]`` keep their places with no load. A rebuild
of the stage gave the same ``6_final.def`` (sha256 ``92d7f1a2...``).

Sign-off, ``signoff run signoff/rba_eco2.toml --record``::

   PASS  frozen       6 of 6 items passed
   PASS  equiv        6222 of 6222 registers' next states proved equal
   figures: cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 nets_rerouted=26
   figures: setup_slack_ns=0.093774 hold_slack_ns=0.00498 power_mw=26.524
            wire_length_um=1.9595e+05 synth_cells=21979
   SIGNOFF PASS rba_eco2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The ``[frozen]`` table has no exception. Listing the used spares under
``except`` failed as "names that match no change", because a used spare
keeps its master and place and none of the kept items compares
connections. The worst setup and hold paths are those of the base, which
the ECO does not touch.

The patched testbench fails on the tape-out base's final netlist, at reads
of ``ID`` and nowhere else (``make eco2-bench-base``: 53 mismatches in
``test=regs``, ``test=schema`` and ``test=reset``, for example "after reset:
read of 010 gave 00000000 pslverr 1, expected 72000401 pslverr 0"), and
every run passes on ECO 2's final netlist (``make eco2-bench-final``).

Before and after
----------------

Release 1.1 as released (ECO 1 on 1.0's layout), the tape-out base and
ECO 2. Setup is at SS and hold at FF in ``func``, by OpenROAD on each routed
DEF and SPEF (``make timing-classes`` with the level's layout), unless
sign-off is named. Every class has a TNS of 0 on all three.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - ``rba_spare``
     - ``rba_eco2``
   * - utilization (cells, taps, RFs)
     - 52.9%
     - 53.8%
     - 53.8%
   * - spare cells
     - none
     - 56 clusters, 560 cells, 63.7 um2
     - 13 cells of 6 clusters used
   * - setup, register to register
     - +158.0 ps
     - +84.3 ps
     - +84.3 ps
   * - setup, input ports, output ports
     - +169.1 ps, +165.4 ps
     - +169.1 ps, +151.7 ps
     - +169.0 ps, +151.7 ps
   * - setup, RF inputs, RF read data
     - +189.3 ps, +586.7 ps
     - +164.7 ps, +543.7 ps
     - +164.7 ps, +543.7 ps
   * - setup, crossings, scan in ``func``
     - +716.0 ps, +190.2 ps
     - +721.8 ps, +179.3 ps
     - +721.7 ps, +179.3 ps
   * - hold at FF, register to register, input ports, scan
     - +13.8 ps, +9.1 ps, +8.0 ps
     - +13.9 ps, +5.4 ps, +6.8 ps
     - +13.9 ps, +6.0 ps, +6.8 ps
   * - setup and hold, sign-off
     - +165.1 ps, +6.4 ps
     - +93.8 ps, +5.0 ps
     - +93.8 ps, +5.0 ps
   * - SLVT
     - 2.1% (569 of 27,412)
     - 1.6% (455 of 28,503)
     - 1.6% (455 of 28,503)
   * - cells synthesized, placed
     - 21,934, 27,412
     - 21,934, 28,503
     - 21,979 (the patched RTL), 28,503
   * - power on ``test=workload``
     - 26.18 mW
     - 26.52 mW
     - 26.52 mW
   * - drop ``VDD``, ``VDD_COL``, ``VSS``
     - 1.27%, 1.45%, 1.91%
     - 1.05%, 1.45%, 1.78%
     - 1.05%, 1.45%, 1.78%
   * - wire length
     - 176,684 um
     - 195,749 um
     - 195,948 um
   * - global-route overflow
     - 0
     - 0
     - 0 (incremental)
   * - router DRC markers, judged DRC markers
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, moved, resized; nets rerouted
     - 26 added on 1.0, 24 registers changed, 54 nets
     - n/a
     - 0, 0, 0, 0; 26

The ECO leaves every class as the base has it to within 0.6 ps. The input
ports' hold at FF moves from +5.4 to +6.0 ps, and sign-off's worst hold
stays at +5.0 ps. We did not trace which rerouted net moves that figure. The tape-out base loses 74 ps of
register-to-register setup against 1.1 in the merge loop, as described
above, and keeps 84 ps.

Not checked
-----------

The DRC deck ran on 36 of the die's 160 windows, and about 26,180 stock
markers are not judged. Sign-off's hold at FF is +5.0 ps on both levels,
thinner than 1.1's +6.4 ps. Every RF figure rests on a typical-only view.
The gate-level testbench runs are untimed and start from one random state.
The spare check runs on the tape-out base only, since the spares that ECO 2
uses are no longer free. The hold-and-splice way of routing the ECO was run
once on the real base (26 nets, no neighbour moved, no DRC) but is not the
release layout, and its timing differs by a few ps because the layout is
read back from DEF.
