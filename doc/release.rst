Raiatea-LPM release 1.0
=======================

Release 1.0 of Raiatea-LPM is commit ``808e9ea``, tagged ``v1.0``. It holds the
frozen RTL of ``ce1c6b6``, both partitions and both revisions of the top,
signed off at 1.0 GHz at the SS corner, and the hand-off views that
``make handoff`` builds for each revision.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, frozen
     - ``rtl/``, last changed in ``ce1c6b6``
   * - Base revision of the top, 663.552 x 414.72 um
     - ``build/lpm_top/`` and ``build/handoff/lpm_top/``
   * - Short revision of the top, 663.552 x 381.54 um
     - ``build/lpm_top_short/`` and ``build/handoff/lpm_top_short/``
   * - Abstracts, timing models and pin tables of both revisions
     - ``views/lpm_top/`` and ``views/lpm_top_short/``, generated and committed
   * - Integration guide
     - ``doc/integration.rst``

Every view is rebuilt from the committed files by ``make handoff``, and every
result by ``make signoff``. The GDS, netlists, SPEF and databases are not
committed.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean checkout of
``808e9ea``, with the release bars of the sign-off command applied to every
configuration and nothing in the pending list (run r10).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Level
     - Verdict
     - Run
   * - ``lpm_class``
     - SIGNOFF PASS, 29 checks passed
     - r10
   * - ``lpm_update``
     - SIGNOFF PASS, 29 checks passed
     - r10
   * - ``lpm_top``, base revision
     - SIGNOFF PASS, 31 checks passed
     - r10
   * - ``lpm_top``, short revision
     - SIGNOFF PASS, 32 checks passed
     - r10
   * - Project checks of both revisions
     - all passed
     - r10

The run took 1 hour 54 minutes on this machine, and CI passed on the same
commit in 748 s.

The figures of every level and revision stand in the README, from the run of
``c80fec0`` (r09), whose code equals the release's. Run r10 compares them with
the release run.

Known limits
------------

* The placed cell count is 83,737 (base) and 83,710 (short) against the
  requirements' trial estimate of about 126,000. The plan's size was corrected
  to the measured counts, since the design at ``WAYS = 4`` needs no more.
* The kit's SRAMs have no layout and a typical-corner Liberty view only. The
  GDS holds them as empty cells, and every arc that meets one is an estimate.
* The kit has one RC model, so the SPEF of every corner is one extraction.
* The TT timing models are handed off without a comparison with flat timing.
* Hold on the ``lk_`` inputs can read up to 7.6 ps optimistic in a chip timer
  that drives the models through a lumped load, so the integration guide asks
  for 8 ps of hold margin there.
* The comparison of the two revisions reads pins, partitions, SRAMs, outlines
  and straps, not signal wires.
