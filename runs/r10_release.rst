r10: release run of 1.0
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of the release
commit ``808e9ea``, with an empty home folder and nothing in the pending list.
Every configuration ran with the sign-off command's release bars.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis, layout of every level and revision, hand-off views and their checks
     - 02:42:55
     - 8 minutes from the start at 02:35
   * - ``lpm_update`` and ``lpm_class``, side by side at 7 cores
     - 02:57:11, 02:59:22
     - SIGNOFF PASS, 29 checks passed each
   * - ``lpm_top``, base, alone at 14 cores
     - 03:40:08
     - SIGNOFF PASS, 31 checks passed
   * - ``lpm_top``, short, alone at 14 cores
     - 04:21:18
     - SIGNOFF PASS, 32 checks passed, the record included
   * - Project checks of both revisions
     - 04:28:52
     - all passed, each failing case failed as expected

::

    SIGNOFF PASS lpm_update: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_class: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lpm_top: 31 passed; not applicable: frozen, antenna, faults
    SIGNOFF PASS lpm_top_short: 32 passed; not applicable: antenna, faults

``make`` exited with status 0 after 1 hour 54 minutes. The largest single
process was the sign-off command's own, at 14.6 GB, and the machine had at
most 26.6 GB in use.

Comparison with the README
--------------------------

The README's figures come from r09, the run of ``c80fec0``. Between the two
commits only the final status check of ``make signoff``, the record of the
short revision's figures and the documents changed. Every figure of the four
reports was compared with r09's, the short revision's against its run with
``--record``. All are equal except the time of the RTL simulation in the
bench (13.4 to 19.2 s against 16.3 to 18.3 s). The project checks' summaries
of flat timing at SS and FF in both modes, the IR sums, the SLVT shares and
the idle power figures are the same files, apart from the seconds that they
record.

.. list-table::
   :header-rows: 1

   * - Figure
     - README (r09)
     - Release run
   * - Setup slack at SS: class, update, base top, short top
     - +7.6, +16.0, +77.2, +108.7 ps
     - the same
   * - Hold slack at FF: class, update, base top, short top
     - +5.9, +4.9, +12.7, +11.6 ps
     - the same
   * - Flat setup and hold, both revisions
     - +68.4 ps, +5.9 ps
     - the same
   * - IR drop with the worst partition, VDD and VSS
     - 2.126%, 2.170%
     - the same
   * - Idle ratio, base and short
     - 8.77%, 8.80%
     - the same
   * - Placed cells, base and short
     - 83,737, 83,710
     - the same

CI (``.ci/run``) passed on a clean clone of the same commit in 748 s.
