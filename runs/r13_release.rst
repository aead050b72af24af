r13: release run of 1.1
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of the release
commit ``1cf0f92``, with an empty home folder and nothing in the pending
list. Every configuration ran with the sign-off
command's release bars: both partitions, both revisions of the 1.0 top and
both ECO tops of 1.1.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis, layout of every level, revision and ECO, hand-off views and their checks
     - 16:16:59
     - 7 minutes from the start at 16:10
   * - ``lpm_update`` and ``lpm_class``, side by side at 7 cores
     - 16:24:22, 16:25:19
     - SIGNOFF PASS, 29 checks passed each
   * - ``lpm_top``, base 1.0, alone at 14 cores
     - 16:47:08
     - SIGNOFF PASS, 31 checks passed
   * - ``lpm_top``, short 1.0, alone at 14 cores
     - 17:11:04
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_eco``, base 1.1, alone at 14 cores
     - 17:36:04
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_eco``, short 1.1, alone at 14 cores
     - 17:56:47
     - SIGNOFF PASS, 32 checks passed
   * - Project checks of all four tops
     - 18:04:36
     - all passed, each failing case failed as expected

::

    SIGNOFF PASS lpm_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_class: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lpm_top_short: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS lpm_top_eco: 32 passed; not applicable: antenna, faults
    SIGNOFF PASS lpm_top_short_eco: 32 passed; not applicable: antenna, faults

``make`` exited with status 0 after 1 hour 54 minutes (1:54:27). The largest
single process held 14.7 GB, and the machine had at most 27.6 GB in use,
sampled every 20 s. The five-hour bound of the release is met with room to
spare. A first attempt, from a clone in another folder, was stopped after the
partitions, because its lock check found nothing to compare with
(``not applicable: lock``). The run was started again from a clone where the
check compares, and the lock check passed in every configuration.

Comparison with the README
--------------------------

The README's 1.1 figures come from r12, on the tree of ``e475061``, and its
1.0 figures from r09. Every figure below equals the README's.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Release run
   * - Setup slack at SS: base and short ECO top
     - +77.2, +108.7 ps (r12)
     - the same
   * - Hold slack at FF: base and short ECO top
     - +12.7, +11.3 ps (r12)
     - the same
   * - Cells added, removed, moved; nets rerouted: base, short
     - 87, 6, 0, 202; 87, 7, 0, 220 (r12)
     - the same
   * - Placed cells of the ECO tops
     - 10,200, 10,172 (r12)
     - the same
   * - Mutants caught on the patched copy
     - 27 of 30, 19 of 20 (r12)
     - the same
   * - Power in the workload, ECO tops
     - 156.8 mW (r12)
     - 156.82, 156.84 mW
   * - SLVT share in total, ECO tops
     - 9.26%, 9.25% (r12)
     - the same
   * - 1.0 tops and partitions: setup, hold, flat timing, IR, idle ratio
     - r09
     - the same

The project checks of the ECO tops gave these figures, which r12 did not
have:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.1
     - Short 1.1
     - Base and short 1.0
   * - Flat setup WNS at SS, functional
     - +68.4 ps
     - +68.4 ps
     - +68.4 ps
   * - Flat hold WNS at FF, functional
     - +5.9 ps
     - +5.9 ps
     - +5.9 ps
   * - Flat setup and hold, shift mode
     - +802.5 ps, +5.9 ps
     - +802.5 ps, +5.9 ps
     - +802.5 ps, +5.9 ps
   * - ``core_clk`` insertion and skew, flat
     - 314.3 to 343.4 ps, 29.1 ps
     - 313.8 to 353.7 ps, 39.9 ps
     - 314.3 to 343.4, 29.1; 313.8 to 353.6, 39.9
   * - IR drop with the worst partition, VDD and VSS
     - 2.126%, 2.170%
     - 2.126%, 2.170%
     - the same
   * - Idle ratio (idle and load standard-cell power)
     - 8.76% (3.543, 40.420 mW)
     - 8.79% (3.556, 40.430 mW)
     - 8.77%, 8.80%

The record check of every configuration found its figures within 2% of
``runs/signoff.csv``.

CI (``.ci/run``) passed on a clean clone of ``d2dfad1``, whose code equals the
release's, in 553 s, and on a clean clone of ``2ce5066``, which adds this
record, in 501 s.
