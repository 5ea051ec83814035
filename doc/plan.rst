Plan of rba
===========

``rba`` takes up to seven nested columns, each coded as a stream of repetition
and definition levels (4 bits each, nesting depth up to 4) with a separate
stream of values, and emits them aligned on record boundaries. Every lane
holds one column. All lanes leave together, one entry per lane per output
beat, and every record is closed by a beat with ``out_end`` high, so sibling
fields release their offsets and validity in the same cycles. A record whose
longest column has n entries leaves in n + 1 beats.

The block sits beside one DDR5-7200 channel of the query offload chip, which
carries four copies. It runs at 900 MHz (``clk_core``, 1.111 ns) in ASAP7,
with an APB4 port on ``pclk`` (100 MHz, asynchronous) for the schema. The
lane count is the parameter ``LANES``, which may be 5 to 7. It is 7 in this
release, the count nearest the planned size after the first synthesis (runs
record, First synthesis and the lane count). Lanes 3 to 6, with their RFs,
sit in the placement region ``PD_COL`` on the switched rail ``VDD_COL``.
Everything else is on ``VDD``. Both rails are 0.7 V. The speed grade
``rba8800`` runs the same function at 1.1 GHz beside a DDR5-8800 channel, as
described under Speed grade 8800, and the compact part ``rba7200c`` runs
release 1.1's function at 900 MHz in the chip's narrower slot, as described
under Compact part. The tape-out base ``rba_spare`` (release 4.0) lays out
release 1.1's function again with spare cells, and ECO 2 (``rba_eco2``,
release 4.1) adds an ``ID`` register to it by metal only, as described under
Tape-out base and ECO 2. Release 5.0 (``rba_lp``) is 4.1's function laid out
again for less power, as described under Power recovery.

What is seen at the ports and registers is specified in the Interface of rba,
and this plan does not repeat it. Here we explain how the block is built,
and derive its main sizes, budgets and margins. The flow has now run at
seven lanes through routing. Where a run gives a figure, this plan gives the
measured figure and names the run and its report. The other figures come
from arithmetic on the kit's views and the requirements. The runs record
lists the runs.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 22 54

   * - Unit
     - Clock, domain
     - Job
   * - ``rba_lvl_ingress``
     - ``clk_core``, lane
     - port register, packs level pairs into RF words, writes the level RF
   * - ``rba_lvl_queue``
     - ``clk_core``, lane
     - level RF (``fakeregfile_32x46``), pointers, read prefetch, head pair
   * - ``rba_val_queue``
     - ``clk_core``, lane
     - value RF (``fakeregfile_128x64``), pointers, two-entry prefetch
   * - ``rba_offset_gen``
     - ``clk_core``, lane
     - four 32-bit list counters, offset and validity of the head entry
   * - ``rba_out_stage``
     - ``clk_core``, lane
     - the lane's slice of the two-beat output buffer
   * - ``rba_merge``
     - ``clk_core``, ``PD_TOP``
     - the one-cycle decision, output buffer control, record-end beat,
       flush
   * - ``rba_apb``
     - ``pclk``, ``PD_TOP``
     - APB4 slave and registers
   * - ``rba_schema``
     - ``pclk``, ``PD_TOP``
     - the 32 node registers
   * - ``rba_walker``
     - ``pclk``, ``PD_TOP``
     - steps the nodes, checks them and derives the lane settings
   * - ``rba_cfg_xfer``
     - ``pclk`` to ``clk_core``
     - hands the settings to shadow registers in ``clk_core``, carries
       ``ENABLE`` in and status out
   * - ``rba_clamp``
     - ``PD_TOP``
     - one kit AND or OR cell on every signal that leaves a switched lane

The lane units are grouped in ``rba_lane``, instantiated as
``u_lane[i].u_slice``. The configuration units are grouped in
``rba_config`` (``u_config``), the merge is ``u_merge`` and the clamps of
lane i are ``u_clamp[i].u_iso``. The flow finds the region, the clamps and
the RFs by these names. RFs, clock gates and synchronizers are reached only
through the wrappers ``rba_ram_2p``, ``rba_clock_gate`` and ``rba_sync``.

Every flop resets synchronously, because the kit's scan flops have no
asynchronous reset. Each reset pin passes a two-flop synchronizer in its own
clock domain.

Data flow through a lane
------------------------

**Ingress and packing.** A level beat carries two pairs. The port register
takes it when ``in_lvl_ready`` and ``in_lvl_valid`` are both high. The
packer never stalls, so the ready is a plain register that leaves room in
the queue for the beats already accepted, and no skid register is needed.
Empty slots (rep 15) are dropped here. The packer collects pairs into a
46-bit word of four pairs (32 bits), a fill mask (4), a record-start flag
per pair (rep 0) and a value-present flag per pair (def at least ``D``,
never for a chunk end). Two bits are unused. Pairs are written into the open
word as they arrive, under the RF's bit mask. The word is closed when it is
full, and in every cycle in which at most one closed word waits to be read,
with or without a new pair. The queue tells the packer when two or more
closed words wait (``backlog``, compared in the same cycle from its two
pointer registers; the read pointer advances when the RF read is issued). A
word reaches the head two edges after the edge that closes it (RF read, then
head register), and in between the RF output register and the one waiting
word supply the head, so a word closed this early is never late. A record
whose entries are all in the queue, together with the entry that follows it
on each lane (the next record's start or a chunk end, with its value where
it has one), therefore leaves a beat a cycle. A proof on one lane's level
path (``make lp2-prove-packing``) shows that a moved lane's head is ready in
the next cycle whenever an entry accepted three or more cycles earlier
stands behind it. Only a backlog keeps a part-filled word open, and a
backlog builds only while pairs arrive faster than the lane emits them, as
when the lane is held, so entries that arrive one at a time behind it share
words. The whole fill mask is written with every write, so a word that stays
part-filled never shows pairs of an earlier lap. A lane then takes well over
the 60 entries that the Interface promises however the pairs come: 113 to
120 in the bench's stall patterns (the Release notes of rba give the limits
of earlier releases). A two-pair beat that finds three pairs in the open
word closes it as it stands and opens the next word with both pairs, which
can close from the next cycle on.

**Level and value queues.** Each lane has a level RF of 32 words, which is
128 entries, and a value RF of 128 words of 64 bits. The value stream has
its own ready, which depends only on room in the value RF. It never waits
for level readiness, because a sender is allowed to deliver values ahead of
or behind their entries in any amount. An RF address is never read in the
cycle that it is written.

**Head and prefetch.** The level queue unpacks the oldest pair into the head
register, and the value queue keeps two values prefetched. A head is ready
to advance when its level entry is there and, if its value is defined, the
value is at the front of the value prefetch. The lane presents registered
flags for its head to the merge: ready, record start, continuation and chunk
end. The flags for the next cycle are computed from the prefetched entry, and
the RF read for the entry after it is started from the same cycle's advance
bit. That way a lane can advance every cycle with nothing but registers at
the start of the merge loop.

**Offset generation.** ``rba_offset_gen`` keeps the counters ``C[1]`` to
``C[4]`` and prepares the head entry's offset and validity one cycle ahead,
so the advance bit only selects and loads them. There is no adder in the
merge loop. The counters restart at a dropped chunk end, at a flush and at a
core reset.

**Output slice.** Each lane owns its slice of the two-beat output buffer.
The slice's head registers drive the lane's ``out_*`` port bits directly, so
an output port sees one flop and, on a switched lane, one clamp. The wide
slot registers sit behind clock gates. Every gate's enable is ORed with the
domain's synchronous reset (and with ``iso_core`` in the region), because a
gated flop would otherwise miss its reset.

Merge
-----

The merge rule is given in the Interface of rba, section Merge rule. In
short, the merge waits while any active lane has no entry ready, emits a
data beat in which the lanes with an entry of the open record advance, and
emits the record-end beat once every active lane waits at the next record's
start or at a chunk end. A chunk end is dropped in that same cycle and costs
no beat. Waiting for every lane keeps the lanes aligned within a record even
when one lane's entry arrives late.

``out_ready`` is registered before the merge sees it. The merge therefore
emits a beat whenever the output buffer holds fewer than two beats, and the
second slot absorbs the cycle in which a stall on ``out_ready`` is not yet
known. With ``out_ready`` held high the buffer never fills and the merge can
emit a beat every cycle.

Merge loop timing
~~~~~~~~~~~~~~~~~

The decision is one cycle and closes a loop. Flag flops in every lane feed a
reduction at the merge, and the advance bits return to every lane to select
the next head. The switched lanes' flags pass their clamps on the way out.
The merge sits at the middle of the west side, just south of the region.
The budget below was made at six lanes, with bands of about 26.7 um and the
farthest band centres about 67 um from the merge, so it allows 70 um of wire
for each leg. At seven lanes the bands are 21.02 um, and in the routed
layout the band centre of lane 6 lies about 75 um from the merge's cells and
that of lane 0 about 51 um. At the slow corner (SS, 0.63 V, 100 C) the
budget is:

.. list-table::
   :header-rows: 1

   * - Step
     - ps
   * - flag flop, clock to output
     - 55
   * - clamp (switched lanes)
     - 20
   * - 70 um of wire to the merge
     - 60
   * - reduction across the lanes, with buffer count and ``open``
     - 80
   * - 70 um of wire back
     - 60
   * - fan-out of the advance bit to about 400 loads per lane
     - 100
   * - head select
     - 40
   * - setup
     - 25
   * - total
     - 440

The period of 1,111 ps less 33 ps of setup uncertainty leaves 1,078 ps, and
5% of the period for the derates leaves about 1,020 ps. The loop uses 440 ps
of that, so the margin is about 580 ps. We keep it because the wire figures
assume repeaters at their best spacing and because the fan-out tree depth is
known only after placement. Where the advance bit ends at an RF read pin, the
setup time comes from the RF's typical-only timing view, so that part of the
budget is an estimate. The reduction must stay a few AND and OR levels over
``LANES`` with nothing arithmetic in it.

The routed run at seven lanes (``make final``, extracted layout,
``build/flow/6_final_timing.rpt``) measures the loop at SS in ``func``:

.. list-table::
   :header-rows: 1

   * - Paths
     - Worst setup slack (ps)
   * - level queue head to level queue
     - +210.0
   * - level queue head to output slice
     - +210.3
   * - level queue head to offset counters
     - +218.0
   * - whole block
     - +167.1

The loop closes with about 210 ps to spare, far less than the 580 ps of the
budget, so the budget's step figures were low. The worst path of the block
is not in the loop.

The same numbers check the lane ports. An input path has 1,111 - 445 - 33 =
633 ps from the pin to the port register, and an output path 1,111 - 500 -
33 = 578 ps from the output register to the pin, both before derates.

Latency
-------

With empty queues a level entry takes the following path. Edges are counted
from the ``clk_core`` edge at which the entry is accepted, up to the edge at
which its beat is taken.

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Register
   * - 0
     - accepted into the port register
     - port register
   * - 1
     - pairs and their flags written into the open word of the level RF,
       which is closed at once since no closed word waits, write pointer
       advanced
     - level RF word, write pointer
   * - 2
     - RF read into its output register, which is the prefetch
     - RF output register
   * - 3
     - head register and its flags presented to the merge
     - head register, head flags
   * - 4
     - merge decision loads the output slot, ``out_valid`` rises
     - output slot
   * - 5
     - beat taken with ``out_ready`` high
     -

That is five cycles against the limit of nine, for beats of one pair or two
into empty queues, since with no backlog every word closes at its first
write, and for an entry that the merge takes at once: a continuation, or a
start while no record is open. A start that arrives while the previous
record is still open first lets that record's record-end beat go, so its
data beat is taken at edge 6, and a two-pair beat of two one-entry records
waits for two record ends, which gives 8 for its second entry. These two
figures are derived from the table and the merge rule and are not measured
by the bench. The value of a defined entry is written into the value RF at
edge 1 and read at edge 2, and a value in that read already counts as at
hand when the head flags are computed, so it is never later than its level
entry. A value that arrives after its entry also leaves five edges after it
is accepted. The bench at seven lanes measures both paths. ``test=workload``
gives ``bench_latency_cycles`` = 5, from the last lane's first accepted
entry to the first beat taken, with beats of two pairs. ``test=latency``
sends one-pair beats back to back into empty queues on all seven lanes, each
record closed by a chunk end so that no queue builds up, and measures 5
edges for every one of its 301 entries (``bench_max_latency_cycles`` = 5).
Releases up to 5.1 close a word one cycle after its first write at the
earliest and give 6 and 8 (Release notes of rba).

Throughput
----------

The workload streams one-entry records on every lane with ``out_ready`` held
high. Each record is one data beat and one record-end beat, and the merge
emits one beat per cycle, so a record leaves every two cycles. The bench at
seven lanes (``test=workload``, ``build/bench7``) measures 3,998 cycles for
1,999 records, exactly 2.0. Three points make the ratio come out at exactly
2.0:

* ``workload_cycles`` counts from the first ``out_end`` beat to the last,
  and ``workload_records`` counts the records that end after the first. The
  pipeline fill is outside the window, and N records inside it take 2N
  cycles.
* The chunk end that closes the stream is dropped in the record-end cycle
  and adds no beat.
* The two-beat output buffer hides the registered ``out_ready``, and the
  lanes prefetch their next head from the same cycle's advance bit, so no
  bubble appears.

Offsets and validity
--------------------

The rule is given in the Interface of rba, section Offsets and validity. Each
lane counts the elements at each list level, ``C[1]`` to ``C[R]``, and an
entry's offset is taken before it is counted. A fully defined entry sends
``C[R]``, its slot index in the innermost list. An entry that stops at
level ``e`` sends ``C[e+1]``, where its empty or null list starts. The
receiver gets the outer levels by counting from ``out_level``. The examples
below start at the beginning of a chunk. Validity is written as {value
defined, list slot present}.

**Depth 1.** A required list of optional int64 (``R`` = 1, ``D`` = 2,
``T`` = (1)), records [1, null, 3], [] and [4]:

.. list-table::
   :header-rows: 1

   * - Entry
     - {rep, def}
     - ``e``
     - ``out_offset``
     - validity
     - ``C[1]`` after
   * - 1
     - {0, 2}
     - 1
     - 0
     - 2'b11
     - 1
   * - null
     - {1, 1}
     - 1
     - 1
     - 2'b01
     - 2
   * - 3
     - {1, 2}
     - 1
     - 2
     - 2'b11
     - 3
   * - (empty list)
     - {0, 0}
     - 0
     - 3
     - 2'b00
     - 3
   * - 4
     - {0, 2}
     - 1
     - 3
     - 2'b11
     - 4

**Depth 2.** The Interface of rba, section Offsets and validity, works the
records [[1, 2], [3]], [[4]], [] and [[]], including an empty record and an
empty inner list.

**Depth 3.** A required list<list<list<int64>>> (``R`` = 3, ``D`` = 3,
``T`` = (1, 2, 3)) with the records [[[1, 2]]], [[[1], [2]]] and
[[[1]], [[2]]] in a row. These are the records that showed, in the design
review, that offsets and values alone lose the nesting.

.. list-table::
   :header-rows: 1

   * - Record
     - Entry
     - {rep, def}
     - ``out_offset``
     - validity
     - ``C[1]``, ``C[2]``, ``C[3]`` after
   * - [[[1, 2]]]
     - 1
     - {0, 3}
     - 0
     - 2'b11
     - 1, 1, 1
   * -
     - 2
     - {3, 3}
     - 1
     - 2'b11
     - 1, 1, 2
   * - [[[1], [2]]]
     - 1
     - {0, 3}
     - 2
     - 2'b11
     - 2, 2, 3
   * -
     - 2
     - {2, 3}
     - 3
     - 2'b11
     - 2, 3, 4
   * - [[[1]], [[2]]]
     - 1
     - {0, 3}
     - 4
     - 2'b11
     - 3, 4, 5
   * -
     - 2
     - {1, 3}
     - 5
     - 2'b11
     - 4, 5, 6

Values, offsets and validity step the same way in all three records. Only
the second entry's rep (3, 2 and 1) tells them apart, which is why every lane
drives ``out_level``. From it the receiver counts ``C[1]`` and ``C[2]`` and
finds, for example, that the third record holds two level-2 lists.

**Depth 4.** A list of lists of lists of lists of optional int64, with four
repeated groups and an optional leaf (``R`` = 4, ``D`` = 5,
``T`` = (1, 2, 3, 4)), and the single record [[[[1, null]], [[]]], []]:

.. list-table::
   :header-rows: 1

   * - Entry
     - {rep, def}
     - ``e``
     - ``out_offset``
     - validity
     - ``C[1]`` to ``C[4]`` after
   * - 1
     - {0, 5}
     - 4
     - ``C[4]`` = 0
     - 2'b11
     - 1, 1, 1, 1
   * - null
     - {4, 4}
     - 4
     - ``C[4]`` = 1
     - 2'b01
     - 1, 1, 1, 2
   * - [[]]
     - {2, 3}
     - 3
     - ``C[4]`` = 2
     - 2'b00
     - 1, 2, 2, 2
   * - []
     - {1, 1}
     - 1
     - ``C[2]`` = 2
     - 2'b00
     - 2, 2, 2, 2

The third entry opens a new level-3 list holding one empty level-4 list,
which starts at element 2. The fourth opens a new level-2 list that is empty
and starts at element 2 of level 2. The final counts match the record: two
elements at each level.

Configuration and crossings
---------------------------

Software disables the core, writes ``NODES`` and ``NODE[n]``, and writes
``COMMIT``. The walker steps one node per ``pclk`` cycle, derives ``R``,
``D`` and ``T[k]`` for each leaf's lane and stops at the first error. Its
results go to scratch registers, and only a schema that passes every check
is copied into the transfer registers that ``LANE_CFG`` reads. A rejected
schema leaves the transfer registers and the core as they were. The
transfer registers have no reset, so from release 1.1 on (ECO 1) the read
mux passes them only while ``CFG_VALID`` reads 1, and their power-up state
never reaches ``apb_prdata``.

The transfer registers are handed to the core with a four-phase
request/acknowledge handshake through ``rba_sync``. The core loads its
shadow registers and the active-lane mask on the rising edge of the
synchronized request, sets its configuration-valid flag and raises the
acknowledge. The transfer registers are stable from before the request rises
until the acknowledge returns, and presetn does not clear them, so the core
can never load torn settings. The active mask changes only with this load,
at a core reset, or when ``iso_core`` drops the switched lanes.

``ENABLE`` reaches the core through a pclk register that follows
``CTRL.ENABLE`` only when the core's acknowledge (``en_core`` synchronized
back) equals it. A disable is therefore always seen by the core and followed
by a full flush, however soon software writes again. ``BUSY`` is high while the
walker runs, while a transfer is in flight, while the core has not followed
the last change of ``ENABLE``, and during a flush. The writes that are
refused while ``BUSY`` or ``ENABLE`` is high are listed in the Interface of
rba, section Registers.

Disabling stops ingress as soon as the core sees ``en_core`` fall. The merge
emits no new beat, and once ``out_ready`` has taken the beats already in the
output buffer, the queues, heads, counters and the flag ``open`` are cleared
and ``core_idle`` rises. Disabling in mid-record therefore cuts the record
short, and no stall of a sender can hold off the flush.

Status returns to ``pclk`` bit by bit through ``rba_sync``: ``core_idle``,
the core's configuration-valid flag, ``ISO_ERR`` and each bit of the active
mask. ``CFG_VALID`` is the core's flag, hidden while the walker or the
transfer runs, so a rejected ``COMMIT`` shows the old flag again.

Every crossing is listed below. Each is bounded in the constraints by a
maximum delay of one ``clk_core`` period with no hold check, which keeps the
settings bus settled two cycles before the synchronized request can load it.

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Crossing
   * - settings, active mask
     - ``pclk`` to ``clk_core``
     - held stable, loaded on the synchronized request
   * - request, acknowledge
     - both ways
     - ``rba_sync`` each way
   * - ``ENABLE``
     - ``pclk`` to ``clk_core``
     - ``rba_sync``, acknowledged by ``en_core``
   * - ``core_idle``, configuration valid, ``ISO_ERR``, active mask
     - ``clk_core`` to ``pclk``
     - ``rba_sync`` per bit
   * - ``col_iso``
     - pin to ``clk_core`` and ``pclk``
     - ``rba_sync`` in each, and directly to the clamps
   * - ``rst_core_n``, ``presetn``
     - pin to own domain
     - ``rba_sync`` in each

Resets
------

Each reset works alone and clears only its own domain. The pin is
asynchronous. Its synchronizer's output rises at the second edge of the
domain's clock after the pin falls, and every register of the domain clears
at the following edge. No port may accept a transfer while the logic behind
it is in reset, so the readys, ``out_valid`` and ``apb_pready`` are qualified
with the synchronized reset and fall in the first cycle that it is high.

Core reset alone
~~~~~~~~~~~~~~~~

``rst_core_n`` is pulsed while ``pclk`` runs on:

#. The pin falls. Two ``clk_core`` edges later the core reset is high, and
   from that cycle the lanes' readys and ``out_valid`` are low.
#. At the next edge the queues, packers, heads, counters, output buffer,
   flag ``open``, shadows, configuration-valid flag, active mask and
   ``ISO_ERR`` clear. ``iso_core`` goes to 1, which closes the clamps and
   holds the switched lanes in reset. Every lane drives an absent entry.
   Entries accepted before the reset and any record in progress are lost,
   and no record-end beat follows a cut record.
#. While the pin is low the APB side goes on. ``STATUS`` shows
   ``CFG_VALID`` = 0 once it has crossed, and ``CTRL.ENABLE`` keeps its
   value.
#. The pin rises and the core reset falls two edges later. ``iso_core``
   follows ``col_iso`` after its synchronizer, and ``en_core`` follows
   ``ENABLE``. The readys and ``out_valid`` stay low, because the core has no
   valid configuration, so a transfer offered in the first cycle after the
   reset is not taken.
#. Software writes ``ENABLE`` = 0, waits for ``IDLE`` 1 and ``BUSY`` 0,
   writes ``COMMIT`` (the schema registers are intact) and enables again. A
   ``COMMIT`` whose walk or transfer overlaps a core reset completes after
   it, and the core then holds either the new settings, with ``CFG_VALID`` 1,
   or no configuration, with ``CFG_VALID`` 0.

APB reset alone
~~~~~~~~~~~~~~~

``presetn`` is pulsed while ``clk_core`` runs on:

#. The pin falls. Two ``pclk`` edges later the APB reset is high and
   ``apb_pready`` is low, so no access completes.
#. At the next edge ``CTRL``, ``NODES``, the node registers, the walker,
   ``SCHEMA_ERR``, ``ERR_CAUSE`` and the handshake request clear. The
   transfer registers keep their values.
#. With ``ENABLE`` cleared the core sees ``en_core`` fall a few ``clk_core``
   cycles later and disables and flushes exactly as after a write of
   ``ENABLE`` = 0. It keeps its shadows and its configuration-valid flag. A
   handshake in flight is abandoned, and the core holds the old settings or
   the new ones depending on whether it had loaded them.
#. The pin rises and the APB reset falls two edges later, and
   ``apb_pready`` rises at the next edge. The first access completes
   normally. ``STATUS`` reads ``CFG_VALID`` = 1 if the core held
   a configuration, and ``BUSY`` = 1 until the flush is seen finished, and
   then ``IDLE`` = 1.
#. Software waits for ``BUSY`` to fall and may enable again, which runs the
   old configuration. The schema must be written again before the next
   ``COMMIT``. If the reset may have hit a ``COMMIT``, software commits again
   to know which settings the core holds.

Switched lanes
--------------

``col_iso`` passes a two-flop synchronizer in ``PD_TOP`` whose output
``iso_core`` resets to 1. The clamps on signals that leave the block take
``col_iso`` or ``iso_core`` (``iso_en``), so they close as soon as the pin
rises, even with ``clk_core`` stopped or in reset. The clamps of the merge
flags and idle flags, which feed ``clk_core`` registers, take ``iso_core``
alone (``merge_iso_en``), so every register of the merge sees the switched
lanes leave at the same edge, the one at which ``merge_active`` drops them;
the pin itself reaches no register but its two synchronizers. ``scan_mode``
forces both enables open. All clamps open in the cycle that the region leaves
reset. While ``iso_core`` is 1 the switched lanes are held in synchronous
reset, and the merge and the idle reduction treat them as inactive. A
switched lane outside the active mask also counts as idle, so that with
``clk_core`` stopped while the rail goes off, the first edges after it
restarts take nothing from the region before ``iso_core`` rises.

About 115 signals leave each switched lane, each through one kit cell placed
in the always-on area:

.. list-table::
   :header-rows: 1

   * - Signals
     - Off value
     - Cell
   * - ``in_lvl_ready``, ``in_val_ready``
     - 0
     - AND
   * - ``out_value``, ``out_offset``, ``out_validity``
     - 0
     - AND
   * - ``out_level`` rep bits [7:4]
     - 1
     - OR
   * - ``out_level`` def bits [3:0]
     - 0
     - AND
   * - merge flags (ready, start, continuation, end), on ``merge_iso_en``
     - 0
     - AND
   * - the lane's idle flag, on ``merge_iso_en``
     - 1
     - OR
   * - the lane's ``scan_out``
     - 0
     - AND

A clamped lane thus reads as absent (``out_level`` = 8'hF0), has no entry for
the merge, and counts as idle, so software can reconfigure the block with
``VDD_COL`` off.

**Power-down.** Software first commits a schema with no leaf on the switched
lanes and leaves the block disabled and idle. Then:

#. The power manager raises ``col_iso``. The clamps on the ports close at
   once.
#. Two ``clk_core`` edges later ``iso_core`` is 1, the clamps towards the
   merge close and the switched lanes are held in reset.
#. At least four ``clk_core`` cycles after ``col_iso`` rose, ``VDD_COL`` may
   be removed. The four cycles cover the synchronizer, the reset edge and one
   cycle to spare. In this sequence ``clk_core`` may be stopped through them.

**Power-up.**

#. ``VDD_COL`` returns with ``col_iso`` still high and ``clk_core`` running.
   The region's flops come up unknown and are held in synchronous reset by
   ``iso_core``, and the closed clamps keep the unknowns in.
#. At least four ``clk_core`` cycles after ``VDD_COL`` is back, the power
   manager lowers ``col_iso``. By then every region flop, gated ones
   included, has seen a reset edge.
#. Two edges later ``iso_core`` falls and the clamps open. The counters of
   the switched lanes start from 0.
#. Software commits a schema with leaves on the switched lanes and enables.

If ``col_iso`` rises while a switched lane is in the active mask, ``ISO_ERR``
is set and those lanes leave the mask, as the Interface of rba states in
section Switched lanes. The other lanes go on, still aligned, provided that
``clk_core`` runs four cycles before ``VDD_COL`` goes.

The UPF (``upf/rba.upf``) declares ``PD_TOP`` and ``PD_COL``, their supplies,
the power states ``all_on`` and ``col_off``, and the isolation strategies
that the clamps implement. From release 5.1 the RTL UPF is written by
``scripts/upf_level.py`` from ``upf/rba.upf``, all but its isolation, and
``lp1/rba_isolation.upf``, with the merge's clamps on ``merge_iso_en``, so it
declares the supplies and power states of the netlist UPF, which is written
from the same file. ASAP7 has no
isolation or switch cells, so the UPF documents the intent and the clamps are
plain gates kept by name.

Cells that placement, repair and the clock tree add belong to no domain at
first. After every step that adds cells, a flow step gives each new cell a
domain from its connections. A cell whose driver and loads all lie in the
region joins the region's group, and a clamp's data input counts as a region
load. Any other cell stays outside. A region driver reaches an always-on
input only through a clamp's data input, and a check on the placed and the
routed design holds to this.

Floorplan
---------

The die is a rectangle 1.6 times as tall as it is wide, north up. The 53%
utilization (cells, taps and macros over the core) is the target for the
routed design, and it may not fall below 52.9%. Synthesis underestimates the
final area, because scan flops, port buffers, taps, hold buffers at the RF
inputs and repair come later, so the core is sized from the projected final
cell area plus the RFs. The projection is ``area_growth`` times the
synthesized area with scan flops. The routed design of commit ``bee3c78``
had 4,277.0 um2 of cells and taps against 3,692.6 um2 synthesized, so the
factor is 1.158.

The die's width is solved from the core area, the 2.16 um core margin and
the 1.6:1 aspect ratio, and rounded to the nearest 0.432 um step, which is
both a site and an M5 track pitch. Its height is then the whole number of
0.27 um rows nearest to 1.6 times the width. Rounding both up, as the first
floorplans did, left the routed design at 52.4%. Rounding the width down put
it at 53.9%, with 65 um2 more cells after the tree and repair than at the
nearest step. The sizes at seven lanes are under Sizes and margins.

**Pins.** Every lane port is on the long west edge, in the neighbouring
decoder's column-major order. Lane 0 is at the south. Each lane's ports are
contiguous in the order ingress levels, ingress values, outputs. The three
common output pins (``out_valid``, ``out_ready``, ``out_end``) sit between lane 2,
the last always-on lane, and lane 3. Pins alternate between M4 and M6.
``apb_*``, the clocks, the resets, ``col_iso`` and the scan pins are on the
east edge.

**Lane bands.** Each lane takes a band of the core height divided by
``LANES``, 20.91 um at seven lanes. Its ingress, output and offset logic lies
in the western part of the band, behind its pins.

**RFs.** All RF pins are on the macro's west edge (M4), so every RF is placed
in orientation R0 or MX, facing west toward its lane's logic. The level RFs
(6.08 by 16.8 um) form one column, each centred on its band. The value RFs
(8.36 by 33.6 um) are taller than a band, so they are staggered in columns
east of the level column, each as close to its band centre as the region
boundary allows. The floorplan script computes the columns from ``LANES``
and adds one where two RFs of a domain would leave less than a halo between
them. At seven lanes it makes three value columns
(``build/flow/2_floorplan.rpt``, which gives each RF's place and
orientation):

.. list-table::
   :header-rows: 1

   * - Column
     - x (um)
     - Lanes
   * - level RFs
     - 23.328
     - 0 to 6, R0 and MX alternating
   * - value RFs 0
     - 36.720
     - 0 and 4
   * - value RFs 1
     - 52.272
     - 1, 3 and 6
   * - value RFs 2
     - 67.824
     - 2 and 5

Every value RF is in R0. Signals cross the RFs on M5 to M7, since the RFs
block only M1 to M4.

**Region.** ``PD_COL`` covers the bands and RFs of lanes 3 to ``LANES - 1``,
lanes 3 to 6 at seven lanes. It leaves out an always-on strip 5.184 um wide
along the west edge, for the switched lanes' port buffers and output clamps,
and the east column. The strip's width comes from the power grid. The
always-on M9 ``VDD`` strap nearest the west edge lies at 5.30 to 6.22 um,
and with the region's edge at 6.48 um the grid generator cut it at the
region and filled the strip with two straps 0.52 um apart, which breaks the
M9 spacing rule. Two more sites keep that strap clear of the region. The
region's south edge is the band boundary below lane 3, with the merge-flag
clamps just south of it. At seven lanes the region runs from (7.344, 64.800)
to (77.760, 148.500) um (``build/flow/2_floorplan.rpt``).

**Density.** The region holds four lanes and eight RFs in 5,894 um2, and
the always-on area holds three lanes, the merge and the configuration
column in 7,256 um2. On the routed layout (``make check-metrics``) the
region is at 57.0% and the always-on area at 49.6%, 7.4 points apart, so
the floorplan was not rebalanced. The lane bands run from 41.5% (lane 0) to
59.9% (lane 1). The placement density map (``doc/density.png``) shows the
emptiest tiles in the south-east corner, east of the third value RF column
below lane 2's value RF, and at the north end of the configuration column.
The congestion map of the placed design (``doc/congestion.png``, global
routing over the RF blockages) is highest just west of the level RF column,
where every lane's RF pins are reached, and global routing ends without
overflow.

**Merge and configuration.** ``u_merge`` sits just south of the region at the
middle of the west side, which keeps the legs of the merge loop near 51 and
75 um at seven lanes.
The APB, schema and walker logic forms a column along the east edge, next to
its pins.

Power grid and bumps
--------------------

M1 and M2 carry the row rails, ``VDD_COL`` inside the region and ``VDD``
outside. Straps on M5 to M7 share those layers with signals, and M8 and M9
carry only power. ``VDD_COL`` has its own straps over the region, placed
between the ``VDD`` straps. ``VSS`` is one net everywhere and returns the
whole block's current, so it gets at least as much M8 and M9 width as
``VDD`` and ``VDD_COL`` together.

The chip's bumps sit on a 50 um grid, ``VDD`` and ``VSS`` alternating in
both directions, and the package gives two sites of the block's north half to
``VDD_COL``. The die of 94.176 by 150.660 um sees eight sites. If both
north-half sites were ``VDD_COL``, the north half would have no ``VSS`` feed
at all. The block's offset under the grid is therefore a floorplan choice,
made for the drop, and the script prefers an offset that leaves a ``VDD``
and a ``VSS`` site in the north half as well. At seven lanes the sweep of
``make ir-estimate`` on the first floorplan chose the offset that
``flow/setup.tcl`` now fixes. On the current die the sweep ranks it third,
0.34 mV behind an offset of (25, 0) um with ``VDD`` at the corner site,
and the offset was kept, since the bump grid is the chip's. The
sites fall at x = 15 and 65 um and y = 0, 50, 100 and 150 um from the die's
south-west corner, with ``VSS`` at (15, 0) and the ``VDD_COL`` sites at
(15, 100) and (65, 100), so the north half keeps a ``VDD`` site at (15, 150)
and a ``VSS`` site at (65, 150). The Integration notes repeat the offset,
since every copy on the chip must sit at the same offset. Each bump feeds
its net's M9 straps under its 20 um square pad and nowhere else, and these
are the only feed points that sign-off gets.
The value RFs, the largest single loads, sit near their rail's bumps where
the bands allow.

The kit asks every cut to be enclosed by the metal below and the metal above
on at least two opposite sides (5 nm for V2 and V3, 11 nm for V3 by M4 and
for V4 to V7, 20 nm for V8). pdngen can end a strap flush with a cut of its
own via, which then has no enclosure on any side. On the compact part a
short VSS channel strap on M5 met the end of an M6 strap in this way at
(77.551, 67.700) um. The grid step lengthens such a strap past the cut by
the enclosure, once it has checked that no other net's shape or block lies
within the layer's spacing of the added piece, and prints each strap it
lengthened (``build/*/flow/4_pdn.log``). It lengthens none on any other
level.

The static drop limit is 3% of 0.7 V (21 mV) at 1.25 times the power of all
seven lanes streaming one-entry records. Static drop is linear in current, so
at the workload's own power the limit is 3% / 1.25 = 2.4% (16.8 mV), which is
the figure sign-off checks. The RFs count a fixed 1.8 mW per value RF and
0.6 mW per level RF, on their own rail:

.. list-table::
   :header-rows: 1

   * - Rail
     - RFs
     - RF power
   * - ``VDD``
     - lanes 0 to 2
     - 7.2 mW
   * - ``VDD_COL``
     - lanes 3 to 6
     - 9.6 mW
   * - ``VSS``
     - all 14
     - 16.8 mW (24 mA at 0.7 V)

The kit's RF Liberty files carry power of their own, about 5 mW per RF, which
sign-off would add to these figures. Sign-off therefore reads run-time copies
with the power groups removed and the timing unchanged. Those views are
typical-only, so every figure that rests on them, RF power included, is an
estimate.

The drop is first estimated on the placed design with the bump feeds and
1.25 times the estimated power, before any routing. At seven lanes
(``make ir-estimate``, ``build/flow/5_ir_estimate.rpt``) the power at TT
with an input activity of 0.1 is 27.7 mW, analysed as 34.6 mW:

.. list-table::
   :header-rows: 1

   * - Rail
     - Power (mW)
     - Worst drop at 1.25 times
     - Limit
   * - ``VDD``
     - 5.8 cells, 7.2 RFs
     - 8.69 mV, 1.24%
     - 3%
   * - ``VDD_COL``
     - 5.1 cells, 9.6 RFs
     - 12.53 mV, 1.79%
     - 3%
   * - ``VSS``
     - all
     - 14.08 mV, 2.01%
     - 3%

The cell power from the workload's activity and sign-off's drop at the
workload's power are given in the runs record.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk_core``
     - 1.111 ns (900 MHz)
     - lanes, merge, shadows
   * - ``pclk``
     - 10 ns (100 MHz)
     - APB, schema, walker
   * - both, scan shift
     - 10 ns
     - every chain

The clocks are asynchronous to each other. Setup uncertainty is 33 ps and
hold uncertainty 8 ps in every mode. Setup is closed at SS (0.63 V, 100 C)
with 5% OCV, and hold at SS and FF.

The ``clk_core`` tree has one branch for the region, rooted just outside it
on ``VDD``, so that no always-on flop is clocked through a ``VDD_COL``
buffer. The port budgets are taken from the mean clock arrival, so the
registers on lane ports are balanced to within 5% of the period (56 ps) of
that mean. On the routed layout of commit ``20bc542``, sign-off's clocks
check gives the 1,353 ``clk_core`` port registers in func at SS a mean
arrival of 315.5 ps, and none is more than 10.7 ps from it. The RF clock pins hang on
the same tree as the registers that drive and take their data. The ``pclk``
tree serves the east column only.

Test
----

Plain flops are swapped for scan flops after the floorplan and stitched by
location after the first global placement. Chains never cross a clock domain
or a power domain:

.. list-table::
   :header-rows: 1

   * - Chain
     - Holds
     - Flops at seven lanes
   * - 0 to ``LANES - 1``
     - lane i's flops (``u_lane[i]``)
     - 650 each
   * - ``LANES``
     - the other ``clk_core`` flops
     - 189
   * - ``LANES + 1``
     - the ``pclk`` flops
     - 1,482

A switched lane's chain ends through its clamp, which ``scan_mode`` holds
open. The kit's scan flop has only an inverted output, so each chain inverts
at every flop it passes, and the shift simulation allows for it. Every clock
gate takes ``scan_en`` on its test pin, and ``scan_en`` gets its own buffer
tree. At seven lanes there are nine chains, and ``scan_in`` and ``scan_out``
are ``LANES + 2`` = 9 bits wide. The chain order is written out by the flow
for the shift simulation (``build/flow/scan_chains.txt``), and the lengths
above are from the scan swap of the routed run (``build/flow/3_scan.log``).

Spare flops (Tape-out base and ECO 2) are on no chain. They are plain
``DFFHQNx1`` cells, inserted after global placement and so never swapped for
scan flops, and with D tied low and the output open they hold nothing that a
scan test could observe. A spare on a chain would also make each ECO that
uses it cut and rejoin the chain by metal. The spare flop that ECO 2 uses for
``ID`` therefore stays off the chains in release 4.1. In release 5.0
``read_id`` is an RTL register, swapped and stitched like every other flop.

The kit's RF simulation models do not match their own LEF and Liberty pins
and OR new data into old. The project has its own models of both RFs, written
from the Liberty pins with plain writes under the bit mask, and uses them for
RTL and netlist runs.

Sizes and margins
-----------------

**West edge.** A lane has 190 pins:

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
   * - ``in_lvl_data``, ``in_lvl_valid``, ``in_lvl_ready``
     - 18
   * - ``in_val_data``, ``in_val_valid``, ``in_val_ready``
     - 66
   * - ``out_value``, ``out_offset``, ``out_validity``, ``out_level``
     - 106
   * - lane total
     - 190

Seven lanes and the three common pins give 7 x 190 + 3 = 1,333 pins. At the
current die the pin pitch is 0.110 um (``build/flow/2_floorplan.rpt``), or
one pin every 0.22 um on each of M4 and M6, which is about four and a half
M4 tracks (48 nm pitch) or three and a half M6 tracks (64 nm pitch) per pin.
The east edge holds 113 pins.

**RF area.** A level RF is 6.08 x 16.8 = 102.1 um2 and a value RF is
8.36 x 33.6 = 280.9 um2, so seven lanes hold 7 x 383.0 = 2,681 um2 of RFs
in 14 RFs.

**Core.** The routed run at seven lanes gives these sizes
(``build/flow/2_floorplan.rpt``, and ``make check-metrics`` on the routed
design):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - synthesized cells, scan flops counted
     - 3,692.6 um2
   * - projected cells, 1.158 times
     - 4,276.0 um2
   * - RFs
     - 2,681.3 um2
   * - projected utilization
     - 52.91%
   * - core
     - 89.86 x 146.34 um, 13,150 um2
   * - die
     - 94.176 x 150.660 um, 14,189 um2, aspect 1.5998
   * - band
     - 20.91 um
   * - configuration column
     - 14.256 um
   * - routed cells, taps and RFs
     - 6,959.2 um2
   * - routed utilization
     - 52.92%

The RFs take about 20% of the core.

**Bands.** 146.34 um over seven lanes gives 20.91 um bands. A level RF
leaves about 4.2 um between itself and its neighbours in the column, and a
value RF, at 33.6 um, spans 1.6 bands and needs the three columns described
under Floorplan.

Speed grade 8800
----------------

The block has a second speed grade, ``rba8800``, for the DDR5-8800 channel
of the chip's next part, whose 1:4 controller clock is 1.1 GHz (909 ps). It
is release 1.1's function, with no change to the RTL or the testbench. The
grade is synthesized from release 1.1's sources with its own constraints
(``constraints/rba8800``) and laid out again by the same flow, with the
settings in ``grade8800/settings.tcl``, on 1.0's outline of 94.176 by
150.660 um and with the same signal pins in the same order. Either grade
therefore fits the same slot on the chip. Latency and throughput are counted
in cycles and stay as above. ``make g8800-final`` builds the layout in its
own folder, and sign-off reads ``signoff/rba8800.toml`` with the grade's own
locked limits. Release 1.1 remains the DDR5-7200 part.

Period and port budgets
~~~~~~~~~~~~~~~~~~~~~~~

The abutting decoder and reader keep their share of the cycle, 40% before
the lane inputs and 45% after the lane outputs, as 445 and 500 of 1,111 ps
do. At 909 ps that is 364 and 409 ps, rounded up to 365 and 410 ps against
this block. The uncertainty holds jitter and margin, so it stays as it was.

=================================================  ===========  ===========
Budget                                             1.0 and 1.1  ``rba8800``
=================================================  ===========  ===========
``clk_core`` period                                1,111 ps     909 ps
setup and hold uncertainty                         33 and 8 ps  33 and 8 ps
before the lane inputs                             445 ps       365 ps
after the lane outputs                             500 ps       410 ps
input path in the block (period - input - 33)      633 ps       511 ps
output path in the block (period - output - 33)    578 ps       466 ps
scan ports in ``func`` and ``coloff``              555 ps       454.5 ps
APB ports                                          5 ns         5 ns
``pclk`` and scan shift period                     10 ns        10 ns
RF derate, early and late                          10%          50%
=================================================  ===========  ===========

Inside the block an input path loses 122 ps and an output path 112 ps, less
than the 202 ps of the period, because the neighbours give up part of
theirs. Timed at 909 ps, release 1.1's layout keeps +47.1 ps on its worst
lane input and +53.4 ps on its worst output (runs record, Speed grade 8800:
release 1.1 at 909 ps). Port paths are judged with sign-off's timer or with
OpenROAD on the DEF, which agree. The router's own timer reads the outputs
29 to 51 ps low (Tools, on the timing of the routed block).

The RFs have only a typical timing view, and the kit's flops and buffers are
1.35 to 1.56 times slower at SS than at TT. A 10% derate would credit the
RFs with speed that the slow corner does not have, so the grade derates them
by 50%, early and late. The RF's clock-to-output of 218 ps (typical, into
its load) then reads 327 ps for setup and 109 ps for hold. Every RF figure
remains an estimate.

Merge loop
~~~~~~~~~~

The loop's structure is unchanged, and the merge stays where the floorplan
puts it. Its budget, worked as under Merge loop timing:

==============================================  ============  ============
Figure                                          1,111 ps      909 ps
==============================================  ============  ============
period less setup uncertainty                   1,078 ps      876 ps
less 5% of the period for the derates           1,020 ps      831 ps
step budget of the loop                         440 ps        440 ps
worst loop slack on a routed layout             +210 ps, 1.0  -2.6 ps, 1.1
==============================================  ============  ============

The step budget still fits, but the loop as built is about twice as long. At
1,111 ps it took about 1,078 - 210 = 868 ps, which leaves nearly nothing at
909 ps. On 1.1's layout the worst loop path runs from lane 6's
``head_ready`` to a counter bit of lane 0. That netlist was synthesized for
1,111 ps, so the loop's gates are small and mostly RVT. The decision leaves
the merge through an AND3x1 at a 109 ps slew, and the count and pointer
updates at the lane end are chains of AND2 cells. Synthesis at 909 ps sizes
these for the new period, and that is what closes the loop. On the grade's
first routed layout the whole block has +23.7 ps of setup at SS, so the loop
has at least that. The worst path of 1.1 at 909 ps (-44.0 ps) lies outside
the loop, in the ripple carry of an offset counter, and is also left to
synthesis.

The step table dates from six lanes and is not a close bound at 909 ps. At
seven lanes lane 6's band centre lies 75 um from the merge, so its two legs
take about 129 ps and the steps add up to about 449 ps. The allowance of 5%
of the period for the derates (45 ps) also falls short of the 5% OCV on a
loop whose launch and capture clocks part near the root, as lane 6 in the
region's branch and lane 0 in the always-on one do: up to 31 ps on the
clocks and about 21 ps on the data, about 52 ps. The loop is therefore
judged by sign-off's own slack, which applies the OCV to both clock paths
and the data, and not by this table.

Power at 1.1 GHz
~~~~~~~~~~~~~~~~

The RFs' fixed figures scale with the clock, from 1.8 and 0.6 mW to 2.2 and
0.74 mW (times 1100 / 900). Seven lanes then count 20.58 mW of RF power,
8.82 mW on ``VDD`` and 11.76 mW on ``VDD_COL``. The logic's power is nearly
all dynamic (leakage is about 0.01 mW), so at the same activity per cycle it
scales by 1100 / 900 as well. Sign-off measures it on ``test=workload
+period_ns=0.909``, which runs ``clk_core`` at the grade's period. That is
sign-off's own power run on the final netlist. The testbench takes the
period as a plusarg, and its list of runs is release 1.1's, unchanged. The
measured columns are sign-off's power check on each routed layout.

===============  ==============  ==============  ==============  ===========
Part (mW)        1.0 at 900 MHz  1.0 scaled to   1.1 at 1.1 GHz  grade, first
                                 1.1 GHz                         layout
===============  ==============  ==============  ==============  ===========
RFs              16.84           20.58           20.62           20.63
clock tree       2.30            2.82            2.81            2.74
sequential       4.40            5.37            5.33            5.34
combinational    2.64            3.23            3.13            3.44
total            26.18           32.00           31.90           32.14
===============  ==============  ==============  ==============  ===========

Drop and the grid
~~~~~~~~~~~~~~~~~

Release 1.0 signs off with 1.910% on ``VSS`` at 26.18 mW. ``VSS`` carries
the whole block's current, so on the same grid and placement its drop scales
with the total power, to 1.910 x 32.00 / 26.18 = 2.33% at 1.1 GHz. The
limit of 2.4% is reached at 26.18 x 2.4 / 1.910 = 32.9 mW. That leaves
about 0.9 mW, 8% of the logic's power, for all the sizing, hold buffers and
SLVT that the shorter cycle needs. We did not want timing closure to wait on
that margin, so the grid change was planned from the start. Sign-off's drop
at the workload's power, with the bumps at 1.0's offset of (15, 0) um and
``VSS`` on the corner site, is:

=======================  =====  ========  =======  ===========  =======
Layout                   Grid   Power     ``VDD``  ``VDD_COL``  ``VSS``
=======================  =====  ========  =======  ===========  =======
1.0 at 900 MHz           1.0    26.18 mW  1.27%    1.45%        1.91%
1.1 at 1.1 GHz           1.0    31.90 mW  1.55%    1.76%        2.33%
grade, first layout      1.0    32.14 mW  1.19%    1.66%        2.12%
grade                    grade  32.25 mW  1.30%    1.52%        1.62%
=======================  =====  ========  =======  ===========  =======

1.1's layout drops exactly as the scaling predicts. The grade's first layout
reads lower, with its worst ``VSS`` point at a different clock buffer, but a
margin that moves with the tree's buffers cannot be budgeted.

On 1.0's grid about two thirds of the ``VSS`` drop lies on M8 and M9,
between the three ``VSS`` bumps at (15, 0), (65, 50) and (65, 150) um and
the region's north-west. Halving one layer's resistance at a time on the
grade's first layout lowered the worst ``VSS`` drop by 3.2 mV for M9,
2.5 mV for M8, 1.5 mV for M5 and M6 and 1.0 mV for M1 and M2, so the top
two layers are where added width pays. The grade's straps in each 10.8 um
pitch are:

=====  =====================  ============  ===============
Layer  Net                    1.0           ``rba8800``
=====  =====================  ============  ===============
M9     ``VSS``                2.0 um        3.2 um
M9     ``VDD``, ``VDD_COL``   0.92 um each  1.6 um each
M8     ``VSS``                2.0 um        2.0 and 0.64 um
M8     ``VDD``, ``VDD_COL``   0.92 um each  0.92 um each
=====  =====================  ============  ===============

``VSS`` keeps at least the width of the other two rails together, 3.2
against 3.2 um on M9 and 2.64 against 1.84 um on M8. The second M8 ``VSS``
strap lies midway between the ``VDD`` and ``VDD_COL`` straps. The pitch,
the strap centres, the straps on M1 to M7 and the bump feeds are those of
1.0. With this grid the worst drop is 1.62% on ``VSS``, and the limit would
be reached near 48 mW, so the drop no longer bounds the sizing. The sweep of
bump offsets on the grade's drop estimate (``make g8800-bump-sweep``) still
ranks (15, 0) um the best offset of its phase, so the chip keeps 1.0's
offset. The supply pins widen with their straps on M9, and the M8 ``VSS``
pin has 91 shapes instead of 45. The signal pins do not change.

Clock tree
~~~~~~~~~~

The tree is built as in 1.0 apart from the RF clocks, and its latency does
not shrink with the period. Sign-off's clocks check gives, for the
``clk_core`` port registers at SS in ``func``:

=====================================  ========  ===================
Figure                                 1.0       grade, first layout
=====================================  ========  ===================
mean arrival                           315.5 ps  312.3 ps
mean arrival as a share of the period  28%       34%
worst register from the mean           10.7 ps   30.3 ps
limit, 5% of the period                55.6 ps   45.5 ps
=====================================  ========  ===================

With 5% OCV, a launch and a capture flop whose clock paths part near the
root lose up to 10% of that latency, about 31 ps, which is now 3.4% of the
cycle. The region's branch and the always-on branch share little of the
tree. On 1.1's layout the region's leaves arrive 55 ps ahead of the leaf of
``u_iso_sync``, one of the three causes of the merge paths that failed at
909 ps.

In 1.0 each RF's clock buffer hangs two stages below the clock port
(``rf_clock_stage``), so the RF is clocked about 90 ps ahead of its flops at
FF, which its 50 ps input hold needs. With the 50% early derate the RF's
clock-to-output reads 109 ps, and on 1.1's layout 1,152 of the 1,232
read-data endpoints fail hold at SS, by up to 49.9 ps. This comes from the
derate alone and happens at 900 MHz too. The read data needs the RF clock
at least 50 ps later at SS, and the write inputs' hold at FF allows up to
about 80 ps (runs record, Speed grade 8800: release 1.1 at 909 ps). The
grade hangs the RF buffers four stages below the port. Hold repair after
the clock tree then adds 2,146 buffers instead of 4,955 at two stages (1.0:
1,694), and the RF input setup, which failed by 12.7 ps on 1.1 at 909 ps,
passes.

Hold, SLVT and area
~~~~~~~~~~~~~~~~~~~

Hold at FF does not depend on the period, apart from the RF paths above.
Release 1.1 signs off at +6.4 ps. The grade's first layout, repaired with
5 ps in hand by the router's timer, signed off at +1.4 ps, because sign-off's
own extraction reads FF hold about 5 ps lower. The grade therefore repairs
hold with 8 ps in hand (``hold_margin``). At 10 ps the added buffers
overflowed a global-routing edge beside the level RFs.

SLVT is used only where a path needs it, and every run reports the share.
Release 1.1 has 2.1% (569 of 27,412 cells). Synthesis at 909 ps gives 3.3%,
and the grade's first layout 3.9% (1,093 of 27,692), so about 5,800 more
cells could change threshold before the 25% limit.

The outline is fixed, so the core stays 13,150 um2. The specification's 53%
stands, and the cells may grow for timing up to 55% of the core. Two points
of the core are 263 um2, about 4% of the used area, and since the RFs do not
grow that is about 6% of 1.0's 4,278 um2 of cells and taps. The cells grew by 2.5 points from global placement to the routed
layout (51.1% to 53.6% on the release layout), mostly in the clock tree and
hold buffers, so the metrics check holds the placed design to at most 52.5%
and the routed layout to 52.9% to 55%. A placement that passes can then
still route within 55%. The grade's first routed layout is at 53.3% (1.0:
52.92%), on a die of 14,189 um2 against the limit of 14,200 um2.

The cell count in the grade's limits, 45,000, is a setting of the planned
size, twice the 22,447 synthesized at seven lanes, as 1.0's 50,000 is.
Sign-off's size check lets the synthesized netlist hold 1.5 times the
setting, buffers and ties aside. Synthesis at 909 ps
gives about 21,900 cells, close to 1.1's count at 1,111 ps. The size check
bounds only the netlist, and the cells that timing adds in the layout are
bounded by utilization.

Compact part
------------

The chip's cost-reduced floorplan narrows each of its four block slots to
79.920 by 150.660 um and keeps their west edges, so the abutting decoder and
reader stay where they are. The compact part, ``rba7200c``, is release
1.1's function at 900 MHz laid out again in that slot. It is synthesized
from release 1.1's sources with its own constraints
(``constraints/rba7200c``) and built by the same flow in its own folder,
with the settings in ``compact/settings.tcl`` (``make compact-final``).
Sign-off reads ``signoff/rba7200c.toml`` with the part's own locked limits.
The RTL and the testbench are release 1.1's. Release 1.1 stays the
DDR5-7200 part in the full slot, and release 2.0 the DDR5-8800 part.

Outline and budgets
~~~~~~~~~~~~~~~~~~~

The width is 185 steps of 0.432 um (sites and M5 tracks), which is 85% of
1.0's 94.176 um rounded down. One more step would put the die over the
12,060 um2 limit. The core keeps 1.0's margin of 2.16 um.

==========================  ==================  ====================
Figure                      1.0 and 1.1         ``rba7200c``
==========================  ==================  ====================
die                         94.176 x 150.660    79.920 x 150.660
die area                    14,189 um2          12,041 um2
aspect (height / width)     1.600               1.885
core                        89.86 x 146.34 um   75.60 x 146.34 um
core area                   13,150 um2          11,063 um2
``clk_core``                1,111 ps            1,111 ps
lane ports, before / after  445 / 500 ps        445 / 500 ps
RF derate, early and late   10%                 50%
==========================  ==================  ====================

The clocks, the uncertainty, the port budgets and the RF power are 1.0's.
The RFs' typical-only views get the 50% derate of the speed grade, because
10% credits them with speed that the slow corner does not have (Speed grade
8800, Period and port budgets).

The requirements ask for an outline of 1.6:1 at 53% utilization, which
release 1.0 and 1.1 keep. It cannot hold in this slot. 1.6:1 on a 150.66 um
edge needs 94.16 um, and at 53% this function needs a core of 6,962 / 0.53
= 13,136 um2, more than the part's whole die limit of 12,060 um2. The part's
outline is the slot, so its checks read their own window from
``compact/checks.tcl``, and the departure is listed in ``signoff/pending``:

==========================================  ===============================
Figure                                      ``rba7200c`` window
==========================================  ===============================
aspect (height / width)                     1.885, within 1%
utilization, routed                         62% to 65%
utilization, placed                         at most 61.5%
density of each domain, placed              at most 65%
==========================================  ===============================

The placed bound is 3.5 points under 65%, which is what the first layout
grew by from global placement to routing (60.8% to 64.3%). Each domain is
held below the whole core's routed ceiling, since it still gains 3 to 4
points from the clock tree and repair.

Area and density by domain
~~~~~~~~~~~~~~~~~~~~~~~~~~

In 1.0 the cells and RFs of ``PD_COL`` take 3,360 um2 and the always-on
ones 3,599 um2, about half each. ``PD_COL`` stays a rectangle over the
north half (y = 64.8 to 148.5 um, 83.7 um high) that starts at x = 7.344 um,
east of the always-on strip along the west edge. Its east edge follows from
the split. With the region W um wide, both sides sit at the same density
when 3,360 / (83.7 W) = 3,599 / (11,063 - 83.7 W), which gives W = 63.8 um
and an east edge at 71.2 um, both sides at 62.9%. The edge is put at
71.28 um (``region_east``), a whole number of sites from the core's edge.
The figures are the metrics check's, cells, taps and RFs inside each area
over its area, on the release layout (runs record, Compact part):

=====================  ==========  ============  ============  ============
Domain                 Area        1.0's cells   Placed        Routed
                                   and RFs
=====================  ==========  ============  ============  ============
``PD_COL``             5,351 um2   62.8%         60.4%         63.9%
always-on              5,712 um2   63.0%         60.8%         63.2%
whole core             11,063 um2  62.9%         60.6%         63.6%
=====================  ==========  ============  ============  ============

1.0's split with 1.0's 14.3 um configuration column would have put the
region at 71.5% (and the always-on side at 56.6%). The grade's one
global-routing overflow came at 41.7% cell density beside lane 3's level RF,
where the hold buffers of the later RF clock gather, so each domain's
density has a bound of its own in the part's check settings, and an
overflow in global routing fails the part's placement checks.

The always-on side is a south half and two strips, 5.18 um wide along the
west edge and 6.48 um wide along the north-east. The south half holds lanes
0 to 2, the merge and most of the configuration logic, so it is fuller than
the average says, about 70% on 1.0's figures. We placed eight variants of
the region's edge, the configuration logic's place, the RF places and the
placement density, and routed five (runs record, Compact part). The release layout keeps the edge at
71.28 um and leaves the configuration logic unguided. The lane logic west
of the level RFs in the south half then places at 63% (66% routed).

RF columns and halos
~~~~~~~~~~~~~~~~~~~~

Across the 75.60 um core, from the west:

====================================  ================  ==========
Item                                  x (um)            Width (um)
====================================  ================  ==========
always-on strip                       2.160 to 7.344    5.184
lane logic west of the level RFs      7.344 to 22.032   14.688
level RF column, halos                22.032 to 30.704  8.672
channel                               30.704 to 35.424  4.720
value column 0, halos                 35.424 to 46.376  10.952
channel                               46.376 to 50.976  4.600
value column 1, halos                 50.976 to 61.928  10.952
channel                               61.928 to 66.528  4.600
value column 2 (south), halos         66.528 to 77.480  10.952
====================================  ================  ==========

The level RFs (6.08 x 16.8 um) keep 1.0's column and places, one per band.
A value RF is 8.36 x 33.6 um with halos of 1.296 um in x and 2.16 um in y.
Below the region's south edge there are 62.6 um of core, and two value RFs
with the halo between them take 69.4 um, so a column holds only one value
RF there. Lanes 0 to 2 therefore keep 1.0's three value columns and places,
the third ending at 76.18 um of the core's 77.76 um. The north half is
83.7 um high and holds two value RFs a column, 69.4 um with the halo, in
columns 0 and 1:

=====  ======  ==========  ==============
Lane   Column  y (um)      Band (um)
=====  ======  ==========  ==============
0      0       2.160       2.16 to 23.07
1      1       16.704      23.07 to 43.97
2      2       31.200      43.97 to 64.88
3      0       64.800      64.88 to 85.78
4      1       79.104      85.78 to 106.69
5      0       100.560     106.69 to 127.60
6      1       114.864     127.60 to 148.50
=====  ======  ==========  ==============

Lanes 3 and 6 take the region's bottom and top, as in 1.0. Lanes 4 and 5
sit as near their band centres as the 2.16 um halo to their column partner
allows. Every RF keeps its pins on the west edge, facing the lane logic.

Configuration logic, west band and pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

1.0's 14.3 um configuration column no longer fits beside three value
columns. The configuration logic (about 840 um2 of cells) is always-on and
runs on ``pclk`` with a 5 ns APB budget, so its place is not critical. The
first layout guided it into the always-on part east of the level RFs in the
south half and into the north-east strip. It then took the room beside the
value RFs of lanes 0 to 2, and their value-queue logic went to the west
edge at 84% local density. It is therefore left unguided. The placer puts
the walker in the south-east, beside lane 2's value RF, and the schema
registers in the north-east strip behind the APB pins, whose cells start
at x = 71.50 um, 0.216 um east of the region, where the rows are cut. The
configuration logic's ``clk_core`` side, the transfer and status
synchronizers, is timed like 1.0's.

The west edge is unchanged: 1,333 lane pins at 0.110 um, alternating M4
and M6 on their tracks, with the always-on strip and the lane logic behind
them as in 1.0. The 113 east pins keep 1.0's order, layers and y
positions on the new east edge.

Merge
~~~~~

The merge stays just south of the region against the west strip, where 1.0
put it. The loop's long wires run north and south between the merge and
the lane bands, whose heights do not change, so the loop keeps about 1.0's
+210 ps at 1,111 ps (Merge loop timing). Sign-off's slack judges it.

Clock tree and hold
~~~~~~~~~~~~~~~~~~~

Under the 50% derate the RFs' early clock-to-output reads half its typical
value, and release 1.1's RF read data fails hold at SS by up to 49.9 ps.
As in the grade, each RF's clock buffer hangs four stages below the clock
port (``rf_clock_stage``) instead of two, and hold is repaired with 8 ps in
hand (``hold_margin``). The grade needed 2,146 hold buffers this way.

A later RF clock gives the RF inputs setup time and takes it from the read
data. Under the 50% late derate the RF's clock-to-output reads 327 ps
instead of 240 ps, and the RF is clocked about 50 ps later than in 1.0, so
the read-data paths lose about 137 ps against 1.0's, whose worst slack in
the block was +167 ps. The runs record gives their slack on the release
layout.

Grid and drop
~~~~~~~~~~~~~

The bumps stay at 1.0's offset of (15, 0) um, phase 1. The narrower die
keeps all eight sites, at x = 15 and 65 um, with their nets as in 1.0, and
each 20 um pad covers the same straps as in 1.0, except the ``VDD_COL`` pad
at (65, 100) um. That pad spans x = 55 to 75 um, where the region's
``VDD_COL`` M9 straps lie at 63.36 and 74.16 um. A region ending at 63.5 um
would cut the first and leave the second outside, so that all of
``VDD_COL`` would enter at (15, 100) um, about 3.3% by a sheet estimate.
With the edge at 71.28 um the strap at 63.36 um is whole (62.56 to
64.16 um), and the floorplan check counts the straps under each pad and
fails on a bump that feeds none.

On 1.0's grid ``VSS`` is estimated near 2.2% of the 2.4% on the narrower
die, so the part takes the grade's grid from the start (Speed grade 8800,
Drop and the grid). On the first placed layout the drop estimate gives, at
1.25 times the power and against 3.0%: ``VDD`` 1.03%, ``VDD_COL`` 1.96%
and ``VSS`` 1.78%. Sign-off's drop at the workload's power is in the runs
record.

Cell setting
~~~~~~~~~~~~

The part's limits set 45,000 cells, twice the 22,447 first synthesized at
seven lanes. Synthesis with the part's constraints gives 21,916 cells, and
sign-off's size check allows 1.5 times the setting. Cells added in the
layout are bounded by utilization.

Own checks
~~~~~~~~~~

The part's final netlist and layout get every own check of release 1.1:
scan shift through every chain, the reset and APB read checks, isolation
with ``clk_core`` running and stopped, the metrics (SLVT share, utilization
and density of each domain, aspect, pins, layers and port-register spread),
the rail check, the via enclosure and the deck on the whole die, and every
read-back of the hand-off views, with the
pin-compatibility read-back holding the west pins to 1.0's place, layer and
order and the east pins to 1.0's order, layer and y.

Tape-out base and ECO 2
-----------------------

No release so far has spare cells, so any fix after tape-out would need new
base layers. The tape-out base of the DDR5-7200 part, ``rba_spare``
(release 4.0), is release 1.1's function at 900 MHz with spare cells
designed in. It is synthesized from release 1.1's sources (``make
eco1-src``) and laid out again on 1.0's outline, signal pins, grid, bump
offset of (15, 0) um and constraints. Sign-off reads
``signoff/rba_spare.toml``, which includes the locked
``signoff/rba.limits.toml`` as release 1.1's configuration does, so the
level holds every target of release 1.0: setup and hold in every mode and
corner, the port budgets, the SLVT share, utilization in 1.0's routed
window of 52.9% to 54%, a drop of at most 2.4%, the layers, pins, latency
and throughput, and the rail, isolation, scan, reset and APB read checks.
Releases 1.0 to 3.0 keep their layouts byte for byte.

ECO 2, level ``rba_eco2`` (release 4.1), uses these spares to add a
read-only ``ID`` register by metal only, on the routed database of
``rba_spare``.

Spare cluster
~~~~~~~~~~~~~

Spares come in one cluster type, built only from cells that the flow
allows. Its don't-use list bars the small-drive xp33 and xp5 cells, which
match ``*xp*``, and the only flops with reset pins are ``DFFASRHQN``, which
are barred too. The cluster's flop is therefore ``DFFHQNx1``, which has no
reset pin. The design's flops reset synchronously, so a spare flop that
needs a reset gets it from a gate ahead of D. The areas are the kit's:

=============  =====  ===========
Cell           Count  Area (um2)
=============  =====  ===========
``DFFHQNx1``   1      0.292
``NAND2x1``    1      0.087
``NOR2x1``     1      0.087
``AOI22x1``    1      0.146
``OAI22x1``    1      0.146
``XOR2x1``     1      0.175
``INVx1``      2      0.087
``BUFx2``      1      0.073
``TIELOx1``    1      0.044
cluster        10     1.137
=============  =====  ===========

The ``TIELOx1`` holds every spare input of its cluster low. The flop has
only an inverted output, and one of the two inverters can restore it. The
buffer is there for a port or a long net. A cluster takes 4.21 um of row.

Count and area
~~~~~~~~~~~~~~

About 1.5% of the routed standard-cell area goes to spares. Release 1.0
routed 4,277 um2 of cells and taps, so the spares take about 64 um2, which
is about 56 clusters. On the 13,150 um2 core they add about 0.49 points of
utilization to 1.0's 52.92%, about 53.4%, inside 1.0's window of 52.9% to
54%. These figures are planned. The runs record gives the count and the
utilization of the routed layout.

===========================  ==================================
Figure                       Planned
===========================  ==================================
routed cells and taps (1.0)  4,277 um2
spares, 1.5% of it           about 64 um2
clusters of 1.137 um2        about 56
utilization                  52.92% + 0.49 points, about 53.4%
===========================  ==================================

Spread by band and domain
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare is only of use near the logic that a fix touches, so the clusters
follow the data flow. Each cluster lies wholly in one domain, outside the RF
halos and the always-on strip along the west edge. A cluster in ``PD_COL``
is on ``VDD_COL`` and may serve only the region's logic, since an always-on
net through it would go unknown with the rail off. The minimums are:

=================================================  ==============  ============  ========
Area                                               Domain          Clock         Clusters
=================================================  ==============  ============  ========
each lane band, west of the level RF column        the lane's      ``clk_core``  1
each lane band, in a channel between RF columns    the lane's      ``clk_core``  1
configuration column                               always-on       ``pclk``      8
=================================================  ==============  ============  ========

That makes at least 22 clusters. The rest fill the free core evenly, the
area around the merge included.

The rule for the lane bands comes from lane 5. A cluster on each side of a
lane's RFs cannot hold there. Lane 5's value RF sits in column 2 at
x = 67.824 um, whose halo ends at 77.480 um, and the region ends at
77.760 um, so only 0.28 um remain east of it. Beyond the region lies the
configuration column, always-on and clocked by ``pclk``. The channels
between RF columns are 4.6 to 4.7 um wide and hold no RF in any band, and
the lane logic west of the level RF column is at least 14.7 um wide.

The configuration column gets at least eight clusters because APB and
schema fixes are the likeliest, and ECO 2 alone takes most of four of them
(below).

Clocks and ties
~~~~~~~~~~~~~~~

Each spare flop takes its domain's clock from the tree at the base:
``clk_core`` in the lane bands and around the merge, ``pclk`` in the
configuration column, and in the region the region's branch of
``clk_core``. Its clock pin is connected before the clock tree is built, so
the tree drives it like any other sink, and an ECO that uses it leaves the
clock tree as it is. D and every other spare input are tied low, and the
outputs are left open. A tied D is a constant pin, not an unconstrained
endpoint, and an open output starts no path. The spare flops are on no
scan chain (Test).

Insertion
~~~~~~~~~

A flow step inserts the clusters after global placement and before the
clock tree. It finds the bands, the RF columns and their channels, the
region and the configuration column by query on the floorplan, places each
cluster in free rows of its area, connects its tie net and its clock, fixes
it in place and keeps it from repair. Detailed placement then legalizes the
other cells around the clusters, and their tie nets and clocks are routed
with the rest. A cluster joins the region's group by its place, since its
connections do not tell its domain.

On this level the flow also keeps every port buffer from repair, because
one placed variant of the compact part lost the port buffer of
``apb_paddr[3]`` in repair.

A placement check counts the clusters by band and domain, their cells by
type and their area, and fails on a band without its clusters. It runs in
the placement checks of ``rba_spare`` and in CI, and its failing case is a
layout from which one band's cluster was removed. Its report is the level's
spare-cell report.

What a metal-only ECO can do
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only ECO adds no cell and moves or resizes none. Only nets are
routed again, and the base layers, pins and clock tree stay as the tape-out
base has them. Within that, an ECO can:

* rewire the spare gates near the change, and cut or reconnect pins of
  existing cells;
* use a spare flop on the clock it already has, for instance for output
  bits that have no flop behind them;
* put a spare buffer on a port or a long net.

It cannot add a cell type that the cluster lacks, use a flop on another
clock or in another domain than its cluster's, or use more spares than lie
near the change. Nor can it reach the switched lanes' ports: their port
buffers and clamps sit in the always-on west strip, which holds no spares,
and a spare in ``PD_COL`` must not drive a port or an always-on net,
because it would go unknown with ``VDD_COL`` off. A new signal out of the
region would also need a clamp. A fix that needs any of these needs new
base layers.

ECO 2 and the ID register
~~~~~~~~~~~~~~~~~~~~~~~~~

ECO 2 adds a read-only register ``ID`` at APB offset 0x010, which every
earlier release answers as unmapped (``apb_pslverr``, data 0):

=========  ==========  ======
Bits       Field       Value
=========  ==========  ======
[31:16]    ``PART``    0x7200
[15:8]     ``MAJOR``   4
[7:0]      ``MINOR``   1
=========  ==========  ======

Every read of it returns 0x7200_0401, the first access after ``presetn``
ends included. A read gets no ``apb_pslverr``. A write gets ``apb_pslverr``
and changes nothing, as for ``STATUS``, and 0x014 and the other addresses
outside the register table stay unmapped. ``ID`` is the one register whose
value is fixed rather than reset to 0. From release 4.1 on, software reads
the part and its revision there. A part that answers 0x010 as unmapped was
released before 4.1, and those releases cannot be told apart by it.

The RTL and testbench change is ``eco/eco2.patch`` on release 1.1's
sources, applied by make to a copy, as ECO 1's patch is. The patched
testbench reads ``ID`` (its value, no error), writes it (an error, no
change), reads 0x014 (unmapped) and reads ``ID`` in the first ``pclk``
cycle after ``presetn`` ends. It must fail on ``rba_spare``'s final
netlist.

The APB unit decides each access in its setup phase and registers the read
data then (``read_low`` for bits 23 to 0, ``read_top`` for bit 31), so no
path runs from an APB input to an APB output within one cycle. Bits 30 to
24 come from no flop and are tied to 0. A decode of ``apb_paddr`` driven
straight onto those ports would start with 10 - 5 - 5 - 0.033 ns = -33 ps
(the ``pclk`` period, the APB budget on each side and the uncertainty) and
fail setup in ``func`` and ``coloff``. ECO 2 therefore:

* ORs the ``ID`` decode into bits 10 and 0 of the read data ahead of
  ``read_low``, whose flops exist;
* loads a spare ``pclk`` flop like ``read_low``, set in the setup phase of
  a read of ``ID`` and cleared at the transfer and in reset, and drives
  bits 30, 29, 28 and 25 from it;
* drives each of those four ports through a spare buffer of its own, as
  every other output has.

Built from two-input gates alone, with the address decode, the read
qualifier and the error term, the change would come to about 23 cells
(about 16 two-input gates, two or three inverters, one flop and four
buffers). The base's netlist already holds most of that logic, so the ECO
taps it. The network script (``eco/eco2_patch.py``) finds, by their function
of ports and registers, the nets that decode ``apb_paddr[5:2]`` = 4'b0100
and ``apb_paddr[11:6]`` = 0, the read qualifier of the setup phase
(``psel``, not ``pwrite``, not in reset, not the transfer) and the hold
term, and counts the change cell by cell before the layout script runs:

==========  ============  ====================================================
Cell        Spare         Function
==========  ============  ====================================================
load_1      ``NAND2x1``   not (upper bits zero and read in the setup phase)
load_id     ``NOR2x1``    ``load_id``: a read of ``ID`` is decided
id_1        ``AOI22x1``   not (hold and ``read_id``, or ``load_id``)
id_d        ``INVx1``     D of the flop, which holds ``read_id``'s complement
read_id_n   ``DFFHQNx1``  the ``read_id`` register, on ``pclk``
read_id     ``INVx1``     ``read_id``
id_bit30    ``BUFx2``     ``apb_prdata[30]``, and likewise 29, 28 and 25
low0_d      ``XOR2x1``    ``read_low[0]``'s next state, old value or ``load_id``
low10_d     ``XOR2x1``    ``read_low[10]``'s next state, old value or ``load_id``
error_d     ``XOR2x1``    ``apb_pslverr``'s next state, old value and not
                          ``load_id``
==========  ============  ====================================================

That is 13 cells from six clusters: one flop, four buffers, two inverters
and six gates. An ``XOR2x1`` serves as the OR and the AND-NOT because a read
of ``ID`` is decided exactly when the old next state of ``read_low[0]`` and
``read_low[10]`` is 0 and that of ``apb_pslverr`` is 1. A check
(``eco/eco2_cells_check.py``) compares every changed next state and port
of the network with the patched RTL on all values of its inputs. The four
port buffers that drove the tie cells' 0 are left without a load.

The ECO stage is a script on ``rba_spare``'s routed database. It finds the
nearest free spares of each type that it needs by query, connects them and
routes only the nets that it changed. It never places, moves or resizes a
cell.

Sign-off of ECO 2
~~~~~~~~~~~~~~~~~

``signoff/rba_eco2.toml`` includes the locked limits and takes the patched
RTL's synthesis as its synthesized netlist. Its frozen table starts from
``rba_spare``'s final DEF and keeps the ports, pins, pin order, outline,
clock tree and base layers. The spare cells that the ECO uses keep their
masters and places and change only their connections, which none of the
kept items compares, so the table needs no exception for them (sign-off
fails an exception that matches no change). Its goals are:

==================  ==================================================
Goal                Limit
==================  ==================================================
``cells_added``     0
``cells_removed``   0
``cells_moved``     0
``cells_resized``   0
``nets_rerouted``   26, the nets whose pins the ECO's network changes
==================  ==================================================

Sign-off allows named outputs to be constant when a configuration lists
them. Bits 30 to 24 of ``apb_prdata`` were constant on every level, and the
list stood in the shared settings (``signoff/rba_common.toml``). On
``rba_eco2`` bits 30, 29, 28 and 25 switch, so the list moves into each
level's own configuration, and ``rba_eco2`` keeps only bits 24, 26 and 27.

Both levels get every own check of release 1.1 on their final netlist and
layout (scan shift, the reset and APB read checks, isolation with
``clk_core`` running and stopped, the metrics and the rail check), the
equivalence of each final netlist with its RTL, and every read-back of
1.0's hand-off views. The pin-compatibility read-back holds every signal
pin and the pin order to 1.0's.

Power recovery
--------------

Release 5.0, level ``rba_lp``, is the next full-layer revision of the
DDR5-7200 part. It keeps release 4.1's function at 900 MHz on 1.0's
outline, signal pins, grid, bump offset of (15, 0) um and constraints, with
4.0's 56 spare clusters placed by the same rules, since 5.0 is itself a
tape-out base for later metal-only fixes. The floorplan solves the region's
east edge from the configuration logic's area, and 5.0's smaller
configuration logic would move it, the RF columns and the grid's straps
0.432 um east, so the edge is held at 1.0's 77.760 um (``region_east``).
Its function differs from 4.1's in two places: ``ID`` reads 0x7200_0500
(``MAJOR`` 5, ``MINOR`` 0), and ``presetn`` now resets the acknowledge's
synchronizer of the configuration transfer (see the last section). It
must draw at most 25.5 mW on ``test=workload``, 1.0 mW less than 4.1's
26.52 mW. Sign-off reads ``signoff/rba_lp.toml``, which includes the part's
own locked limits, ``signoff/rba_lp.limits.toml``. That file holds 1.0's
limits with a cell ceiling of 45,000 (about twice 5.0's 22,300 synthesized
cells), the power goal, and the power run's mode and corner (``func`` at
TT, the defaults that 4.1 was measured with). Nothing else is relaxed, and
releases 1.0 to 4.1 keep their layouts byte for byte.

The saving has to come from the design, not from the measurement. The
power run's workload (``test=workload``, the whole run with no window), its
plusargs, the period, the RF figures and the bump sources stay 4.1's, and
the run record compares them with 4.1's report.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

4.1's sign-off power table (``power/instances.tsv`` of ``rba_eco2``, whose
layout is 4.0's) summed by ``scripts/power_table.py`` gives:

===============  ========  ================================================
Class            mW        Largest parts
===============  ========  ================================================
clock            2.33      tree buffers 2.29, of which ``clk_core``'s
                           leaves 1.53 and trunk 0.73
sequential       4.43      output stage 1.20, value queue 1.28, level
                           queue 0.53, offset counters 0.98 (C[1] to C[4]
                           at 0.25 each), shadow settings 0.16
combinational    2.92      port buffers 0.50, repair buffers 0.44, hold
                           buffers 0.28
macro            16.84     the RFs' fixed 16.80 and 0.04 of pin switching
total            26.52
===============  ========  ================================================

The logic draws 9.68 mW. By clock-gate group, 1,956 ``clk_core`` flops are
clocked every cycle and draw 2.23 mW, among them the 672 flops of the
counters C[2] to C[4] (0.73 mW), which hold 0 for the whole workload
because it runs flat lists (``cfg_rmax`` = 0), and the 161 flops of the
core's shadow settings (0.16 mW), which load once per ``COMMIT``.

Budget
~~~~~~

The 1.02 mW to find is about 10.5% of the logic's power. Each source is
placed against what it can reach. A leaf buffer of the tree counts once:
the gate lines take the leaves of the gated flops (672 and 161 of about
4,785 ``clk_core`` sinks, about 17% of the leaves' 1.53 mW), and the tree
line takes only what a shallower tree saves on the ungated branches.

===========================================  ==============  =============
Source                                       4.1             Reachable
===========================================  ==============  =============
placed wire (routability swelling)           195.7k um       about 0.25 mW
gates on C[2] to C[4], with their leaves     0.73 mW flops   about 0.95 mW
gate on the shadow settings, with leaves     0.16 mW flops   about 0.2 mW
tree: gates at registers, fewer levels       0.73 mW trunk   about 0.2 mW
sizing after timing repair                   \-              what is left
total                                                        about 1.6 mW
===========================================  ==============  =============

The wire line scales the combinational and clock switching (about 3.4 mW)
by the cut in routed wire, about 8%. A shut gate leaves its flops their
leakage and a trace of internal power. The tree line assumes about a
third of the trunk's 0.73 mW goes with two fewer levels and the shorter
gated nets. That leaves about 0.6 mW over the target, which the estimates
need, since the steps interact: a gate adds area and hold buffers, and a
shallower tree can cost hold at the lane inputs.

Wires
~~~~~

On 1.0's outline, release 1.1's netlist placed with 12% more wire than
1.0's (172.5k um against 154.6k um of placed HPWL). The spares account for
under 1%. The cause is the placer's routability mode. Its route estimate
is always far over target on rba, so it swells cells, and at its second
look it either takes the swelling back or keeps it. Which one it does
turns on small changes to the netlist or the seed, and the swelling saves
no overflow: the global route after placement overflows the same 16 or 17
gcell edges either way. 5.0 places with timing-driven placement alone
(``place_routability`` 0 in ``lp/settings.tcl``). 1.1's own netlist then
places to 154.1k um and routes to 175.2k um against 4.0's 195.7k um, and
5.0's netlist, with its gates, places to 155.9k um and routes to 177.5k um,
9% under 4.0.

Clock gates
~~~~~~~~~~~

A gate's enable is built from register outputs only and is a superset of
its registers' load condition. ``advance`` and ``drop`` come from the same
cycle's merge decision, the worst path of 4.1 at +93.8 ps, and stay in the
flops' data logic. The enable of counter C[k] is:

.. code-block:: text

   rst | count_up[k] | ((clear | head_end) & (C[k] != 0))

``count_up[k]`` is formed from the registered head entry and the shadow
settings. A drop comes only with the registered ``head_end``, and a drop or
a ``clear`` changes only a counter that is not 0. The test for 0 matters in
the workload, where every head entry ends its record and ``flush`` holds
``clear`` high through configuration, so the gates stay shut except in
reset. ``rst`` carries the lane's synchronous reset and, in lanes 3 to 6,
``iso_core``. C[1] counts every entry in flat mode and stays on the free
clock. The shadow settings (``cfg_rmax``, ``cfg_dmax``, ``cfg_thr``) take
one gate with the enable ``crst | load``. Their valid flag, active mask and
isolation error stay on the free clock, because ``iso_core`` also changes
them. Every gate takes ``scan_en`` on its test pin.

With its gate open a counter must still hold when it does not advance, so
the counters keep their feedback mux, and their enables add area. Only the
shadow settings lose theirs. No gated register may miss a load. The
synthesized netlist is proved equal to the ungated function (4.1's RTL with
5.0's function changes alone), in a copy where the gated counter flops take
4.1's register names (``make lp-eq-gates``), and an assertion in the RTL
fails whenever a gated register's next value under the ungated rule differs
from its value while its gate is shut.

Clock tree
~~~~~~~~~~

The tree is built with the fewest buffer levels that meet four limits:
the port-register skew of 5% of the period (55.55 ps) from the mean
arrival, the lane inputs' hold at FF, the RFs' input hold at FF, and a
hand-off timing model that stays within the read-back's bounds. Its
latency is reported against 4.0's, since the chip's clock plan takes it
from the model. The lane inputs' budgets count from the mean clock
arrival, so a port register clocked later than the mean loses hold by as
much (Design review, row 63). Each RF hangs two stages below the clock
port (``rf_clock_stage``), so that it is clocked ahead of its flops, and a
shallower tree leaves it less lead. Both holds are repaired, and the
repair's buffers count against the area.

Each clock gate is moved to the middle of the registers it clocks before
legalization (``place_clock_gates`` 1). Left where its enable logic pulls
it, a gate sat 15 um from its flops on average. The tree buffered the long
gated net and deepened every other branch to match (7 to 9 levels), and
the uneven arrivals cost 2,837 hold buffers. The move applies to every
gate, the output stage's and the value queues' port gates too, whose
enables come from the merge decision and from the lane inputs, so those
paths gain the gate's move in wire. With the gates moved, the builder's
own clusters give ``clk_core`` 263 buffers in 6 to 7 levels, at 300 to
315 ps (4.0: 299 buffers, 5 to 7 levels, 292 to 308 ps).

A shallower tree, from sink clusters of up to 64 flops, had 215 buffers in
5 to 7 levels and drew 0.16 mW less. It missed two of the limits: lane 0's
input registers fell to -5.7 ps of hold at FF on the extracted wires, and
the hand-off model timed ``apb_paddr[4]``'s hold 31 ps more pessimistically
than the flat layout, over the read-back's 25 ps. That model was written
with the inputs of a gate that carry one signal timed as switching
together, which 5.0's models no longer do (Hand-off timing models, below),
and the tree was not tried again. 5.0 keeps the builder's clusters
(``cts_options`` stays empty).

Hold and setup
~~~~~~~~~~~~~~

Hold at FF is repaired with 5 ps in hand, as in 4.0. The ECO stage on the
routed design repairs every end below 8 ps (``eco_hold_target`` 8), judged
on the extracted wires read ahead of the constraints as sign-off reads
them, since the port budgets follow the mean clock arrival. Read the other
way, the wires had shown lane 0's input registers 11 ps better than
sign-off does. The flow's extraction still reads the lane inputs about
2.5 ps slower than sign-off's (+5.0 against +2.5 ps on a layout repaired to
5 ps), so the target is 3 ps over the margin. Setup at SS must keep at least 30 ps, which sign-off's own bar of
0 ps does not hold, so an own check reads it from the final timing report
(``make lp-check-setup``). 4.1 has +93.8 ps on the merge loop. The shorter
wires give 5.0 more, while the moved gates and the deeper hold chains take
some back.

Sizing
~~~~~~

After timing repair, gates with setup slack may be downsized
(``power_setup_margin``), keeping at least 30 ps of sign-off setup slack at
SS and the hold, slew and capacitance limits. Sizing takes only the area
left above 52.9% utilization, and SLVT stays at most 25% of cells. On the first
layout of 5.0's netlist, sizing with a margin of 30 ps on global routes resized 1,969
cells, 1,352 of them to another threshold, and gave 0.02 mW for 55 ps of
setup (run record), so 5.0 leaves it off.

Area by step
~~~~~~~~~~~~

The metrics check keeps 1.0's window of 52.9% to 54% routed. On the
13,150 um2 core a point of utilization is 131.5 um2, and 4.0's 53.8% leaves
about 120 um2 above the floor and 26 um2 below the ceiling. The shorter
placement gives back repair buffers. The gates add their enables, with
21 zero tests of 32 bits, and the gate cells, and moved away from their
flops they added hold buffers, so both ends of the window are watched. The
area of each step is measured in order, in the run record. If wires and
gating alone go below 52.9%, the outline stays 1.0's, since the slot and
pins are the chip's, and the figure goes into ``signoff/pending``. No cell
is added to raise it.

A ``presetn`` that cuts a ``COMMIT``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``test=regs`` has no case in which ``presetn`` abandons a ``COMMIT``
transfer. The Interface lets the core keep either the old or the new
settings, never a mix. 5.0's bench cuts a transfer with ``presetn`` alone
at every pclk cycle from the ``COMMIT`` to after ``BUSY`` falls, for 1, 2
and 5 cycles each, inside ``test=reset`` (the bench has twelve runs at
most), and then checks the first access after ``presetn``, ``CFG_VALID``
and ``LANE_CFG``, traffic against the models of the old and the new
settings, and a new ``COMMIT``. On 4.1's RTL it fails: after a presetn of
one or two cycles within the acknowledge's return, the first ``STATUS``
reads ``BUSY`` 1 and ``CFG_VALID`` 0, because presetn cleared the request
but not the acknowledge's synchronizer, which showed the abandoned transfer
as one in flight. That is an erratum of releases 1.0 to 4.1 (Release notes
of rba). In 5.0 ``presetn`` resets that synchronizer. The core's
acknowledge falls about 3 ``clk_core`` cycles after the request, well
inside the shortest ``presetn`` at the stated clock frequencies.

Hand-off timing models
~~~~~~~~~~~~~~~~~~~~~~

The models are written from the final layout one corner a session, as for
1.0, and are held to flat timing by the read-back: at most 2 ps more
optimistic and 25 ps more pessimistic at every port. Several gates of the
APB decode have one net on two inputs (an OA331 with A1 and B1 joined).
The router times such inputs as switching together, which makes the gate
faster on the early side, and sign-off's timer takes each input alone; on
5.0's decode that put the SS model's hold of ``apb_paddr[4]`` 26.3 ps
below flat timing. 5.0's settings have the models written with those
inputs timed one by one (``view_single_inputs`` 1), as sign-off times the
block, and the read-back then holds every port within 5.3 ps. The setting
reaches only the models; the flow's own timing and repairs keep the
router's default, which is the more pessimistic on hold.

Sign-off of release 5.0
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/rba_lp.toml`` includes the locked limits with the shared and
DDR5-7200 settings, as 4.0's does, and allows bits 24, 26 and 27 of
``apb_prdata`` to be constant. The level gets every own check of 4.1 on its
final netlist and layout (scan shift, reset from X, isolation with
``clk_core`` running and stopped, the APB read from X with ``ID``, the
metrics and the rail check), the spare check at placement and on the final
layout, the equivalence of its final netlist with its RTL, and every
read-back of 1.0's hand-off views, with every signal pin and the pin order
equal to 1.0's.

Limits and checks
-----------------

The locked limits hold the clock periods and uncertainty by mode, the port
budgets, a planned size of 50,000 cells (about twice the 22,447 synthesized
at seven lanes, which sign-off's size check allows 1.5 times over), the drop limit of 2.4%, the routing layers (signals up to M7,
power up to M9), the RF power, two goals from the testbench and one for the
outline:

.. list-table::
   :header-rows: 1

   * - Goal
     - Limit
     - Measured in
     - Seven lanes
   * - ``bench_latency_cycles``
     - at most 9
     - ``test=workload``
     - 6, and 5 from release 5.2
   * - ``bench_max_latency_cycles``
     - at most 9
     - ``test=latency``
     - 8, and 5 from release 5.2
   * - ``bench_workload_cycles / bench_workload_records``
     - at most 2.0
     - ``test=workload``
     - 3,998 / 1,999 = 2.0
   * - ``die_area_um2``
     - at most 14,200
     - the routed layout
     - 14,189

The project's own scripts measure utilization (52.9% to 54% once routed for
releases 1.0, 1.1, 4.0, 4.1 and 5.0, with the grade's and the part's windows in their
sections), aspect ratio, pin order, the SLVT share (at most 25% of cells),
port-register skew, the rail of each region cell and clamp, the four-state
isolation simulation and the scan shift, and read back every hand-off
view. The Design review lists which run covers each finding, and the runs
record gives every result.

Sign-off runs the flow's DRC deck on 36 windows of 10 um drawn from the
die's windows (128 on the compact part), so two own checks cover the whole
die of every level. ``make check-deck`` runs the same deck over the metal and
via layers (M1 to M9, V1 to V9) of the whole GDS and fails on any marker
outside the rules that the platform's router and grid break on every
layout: the tip-to-tip and run-length rules M4.S.3 to M7.S.5, which the
technology LEF does not give the router, and V1.M2.AUX.2 to V7.M8.AUX.2
under the grid's via arrays. Markers inside the kit's cells (M1.S.2 in the
scan flops, V1.S.4 in ``DFFHQNx1``) are their own layout and are not
judged either. The layers below M1 are the kit's cells, and a whole-die run
of them is far slower than of the metal, so they are left to sign-off's
windows and its lvs. ``make
check-enclosure`` measures the enclosure of every V2 to V8 cut on each side
against the rules above. The deck holds V4 to V7 to the metal below alone,
and V2 to the metal above by 5 nm on one side, so it misses a wire above V4
to V7 whose short edge ends at the cut (V4.M5.EN.2 to V7.M8.EN.2) and an M3
end cap over V2 of less than 5 nm (V2.M3.EN.2). V1 is not measured,
since its cuts lie in the kit's cells and in the rails' via arrays, whose
18 nm rails give no enclosure across.

The level queue's capacity has an own check on the RTL of every release
(``make check-capacity-levels``). A lane held with ``out_ready`` low and
fed one-pair beats back to back must take at least 108 entries, 27 full
words of four, where words of three pairs would hold 96 in all, and must
release them in order. Releases 1.0 to 5.1 take 127 and 5.2 takes 116 or
117.
