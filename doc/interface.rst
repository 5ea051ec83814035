Interface of rba
================

``rba`` aligns up to seven nested columns on record boundaries. Each lane
receives one column as a stream of level pairs and a stream of values, and
the block emits all lanes together, one entry per lane per output beat,
with a beat marked ``out_end`` after every record. This document states what
is seen at the ports and registers. It is written so that a testbench and a
reference model can be built from it alone.

The lane count is the parameter ``LANES`` (5 to 7, 7 in this release).
Lanes ``3`` to ``LANES-1`` are the switched lanes, powered from ``VDD_COL``.
Lane vectors are packed, lane ``i`` in bits ``[i*W +: W]``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 60

   * - Port
     - Width
     - Dir
     - Function
   * - ``clk_core``
     - 1
     - in
     - core clock, period 1.111 ns or longer
   * - ``rst_core_n``
     - 1
     - in
     - core reset, active low, asynchronous at the pin
   * - ``pclk``
     - 1
     - in
     - APB clock, period 10 ns or longer, asynchronous to ``clk_core`` at
       any ratio
   * - ``presetn``
     - 1
     - in
     - APB reset, active low, asynchronous at the pin
   * - ``in_lvl_data``
     - 16 per lane
     - in
     - two level pairs, pair 0 in bits [7:0], each pair {rep[3:0], def[3:0]}
   * - ``in_lvl_valid``, ``in_lvl_ready``
     - 1 per lane
     - in, out
     - level stream handshake
   * - ``in_val_data``
     - 64 per lane
     - in
     - one value for each entry whose value is defined
   * - ``in_val_valid``, ``in_val_ready``
     - 1 per lane
     - in, out
     - value stream handshake
   * - ``out_value``
     - 64 per lane
     - out
     - the entry's value, 0 when it has none
   * - ``out_offset``
     - 32 per lane
     - out
     - list offset, see Offsets and validity
   * - ``out_validity``
     - 2 per lane
     - out
     - {value defined, list slot present}
   * - ``out_level``
     - 8 per lane
     - out
     - the entry's {rep, def}; 8'hF0 when the lane has no entry in the beat
   * - ``out_valid``, ``out_ready``
     - 1
     - out, in
     - output beat handshake, shared by all lanes
   * - ``out_end``
     - 1
     - out
     - marks a record-end beat
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1 each
     - in
     - APB4 control
   * - ``apb_paddr``
     - 12
     - in
     - byte address; bits [1:0] are ignored
   * - ``apb_pwdata``, ``apb_pstrb``, ``apb_pprot``
     - 32, 4, 3
     - in
     - write data, byte strobes, protection (ignored)
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - 32, 1, 1
     - out
     - read data, ready, error
   * - ``col_iso``
     - 1
     - in
     - clamps the switched lanes' outputs, asynchronous
   * - ``scan_en``, ``scan_mode``
     - 1 each
     - in
     - scan shift enable and test mode, both 0 in functional use
   * - ``scan_in``, ``scan_out``
     - ``LANES+2``
     - in, out
     - scan chains: one per lane, one for the other ``clk_core``
       registers, one for the ``pclk`` registers

Every handshake is valid/ready: a transfer happens at a rising edge of
``clk_core`` where both are high. A sender must hold its data and valid
until the transfer. The block drives its readys and ``out_valid`` from
registers.

Level coding
------------

Each lane is configured with a maximum repetition level ``R`` (0 to 4), a
maximum definition level ``D`` (0 to 15) and one definition threshold
``T[k]`` for each list level ``k`` = 1 to ``R``, with
``T[1] < T[2] < ... < T[R] <= D``. The schema walker derives them, see
Schema.

A level pair is one entry of the column. Its repetition code ``rep`` gives
its kind:

.. list-table::
   :header-rows: 1

   * - rep
     - Kind
   * - 0
     - record start: the entry begins a new record
   * - 1 to 13
     - continuation: the entry repeats at list level ``rep``
   * - 14
     - chunk end: closes the open record and opens no other; ``def`` is
       ignored, and the entry is never emitted
   * - 15
     - empty slot: ignored, so a beat can carry one entry

Codes above ``R`` (other than 14 and 15) and ``def`` codes above ``D`` are
reserved. Senders must not use them; the block handles them by the rules
below without further checks.

Pair 0 is earlier in the column than pair 1. Either pair, or both, can be
an empty slot.

An entry's value is defined when ``def >= D``. The value stream carries one
64-bit value for each such entry, in column order, and nothing for the
others. The value stream must never wait for ``in_lvl_ready``: a sender may
deliver values ahead of their level entries or behind them, in any amount.

At the end of its data a sender closes the column with a chunk end, because
the last record is only complete once every active lane shows a boundary.

Output beats
------------

There are two kinds of beat, both with ``out_valid`` high:

* A data beat has ``out_end`` low. Each lane that advances drives its
  entry; each other lane is absent.
* A record-end beat has ``out_end`` high and every lane absent.

An absent lane drives ``out_level`` = 8'hF0, ``out_validity`` = 0,
``out_offset`` = 0 and ``out_value`` = 0. Lanes outside the active mask are
always absent. A present lane drives its entry's {rep, def} on
``out_level``, its value (0 when the value is not defined) on
``out_value``, and offset and validity as below.

Merge rule
----------

The merge decides once per ``clk_core`` cycle. Only the lanes in the active
mask take part. Each active lane has a head, its oldest entry not yet
emitted, in one of four classes:

* none: no entry, or the entry's value is defined and has not arrived;
* start: a record start;
* continuation;
* end: a chunk end.

The merge also holds a flag ``open``, which is set by a data beat and cleared
by a record-end beat. A beat can be issued when the output buffer has a
free slot, the core is enabled and no flush is under way. Chunk ends are
dropped under the same conditions. Then:

1. If any active lane is in class none, nothing happens.
2. With ``open`` clear, if any active lane is at a start or a continuation,
   a data beat is issued in which those lanes advance, and ``open`` is set.
   If every active lane is at an end, all of them drop their chunk end and
   no beat is issued.
3. With ``open`` set, if any active lane is at a continuation, a data beat
   is issued in which those lanes advance. Otherwise every active lane waits
   at a start or an end, a record-end beat is issued, the lanes at an end
   drop their chunk end, and ``open`` is cleared.

While ``out_valid`` is low the lane fields are not specified.

So a record whose longest column has ``n`` entries leaves in ``n`` data beats
and one record-end beat, and a chunk end costs no beat of its own. A lane
whose record ended early waits at its next start and is absent from the
remaining beats of the record. A lane at a chunk end when a record begins is
absent from that record. A continuation at the head of a lane while ``open``
is clear belongs to the next record.

Example, lanes 0 and 1 active, lane 0 sending records [a, b] and [c] and lane
1 sending [x] and [y] (lane 1's entries arriving late changes nothing but the
timing):

.. list-table::
   :header-rows: 1

   * - Beat
     - ``out_end``
     - lane 0
     - lane 1
   * - 1
     - 0
     - a (rep 0)
     - x (rep 0)
   * - 2
     - 0
     - b (rep 1)
     - absent
   * - 3
     - 1
     - absent
     - absent
   * - 4
     - 0
     - c (rep 0)
     - y (rep 0)
   * - 5
     - 1
     - absent
     - absent

Offsets and validity
--------------------

Each lane keeps four 32-bit counters ``C[1]`` to ``C[4]``. ``C[k]`` counts the
elements at list level ``k`` since the start of the chunk. An entry
{``r``, ``d``} adds one element at each level ``k`` with
``max(r, 1) <= k <= R`` and ``d >= T[k]``. For a flat column (``R`` = 0) the
entry adds one to ``C[1]``.

Let ``e`` be the number of levels ``k <= R`` with ``d >= T[k]``, that is, how
deep the entry is defined. The output fields are taken before the entry
is counted:

.. list-table::
   :header-rows: 1

   * - Case
     - ``out_offset``
     - list slot present
   * - ``R`` = 0
     - ``C[1]``, the entry's index in the chunk
     - 1
   * - ``R`` >= 1, ``e`` = ``R``
     - ``C[R]``, the index of the entry's slot in the innermost list level
     - 1
   * - ``R`` >= 1, ``e`` < ``R``
     - ``C[e+1]``, where the empty or null list at level ``e+1`` starts
     - 0

Value defined is ``d >= D``. The receiver gets the offsets of the outer
levels by counting: the offsets of level ``k`` lists are ``C[k]`` at the
entries that open them, and ``C[k]`` for ``k`` < ``R`` follows from
``out_level`` alone by the counting rule. The counters restart at 0 when a
chunk end is dropped, after a flush and after a core reset, and wrap modulo
2^32.

Example, ``R`` = 2, ``D`` = 2, ``T`` = (1, 2), records [[1, 2], [3]] and
[[4]], [] and [[]]:

.. list-table::
   :header-rows: 1

   * - Entry
     - {rep, def}
     - ``e``
     - ``out_offset``
     - validity
     - ``C[1]``, ``C[2]`` after
   * - 1
     - {0, 2}
     - 2
     - 0
     - 2'b11
     - 1, 1
   * - 2
     - {2, 2}
     - 2
     - 1
     - 2'b11
     - 1, 2
   * - 3
     - {1, 2}
     - 2
     - 2
     - 2'b11
     - 2, 3
   * - 4
     - {0, 2}
     - 2
     - 3
     - 2'b11
     - 3, 4
   * - (empty record)
     - {0, 0}
     - 0
     - 3
     - 2'b00
     - 3, 4
   * - (one empty list)
     - {0, 1}
     - 1
     - 4
     - 2'b00
     - 4, 4

Records [[[1, 2]]], [[[1], [2]]] and [[[1]], [[2]]] of a column with three
list levels give the same values and offsets, and differ in ``out_level``:
their second entries have rep 3, 2 and 1.

Registers
---------

``apb_pready`` is low while the ``pclk`` domain is in reset and in the first
``pclk`` cycle after it, and no access completes while it is low. The APB4
slave has no other wait states. Reads return the register in the access
phase. Addresses are byte addresses.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 68

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - [0] ``ENABLE``
   * - 0x004
     - ``STATUS``
     - RO
     - [0] ``IDLE``, [1] ``CFG_VALID``, [2] ``BUSY``, [3] ``SCHEMA_ERR``,
       [4] ``ISO_ERR``, [11:8] ``ERR_CAUSE``, [16+LANES-1:16] ``ACTIVE``
   * - 0x008
     - ``COMMIT``
     - WO
     - any write starts the schema walker; reads 0
   * - 0x00C
     - ``NODES``
     - RW
     - [5:0] number of schema nodes
   * - 0x010
     - ``ID``
     - RO
     - [31:16] ``PART`` = 0x7200, [15:8] ``MAJOR``, [7:0] ``MINOR``, from
       release 4.1 (see below)
   * - 0x040 + 4*i
     - ``LANE_CFG[i]``
     - RO
     - lane ``i`` < ``LANES``: [2:0] ``R``, [7:4] ``D``, [11:8] ``T[1]``,
       [15:12] ``T[2]``, [19:16] ``T[3]``, [23:20] ``T[4]``, [31] lane holds
       a leaf
   * - 0x100 + 4*n
     - ``NODE[n]``
     - RW
     - node ``n`` < 32: [4:0] ``PARENT``, [6:5] ``REP`` (0 required,
       1 optional, 2 repeated, 3 reserved), [7] ``LEAF``, [10:8] ``LANE``

Unused bits read 0. No register but ``ID`` has a field in bits 30 to 24,
so those bits read 0 in every other register, and in all registers of
releases before 4.1. The reset value of every register is 0, except
``STATUS``, whose fields show the block's state (0x0000_0001 after power-on
reset), and ``ID``, whose value is fixed instead: every read of it returns
the release's value once ``presetn`` has ended. No read returns an unknown
bit once ``presetn`` has ended.

``ID`` is present from release 4.1 and gives the part and its revision:

=======  ===============  =========  =========
Release  ``ID``           ``MAJOR``  ``MINOR``
=======  ===============  =========  =========
4.1      0x7200_0401      4          1
5.0      0x7200_0500      5          0
5.1      0x7200_0501      5          1
5.2      0x7200_0502      5          2
=======  ===============  =========  =========

Releases before 4.1 answer 0x010 as an unmapped address, so a part that
does is one released before 4.1, and ``ID`` cannot tell those releases
apart.

``LANE_CFG`` shows the settings that the walker last produced for a
successful ``COMMIT``, but reads 0 whenever ``CFG_VALID`` reads 0. The
settings themselves are held through ``presetn`` and have no reset value, so
the rule decides what software sees:

.. list-table::
   :header-rows: 1

   * - Case
     - ``CFG_VALID``
     - ``LANE_CFG``
   * - after reset, before the first successful ``COMMIT``
     - 0
     - 0
   * - while a ``COMMIT`` is processed (walker or transfer running)
     - 0
     - 0
   * - after a successful ``COMMIT``
     - 1
     - the new settings
   * - after a rejected ``COMMIT``
     - as before the ``COMMIT``
     - the settings of the last successful ``COMMIT`` if ``CFG_VALID`` is 1,
       else 0
   * - after ``rst_core_n`` alone, until the next successful ``COMMIT``
     - 0
     - 0
   * - after ``presetn`` alone
     - 1 if the core held a valid configuration
     - the settings of the last successful ``COMMIT`` if ``CFG_VALID`` is 1,
       else 0

A read in the first ``pclk`` cycles after ``CFG_VALID`` changes follows the
value that ``STATUS`` would return in the same access. After a ``presetn``
that abandons a transfer, ``LANE_CFG`` can show settings that the core does
not hold, so software commits again after such a reset.

``ERR_CAUSE`` is 0 after a successful ``COMMIT``. ``ACTIVE`` crosses into
``pclk`` bit by bit, so a read in the few ``pclk`` cycles after the mask
changes can show a mix of the old and the new mask.

``STATUS`` fields:

.. list-table::
   :header-rows: 1

   * - Field
     - Meaning
   * - ``IDLE``
     - the core is disabled and flushed: no entry is queued and no beat is
       held
   * - ``CFG_VALID``
     - the core holds a valid configuration, and no ``COMMIT`` is being
       processed
   * - ``BUSY``
     - the walker runs, a transfer to the core is in flight, the core has not
       yet followed the last change of ``ENABLE``, or a flush has not
       finished
   * - ``SCHEMA_ERR``
     - the last ``COMMIT`` was rejected; cleared when the next ``COMMIT`` is
       written
   * - ``ISO_ERR``
     - ``col_iso`` rose while a switched lane was active; cleared by the next
       successful ``COMMIT`` and by a core reset
   * - ``ERR_CAUSE``
     - why the last ``COMMIT`` was rejected, see Schema; cleared when the
       next ``COMMIT`` is written
   * - ``ACTIVE``
     - the core's active-lane mask

An access gets ``apb_pslverr`` and changes nothing when:

* the address is not in the table, or the write goes to ``STATUS``,
  ``LANE_CFG`` or ``ID``;
* a write has any ``apb_pstrb`` bit low;
* it writes ``NODES``, ``NODE[n]`` or ``COMMIT`` while ``ENABLE`` is 1 or
  ``BUSY`` is 1;
* it writes ``CTRL`` with ``ENABLE`` = 1 while ``ENABLE`` is 0 and ``BUSY`` is
  1.

Writing ``ENABLE`` = 0 with every strobe high is always accepted. Writing
``ENABLE`` = 1 while it is already 1 changes nothing and is accepted. A read
of an unmapped address also gets ``apb_pslverr`` and returns 0, strobes are
ignored on reads, and ``NODES`` stores any value from 0 to 63, the range being
checked at ``COMMIT``. The fields of node 0 are stored and read back, and the
walker ignores them.

Schema
------

A schema is a tree of up to 32 nodes. Node 0 is the root: a group that adds
no level, whose fields are ignored. Every other node names its parent, which
must have a lower index. A ``REP`` of optional adds one definition level; a
repeated node adds one definition level and one repetition level. A leaf is
a column, fed on the lane that ``LANE`` names.

For a leaf, ``R`` is the number of repeated nodes on its path from the root,
``D`` the number of optional and repeated nodes on that path (the leaf
included), and ``T[k]`` the definition level counted up to and including
the ``k``-th repeated node from the root. A lane with no leaf is inactive and
its ``LANE_CFG`` reads 0.

Writing ``COMMIT`` sets ``BUSY`` and clears ``CFG_VALID``. The walker steps the
nodes 1 to ``NODES``-1 in order, one a ``pclk`` cycle, and stops at the first
error. The checks, in the order applied at each node, and their
``ERR_CAUSE``:

.. list-table::
   :header-rows: 1

   * - ``ERR_CAUSE``
     - Error
   * - 1
     - ``NODES`` is 0 or above 32 (checked before node 1)
   * - 2
     - ``PARENT`` is not below the node's index
   * - 3
     - ``REP`` is 3
   * - 4
     - the parent is a leaf
   * - 5
     - more than four repeated nodes on the path
   * - 6
     - more than 15 definition levels on the path
   * - 7
     - a leaf on a lane at or above ``LANES``
   * - 8
     - a leaf on a switched lane while ``col_iso`` is high
   * - 9
     - a second leaf on one lane

On an error, ``SCHEMA_ERR`` is set, the core keeps its configuration and
``CFG_VALID`` returns to what it was before the ``COMMIT``; enabling the core
then runs the old configuration. Otherwise the settings and the active
mask (the lanes that hold a leaf) are handed to the core with a
request/acknowledge handshake, ``ISO_ERR`` is cleared, and ``BUSY`` falls once
the acknowledge has returned, with ``CFG_VALID`` set.

Enable, disable and flush
-------------------------

With ``ENABLE`` = 1 and a valid configuration, the readys of the active lanes
rise as their queues have room. Inactive lanes never raise their readys. Each
lane takes at least 60 level entries and 127 values before its readys fall
with nothing leaving. A chunk end left on one lane while no other active lane
reaches one stays queued until the next flush.

Writing ``ENABLE`` = 0 stops ingress within a few ``clk_core`` cycles. An
entry accepted after the core sees the change is discarded by the flush. The merge issues no
new beat. Once the beats already in the output buffer have been taken, all
queues, partly received records, heads, counters and the merge flag are
cleared, and ``IDLE`` rises. A record whose first beats left before the
flush is cut short, and no record-end beat follows it. ``BUSY`` stays high
from the disabling write until ``IDLE`` is seen in ``pclk``, so schema writes,
``COMMIT`` and enabling get ``apb_pslverr`` during the flush, even while a
beat waits for ``out_ready``.

Resets
------

Each reset pin passes a two-flop synchronizer in its own domain, and the
domain's internal reset lasts while the synchronized pin is low. All logic
resets synchronously. The readys, ``out_valid`` and ``apb_pready`` are
forced low while their domain's internal reset is active, so no transfer is
accepted in the cycle in which the reset takes effect.

``rst_core_n`` alone clears the ``clk_core`` domain: queues, heads, counters,
the output buffer, the shadow configuration and its valid flag, and
``ISO_ERR``. ``out_valid`` and every ready are low while it is in reset and
after it, until the core holds a valid configuration again and is enabled.
``CFG_VALID`` reads 0, so software must disable, ``COMMIT`` and enable again.
``IDLE`` reads 1 while the core is in reset. The core follows ``ENABLE`` only
outside its reset, so if ``ENABLE`` was 1 when a core reset began or changes
during it, ``BUSY`` reads 1 until the core has followed it after the reset.
A ``COMMIT`` whose walk ends while the core is held in reset completes
without a load (``CFG_VALID`` 0, ``ACTIVE`` 0), and one whose walk ends after
the reset is loaded (``CFG_VALID`` 1, with the new settings), also when it was
written during the reset. ``STATUS`` always shows what the core holds.

``presetn`` alone clears the registers, the schema and the walker, and
clears ``ENABLE``. The core sees ``ENABLE`` fall and disables and flushes
exactly as after writing ``ENABLE`` = 0, keeping its configuration:
``CFG_VALID`` reads 1 and enabling the core runs the old configuration. A
``COMMIT`` transfer in flight is abandoned; the core then holds either the
old or the new settings.

The core answers an abandoned transfer on ``clk_core``. If ``clk_core`` is
stopped after the core has loaded the new settings and before its answer
has returned, the first access after ``presetn`` reads ``CFG_VALID`` 1, and
later accesses read ``BUSY`` 1 and ``CFG_VALID`` 0 (so ``LANE_CFG`` reads 0)
until the answer has fallen, three ``clk_core`` cycles after ``clk_core``
runs again, and crossed into ``pclk`` in two more ``pclk`` cycles.
``CFG_VALID`` then reads 1 again, with the new settings. Releases 1.0 to 4.1 read ``BUSY`` 1 and
``CFG_VALID`` 0 from the first access in that case, and also after a
``presetn`` of one or two ``pclk`` cycles with ``clk_core`` running. Such a
pulse is shorter than the Integration notes of rba allow, and 5.0 answers it
as a longer ``presetn``, with ``CFG_VALID`` 1 from the first access (Release
notes of rba, Errata).

Switched lanes
--------------

``col_iso`` high clamps the switched lanes' port signals at once, even with
``clk_core`` stopped: readys to 0, output slices to an absent lane. A two-flop
synchronizer gives ``iso_core``, which is 1 in reset. ``iso_core`` clamps the
lanes' merge flags to none and idle flags to 1, so the merge sees them leave
at one ``clk_core`` edge. While ``iso_core`` is 1 the switched lanes are held
in reset. A switched lane outside the active mask counts as idle. The port
clamps open when both ``col_iso`` and ``iso_core`` are low, the others when
``iso_core`` is low, and all of them when ``scan_mode`` is 1.

``col_iso`` may change only while the core is disabled and idle and no
switched lane is active. If ``iso_core`` is 1 while a switched lane is in the
active mask, ``ISO_ERR`` is set and those lanes leave the mask; they return
only with the next successful ``COMMIT``. The remaining lanes go on, still
aligned.

The power manager raises ``col_iso`` at least four ``clk_core`` cycles before
it removes ``VDD_COL`` and lowers it at least four cycles after ``VDD_COL`` is
back. With the core disabled and idle and no switched lane active,
``clk_core`` may be stopped through those four cycles. If a switched lane was
active, ``clk_core`` must run them, so that ``iso_core`` has dropped the lanes
before their supply goes. The switched lanes' counters start from 0 after
power returns.

Latency and throughput
----------------------

With empty queues and ``out_ready`` high, an entry leaves in an output beat
taken at most nine ``clk_core`` edges after the edge at which the last entry
or value that the beat needs is accepted. With every active lane streaming
one-entry records and ``out_ready`` high, a record leaves every two cycles.
