Release 3.1: the compact part's grid via, and the tests that missed it
======================================================================

Release 3.1 is the compact part (``rba7200c``) with one ``VSS`` via of its
grid given the kit's enclosure, and with three own checks added for faults
that every earlier test passed.

The via
-------

3.0's grid step ended a short ``VSS`` channel strap on M5 and the end of a
``VSS`` strap on M6 flush with the V5 cut that joins them, at (77.551,
67.700) to (77.575, 67.988) um beside lane 2's value RF:

.. code-block:: text

   VSS M5  77.551 66.937  77.575 67.988   channel strap, 24 nm wide
   VSS M6  72.792 67.700  77.575 67.988   strap end
   VSS V5  77.551 67.700  77.575 67.988   cut of via5_6_24_288

The kit asks 11 nm of M5 and of M6 on at least two opposite sides of a V5
cut. Here M5 is as wide as the cut and ends at its north edge, and M6 is as
tall as the cut and ends at its east edge, so the cut breaks V5.M5.EN.1 and
V5.M6.EN.2. Sign-off's DRC passed 3.0, since its deck ran on 36 of the
part's 128 windows. With another draw of windows it fails:

.. code-block:: text

   $ signoff run signoff/rba7200c.toml --only drc --seed 1 -j 4
   FAIL  drc          3 of 4 items passed, 173 s
           fail rule/V5.M5.EN.1: 1 of 'Min. enclosure of V5 by M5 on at least two opposite sides : 11nm' at (77.56, 67.84) in rba; stock blocks have none
           note: the deck ran on 36 of the die's 128 windows; --seed draws others

V5.M6.EN.2 is in the kit's manual but not in the flow's deck, which holds
V4 to V7 to the metal below alone. The grid step now lengthens a
strap that ends flush with a cut of its own via, by the enclosure that the
kit asks of that via and metal, after checking that no other net's shape or
block lies within the layer's spacing of the added piece. On the part it
prints:

.. code-block:: text

   pdn: M5 strap of VSS lengthened to (77.551, 66.937) - (77.575, 67.999) to enclose the V5 cut at (77.551, 67.7)
   pdn: M6 strap of VSS lengthened to (72.792, 67.7) - (77.586, 67.988) to enclose the V5 cut at (77.551, 67.7)
   pdn: 2 straps lengthened to enclose their vias

On the other six levels that the grid step builds it lengthens none, and
their ``4_pdn.odb`` came out byte for byte as before. The part's
``6_final.def`` differs from 3.0's in exactly the two strap shapes
(``diff`` of the two DEFs, four lines), and its netlist, LEF and routing
are 3.0's. The extraction sees the longer straps beside five nets
(``apb_paddr[11]`` among them), whose capacitance rises by at most 0.11%.
Its sign-off gave SIGNOFF PASS with 29 checks passed and the figures
recorded for 3.0: setup +104.7 ps, hold +3.4 ps and 26.342 mW.

The checks that were missing
----------------------------

``make check-enclosure`` (``checks/via_enclosure.py``) measures every V2 to
V8 cut of the GDS on each side against the metal below and above, by the
kit's rules. ``make check-deck`` (``checks/deck_die.py``) runs the flow's
deck on the metal and via layers of the whole die and fails on any marker
outside the kit's cells and outside the rules that the router and grid
break on every level. Both run in every level's own checks, and CI runs
the enclosure check on every placed grid, where the part's cut already
stands. Small layouts of one cut per via layer
(``tests/cases/enclosure_case.py``) show what each finds:

===================================  ==========================  ==========================
Case                                 the flow's deck             own enclosure check
===================================  ==========================  ==========================
good: every metal ends at the rule   width and AUX.2 markers of  pass
                                     the small wires
M5 ends flush with the V5 cut        V5.M5.EN.1                  V5.M5.EN.1
M5 ends 5 nm past the V5 cut         V5.M5.EN.1                  V5.M5.EN.1
M6 ends flush with the V5 cut        nothing new                 V5.M6.EN.2
M3 ends 2 nm past a V2 cut           nothing new                 V2.M3.EN.2
M9 ends 15 nm past a V8 cut          V8.M9.EN.2 (not judged      V8.M9.EN.2
                                     by sign-off)
no V7 cut at all                     (not run)                   fails, cannot judge
===================================  ==========================  ==========================

On 3.0's GDS the enclosure check fails the two rules at the one cut, and
on 3.1's it passes:

.. code-block:: text

   enclosure: V5.M5.EN.1 fail: 1 of 10556 V5 cuts lack 11 nm of M5 on two opposite sides
       cut at (77.551, 67.700) - (77.575, 67.988), short on west, east, north
   enclosure: V5.M6.EN.2 fail: 1 of 10556 V5 cuts lack 11 nm of M6 on two opposite sides
       cut at (77.551, 67.700) - (77.575, 67.988), short on east, south, north

The deck check on 3.0's GDS fails V5.M5.EN.1 at the same cut, and on
3.1's it passes (about 20 minutes each, beside other runs):

.. code-block:: text

   deck: V5.M5.EN.1 FAIL: 1 markers
       in VIA_via5_6_24_288_1_1_58_322 at (77.551,67.7;77.575,67.988)
   deck: FAIL, 1 markers outside the kit's cells and the rules above

On 3.1 the deck's V5.M6.AUX.2, which neither sign-off nor the own check
judges, marks the mended cut as it marks nine other V5 cuts of the grid.
The rule asks a cut to be as wide as the M6 above it across the wire,
which this cut is (288 nm under a 288 nm strap), and the deck tests the
cut's vertical edges for it, which fit an M6 wire running north.

The level queue's capacity
--------------------------

In ``rtl/rba_lvl_ingress.sv`` an ingress that takes a beat with one kept
pair for a beat of two (``both = keep_low | keep_high``) closes a word at
three pairs. No entry is lost, so every run of the locked bench passes on
it (11 of 11 in Verilator on a scratch copy). ``make check-capacity``
(``checks/capacity_tb.sv``) holds a lane with ``out_ready`` low, offers
one-pair beats back to back until its ready has stayed low for 64 cycles,
and then releases the lane and compares every beat with what was sent. The
bound of 108 entries is 27 full words of four: two words may close early
while the queue is nearly empty, one is open when the ready falls, and two
stay free for the beats in flight. Words of three pairs hold 96 at most.

============================  =================  =================
RTL                           lane 0             lane 3
============================  =================  =================
1.0, 1.1, 4.1, 5.0, 5.1       127                127
5.2                           117                116
1.0 with the fault            96 (fails)         96 (fails)
5.2 with the fault            90 (fails)         89 (fails)
============================  =================  =================

A second case, a room limit past the RF (``ROOM_LIMIT`` of 32), fails on
beats lost after the release. The check runs in the simulator and in
Verilator, on every release's RTL copy, in CI.

Release run
-----------

In a clean clone of ``d97fa7b`` with ``build/`` empty, ``make signoff
SIGNOFF_RUN_FLAGS=--release`` exited 0 after 7,802 s (130 min 2 s), four
levels at a time, with the lock compared:

=============  =====================  ===========  ===========  ==========================
Level          Sign-off               Enclosure    Deck         ``6_final.def`` sha256
=============  =====================  ===========  ===========  ==========================
``rba``        PASS, 29 passed        pass         pass         ``9281fddf…``, as released
``rba_eco1``   PASS, 30 passed        pass         pass         ``e277dfd9…``, as released
``rba8800``    PASS, 29 passed        pass         pass         ``3f99b53e…``, as released
``rba7200c``   PASS, 29 passed        pass         pass         ``094c2139…``, 3.1
``rba_spare``  PASS, 29 passed        pass         pass         ``0f10bfe2…``, as released
``rba_eco2``   PASS, 30 passed        pass         pass         ``92d7f1a2…``, as released
``rba_lp``     PASS, 29 passed        pass         pass         ``753d60c9…``, as released
``rba_lp1``    PASS, 29 passed        pass         pass         ``4c11216c…``, as released
``rba_lp2``    PASS, 29 passed        pass         pass         ``51b05ccb…``, as released
=============  =====================  ===========  ===========  ==========================

Every level compared the lock and its recorded figures, and every other own
check, equivalence check, spare check, hand-off view and read-back passed.
The deck check left out 13 to 18 markers inside the kit's cells and 1,310
to 1,530 and 415 to 475 markers of the router's and grid's rules on each
level. CI on a clean clone of the same commit with an empty ``HOME`` gave 48
passed, 0 failed in 6 min 4 s, beside the start of the release run.
The commits after ``d97fa7b`` change documents only.

Not checked
-----------

The deck check leaves out the layers below M1, which only sign-off's
windows and lvs see, and markers inside the kit's cells. The enclosure
check leaves out V1. The capacity check sends only one-pair beats back to
back, one lane at a time with no values, on the RTL, so it does not see
1.0's erratum of lone entries with gaps, nor a room limit one word too high
(31), which the bench's ``test=random`` finds.
