Release notes of rba
====================

Every release of ``rba`` is a level with a sign-off configuration of its
own in ``signoff/``, and it keeps the layouts of the earlier releases byte
for byte, except where a later release mends a layout in place, as 3.1
mends 3.0's. Releases 1.0 and 1.1 are the DDR5-7200 part, release 2.0 is speed
grade 8800, releases 3.0 and 3.1 the compact part, releases 4.0 and 4.1 the
DDR5-7200 part's tape-out base and its first metal-only ECO, release 5.0
its revision for less power, release 5.1 that revision with two faults
mended, and release 5.2 the same with its level packer mended. The
newest release comes first.

Release 3.1
-----------

Release 3.1 is the compact part (``rba7200c``) with one via of its ``VSS``
grid mended (Errata of release 3.0 below). The grid step now lengthens a
strap that ends flush with a cut of its own via by the kit's enclosure, and
on the part it lengthens two: the short ``VSS`` channel strap on M5 at x =
77.563 um, whose end moves from y = 67.988 to 67.999 um, and the ``VSS``
strap on M6 at y = 67.844 um, whose east end moves from 77.575 to 77.586 um.
The part's ``6_final.def`` (sha256 ``094c2139…``) differs from 3.0's
(``98ed3513…``) in exactly these two shapes, and its netlist, LEF and
routing are 3.0's. The extraction sees the longer straps beside five
nets, whose capacitance rises by at most 0.11%, and sign-off's figures are
those recorded for 3.0 (setup +104.7 ps, hold +3.4 ps, 26.342 mW). The
grid step lengthens nothing on any other level, whose layouts stay byte
for byte.

Two own checks now run on every level's final layout beside the metrics
and the rail check, since sign-off's DRC samples 36 of the die's windows
of 10 um and its deck does not read the metal above V4 to V7
(``make check-deck``, ``make check-enclosure``, Plan of rba, Limits and
checks). CI runs the enclosure check on every placed grid, where the
compact part's cut already stands, with the cases of both checks. A third
check holds the level queue's capacity on the RTL of every release
(``make check-capacity-levels``). It catches an ingress that takes a beat
with one kept pair for a beat of two, which every other test passes: a
held lane then takes 96 entries in words of three pairs, against 127 on
1.0's RTL and at least 108 by the rule of four pairs a word. No RTL changes
in 3.1.

=====================================  ==========================  ==========================
Own check, compact part                3.0 (``98ed3513``)          3.1 (``094c2139``)
=====================================  ==========================  ==========================
via enclosure, V2 to V8                2 cuts fail (V5.M5.EN.1,    every cut passes
                                       V5.M6.EN.2)
deck on the whole die                  fails V5.M5.EN.1 at the     passes
                                       cut
sign-off drc (36 of 128 windows)       SIGNOFF PASS; with          SIGNOFF PASS
                                       ``--seed 1`` fails
                                       V5.M5.EN.1
=====================================  ==========================  ==========================

======================================  ==================================================
``make`` target                         What it does
======================================  ==================================================
``check-enclosure``                     the enclosure of every V2 to V8 cut of
                                        ``LAYOUT_GDS``, or of ``LAYOUT_DEF`` streamed
                                        when ``LAYOUT_GDS`` is empty
``check-deck``                          the flow's deck on the metal and vias of the
                                        whole ``LAYOUT_GDS``
``check-enclosure-cases``,              the small cases, which must fail on their rule
``check-deck-cases``
``check-capacity``,                     the level queue's capacity on the RTL of
``check-capacity-verilator``            ``CAPACITY_SOURCES``, in the simulator or Verilator
``check-capacity-levels``,              the same on every release's RTL copy, and its
``check-capacity-cases``                bad cases
``signoff-compact``                     3.1's sign-off, own checks and hand-off read-back
======================================  ==================================================

The release commit is ``d97fa7b``. In a clean clone of it,
``make signoff SIGNOFF_RUN_FLAGS=--release`` exited 0
after 130 min 2 s: every level's ``signoff run --release`` gave SIGNOFF PASS
with the lock compared (``rba7200c`` 29 passed, its recorded figures among
them), and every own check, the via enclosure and the deck on the whole die
among them, every equivalence check, spare check, hand-off view and
read-back passed. The eight other layouts came out byte for byte as
released, and the part's with ``6_final.def`` sha256 ``094c2139…``
(``runs/21_release_3_1.rst``). CI on a clean clone of the same commit gave
48 passed, 0 failed.

Errata of release 3.0
~~~~~~~~~~~~~~~~~~~~~

**A ``VSS`` via of the grid has no enclosure.** pdngen ended a short ``VSS``
channel strap on M5 (77.551 to 77.575 um) and the ``VSS`` strap on M6
(67.700 to 67.988 um) flush with the V5 cut at (77.551, 67.700) to (77.575,
67.988) um, which joins them. The cut has no enclosure by M5 on three sides
and none by M6 on three sides, where the kit asks 11 nm on at least two
opposite sides by each (V5.M5.EN.1 and V5.M6.EN.2). Sign-off's DRC ran its
deck on 36 of the part's 128 windows and passed; with ``--seed 1`` its
windows cover the cut and it fails V5.M5.EN.1, while V5.M6.EN.2 is not in
the deck. The cut still joins the two straps, so the grid's drop and the
function are as signed off, but the GDS breaks the kit's rules there, and
the chip must take 3.1's GDS, which has the same pins and timing. No other
level has such a cut, by both own checks on every layout.

Release 5.2
-----------

Release 5.2 (``rba_lp2``) is release 5.1 with the level packer's close rule
mended, laid out again by 5.1's flow and settings on the same outline,
pins, grid, bump offset, constraints and 56 spare clusters. A part-filled
level word is now closed in every cycle in which at most one closed word
waits to be read, with or without a new pair, so a record whose entries are
in the block leaves in n + 1 consecutive cycles (Errata of release 5.1
below), and a lane still takes well over 60 level entries with nothing
leaving. The latency with empty queues falls from 6 cycles, 8 with one-pair
beats back to back, to 5 in both. ``ID`` reads 0x7200_0502 (``MAJOR`` 5,
``MINOR`` 2). Its sign-off configuration ``signoff/rba_lp2.toml`` includes
5.0's locked limits with the goal of ``power_mw`` at most 25.5, as 5.1's
does. Its RTL UPF is written from ``upf/rba.upf`` and its own isolation
section, ``lp2/rba_isolation.upf``, which holds 5.1's clamps. Releases 1.0
to 5.1 keep their layouts byte for byte, and every script and patch of
their ECOs stays in the build.

.. image:: layout_lp2.png
   :alt: routed layout of release 5.2, north up: the PD_COL region in the north half, register files facing west, spare clusters among the logic

The mended netlist has 522 more cells than 5.1's (22,854 against 22,332).
About 145 of them are in the packers and queues, and the rest are the
offset counters and the walker, which synthesis mapped with more cells
(its estimate of the layout missed the clock by 14 ps, where 5.1's met it
with 3 ps to spare). With 5.1's settings the netlist routed at 53.8%,
inside the window, and drew 0.17 mW less than 5.1 on the workload
(``runs/20_release_5_2.rst``).

=====================================  ==========================  ==========================
Figure                                 5.1 ``rba_lp1``             5.2 ``rba_lp2``
=====================================  ==========================  ==========================
power on ``test=workload``             25.286 mW                   25.112 mW
setup, hold (sign-off)                 +116.5 ps, +7.5 ps          +103.5 ps, +6.6 ps
utilization (metrics check)            54.0%                       53.8%
SLVT                                   0.3%                        2.1%
cells synthesized, placed              22,332, 28,497              22,854, 28,383
drop ``VDD``, ``VDD_COL``, ``VSS``     1.14%, 1.31%, 1.77%         1.09%, 1.39%, 1.80%
wire length                            180,127 um                  179,749 um
port-register skew (sign-off, SS)      22.2 ps                     24.1 ps
latency (``test=workload``,            6, 8 cycles                 5, 5 cycles
``test=latency``)
level entries, stall patterns          116 to 127                  113 to 120
=====================================  ==========================  ==========================

======================================  ==================================================
``make`` target                         What it does
======================================  ==================================================
``lp2-src``, ``lp2-synth``              the patched copy (5.1's patches, then
                                        ``lp2/lp2_fix.patch`` and ``lp2/lp2_tb.patch``)
                                        and its synthesis
``lp2-bench-51``                        5.2's queued-record cases on 5.1's RTL, which must
                                        fail at every added case and nowhere else
``lp2-prove-packing``,                  the proof of the close rule on one lane's level
``lp2-prove-packing-51``                path: a moved lane's head is ready in the next
                                        cycle whenever an entry accepted three or more
                                        cycles earlier stands behind it, and a held lane
                                        keeps its ready up to 60 entries (bounded at 40
                                        and 70 cycles, and by k-induction); on 5.1's RTL
                                        it must find a counterexample to the first
``lp2-final``                           the flow from floorplan to GDS in ``build/lp2``
``lp2-check-spares-place``,             the spare check on the placed and final layouts
``lp2-check-spares-final``
``lp2-upf``                             the RTL UPF in ``build/lp2/rba.upf``
``signoff-lp2``                         its sign-off, own checks, equivalence, spare
                                        check, hand-off views and read-back
======================================  ==================================================

CI runs 5.2's function sign-off, the added cases on 5.1's RTL, the bounded
proof of the packing on 5.2's and 5.1's RTL, and 5.2's placement with
equivalence, spare check and early sign-off.

The release commit is ``9631f8b``. In a clean clone of it, ``make signoff
SIGNOFF_RUN_FLAGS=--release`` rebuilt all nine layouts byte for byte, 5.2's
with ``6_final.def`` sha256 ``51b05ccb…``, and exited 0 after 87 min 11 s,
the last seven minutes beside a CI run: every level's ``signoff run
--release`` gave SIGNOFF PASS with the lock compared (``rba_lp2`` 29
passed, its goals and recorded figures among them), and every own check,
equivalence check, spare check, hand-off view and read-back passed
(``runs/20_release_5_2.rst``).

Errata of release 5.1
~~~~~~~~~~~~~~~~~~~~~

**A queued record can leave with a gap.** 5.1 closes a part-filled level
word in a cycle without a pair only while no closed word waits to be read.
Entries that arrive while a closed word waits stay in the open word, which
then needs a read, unpacking and the head register after the entries ahead
of it are used up, so the lane's head is missing for one cycle. A record of
3 to 5 entries whose pairs came one a beat every second to fourth cycle,
held until all its entries were queued, leaves in n + 2 cycles with
``out_ready`` high, ``out_valid`` low for one cycle after its third data
beat; with a second record behind it the gap falls between data beats. No
entry is lost or reordered, and the latency limit holds. 5.2's bench finds
it on 5.1's RTL (``make lp2-bench-51``). Releases 1.0 to 5.0 close a word in
every cycle without a pair and show no such gap, but carry the level queue
erratum of 1.0 to 5.0 below.

Release 5.1
-----------

Release 5.1 (``rba_lp1``) is release 5.0 with two faults mended, laid out
again by 5.0's flow on the same outline, pins, grid, bump offset,
constraints and 56 spare clusters: the level queue's packing, so that every
lane takes at least 60 level entries however its pairs come, and the
clamps of the merge flags and idle flags, which take the synchronized
``iso_core`` instead of ``col_iso``, so that the pin reaches no register but
its two synchronizers (Errata below). ``ID`` reads 0x7200_0501 (``MAJOR`` 5,
``MINOR`` 1). Its sign-off configuration ``signoff/rba_lp1.toml`` includes
5.0's locked limits, ``signoff/rba_lp.limits.toml``, with the goal of
``power_mw`` at most 25.5, and declares ``col_iso`` as entering only its
synchronizers, which sign-off's crossing check verifies. 5.1's RTL UPF is
written by ``scripts/upf_level.py`` from the supplies, domains and power
states of ``upf/rba.upf`` (``all_on`` and ``col_off``), as its netlist UPF
is, and from its own isolation section, ``lp1/rba_isolation.upf``. Releases
1.0 to 5.0 keep their layouts byte for byte.

.. image:: layout_lp1.png
   :alt: routed layout of release 5.1, north up: the PD_COL region in the north half, register files facing west, spare clusters among the logic

The mended netlist, laid out with 5.0's settings, routed at 54.2%, over the
54% ceiling: its tree took 65 more ``clk_core`` buffers, and its repairs 186
more hold buffers, most of them on the output slots' head registers, whose
gate the tree clocks 13 to 21 ps after the tail registers' gate in four
lanes. A tighter skew limit on the tree (20 ps) and clusters of 64 sinks
each routed at 54.1% to 54.6%. 5.1 sizes for power on global routes above
80 ps of setup (``lp1/settings.tcl``), which spared 189 hold buffers, most
of them at the lane inputs, and routes at 54.0%, at the ceiling
(``runs/18_release_5_1.rst``).

=====================================  ==========================  ==========================
Figure                                 5.0 ``rba_lp``              5.1 ``rba_lp1``
=====================================  ==========================  ==========================
power on ``test=workload``             25.193 mW                   25.286 mW
setup, hold (sign-off)                 +74.5 ps, +7.4 ps           +116.5 ps, +7.5 ps
utilization (metrics check)            53.9%                       54.0%
SLVT                                   2.7%                        0.3%
cells synthesized, placed              22,284, 28,294              22,332, 28,497
drop ``VDD``, ``VDD_COL``, ``VSS``     1.29%, 1.43%, 1.73%         1.14%, 1.31%, 1.77%
wire length                            177,526 um                  180,127 um
port-register skew (sign-off, SS)      14.3 ps                     22.2 ps
=====================================  ==========================  ==========================

======================================  ==================================================
``make`` target                         What it does
======================================  ==================================================
``lp1-src``, ``lp1-synth``              the patched copy (5.0's patches, then
                                        ``lp1/lp1_fix.patch`` and ``lp1/lp1_tb.patch``)
                                        and its synthesis
``lp1-bench-50``                        5.1's stall cases on 5.0's RTL, which must fail
                                        at the added cases and nowhere else
``lp1-final``                           the flow from floorplan to GDS in ``build/lp1``
``lp1-check-spares-place``,             the spare check on the placed and final layouts
``lp1-check-spares-final``
``lp1-upf``                             the RTL UPF in ``build/lp1/rba.upf``
``signoff-lp1``                         its sign-off, own checks, equivalence, spare
                                        check, hand-off views and read-back
======================================  ==================================================

CI runs 5.1's function sign-off, the added cases on 5.0's RTL, and its
placement with equivalence, spare check and early sign-off.

The release commit is ``ecad7b6``. In a clean clone of it, ``make signoff
SIGNOFF_RUN_FLAGS=--release`` rebuilt all eight layouts byte for byte and
exited 0 after 58 min 13 s alone on the machine: every level's ``signoff
run --release`` gave SIGNOFF PASS with the lock compared (``rba_lp1`` 29
passed, its goals with ``power_mw`` among them), and every own check,
equivalence check, spare check, hand-off view and read-back passed
(``runs/18_release_5_1.rst``).

5.1's hand-off views are those of commit ``46447d4``. Its RTL UPF declares
the power states ``all_on`` and ``col_off``, as the netlist UPF does; the
RTL UPF built on ``ecad7b6`` declares ``all_on`` alone, so that ``VDD_COL``
off is no legal state in it. The layout and the other views are made from
the same routed database by the same scripts. In a clean clone of
``46447d4``, ``make signoff SIGNOFF_RUN_FLAGS=--release`` rebuilt all eight
layouts byte for byte and gave SIGNOFF PASS at every level, with every
read-back passing (``runs/19_upf_5_1.rst``).

Errata of releases 1.0 to 5.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both faults are in every release and part before 5.1: 1.0 (``rba``), 1.1
(``rba_eco1``), 2.0 (``rba8800``), 3.0 (``rba7200c``), 4.0 (``rba_spare``),
4.1 (``rba_eco2``) and 5.0 (``rba_lp``). Each needs new base layers, so
neither is mended by ECO on those layouts.

**Lone level entries fill the level queue at about 32.** The packer closes
the open level word in every cycle that brings no pair, so an entry that
arrives alone takes a whole word of four, and the queue's room, counted in
words, runs out after 32 or 33 such entries. A lane fed one-pair beats with
a gap of one or two cycles after each transfer drops its ``in_lvl_ready``
after 33 or 32 entries with nothing leaving, where the Interface promises at
least 60. With two-pair beats every second cycle it takes 66, and with beats
back to back 127. A sender that hands over one lane's record before the
next lane's can then hang the block: a record of 50 entries on lane 0 sent
as one-pair beats every second cycle stops at 33 while the merge waits for
lane 1. 5.1's bench finds both on 5.0's RTL (``make lp1-bench-50``). A
sender avoids the fault by filling both pairs of a beat, or by offering its
beats back to back, or by keeping each lane at most 32 entries ahead of the
others.

**``col_iso`` reaches the merge decision unsynchronized.** The pin closes the
clamps of the switched lanes' merge flags and idle flags directly, while the
merge drops those lanes with the synchronized ``iso_core`` two ``clk_core``
edges later. If ``col_iso`` changes while the block is enabled with a
switched lane active, which the Integration notes do not allow, the merge's
decision can change part way through a ``clk_core`` cycle, and its
registers can take different decisions at one edge: lanes 0 to 2 can lose
an entry and stay misaligned until the next flush, a beat can be pushed for
a lane that did not advance, and an output slot's gated clock can be
clipped, while ``ISO_ERR`` suggests that the remaining lanes are good.
Changed as the Integration notes allow, with the core disabled and idle and
no switched lane active, the pin changes no register. After an ``ISO_ERR``
on these releases, software disables the block, waits for ``IDLE`` and
commits again before it trusts the output. Sign-off's crossing check finds
the path on 5.0's final netlist once the pin is declared as entering only
its synchronizers (``signoff/rba_lp_iso_case.toml``): it reaches 2,982
endpoints, among them lane 0's level register file's read enable and the
output slots' clock-gate enables.

Release 5.0
-----------

Release 5.0 (``rba_lp``) is the DDR5-7200 part's next full-layer revision,
with less power at 4.1's function, speed, outline and pins. It is release
4.1's function with ``ID`` reading 0x7200_0500 (``MAJOR`` 5, ``MINOR`` 0)
and ``presetn`` resetting the acknowledge's synchronizer of the
configuration transfer (Errata below), laid out on 1.0's outline, signal
pins, grid, bump offset of (15, 0) um and constraints with 4.0's 56 spare
clusters, so that 5.0 is itself a tape-out base. Its sign-off configuration
``signoff/rba_lp.toml`` includes the part's locked limits,
``signoff/rba_lp.limits.toml``: 1.0's limits with a cell ceiling of 45,000,
the power run held at mode ``func`` and corner TT, and a goal of
``power_mw`` at most 25.5. Releases 1.0 to 4.1 keep their layouts byte for
byte.

.. image:: layout_lp.png
   :alt: routed layout of release 5.0, north up: the PD_COL region in the north half, register files facing west, spare clusters among the logic

The power comes from three changes, each measured in order
(``runs/16_power_recovery.rst``):

- The placement runs timing-driven without the routability mode, whose
  swelling had cost 4.0 about 10% of its wire (routed 195.7k um, 5.0
  181.0k um).
- Clock gates shut the offset counters C[2] to C[4] (672 flops, which hold
  0 in the workload) and the core's shadow settings (161 flops, loaded once
  per ``COMMIT``). Their enables take register outputs only, a superset of
  each load, and keep the domain's reset and ``iso_core``; every gate takes
  ``scan_en`` on its test pin. The gated netlist is proved equal to the
  ungated function (``make lp-eq-gates``), and RTL assertions fail whenever
  a gated register would change with its gate shut.
- Every clock gate is placed at the middle of its registers, which took
  830 hold buffers and 76 um2 of cells off the first gated layout and let
  the clock tree's branches match with fewer buffers.

=====================================  ==========================  ==========================
Figure                                 4.1 ``rba_eco2``            5.0 ``rba_lp``
=====================================  ==========================  ==========================
power on ``test=workload``             26.52 mW                    25.193 mW
setup, hold (sign-off)                 +93.8 ps, +5.0 ps           +74.5 ps, +7.4 ps
utilization                            53.8%                       53.6%
SLVT                                   1.6%                        2.7%
cells synthesized, placed              21,979, 28,503              22,284, 28,294
drop ``VDD``, ``VDD_COL``, ``VSS``     1.05%, 1.45%, 1.78%         1.29%, 1.43%, 1.73%
wire length                            195,948 um                  177,526 um
port-register skew (sign-off, SS)      20.4 ps                     14.3 ps
=====================================  ==========================  ==========================

======================================  ==================================================
``make`` target                         What it does
======================================  ==================================================
``lp-src``, ``lp-synth``                the patched copy (``lp/lp_id.patch``,
                                        ``lp/lp_gates.patch``, ``lp/lp_tb.patch`` on
                                        ECO 2's copy) and its synthesis
``lp-eq-gates``                         the gated netlist against the ungated function
``lp-bench-41``                         the added ``presetn`` case on 4.1's RTL, which
                                        must fail at the erratum and nowhere else
``lp-final``                            the flow from floorplan to GDS in ``build/lp``
``lp-check-spares-place``,              the spare check on the placed and final layouts
``lp-check-spares-final``
``lp-power-place``,                     the power estimate before detailed routing
``lp-power-groute``
``signoff-lp``                          its sign-off, own checks, equivalence, spare
                                        check, hand-off views and read-back
======================================  ==================================================

Errata of releases 1.0 to 4.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A ``presetn`` alone of one or two ``pclk`` cycles that cuts a ``COMMIT``
transfer after the core has answered it leaves the first ``STATUS`` read
after ``presetn`` at ``BUSY`` 1 and ``CFG_VALID`` 0, where the Interface
gives ``CFG_VALID`` 1, and ``LANE_CFG`` reads 0 while it lasts. Schema,
``COMMIT`` and ``ENABLE`` writes in those first accesses get
``apb_pslverr``. ``presetn`` cleared the request but not the acknowledge's
synchronizer, which showed the abandoned transfer as one in flight. 5.0's
bench finds it at 6 of 66 cuts on 4.1's RTL (``make lp-bench-41``), and
5.0 resets that synchronizer with ``presetn``. Such a pulse is shorter
than the three ``pclk`` edges that the Integration notes require, and 5.0
answers it as a longer ``presetn``, with ``CFG_VALID`` 1 from the first
access. The core's settings were never mixed: after every cut it ran
exactly the old or exactly the new ones. The fault needs new base layers,
so it is not fixed by ECO.

With ``clk_core`` stopped, 5.0 still shows an abandoned transfer as one in
flight until ``clk_core`` runs again, as the Interface states.

5.0's hand-off timing models time the inputs of a gate that carry one
signal one by one, as sign-off's timer does (setting ``view_single_inputs``).
Timed as switching together, the router's default, the SS model read
``apb_paddr[4]``'s hold 26.3 ps more pessimistically than flat timing; now
every port reads back within +0.19 and -5.25 ps at SS and +0.08 and
-3.37 ps at FF. The models of 1.0 to 4.1 are unchanged.

CI runs 5.0's function sign-off, the proof that no gated register misses a
load, the added case on 4.1's RTL, and its placement with equivalence,
spare check and early sign-off.

The release commit is ``ed02279``. In a clean clone of it, ``make signoff
SIGNOFF_RUN_FLAGS=--release`` rebuilt all seven layouts byte for byte and
exited 0 after 135 min 25 s alone on the machine: every level's
``signoff run --release`` gave SIGNOFF PASS with the lock compared
(``rba_lp`` 29 passed, its goals with ``power_mw`` among them), and every
own check, equivalence check, spare check, hand-off view and read-back
passed (``runs/17_release_5.rst``).

Releases 4.0 and 4.1
--------------------

Release 4.0 (``rba_spare``) is the tape-out base of the DDR5-7200 part:
release 1.1's function at 900 MHz, synthesized from 1.1's sources and laid
out again on 1.0's outline, signal pins, grid, bump offset of (15, 0) um
and constraints, with 56 clusters of spare cells designed in. Release 4.1
(``rba_eco2``) is ECO 2 on its routed database, made by metal only: a
read-only ``ID`` register at APB offset 0x010 that reads 0x7200_0401
(``PART`` 0x7200, ``MAJOR`` 4, ``MINOR`` 1). A part that answers 0x010 as
unmapped is one released before 4.1. Releases 1.0 to 3.0 keep their
layouts byte for byte.

.. image:: layout_spare.png
   :alt: routed layout of the tape-out base, north up: the PD_COL region in the north half, register files facing west, spare clusters among the logic

A cluster is one ``DFFHQNx1``, one each of ``NAND2x1``, ``NOR2x1``,
``AOI22x1``, ``OAI22x1`` and ``XOR2x1``, two ``INVx1``, one ``BUFx2`` and a
``TIELOx1`` that holds every spare input, 1.137 um2 in one row. The flow
step ``flow/spares.tcl`` places them after global placement and before
repair, by query on the lane bands, the RF channels, the region and the
configuration column, each wholly in one domain, and fixes them. Every lane
band holds a cluster of its own domain west of the level RFs and one in a
channel between RF columns, and the configuration column holds 11. Spare
flops hang on ``clk_core`` or ``pclk`` before the tree is built. The flow
also keeps every port buffer from repair on this level.

ECO 2 takes 13 spare cells from six always-on clusters near the APB unit.
It reuses four nets of the base's own decode and read qualifier, which the
network script finds by their function, so the change is one flop, four
port buffers, two inverters and six gates, where a network built from the
ports alone would take 27. No cell is added, removed, moved or resized,
and the 26 nets whose pins change are the only ones routed again
(``runs/14_tapeout_base.rst``).

=====================================  ==========================  ==========================
Figure                                 4.0 ``rba_spare``           4.1 ``rba_eco2``
=====================================  ==========================  ==========================
setup, hold (sign-off)                 +93.8 ps, +5.0 ps           +93.8 ps, +5.0 ps
utilization                            53.8%                       53.8%
spare cells                            560 cells, 63.7 um2         13 used, 547 free
SLVT                                   1.6%                        1.6%
cells synthesized, placed              21,934, 28,503              21,979, 28,503
power on ``test=workload``             26.52 mW                    26.52 mW
drop ``VDD``, ``VDD_COL``, ``VSS``     1.05%, 1.45%, 1.78%         1.05%, 1.45%, 1.78%
wire length                            195,749 um                  195,948 um
frozen (cells added, removed, moved,   n/a                         0, 0, 0, 0, 26 nets
resized, nets rerouted)
=====================================  ==========================  ==========================

======================================  ==================================================
``make`` target                         What it does
======================================  ==================================================
``spare-final``                         the tape-out base from floorplan to GDS in
                                        ``build/spare``
``spare-check-place``,                  the spare check on the placed layout, and its
``spare-check-cases``                   17 failing cases
``signoff-spare``                       its sign-off, own checks, equivalence, spare
                                        check, hand-off views and read-back
``eco2-src``, ``eco2-synth``            the patched copy of 1.1's sources and its
                                        synthesis
``eco2-final``                          the network, the ECO stage on the base's routed
                                        database and the final views in
                                        ``build/eco2``
``eco2-bench-base``,                    the patched testbench on the base's netlist
``eco2-bench-final``                    (it must fail at reads of ``ID``) and on the
                                        ECO's
``signoff-eco2``                        its sign-off, own checks, equivalence, hand-off
                                        views and read-back
======================================  ==================================================

CI runs the tape-out base through placement with its spare check, the
check's failing cases and its early sign-off, and ECO 2's function
sign-off. On the release commit ``2f52333`` every level's ``signoff run
--release`` passed, within a clean-checkout ``make signoff`` that rebuilt
all six layouts byte for byte (``runs/15_release_4.rst``).

Release 3.0
-----------

Release 3.0 is the compact part (``rba7200c``): release 1.1's function at
900 MHz, laid out again in the 79.920 x 150.660 um slot of the chip's
cost-reduced floorplan, 85% of 1.0's width. It has the same RTL and
testbench as 1.1. Every lane pin keeps 1.0's place, layer and order on the
west edge, and the east pins keep 1.0's order, layers and y on the new east
edge, so the abutting decoder and reader stay as they are. Release 1.1
remains the DDR5-7200 part in the full slot and release 2.0 the DDR5-8800
part, and releases 1.0, 1.1 and 2.0 still rebuild byte for byte.

.. image:: layout_compact.png
   :alt: routed layout of the compact part, north up: the PD_COL region over the north half with two value RFs per column, three value columns in the south half

``make compact-final`` synthesizes 1.1's sources (``make eco1-src``) with
the part's constraints (``constraints/rba7200c``: 1.0's clocks and port
budgets, a 50% derate on the typical-only RFs) and runs 1.0's flow in
``build/compact`` with the settings in ``compact/settings.tcl``. These set
the slot's outline, ``PD_COL`` ending at 71.28 um from the split of the two
domains' areas, two value RFs per column in the north half, the
configuration logic unguided, and the speed grade's grid, RF clocks and hold
margin. Its sign-off configuration ``signoff/rba7200c.toml`` holds the
part's locked limits. ``make compact-check-place`` holds the placed design
to the floorplan check, the part's metrics window and a global route
without overflow. ``make compact-handoff`` writes its views under 1.0's
names and ``make compact-check-handoff`` reads them back.

The budgets are derived in the Plan of rba, section Compact part, and
reviewed in the Design review, section Compact part (rows 23 to 38). The
runs are recorded in ``runs/12_compact.rst``. The part's figures below are
those recorded under ``rba7200c`` in ``runs/signoff.csv`` on commit
``39fece0``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``rba7200c``
     - From
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns, setup slack >= 0
     - +104.7 ps in func and coloff
     - sign-off slack
   * - Hold at FF
     - >= 0
     - +3.4 ps
     - sign-off slack
   * - pclk, scan shift at 100 MHz
     - 10 ns
     - met in every mode and corner
     - sign-off slack
   * - Lane ports
     - 445 ps before the inputs, 500 ps after the outputs
     - met, worst lane input +101.8 ps, lane output +168.4 ps
     - sign-off slack, ``make compact-timing-classes``
   * - RF paths with a 50% derate
     - slack >= 0
     - setup +197.5 ps (inputs), +453.8 ps (read data), hold +23.6 ps
       (inputs) and +57.4 ps (read data) at FF
     - ``make compact-timing-classes``
   * - Cells
     - planned 45,000 (size check 1.5 times)
     - 21,916 synthesized, 28,115 placed
     - sign-off size and placement
   * - SLVT share
     - <= 25% of cells
     - 0.9% (267 of 28,115)
     - ``make compact-own-checks``
   * - Outline
     - the slot, 79.920 x 150.660 um, die at most 12,060 um2
     - 79.920 x 150.660 um (1.8851), 12,041 um2
     - sign-off goals, metrics
   * - Utilization
     - the part's window, 62% to 65% routed and at most 61.5% placed (the
       specification's 53% cannot hold in the slot, see
       ``rba7200c-outline`` in ``signoff/pending``)
     - 63.6% routed, 60.6% placed
     - ``make compact-own-checks``, ``make compact-check-place``
   * - Density of each domain, placed
     - at most 65%
     - ``PD_COL`` 60.4%, always-on 60.8% (63.9% and 63.2% routed)
     - ``make compact-check-place``
   * - Global route at placement
     - no overflow
     - none
     - ``make compact-check-place``
   * - Pins
     - west pins as 1.0's, east pins in 1.0's order, layers and y
     - 1,333 west and 113 east pins, 1,447 pin-order lines, all equal
     - ``make compact-check-handoff``
   * - Bumps
     - every bump feeds a whole M9 strap of its net
     - 1 to 4 straps per bump, ``VDD_COL`` at (65, 100) um feeds 1
     - ``make compact-check-place``
   * - Port registers
     - within 5% of the period (55.55 ps) of the mean arrival
     - 20.7 ps from a mean of 309.0 ps at SS
     - sign-off clocks
   * - Layers
     - signals M1 to M7, power on M8 and M9
     - met
     - sign-off routing, metrics
   * - Static drop at (15, 0) um
     - 2.4% at the workload's power
     - 1.42% (VSS), 1.56% (VDD_COL), 0.98% (VDD) at 26.34 mW
     - sign-off ir
   * - Latency, throughput
     - <= 9 cycles, 2.0 cycles per record
     - 6 cycles (8 with one-pair beats), 2.0
     - bench
   * - Own checks of the final netlist and layout
     - scan shift, reset and APB read checks, isolation running and
       stopped, metrics, rails
     - every one passes
     - ``make compact-own-checks``
   * - Hand-off read-back
     - every read-back of 1.0
     - every one passes
     - ``make compact-check-handoff``

Release 3.0 is commit ``bf53c28``. On it, ``signoff run --release`` ended
in SIGNOFF PASS with every recorded figure matched for ``rba7200c``,
``rba8800``, ``rba_eco1`` and ``rba``, and ``make signoff`` from a clean
checkout with ``build/`` empty rebuilt 1.0's, 1.1's and 2.0's layouts byte
for byte and the part's as recorded, and gave SIGNOFF PASS for all four,
with every own check and every hand-off read-back passing
(``runs/13_release_3_0.rst``). The release closed the compact part with its
budgets and their two reviews, its constraints, floorplan, grid and layout,
its placement checks, its sign-off, its own checks and its hand-off views.
The one departure, from the requirements' outline, is forced by the slot
and stays among the open points of the README.

Release 3.0 also closes release 2.0's open points. The grade has a design
description of its own (``clk_core`` at 0.909 ns, the grade's functional
constraints), so sign-off's bench and netlist runs apply 1.1 GHz. ``make
signoff`` reads back every level's hand-off views after its sign-off and
own checks, and the Liberty read-back takes the periods and RF derate of
the level's own functional constraints. The grade's SS timing model, up to
2.28 ps optimistic on lane 4's clamped outputs, now reads back within
+0.21 ps. The cause lay in how the model was written. With ``scan_mode``
held at 0, the router gave the inverted ``scan_mode`` net no edge at the
clamp enables, while OpenSTA still counts its slow edge there. The views are
now written with ``scan_mode`` free, which leaves the grade's layout as it
was.

The part's own make targets:

=======================================================  ==============================================
``make`` target                                          What it does
=======================================================  ==============================================
``compact-synth``, ``compact-place``, ``compact-final``  synthesis of 1.1's sources with the part's
                                                         constraints, the flow through placement, and
                                                         through the GDS, in ``build/compact``
``compact-check-place``                                  the placement checks (floorplan, metrics
                                                         window, global route)
``compact-own-checks``                                   the own checks on the final layout
``compact-eq-synth``, ``compact-eq-final``               equivalence with 1.1's RTL
``compact-handoff``, ``compact-check-handoff``           the hand-off views, their read-back and the
                                                         comparison of the abstract and pin order with
                                                         1.0's
``compact-timing-classes``                               timing by path class
``compact-bump-sweep``, ``compact-picture``              the bump-offset sweep and the layout picture
``signoff-compact``                                      the flow to GDS, the whole sign-off, the own
                                                         checks and the hand-off read-back
=======================================================  ==============================================

Continuous integration runs the part's flow through global placement, its
early sign-off and its placement checks (floorplan, metrics window and
global route) beside the other steps.

Release 2.0
-----------

Release 2.0 is speed grade 8800 (``rba8800``): release 1.1's function with
``clk_core`` at 1.1 GHz (909 ps), for a DDR5-8800 channel whose 1:4
controller clock is 1.1 GHz. It has the same RTL and testbench as 1.1 and is
re-implemented on 1.0's outline with the same signal pins in the same order,
so either grade fits the same slot on the chip. Release 1.1 remains the
DDR5-7200 part, and 1.0 and 1.1 still rebuild byte for byte.

.. image:: layout_8800.png
   :alt: routed layout of speed grade 8800, north up, with the floorplan of release 1.0

``make g8800-final`` synthesizes 1.1's sources (``make eco1-src``) with the
grade's constraints (``constraints/rba8800``) and runs 1.0's flow in
``build/g8800`` with the settings in ``grade8800/settings.tcl``: the same
outline and pins, a grid that is wider on M8 and M9, the RF clocks hung two
tree stages deeper, and hold repaired with 8 ps in hand. Its sign-off
configuration ``signoff/rba8800.toml`` holds the grade's locked limits.
These are ``clk_core`` at 909 ps, lane ports 365 ps before the inputs and
410 ps after the outputs, a 50% derate on the typical-only RFs, RF power
scaled to 1.1 GHz, and the drop at most 2.4% at the workload's power.
``make g8800-handoff`` writes the grade's views under 1.0's names, and
``make g8800-check-handoff`` reads them back and shows the outline, signal
pins and pin order equal to 1.0's. The supply pins keep their centres but
widen with the grid (the Integration notes, section Speed grade 8800).

Release 2.0 is commit ``21edfa3``. On it, ``signoff run --release`` ended
in SIGNOFF PASS with every recorded figure matched for ``rba8800``,
``rba_eco1`` and ``rba``, and ``make signoff`` from a clean checkout with
``build/`` empty rebuilt 1.0's and 1.1's layouts byte for byte and the
grade's as recorded, and gave SIGNOFF PASS for all three with every own
check passing (``runs/11_release_2_0.rst``). The release closed speed grade
8800 with its budgets and their review, its constraints, grid and layout,
its sign-off, its own checks and its hand-off views. One read-back of the
grade's timing model stayed open, and release 3.0 closes it together with
the grade's own design description and the read-backs under its own
constraints.

The budgets are derived in the Plan of rba, section Speed grade 8800, and
reviewed in the Design review, section Speed grade 8800. The runs are
recorded in ``runs/09_grade8800_start.rst`` (1.1 at 909 ps) and
``runs/10_grade8800.rst`` (the grade's layout). The grade's figures below
are those recorded under ``rba8800`` in ``runs/signoff.csv`` on commit
``d37a5d4``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - ``rba8800``
     - From
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 0.909 ns, setup slack >= 0
     - +20.8 ps in func and coloff
     - sign-off slack
   * - Hold at FF
     - >= 0
     - +6.9 ps
     - sign-off slack
   * - pclk, scan shift at 100 MHz
     - 10 ns
     - met in every mode and corner
     - sign-off slack
   * - Lane ports
     - 365 ps before the inputs, 410 ps after the outputs
     - met, worst lane input +29.6 ps, lane output +83.0 ps
     - sign-off slack, ``make g8800-timing-classes``
   * - RF paths with a 50% derate
     - slack >= 0
     - setup +163.4 ps (inputs), +163.7 ps (outputs), hold +16.4 ps at FF
     - ``make g8800-timing-classes``
   * - Cells
     - planned 45,000 (size check 1.5 times)
     - 21,906 synthesized, 28,134 placed
     - sign-off size and placement
   * - SLVT share
     - <= 25% of cells
     - 4.0% (1,116 of 28,134)
     - ``make g8800-own-checks``
   * - Outline
     - 1.0's 94.176 x 150.660 um, 1.6:1, die at most 14,200 um2
     - 94.176 x 150.660 um (1.5998), 14,189 um2
     - sign-off goals, metrics
   * - Utilization
     - 53%, growth for timing up to 55%, placed at most 52.5%
     - 53.59% routed, 51.1% placed
     - ``make g8800-own-checks``, ``make g8800-check-metrics-place``
   * - Pins
     - 1.0's signal pins in 1.0's order
     - 1,446 signal pins and 1,447 pin-order lines equal to 1.0's
     - ``make g8800-check-handoff``
   * - Port registers
     - within 5% of the period (45.45 ps) of the mean arrival
     - 34.8 ps from a mean of 280.5 ps at SS
     - sign-off clocks
   * - Layers
     - signals M1 to M7, power on M8 and M9
     - met
     - sign-off routing, metrics
   * - Static drop at (15, 0) um
     - 2.4% at the workload's power
     - 1.63% (VSS), 1.53% (VDD_COL), 1.30% (VDD) at 32.26 mW
     - sign-off ir
   * - Latency, throughput
     - <= 9 cycles, 2.0 cycles per record
     - 6 cycles (8 with one-pair beats), 2.0
     - bench
   * - Own checks of the final netlist and layout
     - scan shift, reset and APB read checks, isolation, metrics, rails
     - every one passes
     - ``make g8800-own-checks``
   * - Hand-off read-back
     - every read-back of 1.0
     - passed but for the SS timing model, 2.28 ps optimistic against
       2 ps allowed, which passes from release 3.0 on (+0.21 ps)
     - ``make g8800-check-handoff``

The grade's own make targets:

===================================================  ==============================================
``make`` target                                      What it does
===================================================  ==============================================
``g8800-synth``, ``g8800-place``, ``g8800-final``    synthesis of 1.1's sources at 909 ps, the flow
                                                     through placement, and through the GDS, in
                                                     ``build/g8800``
``g8800-eq-synth``, ``g8800-eq-final``               equivalence with 1.1's RTL
``g8800-own-checks``                                 the own checks on the final layout
``g8800-check-metrics-place``                        the utilization at global placement
``g8800-handoff``, ``g8800-check-handoff``           the hand-off views, their read-back and the
                                                     comparison of the abstract and pin order with
                                                     1.0's
``g8800-timing-classes``                             timing by path class
``g8800-bump-sweep``, ``g8800-picture``              the bump-offset sweep and the layout picture
``signoff-g8800``                                    the flow to GDS, the whole sign-off, the own
                                                     checks and the hand-off read-back
===================================================  ==============================================

Continuous integration runs the grade's flow through global placement, its
early sign-off and its placed utilization beside the other steps.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed layout of release 1.0. In 1.0 a read of
``LANE_CFG[i]`` before the first successful ``COMMIT`` returns unknown bits.
From 1.1 on ``LANE_CFG[i]`` reads 0 whenever ``STATUS.CFG_VALID`` reads 0,
so no APB read returns an unknown bit once ``presetn`` has ended (the
Interface of rba, section Registers). The ports, the pin order and the LEF
abstract are those of 1.0.

The change was made as a block owner makes one after layout freeze. The
1.0 RTL, constraints and flow scripts are untouched, and ``make`` still
rebuilds 1.0's layout byte for byte. The RTL and testbench changes are the
patch ``eco/eco1.patch``, which ``make eco1-src`` applies to a copy in
``build/eco1/src``. ``make eco1-final`` synthesizes the copy, computes the
functional patch from the two netlists, adds 26 cells to 1.0's routed
database without moving any of its cells, reroutes the 54 nets whose pins
changed and writes the final views into ``build/eco1/flow``. Its sign-off
configuration ``signoff/rba_eco1.toml`` holds 1.0's limits, a ``[frozen]``
table against 1.0's layout and the ECO's own targets. The run is recorded
in ``runs/07_eco1.rst``.

``make eco1-handoff`` writes the views of 1.1 into ``build/eco1/handoff``
under the names of 1.0's, and ``make eco1-check-handoff`` reads each one
back and shows that the LEF abstract and the pin order equal 1.0's.

Release 1.1 is commit ``2f11de7``. On it, ``signoff run
signoff/rba_eco1.toml --release`` and ``signoff run signoff/rba.toml
--release`` both ended in SIGNOFF PASS with every recorded figure matched,
and ``make signoff`` from a clean checkout with ``build/`` empty rebuilt
1.0's layout byte for byte and ECO 1's on it, and gave SIGNOFF PASS for
``rba`` and ``rba_eco1`` with every own check passing
(``runs/08_release_1_1.rst``). The release closed ECO 1 with its patch, its
layout, its sign-off, its own checks and its hand-off views. The open points
of the DDR5-7200 part are listed in the README.

The figures of release 1.1 are those of ECO 1's sign-off, recorded on
commit ``638cbf3`` (``runs/07_eco1.rst``, figures under ``rba_eco1`` in
``runs/signoff.csv``) and matched by the release run on ``2f11de7``. The
project's own checks of its layout pass. 1.0's figures, from the run on
commit ``20bc542``, are under ``rba`` in the same file. Where the two
releases differ, both are given. Figures that rest on the register files
are estimates, since their views are typical only. The design is one level,
so flat timing across a hierarchy has nothing to judge.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
     - From
   * - clk_core at SS, 0.63 V, 100 C, 5% OCV
     - 1.111 ns, setup slack >= 0
     - +165.1 ps in func and coloff
     - sign-off slack
   * - Hold at FF
     - >= 0
     - +6.4 ps (1.0: +6.5 ps), +24.7 ps at SS
     - sign-off slack, ``make timing-classes``
   * - pclk, scan shift at 100 MHz
     - 10 ns
     - met in every mode and corner
     - sign-off slack
   * - Cells
     - planned 50,000, corrected by the first synthesis to about 22,500 at
       seven lanes, ceiling 50,000
     - 21,934 synthesized from the patched RTL (1.0: 22,447), 27,412
       placed (1.0: 27,386)
     - sign-off size, placement, ``runs/01_first_synthesis.rst``
   * - SLVT share
     - <= 25% of cells
     - 2.1%
     - ``make check-metrics``
   * - Outline
     - 1.6:1, 53% utilization (not below 52.9%), die at most 14,200 um2
     - 94.176 x 150.660 um (1.5998), 14,189 um2, 52.94% (1.0: 52.92%)
     - sign-off goals, ``make check-metrics``
   * - Pins
     - lanes west, column-major, and APB, clocks, power control east
     - 1,333 west in order, 113 east
     - ``make check-metrics``
   * - Port registers
     - within 5% of the period of the mean arrival
     - 16.0 ps at most in 1.0, over every mode, corner and clock, and on
       1.1 9.8 ps from a ``clk_core`` mean of 321.2 ps (``make
       check-metrics``)
     - sign-off clocks
   * - Layers
     - signals M1 to M7, power on M8 and M9
     - met
     - ``make check-metrics``, sign-off routing
   * - Static drop
     - 3% at 1.25 times the workload's power (2.4% at its own)
     - 1.91% (VSS) at 26.2 mW, from the bump feeds, in both releases
     - sign-off ir
   * - Latency, empty queues
     - <= 9 cycles
     - 6 cycles with two-pair beats, 8 with one-pair beats
     - bench ``test=workload``, ``test=latency``
   * - Throughput, one-entry records
     - 2.0 cycles per record
     - 2.0 (3998 cycles, 1999 records)
     - bench ``test=workload``
   * - LVS with VDD and VDD_COL apart
     - every region cell on VDD_COL, every clamp on VDD
     - 73,095 region cells on VDD_COL, 122,107 others and 467 clamps on VDD
       (1.0: 122,154 others, 83 more of them fillers)
     - ``make check-rails``, sign-off lvs
   * - Isolation simulation of the final netlist
     - no block output or always-on flop unknown
     - holds, with clk_core running and stopped
     - ``make check-isolation``
   * - Scan shift through every chain
     - every chain shifts
     - 9 chains
     - ``make check-scan``
   * - Control outputs after reset from all X
     - never unknown
     - holds
     - ``make check-reset-x``
   * - APB reads from reset on (ECO 1)
     - no unknown bit once ``presetn`` has ended
     - 177 of 177 reads known, 1.0 fails with 7 unknown ``LANE_CFG`` reads
     - ``make check-apb-x``
   * - ECO 1 against 1.0's layout
     - cells added at most 26, cells moved 0, nets rerouted at most 54,
       with ports, pins, pin order, outline, clock tree and placement
       frozen
     - 26 added, 0 removed, 0 moved, 54 rerouted, every frozen item
       unchanged
     - sign-off frozen and goals

ECO 1's own make targets:

==================================================  ==================================================
``make`` target                                     What it does
==================================================  ==================================================
``eco1-src``, ``eco1-synth``, ``eco1-final``        the patched copy of the sources, its synthesis, and
                                                    the ECO stage on 1.0's routed database through the
                                                    GDS
``eco1-eq-synth``, ``eco1-eq-final``                equivalence of ECO 1's synthesized or final netlist
                                                    with the patched RTL
``eco1-own-checks``                                 the own checks of 1.0 on ECO 1's final layout, and
                                                    the APB read check from X (``check-apb-x``)
``eco1-handoff``, ``eco1-check-handoff``            the hand-off views of 1.1, their read-back, and the
                                                    comparison of its LEF abstract and pin order with
                                                    1.0's
``signoff-eco1``                                    the ECO stage, the whole sign-off, the own
                                                    checks and the hand-off read-back
==================================================  ==================================================

Continuous integration runs ECO 1's function sign-off on the patched RTL
and bench, its synthesis and the equivalence of its synthesized netlist
beside 1.0's steps.

Release 1.0
-----------

Release 1.0 is commit ``081f532``: the routed layout signed off on commit
``20bc542``, rebuilt byte for byte from a clean checkout, with the hand-off
views built from it. Its figures are given with release 1.1's above. On the
release commit, ``signoff run signoff/rba.toml --release`` and ``make
signoff`` from a clean checkout with ``build/`` empty both ended in SIGNOFF
PASS, with every recorded figure matched and every own check passing
(``runs/06_release.rst``).

The release closed the specification, the reference model, the full RTL
and the testbench, constraints for the three modes, the UPF, synthesis, the
floorplan at the specified outline (53% utilization, 1.6:1, under
14,200 um2), the power grid, scan insertion, placement, the clock tree,
routing, the GDS, the hand-off views with their read-backs, and the whole
sign-off with the project's own checks. The RTL of 1.0 is frozen at commit
``fd462a7``, and later changes are ECOs, as patches in ``eco/``.

``make handoff`` writes these views into ``build/handoff``, and ``make
check-handoff`` reads each one back. The Integration notes, section Hand-off
views, say how each view was produced and checked.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout, merged with the cells (the RFs stay the kit's abstracts)
     - ``rba.gds``
   * - abstract with ``VDD``, ``VDD_COL`` and ``VSS`` on M8 and M9
     - ``rba.lef``
   * - timing models at SS and FF
     - ``rba_SS.lib``, ``rba_FF.lib``
   * - constraints by mode, resolved
     - ``sdc/rba_func.sdc``, ``sdc/rba_coloff.sdc``, ``sdc/rba_shift.sdc``
   * - netlist and parasitics
     - ``rba.v``, ``rba.spef``
   * - power intent of the RTL and of the netlist
     - ``rba.upf``, ``rba_netlist.upf``
   * - pin order
     - ``rba_pins.txt``

Beside the targets in the README, 1.0's flow has these for analysis:

======================================  ==============================================
``make`` target                         What it does
======================================  ==============================================
``timing-classes``                      worst setup and hold of the routed block by
                                        mode, corner and path class
``floorplan-check``, ``domain-check``   the placed design against the floorplan
                                        targets, and every cell's power domain
                                        against its connections
``ir-estimate``                         static drop of the placed grid from the bump
                                        feeds
``picture``, ``congestion-picture``     the layout picture, and the density and
                                        congestion maps of the placed design
======================================  ==============================================
