Releases 4.0 and 4.1
====================

Releases 4.0 (``rba_spare``) and 4.1 (``rba_eco2``) share the release
commit ``2f52333``: releases 1.0 to 3.0 as they were, with the tape-out
base and ECO 2 added (``14_tapeout_base``). 1.0's and 1.1's RTL, patch and
constraints are unchanged, and so are the grade's and the compact part's.
The flow scripts gained settings for the tape-out base whose defaults leave
the other levels as they were, and the sign-off allowance for constant
``apb_prdata`` bits moved from the shared settings into each level's own
configuration.

Layouts
-------

The clean-checkout ``make signoff`` below rebuilt every layout from an
empty build folder on ``2f52333``. The four released layouts equal the
released ones byte for byte, and the two new ones equal those recorded in
``14_tapeout_base``:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def`` sha256 in the clean checkout
   * - release 1.0
     - ``9281fddf…08f95b55``, as released
   * - release 1.1 (ECO 1)
     - ``e277dfd9…a254b065``, as released
   * - speed grade 8800 (2.0)
     - ``3f99b53e…7794dba6``, as released
   * - compact part (3.0)
     - ``98ed3513…e4af50d3``, as released
   * - tape-out base (4.0)
     - ``0f10bfe2…92c3caf3``, as recorded
   * - ECO 2 (4.1)
     - ``92d7f1a2…17354170``, as recorded

Clean checkout and release runs
-------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` in a clean clone of
``2f52333`` beside the locked copy, with no ``build/`` folder at the start,
built 1.0 from synthesis to GDS, ECO 1's sources and synthesis and the
tape-out base, then ran the six levels at most four at a time (four threads
each), each with its flow to GDS, ``signoff run ... --release``, its own
checks, its hand-off views and their read-back. It took 141 min 27 s
alone on the machine, and exited 0. Each level's sign-off against the
release bars, with the lock compared:

.. code-block:: text

   === signoff-g8800: exit 0, log build/signoff/logs/g8800.log
   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-compact: exit 0, log build/signoff/logs/compact.log
   SIGNOFF PASS rba7200c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-rba: exit 0, log build/signoff/logs/rba.log
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-eco1: exit 0, log build/signoff/logs/eco1.log
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === signoff-spare: exit 0, log build/signoff/logs/spare.log
   SIGNOFF PASS rba_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-eco2: exit 0, log build/signoff/logs/eco2.log
   SIGNOFF PASS rba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The longest check of each was ``clocks`` (2,626 s to 3,013 s). The lock
passed on every level (``PASS  lock  3 of 3 items`` on the levels with
their own limits file, 2 of 2 on ECO 1, the tape-out base and ECO 2, which
include 1.0's), and ECO 2's frozen table and goals passed:

.. code-block:: text

   signoff 1.6d: rba_eco2 (block, asap7); logs in build/eco2/signoff/rba_eco2
   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 155 s
   PASS  clocks       24 of 24 items passed, 2801 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s

Figures of the two new levels in these runs (``report.json``), equal to
those of ``14_tapeout_base``:

=====================================  ====================  ====================
Figure                                 ``rba_spare``         ``rba_eco2``
=====================================  ====================  ====================
setup, ``func`` at SS                  +93.8 ps              +93.8 ps
setup, ``coloff`` at SS                +138.0 ps             +138.0 ps
hold, every mode at FF                 +4.98 ps              +4.98 ps
power                                  26.52 mW              26.52 mW
drop (worst rail)                      1.78%                 1.78%
cells added, removed, resized, moved   n/a                   0, 0, 0, 0
nets rerouted                          n/a                   26
=====================================  ====================  ====================

Own checks and read-backs of the two new levels, from the same run:

.. code-block:: text

   rba_spare
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3735 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3735 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: utilization  53.8%          52.9% to 54.0%, routed         PASS
   metrics: slvt         1.6% (455 of 28503)    at most 25.0%        PASS
   metrics: PASS
   rails: PASS
   make spare-eq-final: EQUIVALENT (exit 0)
   spare_check: 56 clusters named, 56 whole and free, 11 in the configuration column
   spare_check: PASS
   handoff lib: SS: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.22 ps ...
   handoff lib: FF: 1439 ports, 2812 setup and hold slacks compared, most optimistic +0.13 ps ...
   handoff: every view in build/spare/handoff reads back
   handoff compat: the abstract and pin order equal the base

   rba_eco2
   eco2_cells_check: PASS, 8 targets, 13 cells, design reuse
   eco2: 26 nets changed
   eco2: 17 nets with new wires, 0 of them unchanged by the ECO, 0 router DRC violations
   bench on build/eco2/flow/6_final.v: 12 runs, 12 passed
   bench on build/spare/flow/6_final.v: 12 runs, 9 passed
   eco2-bench-base: the bench fails on the tape-out base at 53 reads of ID and nowhere else
   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3735 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3735 always-on registers
   apb read check: PASS, 177 register reads known, 1266 output beats, 5356 clk_core cycles
   metrics: PASS
   rails: PASS
   make eco2-eq-final: EQUIVALENT (exit 0)
   handoff lib: SS: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.22 ps ...
   handoff lib: FF: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.13 ps ...
   handoff: every view in build/eco2/handoff reads back
   handoff compat: the abstract and pin order equal the base

The two equivalence lines stand for the equivalence checker's verdict line,
shortened. "The base" in the compatibility lines is release 1.0's abstract and pin
order (``build/flow/6_final.lef`` and ``rba_pins.txt``): every signal pin
(1,446 of 1,446 shapes) and the pin order (1,447 of 1,447 lines) of both
new levels equal 1.0's, and so do the supply shapes (163 of 163). The four
released levels' own checks and read-backs passed as in their release
records. The APB read check of 4.1 reads release 1.1's 43 registers and
not ``ID``; ``ID``'s value from the first ``pclk`` cycle after ``presetn``
is judged by the patched bench on the final netlist (``test=regs``, from
one random start).

An exception for the used spares
--------------------------------

An exception for the spare cells that ECO 2 uses was tried once more on
the release layout. With sign-off 1.6d, a copy of ``signoff/rba_eco2.toml``
with ``except`` set to the six used clusters, run with ``--only frozen`` on
the clean checkout's layout of ECO 2, fails:

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 114 s
           fail listed: 6 frozen.except names that match no change: spare_16_*, spare_17_*, spare_18_*, spare_19_*, spare_39_* and 1 more

The spares keep their masters and places and no kept item compares
connections, so nothing is excepted, and the configuration keeps no
exception, with the reason written beside the table.

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``2f52333`` with an empty ``HOME``, alone
on the machine: 22 passed, 0 failed, in 9 min 30 s. A second run alone, on
the record's commit ``7704a5d`` (documents only changed), passed the same 22
steps in 13 min 55 s. In the first run the longest steps were
the early sign-offs (183 s to 235 s each, the compact part's the longest)
and the three function sign-offs (154 s to 163 s). An earlier run of the
same steps beside a ``make signoff`` of four levels took 22 min 54 s, so CI
stays within its 20 minutes only on a machine that runs nothing as heavy
beside it.
