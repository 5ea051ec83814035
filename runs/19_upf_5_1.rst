Release 5.1's hand-off: the RTL UPF's power states
====================================================

Release 5.1's RTL UPF, copied into its hand-off as ``rba.upf``, gave
``VDD_COL`` the port states on and off, but its power-state table
``rba_states`` held only ``all_on`` (``{on on ground}``). ``upf/rba.upf``,
the RTL UPF of releases 1.0 to 5.0, also declares ``col_off`` (``{on off
ground}``), and 5.1's netlist UPF, which ``flow/upf_netlist.tcl`` writes
with the supply and state commands of ``upf/rba.upf``, declared it too. So
the two UPFs of one release disagreed, and in the RTL UPF ``VDD_COL`` off,
the rail's normal power-down, was no legal state. The line was left out
when 5.1's file ``lp1/rba.upf`` was written as a copy of ``upf/rba.upf``
with the two strategies on ``merge_iso_en``. No other level writes a UPF
of its own: each of 1.0 to 5.0 and the grade and the compact part copies
``upf/rba.upf`` into its hand-off.

Mend
----

- ``lp1/rba.upf`` is replaced by ``lp1/rba_isolation.upf``, the level's
  isolation section alone. ``scripts/upf_level.py`` writes the level's RTL
  UPF (``make lp1-upf``, ``build/lp1/rba.upf``) from all that comes before
  the line ``# Isolation`` in ``upf/rba.upf`` (version, supplies, domains,
  power states) and that section. It stops when the section holds any
  command but ``set_isolation`` and ``map_isolation_cell``, or when the base
  has no supply port, port state, table or power state before its
  isolation. Both stops were seen on bad inputs: an ``add_pst_state`` line
  in the section, and the section given as its own base.
- The hand-off read-back of the RTL UPF (``check-handoff-upf``) now also
  runs ``checks/handoff_upf_states.py``, which compares the supply and
  power-state commands of ``rba.upf`` with those of ``rba_netlist.upf``
  (``create_supply_port``, ``create_supply_net``, ``connect_supply_net``,
  ``set_domain_supply_net``, ``add_port_state``, ``create_pst``,
  ``add_pst_state``) word by word, and fails on any command that one file
  declares and the other does not, on a file without supply ports, port
  states or power states, and on a command it does not know. It runs in the
  read-back of every level.

The layout does not change. ``make lp1-final`` at four threads on commit
``70ea562`` rebuilt 5.1's ``6_final.def`` with sha256
``4c11216c…68d29ee4``, the recorded one.

Read-back on the present and the mended file
---------------------------------------------

The hand-off of that layout, with ``rba.upf`` taken from ``ecad7b6``
(``lp1/rba.upf``), read back by ``make check-handoff-upf`` with 5.1's design
description, on commit ``5f116e3``: the names pass (44 names read), and the
new comparison fails, so the target exits 2.

.. code-block:: text

   handoff upf: FAIL states: rba_netlist.upf declares 'add_pst_state col_off -pst rba_states -state {on off ground}', rba.upf does not

The same hand-off with the written file, ``make lp1-check-handoff``: every
view reads back, pin compatibility with 1.0 holds (1,447 of 1,447
pin-order lines), exit 0.

.. code-block:: text

   handoff upf: 17 supply and power-state commands of rba.upf match rba_netlist.upf, power states all_on, col_off
   handoff: every view in build/lp1/handoff reads back

The hand-off was then made again on ``46447d4``, whose section carries
three more comment lines, and ``make check-handoff-cases`` ran the seven
UPF cases (``tests/cases/handoff_bad_upf_*``) on it and on 1.0's hand-off.
On both the good set passed and every case failed with its own fault, the
two new ones with:

.. code-block:: text

   handoff_bad_upf_states fails as it should:
       handoff upf: FAIL states: rba_netlist.upf declares 'add_pst_state col_off -pst rba_states -state {on off ground}', rba.upf does not
   handoff_bad_upf_states_port fails as it should:
       handoff upf: FAIL states: rba_netlist.upf declares 'add_port_state VDD_COL -state {on 0.7} -state {off off}', rba.upf does not
   handoff: the good set passes, 7 bad cases fail

Release run
-----------

``make signoff SIGNOFF_RUN_FLAGS=--release`` in a clean clone of ``46447d4``
beside the locked copy, with an empty ``build/`` at the start, an empty
``HOME`` and only ``PATH``, ``PYTHON_EXE`` and the kit's paths from the
shell, alone on the machine, exited 0 after 3,557 s (59 min 17 s). Every
level's ``signoff run --release`` gave SIGNOFF PASS with the lock compared,
and every own check, equivalence check, spare check, hand-off view and
read-back passed, the new comparison at every level:

.. code-block:: text

   SIGNOFF PASS rba8800: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba7200c: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_lp1: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_spare: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rba_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   8 x handoff upf: 17 supply and power-state commands of rba.upf match rba_netlist.upf, power states all_on, col_off

All eight ``6_final.def`` files equal the released and recorded ones byte
for byte: 1.0 ``9281fddf…08f95b55``, 1.1 ``e277dfd9…a254b065``, 2.0
``3f99b53e…7794dba6``, 3.0 ``98ed3513…e4af50d3``, 4.0
``0f10bfe2…92c3caf3``, 4.1 ``92d7f1a2…17354170``, 5.0
``753d60c9…c0b48f13`` and 5.1 ``4c11216c…68d29ee4``. 5.1's figures in this
run are the recorded ones: 25.286 mW, setup +116.5 ps (func SS), hold
+7.51 ps (FF), drop 1.77%, utilization 54.0%. 5.1's hand-off views of this
run equal those built in the working copy on the same layout file for
file, but for ``rba.gds``, whose 716 differing bytes (``cmp -l``, same size)
all lie in the date fields of its library and structure headers.

CI (``.ci/run``) on a clean clone of ``46447d4`` with an empty ``HOME``
and only ``PATH`` from the shell, alone on the machine: 33 passed, 0 failed
in 283 s. CI reads no hand-off, so the new comparison does not run in it.
The commits after ``46447d4`` change only the README, the Release notes and
the run records.

What was not run: no UPF reader of a synthesis, layout or simulation tool
read either file, so the power states are compared as text, not as states
that such a tool accepts. The other views of 5.1's hand-off were not
compared byte for byte with those built on ``ecad7b6``; they are made from
the same routed database by the same scripts.
