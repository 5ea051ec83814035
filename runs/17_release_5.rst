Release 5.0
===========

Release 5.0 (``rba_lp``) has the release commit ``ed02279``: releases 1.0
to 4.1 as they were, with the power recovery added (``16_power_recovery``).
The RTL, patches and constraints of 1.0 to 4.1 are unchanged. The flow
scripts gained settings for 5.0 whose defaults leave the other levels as
they were (``place_routability``, ``place_clock_gates``, ``cts_options``,
``power_setup_margin``, ``eco_hold_target``, ``view_single_inputs``).

Layouts
-------

The clean-checkout ``make signoff`` below rebuilt every layout from an
empty build folder on ``ed02279``. The six released layouts equal the
released ones byte for byte, and 5.0's equals the one that
``16_power_recovery`` recorded:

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
     - ``0f10bfe2…92c3caf3``, as released
   * - ECO 2 (4.1)
     - ``92d7f1a2…17354170``, as released
   * - power recovery (5.0)
     - ``753d60c9…c0b48f13``, as recorded

Clean checkout and release runs
-------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` in a clean clone of
``ed02279`` beside the locked copy, with no ``build/`` folder at the start,
built 1.0 from synthesis to GDS, the sources and synthesis of ECO 1, ECO 2
and 5.0 and the tape-out base, then ran the seven levels at most four at a
time (four threads each), each with its flow to GDS, ``signoff run ...
--release``, its own checks, its hand-off views and their read-back. It
took 135 min 25 s alone on the machine, and exited 0. Each level's sign-off
against the release bars, with the lock compared:

.. code-block:: text

   === signoff-g8800: exit 0, log build/signoff/logs/g8800.log
   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-compact: exit 0, log build/signoff/logs/compact.log
   SIGNOFF PASS rba7200c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-lp: exit 0, log build/signoff/logs/lp.log
   SIGNOFF PASS rba_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-rba: exit 0, log build/signoff/logs/rba.log
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-eco1: exit 0, log build/signoff/logs/eco1.log
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   === signoff-spare: exit 0, log build/signoff/logs/spare.log
   SIGNOFF PASS rba_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-eco2: exit 0, log build/signoff/logs/eco2.log
   SIGNOFF PASS rba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The longest check of each was ``clocks`` (2,653 s to 2,912 s). The lock
passed on every level (``PASS  lock  3 of 3 items`` on the grade, the
compact part, 1.0 and 5.0, which have limits files of their own, 2 of 2 on
ECO 1, the tape-out base and ECO 2, which include 1.0's), ECO 1's and
ECO 2's frozen tables passed (6 of 6 items each), and 5.0's goals,
``power_mw`` at most 25.5 among them, passed:

.. code-block:: text

   signoff 1.6d: rba_lp (block, asap7)
   PASS  lock         3 of 3 items passed, 0 s
   PASS  power        4 of 4 items passed, 874 s
   PASS  ir           3 of 3 items passed, 1209 s
   PASS  clocks       24 of 24 items passed, 2821 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures of 5.0 in this run (``report.json``), equal to those recorded in
``16_power_recovery``:

=====================================  ====================
Figure                                 ``rba_lp``
=====================================  ====================
power on ``test=workload`` (TT)        25.193 mW
setup, ``func`` at SS                  +74.5 ps
setup, ``coloff`` at SS                +96.6 ps
hold, every mode at FF                 +7.39 ps
drop (worst rail)                      1.73%
utilization                            53.9%
cells placed, cell area                28,294, 4,260.8 um2
wire length                            177,526 um
port-register skew, SS and FF          14.3 ps, 17.6 ps
=====================================  ====================

Own checks and read-backs of 5.0, from the same run:

.. code-block:: text

   scan shift: PASS, 9 chains
   reset check: PASS, 900 clk_core cycles with every control output known
   isolation: PASS, 384 beats compared, 1213 samples with the region off, 3746 always-on registers
   isolation: PASS, 384 beats compared, 1249 samples with the region off, 3746 always-on registers
   apb read check: PASS, 181 register reads known, ID at 72000500, 1293 output beats, 5464 clk_core cycles
   bench on build/lp/flow/6_final.v: 12 runs, 12 passed
   setup margin: PASS, func_ss setup 68.0 ps against at least 30.0 ps
   metrics: PASS
   rails: PASS
   make lp-eq-final: EQUIVALENT (exit 0)
   spare_check: 56 clusters named, 56 whole and free, 11 in the configuration column
   spare_check: free spares 63.685 um2 of 4409.182 um2 of standard cells, 1.44% (bounds 1.0% to 2.0%)
   spare_check: PASS
   handoff lib: SS: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.19 ps ...
   handoff lib: FF: 1439 ports, 2820 setup and hold slacks compared, most optimistic +0.08 ps ...
   handoff: every view in build/lp/handoff reads back
   handoff compat: shapes signal 1446 of 1446 equal, supply 163 of 163 equal
   handoff compat: pin order 1447 of 1447 lines equal (1447 in the new file)
   handoff compat: the abstract and pin order equal the base

"The base" in the compatibility line is release 1.0's abstract and pin
order (``build/flow/6_final.lef`` and ``rba_pins.txt``): every signal pin
(1,446 of 1,446 shapes), the supply shapes (163 of 163) and the pin order
(1,447 of 1,447 lines) of 5.0 equal 1.0's. The models were written with the
inputs of a gate that carry one signal timed one by one
(``16_power_recovery``, section Timing model read-back). The other six
levels' own checks and read-backs passed as in their release records; their
SS models read back with their worst port 19.1 to 21.2 ps pessimistic, each
on an ``apb_paddr`` hold, inside the 25 ps bound.

The equivalence line stands for the equivalence checker's verdict line,
shortened. The figures of this record were read from the clean clone's
``build/`` folder after the run; logs, netlists and databases are not
committed.

CI
--

``.ci/run`` on a clean clone of ``ed02279``, with an empty ``HOME`` and
no other variable from the shell but ``PATH``, alone on the machine after
the release run, gave 28 passed, 0 failed in 12 min 38 s. Its step for the
added ``presetn`` case on 4.1's RTL passes because the bench fails there
(``verilator: 0 passed, 1 failed``), as it must.

Not done or not judged
----------------------

- The run was made once; a second clean-checkout run was not made.
- The time of each level alone was not measured; the seven levels took
  135 min 25 s together, against 141 min 27 s for the six of 4.0's release
  run.
