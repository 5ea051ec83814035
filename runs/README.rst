Runs
====

One row for each run of the flow that decided something. Figures are the
reports' own, setup at SS and hold at FF in the worst mode, unless a
column says otherwise. The record check compares the runs of 1.0 with the
rows named ``rba`` in ``signoff.csv``, those of ECO 1 with the rows
named ``rba_eco1``, those of speed grade 8800 and the compact part with
``rba8800`` and ``rba7200c``, and those of the tape-out base and ECO 2 with
``rba_spare`` and ``rba_eco2``, those of release 5.0 with ``rba_lp``,
those of release 5.1 with ``rba_lp1``, and those of release 5.2 with
``rba_lp2``.
Cell area is the standard cells' area without the
RFs, and utilization counts cells, taps and RFs over the core. RTL freeze:
commit ``fd462a7``. Each record below the table gives the report lines, the
cause and what followed.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
     - Record
   * - Synthesis, six lanes
     - ``1ce7a52``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 01_first_synthesis
   * - Placement, seven lanes
     - ``5be57ec``
     - placement, ideal clocks
     - +140.0
     - 0
     - +17.0
     - 0
     - n/a
     - 3,833
     - 48.9%
     - 02_first_placement
   * - First routed design
     - ``48432d2``
     - GDS, extracted
     - +51.6
     - 0
     - +6.2
     - 0
     - 2 (M9 supply spacing)
     - n/a
     - 52.9%
     - 03_first_routed
   * - First whole sign-off
     - ``7f054ef``
     - sign-off, FAIL on structure, crossings, gatesim, ir
     - +57.1
     - 0
     - +4.9
     - 0
     - 0 judged
     - 4,130
     - 52.9%
     - 03_first_routed
   * - Second whole sign-off
     - ``bee3c78``
     - SIGNOFF PASS
     - +188.3
     - 0
     - +4.6
     - 0
     - 0 judged
     - 4,128
     - 52.4%
     - 04_signoff
   * - Outline at 53%
     - ``694007b``
     - SIGNOFF PASS
     - +165.1
     - 0
     - +6.5
     - 0
     - 0 judged, 1 M9.S.8 of stock
     - 4,130
     - 52.92%
     - 05_closure
   * - M8 supply pins
     - ``27bc0b8``
     - SIGNOFF PASS
     - +165.1
     - 0
     - +6.0
     - 0
     - 0 judged, 2 M8.S.8 of stock
     - 4,130
     - 52.92%
     - 05_closure
   * - Closure at the outline
     - ``20bc542``
     - SIGNOFF PASS
     - +165.1
     - 0
     - +6.5
     - 0
     - 0 judged, no M8 or M9 marker
     - 4,130
     - 52.92%
     - 05_closure
   * - Release 1.0, clean checkout
     - ``081f532``
     - SIGNOFF PASS with the release bars
     - +165.1
     - 0
     - +6.5
     - 0
     - 0 judged
     - 4,130
     - 52.92%
     - 06_release
   * - ECO 1, first layout
     - ``06b32d9``
     - sign-off FAIL on goals (55 nets rerouted, target 54)
     - +165.1
     - 0
     - +6.4
     - 0
     - 0 judged
     - 4,132
     - 52.94%
     - 07_eco1
   * - ECO 1, new cells kept off 1.0's low vias
     - ``638cbf3``
     - SIGNOFF PASS, recorded as ``rba_eco1``
     - +165.1
     - 0
     - +6.4
     - 0
     - 0 judged
     - 4,132
     - 52.94%
     - 07_eco1
   * - Release 1.1, clean checkout
     - ``2f11de7``
     - SIGNOFF PASS for ``rba`` and ``rba_eco1`` with the release bars
     - +165.1
     - 0
     - +6.4
     - 0
     - 0 judged
     - 4,132
     - 52.94%
     - 08_release_1_1
   * - Release 1.1 at 909 ps, speed grade 8800's constraints
     - ``2f11de7`` (layout)
     - timing of 1.1's routed layout, setup fails in func and coloff
     - -44.0
     - -866.4
     - +8.0 (-49.9 at SS, RF outputs)
     - n/a
     - n/a
     - 4,132
     - 52.94%
     - 09_grade8800_start
   * - Speed grade 8800, second layout (1.0's grid)
     - ``b57e4c5``, RF clocks four stages down
     - sign-off passes every check but the record; VSS drop 2.12%
     - +23.7
     - 0
     - +1.4
     - 0
     - 0 judged
     - 4,173
     - 53.3%
     - 10_grade8800
   * - Speed grade 8800, new grid, 10 ps hold margin
     - ``c7d480b``, hold margin 10 ps
     - global route, one gcell edge over by one track
     - n/a
     - n/a
     - n/a
     - 1 edge
     - n/a
     - n/a
     - n/a
     - 10_grade8800
   * - Speed grade 8800, new grid, 8 ps hold margin
     - ``3bc7f21``
     - SIGNOFF PASS, recorded as ``rba8800``
     - +20.8
     - 0
     - +6.9
     - 0
     - 0 judged
     - 4,218
     - 53.59%
     - 10_grade8800
   * - Release 2.0, clean checkout
     - ``21edfa3``
     - SIGNOFF PASS for ``rba``, ``rba_eco1`` and ``rba8800`` with the
       release bars
     - +20.8
     - 0
     - +6.9
     - 0
     - 0 judged
     - 4,218
     - 53.59%
     - 11_release_2_0
   * - Compact part, first layout
     - ``0fd4e82``, configuration logic guided into the south half
     - GDS, router's timer
     - +131.8
     - 0
     - +8.3
     - 0
     - 0 router markers
     - n/a
     - 64.3%
     - 12_compact
   * - Compact part, region edge at 68.688 um
     - ``0ec7f77`` with ``region_east`` 68.688 in scratch settings
     - global route after the clock tree, one gcell edge over by one track
     - n/a
     - n/a
     - n/a
     - 1 edge
     - n/a
     - n/a
     - n/a
     - 12_compact
   * - Compact part, region edge at 72.144 um
     - ``0ec7f77`` with ``region_east`` 72.144 in scratch settings
     - sign-off, failed ``port_buffers`` on ``apb_paddr[3]``
     - +148.9 (router)
     - 0
     - +5.3 (router)
     - 0
     - 0 judged
     - n/a
     - 63.5%
     - 12_compact
   * - Compact part, release layout
     - ``39fece0``
     - SIGNOFF PASS, recorded as ``rba7200c``
     - +104.7
     - 0
     - +3.4
     - 0
     - 0 judged
     - 4,203
     - 63.6%
     - 12_compact
   * - Release 3.0, clean checkout
     - ``bf53c28``
     - SIGNOFF PASS for ``rba``, ``rba_eco1``, ``rba8800`` and ``rba7200c``
       with the release bars, and ``make signoff`` from a clean checkout
     - +104.7
     - 0
     - +3.4
     - 0
     - 0 judged
     - 4,203
     - 63.6%
     - 13_release_3_0
   * - Tape-out base, release layout with 56 spare clusters
     - ``d0b4a3a``
     - SIGNOFF PASS, recorded as ``rba_spare``
     - +93.8
     - 0
     - +5.0
     - 0
     - 0 judged
     - 4,247
     - 53.8%
     - 14_tapeout_base
   * - ECO 2 on the tape-out base, 13 spare cells by metal only
     - ``1d6771e``
     - SIGNOFF PASS, recorded as ``rba_eco2``; 0 cells added, removed,
       moved or resized, 26 nets rerouted
     - +93.8
     - 0
     - +5.0
     - 0
     - 0 judged
     - 4,247
     - 53.8%
     - 14_tapeout_base
   * - Releases 4.0 and 4.1, clean checkout
     - ``2f52333``
     - SIGNOFF PASS for all six levels with the release bars, and ``make
       signoff`` from a clean checkout, every layout rebuilt byte for byte
     - +93.8
     - 0
     - +5.0
     - 0
     - 0 judged
     - 4,247
     - 53.8%
     - 15_release_4
   * - 5.0 step 1: 1.1's netlist with spares, placed without routability
       swelling
     - ``0adb88f``
     - final, scratch folder; figures from the flow's final report
     - +91.5
     - 0
     - +2.0
     - 0
     - 0
     - 4,167
     - 53.2%
     - 16_power_recovery
   * - 5.0 step 2: 5.0's netlist with the first counter enable
     - uncommitted
     - sign-off power and slack, 25.370 mW
     - +180.0
     - 0
     - +5.4
     - 0
     - 0
     - not kept
     - not kept
     - 16_power_recovery
   * - 5.0 step 3: the final counter enable
     - ``e8aa0a0``
     - sign-off power and slack, 25.316 mW; utilization over 54%
     - +109.6
     - 0
     - +5.5
     - 0
     - 0
     - 4,294
     - 54.2%
     - 16_power_recovery
   * - 5.0 step 3s: step 3 with sizing for power, 30 ps margin
     - ``a3cf20d``
     - sign-off power and slack, 25.295 mW; left off
     - +54.6
     - 0
     - +5.6
     - 0
     - 0
     - 4,291
     - 54.2%
     - 16_power_recovery
   * - 5.0 step 3t: step 3 with sink clusters of 64
     - ``a3cf20d``
     - sign-off power and slack, 25.117 mW; utilization over 54%
     - +120.1
     - 0
     - +6.8
     - 0
     - 0
     - 4,299
     - 54.2%
     - 16_power_recovery
   * - 5.0 step 4: clock gates at their registers
     - ``199082d``
     - sign-off power and slack, 25.146 mW
     - +118.3
     - 0
     - +2.2
     - 0
     - 0
     - 4,218
     - 53.6%
     - 16_power_recovery
   * - 5.0 step 5: step 4 with sink clusters of 64
     - ``199082d``
     - sign-off power and slack, 24.987 mW; hold missed at lane 0's inputs
     - +174.6
     - 0
     - -7.3
     - 0
     - 0
     - 4,168
     - 53.2%
     - 16_power_recovery
   * - 5.0 step 5e: step 5 with the ECO's hold target of 5 ps
     - ``8ddc799``
     - SIGNOFF PASS, 24.996 mW; the hand-off model's read-back failed
     - +174.6
     - 0
     - +2.5
     - 0
     - 0
     - 4,175
     - 53.3%
     - 16_power_recovery
   * - Release 5.0 layout: step 4 with the ECO's hold target of 8 ps
     - ``0b5a4d8``
     - SIGNOFF PASS, recorded as ``rba_lp``, 25.193 mW
     - +74.5
     - 0
     - +7.4
     - 0
     - 0 judged
     - 4,220
     - 53.6%
     - 16_power_recovery
   * - Release 5.0, clean checkout
     - ``ed02279``
     - SIGNOFF PASS for all seven levels with the release bars, and ``make
       signoff`` from a clean checkout, every layout rebuilt byte for byte
     - +74.5
     - 0
     - +7.4
     - 0
     - 0 judged
     - 4,220
     - 53.6%
     - 17_release_5
   * - 5.1 on 5.0's settings (mended netlist)
     - ``f752428``
     - sign-off's layout groups passed, 25.315 mW; the metrics check's utilization failed
     - +121.7
     - 0
     - +8.1
     - 0
     - 0 judged
     - 4,292
     - 54.2%, over
     - 18_release_5_1
   * - 5.1, tree skew limit 20 ps (scratch)
     - ``f752428``
     - final, flow's report; utilization over
     - +99.2
     - 0
     - +5.9
     - 0
     - n/a
     - n/a
     - 54.6%, over
     - 18_release_5_1
   * - 5.1, sink clusters of 64 (scratch)
     - ``f752428``
     - final, flow's report; utilization over
     - +116.0
     - 0
     - +4.3
     - 0
     - n/a
     - n/a
     - 54.1%, over
     - 18_release_5_1
   * - 5.1, sizing for power above 50 ps (scratch)
     - ``f752428``
     - final, flow's report; utilization 1.3 um2 over
     - +82.7
     - 0
     - +6.2
     - 0
     - n/a
     - n/a
     - 54.01%, over
     - 18_release_5_1
   * - Release 5.1 layout: sizing for power above 80 ps
     - ``53cec75``
     - SIGNOFF PASS, recorded as ``rba_lp1``, 25.286 mW
     - +116.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - 4,271
     - 54.0%
     - 18_release_5_1
   * - Release 5.1, clean checkout (first try)
     - ``acd1ecd``
     - SIGNOFF PASS for all eight levels and every layout byte for byte;
       the grade's and compact part's pin read-backs found no 1.0 pin order
     - +116.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - 4,271
     - 54.0%
     - 18_release_5_1
   * - Release 5.1, clean checkout
     - ``ecad7b6``
     - SIGNOFF PASS for all eight levels with the release bars, and ``make
       signoff`` from a clean checkout, every layout rebuilt byte for byte
     - +116.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - 4,271
     - 54.0%
     - 18_release_5_1
   * - Release 5.1's hand-off with the mended RTL UPF, clean checkout
     - ``46447d4``
     - SIGNOFF PASS for all eight levels with the release bars, and ``make
       signoff`` from a clean checkout, every layout rebuilt byte for byte
     - +116.5
     - 0
     - +7.5
     - 0
     - 0 judged
     - 4,271
     - 54.0%
     - 19_upf_5_1
   * - Release 5.2, 5.1's settings on the mended netlist, sign-off with
       ``--record``
     - ``9b832f0``
     - SIGNOFF PASS, own checks, equivalence, spare check and hand-off
       read-back passed; the same layout from a second run
     - +103.5
     - 0
     - +6.6
     - 0
     - 0 judged
     - 4,240
     - 53.8%
     - 20_release_5_2
   * - Release 5.2, clean checkout
     - ``9631f8b``
     - SIGNOFF PASS for all nine levels with the release bars, and ``make
       signoff`` from a clean checkout, every layout rebuilt byte for byte
     - +103.5
     - 0
     - +6.6
     - 0
     - 0 judged
     - 4,240
     - 53.8%
     - 20_release_5_2
   * - Release 3.1, clean checkout
     - ``d97fa7b``
     - SIGNOFF PASS for all nine levels with the release bars, and ``make
       signoff`` from a clean checkout, eight layouts byte for byte and
       the part's with its two straps
     - +104.7
     - 0
     - +3.4
     - 0
     - 0 judged
     - 4,203
     - 63.6%
     - 21_release_3_1

Records:

.. toctree::

   01_first_synthesis
   02_first_placement
   03_first_routed
   04_signoff
   05_closure
   06_release
   07_eco1
   08_release_1_1
   09_grade8800_start
   10_grade8800
   11_release_2_0
   12_compact
   13_release_3_0
   14_tapeout_base
   15_release_4
   16_power_recovery
   17_release_5
   18_release_5_1
   19_upf_5_1
   20_release_5_2
   21_release_3_1
   bump_sweep
   bump_sweep_8800
   bump_sweep_compact
