Release 5.1: level queue packing and the merge's isolation
==========================================================

Release 5.1 (``rba_lp1``) is release 5.0 with two faults of its RTL mended,
laid out again by 5.0's flow. Both faults are in every earlier release and
part, and both need new base layers; the Release notes list them as errata
of 1.0 to 5.0.

Faults and mends
----------------

**Level queue.** The packer closed the open level word in every cycle
without a pair (``rtl/rba_lvl_ingress.sv``), and the queue counts its room
in words (ready low above 29 words in use), so a lone entry took a word of
four. 5.1 closes a part-filled word in a cycle without a pair only while no
earlier word waits to be read (the queue's ``readable``, a compare of two
registered pointers, passed to the packer as ``waiting``). A lone entry into
empty queues still leaves at once, and the latency and throughput figures
are unchanged: ``test=workload`` 3,998 cycles for 1,999 records,
``test=latency`` 6 edges and 8 with one-pair beats back to back.

**Isolation into the merge.** The clamps of the switched lanes' merge flags
(ready, start, continuation, end) and idle flags took ``iso_en = (col_iso |
iso_core) & ~scan_mode``, so the pin changed the merge's ``go`` part way
through a ``clk_core`` cycle. In 5.1 those 20 clamps per block (16 AND, 4 OR,
the same cells by name) take ``merge_iso_en = iso_core & ~scan_mode``; the
port clamps keep ``iso_en``. A switched lane outside the active mask counts
as idle in the merge's idle reduction (``idle | ~active``), so that with
``clk_core`` stopped while ``col_iso`` rises and the rail goes off, the
first edges after ``clk_core`` restarts take nothing from the region before
``iso_core`` rises. 5.1 has its own RTL UPF (``lp1/rba.upf``) with the two
strategies on ``merge_iso_en``.

Why the idle term: without it (the same mend, ``idle = idle_clamped``), the
gate-level isolation check with ``clk_core`` stopped fails on a placed
netlist, since the region's unknown idle flag reaches ``core_idle`` at the
first edge after ``clk_core`` restarts:

.. code-block:: text

   isolation: phase 1, 48 records compared
   ERROR: checks/isolation_tb.sv:84: isolation: always-on register u_merge.core_idle$_SDFF_PP0_ is x at 931.300 ns (clk_core edge, region off)

With it, both isolation runs pass on 5.1's final netlist. A lane outside
the active mask accepts nothing, and it leaves the mask by a ``COMMIT``,
which needs the core disabled and flushed, by ``ISO_ERR``, which holds a
switched lane in reset, or by a core reset, so by reasoning it holds no
entry and the term changes no behaviour. That was not proved; sign-off's
bench, coverage, mutants and equivalence checks pass with it.

The ID reads 0x7200_0501.

A new layout, not an ECO: the first mend changes the close condition in
all seven lanes and adds a signal from each queue to its packer, and the
second moves the enables of 20 clamps to a new net and adds four gates.
Spare clusters could carry gates of that kind, but a metal-only change of
that spread was not tried; 5.0's flow lays out the mended RTL in about five
minutes.

Tests that fail before the mend
-------------------------------

The bench (``lp1/lp1_tb.patch`` on 5.0's bench) adds two cases inside
``test=stall``, so the bench keeps its twelve runs: lone entries with
gaps, and a lane-by-lane sender. Entries that lane 0 takes before its level
ready stays low for 64 cycles with nothing leaving:

=====================================  ===============  ===============
Pattern                                5.0's RTL        5.1's RTL
=====================================  ===============  ===============
one-pair beats, every second cycle     33 (fails)       117
one-pair beats, every third cycle      32 (fails)       116
one-pair beats, back to back           127              127
two-pair beats, every second cycle     66               122
lane by lane, 50-entry record          33, hangs        50 in 129 cycles
=====================================  ===============  ===============

``make lp1-bench-50`` runs ``test=stall`` of 5.1's bench on 5.0's RTL and
passes only when the run fails at those three places and nowhere else:

.. code-block:: text

   lp1-bench-50: the added cases fail on 5.0's RTL and nowhere else:
       lone entries, one-pair beats every second cycle: lane 0's level ready stayed low after 33 entries with nothing leaving, the floor is 60
       lone entries, one-pair beats every third cycle: lane 0's level ready stayed low after 32 entries with nothing leaving, the floor is 60
       lane by lane: the sender hangs, lane 0 took 33 of the 50 entries of its record and its level ready has been low for 305 cycles, so lane 1's record is never sent

Run on a copy of 5.0's sources with the design mend and without the bench
patch, the target fails as it should (``the added cases pass on 5.0's
RTL``). On 5.0's RTL the full 5.1 bench also fails ``schema``, ``reset``
and ``regs``, at their first ``ID`` read (0x7200_0500 against
0x7200_0501); with the expected ``ID`` held at 5.0's, the other eleven runs
pass there.

For ``col_iso`` the check that fails before the mend is sign-off's crossing
check with the pin declared as entering only its synchronizers (scheme
``synchroniser``), 5.1's entry. On 5.0's final netlist
(``signoff/rba_lp_iso_case.toml``):

.. code-block:: text

   FAIL  crossings    9 of 10 items passed, 48 s
           fail synchroniser/col_iso: col_iso reaches u_lane[0].u_slice.u_lvl_queue.u_ram.g_level.u_rf.ren_in, which is no flip-flop, col_iso reaches u_lane[0].u_slice.u_out_stage.u_head_gate.u_icg.ENA, which is no flip-flop, col_iso reaches u_lane[0].u_slice.u_out_stage.u_tail_gate.u_icg.ENA, which is no flip-flop and 2979 more

On 5.1's final netlist the same entry passes (``PASS  crossings  10 of 10
items passed``). No timed gate-level run with the pin's edge inside the
capture window was made: the project's gate-level runs are untimed.

Layout
------

5.1 runs 5.0's flow and settings on the mended netlist (22,332 cells
synthesized against 5.0's 22,284). Four threads and eight gave the same
``6_final.def`` (``dc4270d4…``). Sign-off of that first layout passed every
group it ran (power 25.315 mW, setup +121.7 ps, hold +8.07 ps), but the
metrics check failed the utilization:

.. code-block:: text

   metrics: utilization  54.2%                                  52.9% to 54.0%, routed         FAIL

Against 5.0's layout the standard cells grew by 31 um2: 65 more
``clk_core`` tree buffers (328 against 263, with 246 leaves against 219 for
the same 4,784 sinks, +12.7 um2), 186 more hold buffers (+7.6 um2), 84 more
setup buffers (+6.8 um2), and the rest in the logic. Most of the new hold
buffers sit on the output slots' head registers (260 against 88): their
data comes from the tail registers, and in lanes 1, 3, 5 and 6 the tree
clocks the tail registers' gate 13 to 21 ps before the head registers' gate
(FF, on the extracted layout), against lane 3 alone in 5.0.

Runs on that netlist, each in a scratch folder at four threads, judged on
the final layout by the metrics check (standard cells, taps and register
files over the core; 7,100.74 um2 is 54.0%):

.. list-table::
   :header-rows: 1

   * - Run
     - Flow's final setup, hold (ps)
     - Hold buffers
     - Used area (um2)
     - Utilization
   * - 5.0's settings
     - +126.9, +6.4
     - 2,644
     - 7,121.58
     - 54.16%, over
   * - tree skew limit 20 ps (``-max_skew``)
     - +99.2, +5.9
     - 3,012
     - 7,176.54
     - 54.58%, over
   * - tree skew limit 20 ps, sizing above 80 ps
     - +93.5, +5.8
     - 2,958
     - 7,161.55
     - 54.46%, over
   * - clusters of 64 sinks
     - +116.0, +4.3
     - 2,954
     - 7,117.16
     - 54.13%, over
   * - clusters of 64 sinks, sizing above 80 ps
     - +97.2, +6.3
     - 2,957
     - 7,113.80
     - 54.10%, over
   * - sizing above 50 ps
     - +82.7, +6.2
     - 2,455
     - 7,102.04
     - 54.01%, over
   * - sizing above 80 ps (release 5.1)
     - +104.0, +7.3
     - 2,455
     - 7,100.73
     - 54.00%

The tighter skew limit balanced the tree (7.6 ps) but raised its latency
from about 300 to 377 ps, and every lane input then needed more hold
delay. Clusters of 64 sinks took 45 leaves off the tree, but left the ECO
stage's hold at 4.3 ps and added 310 hold buffers. Sizing for power on
global routes, before hold is repaired, gives back the setup above its
margin as smaller cells; the slower cells spared 189 hold buffers, 94 of
them at the value queues' port registers and 54 at the level ports'. The
margin of 80 ps keeps the flow's final setup at +104.0 ps, far over the
30 ps that ``lp1-check-setup`` holds, and ends 0.01 um2 under the ceiling;
50 ps ended 1.3 um2 over it. The used-area figures of the scratch runs were
summed from their DEFs with the kit's cell sizes, and that sum gives 5.1's
7,100.73 um2, the metrics check's 54.0%. 5.1 is at the ceiling with no
margin (Closed and open in the README).

In the main build, ``lp1/settings.tcl`` (5.0's settings with
``power_setup_margin 80``) gave the scratch run's layout byte for byte:
``6_final.def`` sha256 ``4c11216c…68d29ee4``.

Sign-off
--------

``make signoff-lp1`` on that layout ran sign-off, the own checks,
final-netlist equivalence, the spare check and the hand-off read-back; all
passed but sign-off's ``record``, which had no row for ``rba_lp1`` yet. With
the figures written under ``rba_lp1`` in ``runs/signoff.csv``, sign-off
again on the same layout:

.. code-block:: text

   signoff 1.6d: rba_lp1 (block, asap7)
   PASS  crossings    10 of 10 items passed
   PASS  power        4 of 4 items passed, 395 s
   PASS  clocks       24 of 24 items passed, 676 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS rba_lp1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ====================
Figure                                 ``rba_lp1``
=====================================  ====================
power on ``test=workload`` (TT)        25.286 mW
setup, ``func`` and ``coloff`` at SS   +116.5 ps
hold, every mode at FF                 +7.51 ps
drop ``VDD``, ``VDD_COL``, ``VSS``     1.14%, 1.31%, 1.77%
utilization (metrics check)            54.0%
SLVT                                   0.3% (72 of 28,497)
cells synthesized, placed              22,332, 28,497
cell area (sign-off)                   4,271.1 um2
wire length                            180,127 um
port-register skew, SS                 22.2 ps of a mean of 297.7 ps
=====================================  ====================

Own checks on the final netlist and layout: scan shift (9 chains), reset
from X, isolation with ``clk_core`` running and stopped, the APB read check
with ``ID`` 0x7200_0501, the bench on the final netlist, the setup margin
(+104.0 ps by the flow's report, at least 30), metrics and rails passed;
``lp1-eq-final`` EQUIVALENT; spare check 63.7 um2 free, 1.44%; hand-off
views read back (SS models within +0.22 and -4.52 ps of flat timing, FF
within +0.09 and -3.22 ps; 12 isolation strategies over 456 clamps in the
netlist UPF; pin compatibility with 1.0: 1,446 of 1,446 signal shapes, 163
of 163 supply shapes, 1,447 of 1,447 pin-order lines).

Release runs
------------

The first release run, ``make signoff SIGNOFF_RUN_FLAGS=--release`` in a
clean clone of ``acd1ecd`` beside the locked copy, with no ``build/``
folder at the start, rebuilt all eight layouts byte for byte and gave
SIGNOFF PASS at every level, but exited 2 after 3,950 s: the pin
compatibility read-backs of the grade and the compact part found no 1.0
pin order.

.. code-block:: text

   handoff compat: FAIL format: [Errno 2] No such file or directory: 'build/flow/rba_pins.txt'
   make[3]: *** [grade8800/grade8800_handoff.mk:97: g8800-check-compat] Error 1

With 5.1 added, the levels run four at a time as g8800, compact, lp, lp1,
then rba, eco1, spare, eco2, and 1.0's own level, whose hand-off writes
``build/flow/rba_pins.txt``, came in the second group. ``make signoff`` now
builds that file before the levels, and every compatibility read-back
names it as a prerequisite (``ecad7b6``).

The release run, the same command in a clean clone of ``ecad7b6`` beside
the locked copy with no ``build/`` folder at the start, alone on the
machine, exited 0 after 3,493 s (58 min 13 s). Every level's ``signoff run
--release`` gave SIGNOFF PASS with the lock compared, and every own check,
equivalence check, spare check, hand-off view and read-back passed:

.. code-block:: text

   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba7200c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_lp1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

All eight ``6_final.def`` files equal the released and recorded ones byte
for byte: 1.0 ``9281fddf…08f95b55``, 1.1 ``e277dfd9…a254b065``, 2.0
``3f99b53e…7794dba6``, 3.0 ``98ed3513…e4af50d3``, 4.0
``0f10bfe2…92c3caf3``, 4.1 ``92d7f1a2…17354170``, 5.0
``753d60c9…c0b48f13`` and 5.1 ``4c11216c…68d29ee4``. 5.1's figures in this
run are the recorded ones (25.286 mW, setup +116.5 ps, hold +7.51 ps), and
its ``crossings``, ``goals`` and ``record`` passed.

CI (``.ci/run``) on a clean clone of ``53cec75`` with an empty ``HOME`` and
only ``PATH`` from the shell, alone on the machine: 33 passed, 0 failed in
5 min 25 s. CI was not run again on ``ecad7b6``, whose changes after
``53cec75`` are documents, a comment of ``lp1/settings.tcl`` and the order
of ``make signoff``'s first steps.
