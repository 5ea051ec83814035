ECO 1: known APB read data from reset
=====================================

Release 1.0 returns unknown bits on ``apb_prdata`` when software reads
``LANE_CFG[i]`` before the first successful ``COMMIT``. The walker's
transfer registers behind that register have no reset, for the crossing
reason that the Interface of rba gives, and the read mux passed them
through regardless of ``CFG_VALID``. ECO 1 makes ``LANE_CFG[i]`` read 0
whenever ``STATUS.CFG_VALID`` reads 0, without a reset on the transfer
registers and without a new crossing. It was carried out on 1.0's routed
database, and 1.0's RTL, constraints and flow scripts are unchanged.

The check that fails on 1.0
---------------------------

``make check-apb-x`` (``checks/apb_xcheck_tb.sv``) runs a netlist in the
simulator from all X, applies both resets and reads all 43 registers before
any ``COMMIT``, while streaming, after ``presetn`` alone in mid-traffic and
after ``rst_core_n`` alone in mid-traffic. Each round starts with an access
whose setup phase is in the first ``pclk`` cycle after the reset ends. On
1.0's final netlist (``build/flow/6_final.v``) it fails (the line numbers
are those of the check at ``a3359e0``):

.. code-block:: text

   ERROR: checks/apb_xcheck_tb.sv:114: apb read check: LANE_CFG[0] reads X0xxxxxX (unknown bits 80fffff7), pslverr 0, at 130.370 ns, after both resets, before any COMMIT
   (the same for LANE_CFG[1] to [6], at 160.370 to 310.370 ns)
   apb read check: 43 registers read after both resets, before any COMMIT, 7 unknown reads so far
   apb read check: 43 registers read while streaming, 7 unknown reads so far
   apb read check: 43 registers read after presetn alone, 7 unknown reads so far
   apb read check: 43 registers read after rst_core_n alone, 7 unknown reads so far
   ERROR: checks/apb_xcheck_tb.sv:220: apb read check: FAIL, 7 of 177 register reads had unknown bits

The unknown bits are exactly the ``LANE_CFG`` fields. 1.0's synthesized
netlist fails in the same way. The bench run of the patch,
``test=regs``, also fails on the 1.0 RTL: 90 mismatches in four-state
simulation and 56 in Verilator, where the transfer registers start at 0
and only the reads during a ``COMMIT`` and after a core reset alone differ.

The patch
---------

``eco/eco1.patch`` is applied by ``make eco1-src`` to a copy of the sources
in ``build/eco1/src``.

.. list-table::
   :header-rows: 1

   * - File
     - Lines added
     - Lines removed
     - Change
   * - ``rtl/rba_apb.sv``
     - 3
     - 1
     - the ``LANE_CFG`` read is qualified by ``cfg_valid``, the value that
       ``STATUS.CFG_VALID`` shows
   * - ``tb/rba_model_pkg.sv``
     - 62
     - 0
     - register model with the ``LANE_CFG`` rule
   * - ``tb/rba_tb.sv``
     - 286
     - 5
     - ``test=regs``, and the existing ``LANE_CFG`` checks through the model
   * - ``design.json``
     - 2
     - 1
     - the twelfth run, ``+test=regs``

The patched RTL passes all twelve runs in Verilator and in the simulator.
ECO 1's function sign-off caught 30 of 30 mutants and 20 of 20 in control
logic, with 100% of lines and branches covered.

The ECO stage
-------------

The router's own netlist update refuses a design with power domains, so the
patch is computed by ``eco/eco1_patch.py``. Synthesis of the patched RTL
does not give 1.0's netlist plus a local change (unchanged modules come out
with other gates), so the script compares next-state functions, not gates.
It simulates 1.0's routed netlist and the patched synthesized netlist on
the same random register and port values (32,768 patterns), and a register
whose D input differs has changed. That gave 24 registers,
``u_config.u_apb.read_low[0..2]``, ``[4..23]`` and ``read_top``. For each,
the old D logic is kept and gated by one new AND2, whose other input is a
term built from existing nets by two new OR3 cells. Every reused net and
every new D function is proved with BDDs before the patch is written.

``eco/eco1.tcl`` applies the patch to 1.0's routed database. The new cells
start at the centroid of their pins and are legalized with every 1.0 cell
locked, outside ``PD_COL``, on ``VDD``. Fillers that no new cell covers go
back under their old names. The 54 nets whose pins changed are rerouted
incrementally, and 1.0's own finish script and GDS merge write the final
views.

The first ECO layout rerouted one untouched net, ``u_config._221_``. The
router added an M2 patch at its VIA23 (83.385, 77.175) because the new pin
net ``u_config.u_apb._167_`` began 45 nm away, and sign-off counted 55 nets
rerouted against the target of 54. Marking the untouched nets dont_touch
and naming them as the router's first nets both left it rerouted. Blocking
the sites within 0.216 um of every VIA12, VIA23 and M1 wire of an untouched
net near the new cells while they are legalized removed it.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's frozen check)
     - Target from the patch
     - Result
   * - cells added
     - at most 26
     - 26 (24 ``AND2x2``, 2 ``OR3x1``)
   * - cells removed
     - none expected
     - 0
   * - cells resized
     - none expected
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - at most 54
     - 54 (28 with new wires, the rest only reconnected)
   * - fillers replaced
     - as needed
     - 83 removed under new cells, 10 new fillers

Sign-off's ``[frozen]`` report against 1.0's ``6_final.def``:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 174 s
   ports 0 changes, pins 0 changes, pin_order 0 changes, outline 0 changes, clock_tree 0 changes, placement 0 changes
   figures: cells_added=26 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=54

The router's timer
------------------

Before the ECO's timing steps relied on it, the 48 ps by which the router's
timer read the outputs behind ``u_iso_sync`` tighter than sign-off was
traced term by term on ``out_offset[169]``. Parasitics, derates, clock
arrivals and the clamp cells' arcs agree to 0.2 ps. The two timers read an
output delay with ``-reference_pin`` differently. Sign-off's timer starts
the budget at the reference register's late clock arrival for setup, with
no reconvergence credit. The router's timer starts it at the early arrival
and credits the clock path shared with the launching register, which costs
29 to 51 ps on the outputs. The details are in ``tools/README.rst``. The
ECO's port timing was therefore taken from OpenROAD on the DEF
(``make timing-classes``), which is within 0.3 ps of sign-off.

Before and after
----------------

Sign-off of 1.0 (release run on ``081f532``) and of ECO 1 (whole run with
``--record`` on ``638cbf3``, whose working tree held the targets and frozen
reason that ``2f11de7`` commits; layout ``e277dfd9`` by its DEF's sha256),
each SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - ECO 1
   * - worst setup slack, every mode and corner
     - +165.13 ps
     - +165.13 ps
   * - worst hold slack
     - +6.45 ps
     - +6.44 ps
   * - static drop, worst net (VSS)
     - 1.910%
     - 1.910%
   * - power on ``test=workload``
     - 26.180 mW
     - 26.180 mW
   * - wire length
     - 176,000 um
     - 176,684 um
   * - vias
     - 247,909
     - 248,348
   * - router DRC markers, judged DRC markers
     - 0, 0
     - 0, 0
   * - placed cells, cell area
     - 27,386, 4,129.5 um2
     - 27,412, 4,131.8 um2
   * - utilization
     - 52.92%
     - 52.94%

By path class (``make timing-classes``, OpenROAD on the DEF), func and
coloff move by 0.3 ps at most. In shift, the APB inputs that now feed the
new gates lose 84 ps of their 4.1 ns setup margin (4,120.8 to 4,036.4 ps
at SS).

The own checks of the ECO's final layout all pass (``make eco1-own-checks``):

.. code-block:: text

   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3706 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3706 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: PASS
   rails: VDD_COL      73095 of 73095 region cells on VDD_COL
   rails: VDD          122107 of 122107 other cells on VDD, clamps 467 of 467
   rails: PASS

Not checked
-----------

The APB read check's bad case, which removes the ``CFG_VALID`` gating that
it finds by structure, fails as it should on the ECO's final netlist too
(``LANE_CFG[4]`` reads ``X0X0x00X``). The APB read check tests that every
bit is known, not its value; the
values are the bench's (``test=regs``). A ``presetn`` that abandons a
``COMMIT`` transfer in flight is not in ``test=regs``. The patch script's
search for a gating term was capped (100,000 input sets a gate type and
size), so a smaller patch may exist. The RTL UPF's read-back elaborates the
repository's RTL, not the patched copy, although the patch renames nothing
that the UPF names.
