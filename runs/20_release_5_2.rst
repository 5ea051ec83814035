Release 5.2: level packing without gaps
=======================================

Release 5.2 (``rba_lp2``) is release 5.1 with the level packer's close rule
mended, laid out again by 5.1's flow and settings.

Fault and mend
--------------

5.1 closed a part-filled level word only in a cycle without a new pair and
while no closed word waited to be read (``word_close = write_enable ?
fill_after == 4 : fill != 0 & ~waiting``). Entries that arrived while a
closed word waited stayed in the open word. It closed only after the last
closed word had been read into the RF output register, and then needed a
read, unpacking and the head register, so its first entry reached the head
one cycle after the entries ahead of it were used up. With lane 0 held back
and lanes 1 to 6 sending (0,2), (1,2), (1,2) and a chunk end one pair a beat
every second cycle, the record of three entries left in five cycles with
``out_valid`` low after its third data beat. 5.0 closed a word in every
cycle without a pair and showed no gap, but a lane then took only about 32
lone entries.

5.2 closes the open word when it is full and in every cycle in which at
most one closed word waits, with or without a pair. The queue compares its
two pointer registers and passes ``backlog`` (two or more closed words) to
the packer; a skip cycle, where a two-pair beat finds three pairs in the
open word, closes the old word and leaves the new one to the next cycle.
The rule that closes only in cycles without a pair, at most one word
waiting, was not taken: a record whose last entry sits in the open word
while the next record's pairs arrive every cycle keeps that word open until
it is full, and the gap comes back. The proof below, run on a scratch copy
of 5.2's RTL with that rule, found a counterexample to its first property
at step 8, and also with the entry behind the head accepted 8 and 16
cycles before the move. No bench case was run on that rule.

The rule costs about 145 cells in the seven packers and queues. With no
backlog a word now closes at its first write, so the latency with empty
queues falls from 6 edges (8 with one-pair beats back to back) to 5 in
both, and in the stall patterns a lane takes 113 to 120 level entries
against 5.1's 116 to 127.

Tests that fail before the mend
-------------------------------

5.2's bench (``lp2/lp2_tb.patch``) adds twelve cases to ``test=stall``:
records of 3, 4 and 5 entries, and one of 4 followed by one of 1, sent by
lanes 1 to 6 one pair a beat every second, third and fourth cycle and
closed by a chunk end, with lane 0 held back until 20 cycles after their
last level beat. Each record's data beats must be taken on consecutive
edges and its record end on the next one.

===================================  ===============  ===============
Records (cycles from first beat      5.1's RTL        5.2's RTL
to record end)
===================================  ===============  ===============
3 entries                            5 (fails)        4
4 entries                            6 (fails)        5
5 entries                            7 (fails)        6
4 and 1 entries                      6 and 2 (fails)  5 and 2
===================================  ===============  ===============

The figures are the same at all three spacings. ``make lp2-bench-51`` runs
5.2's ``test=stall`` on 5.1's RTL and passes only when all twelve cases fail
there and nothing else does:

.. code-block:: text

   lp2-bench-51: the added cases fail on 5.1's RTL and nowhere else:
       queued records of 3 entries, one pair every second cycle: the record took 5 cycles, not 4, with beats at +0 +1 +2 +4
       queued records of 4 and 1 entries, one pair every second cycle: the records took 6 and 2 cycles, not 5 and 2, with beats at +0 +1 +2 +4 +5 +6 +7
       (ten more lines of the same kind)

Run on a copy of 5.1's sources with the design mend, the target fails as it
should (``the added cases pass on 5.1's RTL``). On 5.2's RTL every case
passes, in Verilator and in the simulator, with the first beat 26 cycles
after the other lanes' last level beat, and so do the bench's other eleven
runs. Outside the committed bench, wider sweeps in scratch copies (record
lengths 1 to 12, pairs of records, spacings 0 to 6, lane 0 released after 0
to 24 cycles, late values) passed on 5.2; on 5.1 only single records of 3
to 5 entries and the pairs 3 + 1, 3 + 2 and 4 + 1 failed.

Proof of the close rule
-----------------------

``make lp2-prove-packing`` proves two properties on one lane's level path
(``checks/packing/``: the packer, the queue and the RF model under a harness,
with SymbiYosys and Yices). The harness tags one accepted entry (the only
one with an odd def), tracks its age, lets the merge move the lane whenever
its head is ready, and holds values at hand:

* ``ready_after_move``: when the lane is moved while the tagged entry,
  accepted three or more cycles earlier, stands behind the head, the head
  is ready in the next cycle;
* ``ready_until_full``: with nothing moved, the level ready falls only after
  a cycle with ``accept_enable`` low or once 60 entries are held.

=====================  ==================  ===============  ======
Task on 5.2's RTL      Mode                Result           Time
=====================  ==================  ===============  ======
``ready_bmc``          bounded, 40 cycles  pass             76 s
``ready_prove``        k-induction, k = 4  pass, unbounded  7 s
``ready_cover``        cover, 30 cycles    a move behind a  1 s
                                           20-cycle wait
``capacity_bmc``       bounded, 70 cycles  pass             121 s
``capacity_prove``     k-induction, k = 4  pass, unbounded  2 s
=====================  ==================  ===============  ======

Induction closes with lemmas on the packer's and queue's registers, which
every 5.2 task checks too. Three cycles is the smallest window: at two, the
entry is still between the port register and the RF read. Capacity holds
by induction at 83 entries as well, and a bounded run of 70 cycles found
the ready falling at 99, so the floor of this path lies between 83 and 99.

``make lp2-prove-packing-51`` runs the first property without lemmas on
5.1's RTL and passes only on a counterexample to it, found at step 8 in
about a second:

.. code-block:: text

   SBY [packing_fault] summary:   failed assertion packing_check.ready_after_move at packing_check.sv:165.13-165.66 step 8
   lp2-prove-packing-51: counterexample as expected

In that trace an entry X closes alone, the beat with the tagged entry and
one more is written while X's word waits to be read, 5.1 keeps that word
open, and it closes one cycle late, so the head is empty after X moves. On
5.1 the property fails at every window from 1 to 30 cycles within the
bound of 40. Both targets together took 1 min 51 s at four threads.
The harness leaves out the value queue, flushes after the first cycle,
changes of ``cfg_dmax`` and latency.

Layout
------

The mended netlist has 22,854 cells against 5.1's 22,332. About 145 are in
the packers and queues; the rest are the offset counters and the walker,
which synthesis mapped with more cells, since its estimate of the layout
now missed the clock by 14 ps where 5.1's met it with 3 ps to spare. With
5.1's settings unchanged (``lp1/settings.tcl``) the flow's ECO stage read
+93.3 ps of setup and +5.9 ps of hold, and the layout routed at 53.8%,
inside the window, with no further run. A second run from the floorplan at
four threads gave the same ``6_final.def`` (sha256 ``51b05ccb…``).

``make signoff-lp2`` on that layout passed sign-off, the own checks,
final-netlist equivalence, the spare check and the hand-off read-back,
except sign-off's ``record``, which had no row for ``rba_lp2``. The run
with ``--record`` on the same layout and the twelve cases in the bench
wrote the rows under ``rba_lp2`` in ``runs/signoff.csv``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 228 s
   PASS  power        4 of 4 items passed, 429 s
   PASS  ir           3 of 3 items passed, 475 s
   PASS  clocks       24 of 24 items passed, 642 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS rba_lp2: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ====================  ====================
Figure                                 ``rba_lp1``           ``rba_lp2``
=====================================  ====================  ====================
power on ``test=workload`` (TT)        25.286 mW             25.112 mW
setup, ``func`` and ``coloff`` at SS   +116.5 ps             +103.5 ps
hold, every mode at FF                 +7.51 ps              +6.57 ps
drop ``VDD``, ``VDD_COL``, ``VSS``     1.14%, 1.31%, 1.77%   1.09%, 1.39%, 1.80%
utilization (metrics check)            54.0%                 53.8%
SLVT                                   0.3% (72 of 28,497)   2.1% (600 of 28,383)
cells synthesized, placed              22,332, 28,497        22,854, 28,383
cell area (sign-off)                   4,271.1 um2           4,239.9 um2
wire length                            180,127 um            179,749 um
port-register skew, SS                 22.2 ps of 297.7 ps   24.1 ps of 295.0 ps
latency, ``test=workload``,            6, 8 edges            5, 5 edges
``test=latency``
=====================================  ====================  ====================

Own checks on the final netlist and layout: scan shift (9 chains), reset
from X, isolation with ``clk_core`` running and stopped, the APB read check
with ``ID`` 0x7200_0502 (181 reads known), the bench on the final netlist
(twelve runs), the setup margin (+93.3 ps by the flow's report, at least
30), metrics and rails (70,801 region cells on ``VDD_COL``, 468 clamps on
``VDD``) passed; ``lp2-eq-final`` EQUIVALENT; spare check 63.7 um2 free,
1.45%; hand-off views read back, with pin compatibility with 1.0 (1,447 of
1,447 pin-order lines).

Not checked
-----------

No bench case sends a next record whose start waits for a late value,
which by the merge rule holds the record in progress (Design review,
finding 74), nor ``out_ready`` low during the queued records. The latencies
of 6 and 8 edges for a start behind an open record are derived, not
measured.

Release run
-----------

The release commit is ``9631f8b``. ``make signoff
SIGNOFF_RUN_FLAGS=--release`` in a clean clone of it, beside the locked
copy and with no ``build/`` folder at the start, exited 0 after 5,231 s
(87 min 11 s; the last seven minutes beside a CI run):

.. code-block:: text

   === signoff-lp1: exit 0, log build/signoff/logs/lp1.log
   SIGNOFF PASS rba_lp1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-lp2: exit 0, log build/signoff/logs/lp2.log
   SIGNOFF PASS rba_lp2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   === signoff-eco2: exit 0, log build/signoff/logs/eco2.log
   SIGNOFF PASS rba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   exit 0 after 5231 s

Every level gave SIGNOFF PASS, and every own check, equivalence check,
spare check, hand-off view and read-back passed. All nine layouts were
rebuilt byte for byte (``6_final.def`` sha256, first eight digits):

=========  ==========  =========  ==========
Level      DEF         Level      DEF
=========  ==========  =========  ==========
rba        9281fddf    rba_eco2   92d7f1a2
rba_eco1   e277dfd9    rba_lp     753d60c9
rba8800    3f99b53e    rba_lp1    4c11216c
rba7200c   98ed3513    rba_lp2    51b05ccb
rba_spare  0f10bfe2
=========  ==========  =========  ==========

CI (``.ci/run``) on a clean clone of ``9631f8b`` with an empty ``HOME``
gave 39 passed, 0 failed in 7 min 50 s, beside the end of the release run;
on ``fcb3f71``, which differs only in a step's title, 39 passed in
6 min 54 s alone on the machine.
