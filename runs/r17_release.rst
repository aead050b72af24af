r17: release run of 1.3
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of the release
commit ``29467e4``, with an empty home folder and nothing in the pending list.
Every configuration ran with the sign-off command's release bars: both 1.0
partitions, both 1.2 partitions, the 1.3 update partition, and both revisions
of the 1.0, 1.1, 1.2 and 1.3 tops.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis, layout of every level, revision, ECO and metal change, hand-off views and their checks
     - 05:23:48
     - 14 minutes from the start at 05:09:52
   * - ``lpm_update`` and ``lpm_class``, side by side at 7 cores
     - 05:31:27, 05:32:44
     - SIGNOFF PASS, 29 checks passed each
   * - ``lpm_update_spare`` and ``lpm_class_spare``, side by side at 7 cores
     - 05:40:54, 05:41:43
     - SIGNOFF PASS, 31 checks passed each
   * - ``lpm_update_metal``, alone at 14 cores
     - 05:46:06
     - SIGNOFF PASS, 31 checks passed
   * - ``lpm_top``, base 1.0, alone at 14 cores
     - 06:08:12
     - SIGNOFF PASS, 31 checks passed
   * - ``lpm_top``, short 1.0
     - 06:32:04
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_eco``, base 1.1
     - 06:55:02
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_eco``, short 1.1
     - 07:17:40
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_spare``, base 1.2
     - 07:38:11
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_spare``, short 1.2
     - 07:57:12
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_metal``, base 1.3
     - 08:15:23
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_metal``, short 1.3
     - 08:33:38
     - SIGNOFF PASS, 32 checks passed
   * - Project checks of all eight tops, the spare checks, the metal diff and every failing case
     - 08:47:24
     - all passed

The run took 3 hours 37 minutes 37 seconds (13,057 s), within the five hours
that the release allows, with at most 26.9 GB in use (sampled every 20 s, at
06:37:31, during the short 1.0 top's run).

Every 1.3 figure equals r16's: update partition setup +16.1 ps and hold
+5.6 ps, ``cells_added`` 1 and ``cells_removed`` 1 with 20 nets rerouted,
mutants 29 of 30 and 19 of 20; tops setup +77.2 and +108.7 ps, hold +12.7 and
+11.7 ps, 0 cells and 0 nets changed; flat setup +68.4 ps and hold +5.9 ps,
IR 2.126% and 2.170%, idle 8.77% and 8.79%, and the metal diff passed with M2
to M4 and V1 to V3 changed. The 1.3 update partition's DEF equals the one of
r16 byte for byte. The 1.0, 1.1 and 1.2 figures equal r15's: the 1.2 update
partition reads ``cells_added`` 355 and 408 nets, and each 1.2 top 104 cells.

In the log the flat timing of ``lpm_top`` fails once at ``func ss`` with a
slowed clock, and the floorplan check of ``lpm_class`` fails four checks: both
are the damaged cases that the project's checks must fail, and the target
stops unless they do.
