Releases 4.0 and 4.1
====================

Releases 4.0 (``rba_spare``) and 4.1 (``rba_eco2``) share the release
commit ``f9e6e02``: releases 1.0 to 3.0 as they were, with the tape-out
base and ECO 2 added (``14_tapeout_base``). 1.0's and 1.1's RTL, patch and
constraints are unchanged, and so are the grade's and the compact part's.
The flow scripts gained settings for the tape-out base whose defaults leave
the other levels as they were, and the sign-off allowance for constant
``apb_prdata`` bits moved from the shared settings into each level's own
configuration.

Layouts
-------

Before the release commit, the four released levels were rebuilt from an
empty build folder with the new scripts (``make final eco1-final
g8800-final compact-final``, 12 min 55 s), and their final DEFs equal the
released ones. The two new layouts are those recorded in
``14_tapeout_base``:

.. list-table::
   :header-rows: 1

   * - Layout
     - ``6_final.def`` sha256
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

Lock
----

``signoff lock`` in a clone of ``f9e6e02`` beside the locked copy::

   pass files: 0 of 7 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Continuous integration
----------------------

``.ci/run`` on a clean clone of ``f9e6e02`` with an empty ``HOME``, run
beside the clean-checkout ``make signoff`` below (four sign-offs of four
threads each on the 15 cores): 22 passed, 0 failed, in 22 min 54 s. The
longest path is release 1.0's function sign-off, placement, early sign-off
and gate-level checks (1,371 s here), the same steps that took 944 s in
release 3.0's run beside lighter load. The tape-out base's group took
1,290 s (placement 89 s, spare check and cases 184 s, early sign-off
575 s).

Clean checkout and release runs
-------------------------------

``make signoff SIGNOFF_RUN_FLAGS=--release`` in a clean clone of
``f9e6e02`` under ``/var/cache``, with ``build/`` empty, builds 1.0 from
synthesis to GDS, ECO 1's sources and synthesis and the tape-out base, then
runs the six levels at most four at a time, each with the flow to GDS, the
whole sign-off against the release bars, its own checks, its hand-off views
and their read-back.
