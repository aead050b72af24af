r09: both revisions of the top, and sign-off in one run
=======================================================

The short revision of the top was built and signed off beside the base, the
top's sign-off run was cut from about three hours to 40 minutes, and
``make signoff`` now runs every level and both revisions from a clean
checkout. The partitions and the RTL are unchanged.

Fill and run time
-----------------

The top's whole run in r07 took about three hours. Its longest checks ended
at these times into the run, with another top run sharing the machine:

.. list-table::
   :header-rows: 1

   * - Check
     - r07 (s)
     - This record, alone (s)
   * - placement
     - 1,790
     - 108
   * - grid
     - 2,270
     - 282
   * - lvs
     - 5,307
     - 985
   * - routing
     - 9,006
     - 1,191
   * - ir
     - 9,825
     - 1,398
   * - drc
     - 6,630
     - 2,398

The cause was the fill. The top's own cells stand on about 1% of its rows,
and the final database held 3,730,740 plain ``FILLER`` cells, 3.76 million
instances in all, in a DEF of 358 MB and a GDS of 374 MB. Each of those
checks reads every instance. The top now fills its rows with decap cells,
widest first (``DECAPx10`` to ``DECAPx1``), and only the gaps narrower than a
decap get plain fillers. The routed database is unchanged, and the final one
holds 439,938 instances (345,402 of them decaps) in a DEF of 71 MB and a GDS of
139 MB. The decaps also decouple the top's supplies, as the plan asks for the
top's spare area. The partitions keep their fill.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain fillers (r07)
     - Decaps first
   * - Instances in the final database
     - 3,761,553
     - 439,938
   * - Whole top run
     - about 10,100 s, beside another run
     - 2,404 s alone (``make signoff``, below)
   * - Largest process of the run
     - not recorded
     - 14.1 GB (the sign-off command's own)
   * - Memory in use on the machine, peak
     - two runs left less than 8 GB of 47 GB free
     - 26.6 GB, the run alone

The DRC windows are now the longest step, 563 of them in about 26 minutes.

Two runs of the top at once
---------------------------

The first run of the base with decaps was started at 23:29 and the short
revision's at 23:40. At 23:45 the kernel stopped the base's run::

    Out of memory: Killed process 7016 (python3) total-vm:17857952kB, anon-rss:12909724kB

Each top run holds 13 to 14 GB in the sign-off command's own process, and
its extraction and timing sessions add about 12 GB more in its first
minutes, so two runs reached the machine's 47 GB. ``make signoff`` now runs
the two partitions side by side at 7 cores each, then each revision of the top
alone at 14 cores.

The short revision
------------------

The short revision runs every stage of the top with its own settings, into
``build/lpm_top_short/``. Its die is 663.552 x 381.54 um, the base's
414.72 um less 8% (33.18 um) on a 10 nm grid. The core, the partitions, the
SRAMs and the grid stand where the base puts them, since the base already
keeps that strip free: its core ends at 375.984 um, 5.556 um below the new
edge.

The first build replayed the base's pin placement through ``place_pin``.
The comparison of the two revisions failed on it::

    FAIL side_pins: 168 pins (94 west, 51 east, 23 south), 145 differ: lk_key[0]
    shape (0.000 184.832)-(0.070 184.864), base (0.000 184.832)-(0.069 184.864); ...

The pin placer draws a pin from its edge, and ``place_pin`` redraws it about
its centre, 1 nm deeper. The base's floorplan now records the shape of every
pin that its pin placer put, and the short revision creates each pin with
that shape. The short revision's first whole run, started on the old pins,
was stopped. On the rebuilt floorplan and on the routed databases all five
items pass::

    PASS side_pins: 168 pins (94 west, 51 east, 23 south) at the base's coordinates, layers and shapes
    PASS north_pins: 83 pins at the base's x, layers and order, on the north edge at y 381.540
    PASS placement: 5 partitions and 3 SRAMs at the base's places and orientations
    PASS outline: die 663.552 x 381.540 um (base 663.552 x 414.720), core (2.160 2.160)-(661.392 376.110), 246519.8 um2
    PASS north_strip: nothing above y 381.540 in 435164 placed components (0 unplaced not checked), 373 pin shapes and 1139057 strap shapes

The comparison (``make revision-check``) fails on a copy of the short
floorplan with one south and one north pin moved by three tracks, for both
pins. It runs on the floorplans in CI and on the routed databases in the
project checks. It does not read the ``NETS`` section, so a signal wire north
of the edge would reach only sign-off's own checks.

The scan stitch orders each clock's flops by location, so a stitch of the
short placement would reorder the chains. The short revision keeps the
base's order instead, flop for flop: the base's stitch writes its order beside
its database, and the short one takes it. One set of test patterns then serves
both revisions, and the short revision's ``[frozen]`` table holds the base's
logic, with scan, as well as its ports and pin order, with no exception::

    PASS  frozen       3 of 3 items passed, 126 s

The short revision's top holds 10,092 placed cells against the base's 10,119.
The flow's final figures were setup +103.2 ps and hold +10.7 ps, against
+69.3 ps and +10.2 ps for the base.

GDS headers
-----------

The top's levels check compares the partitions' GDS by hash with the GDS that
their own runs read. The partition GDS had been rebuilt with new dates in their
headers, so a top run against the older partition runs would have
failed that check. The base's second run on the project build was stopped for
that reason, and the GDS merge now writes no dates. Every GDS of the project
is now the same file when it is built again from the same layout.

make signoff from a clean checkout
----------------------------------

``make signoff`` ran from a clean clone of ``c80fec0``, with an empty home
folder. It rebuilt every level and both revisions, wrote the hand-off views,
ran the partitions side by side, then each top alone, then the project
checks.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis, layout of every level and revision, hand-off views and their checks
     - 00:18:17
     - 8 minutes from the start at 00:10
   * - ``lpm_update`` and ``lpm_class``, side by side at 7 cores
     - 00:30:05, 00:32:21
     - SIGNOFF PASS, 29 checks passed each, the outline goals included
   * - ``lpm_top``, base, alone at 14 cores
     - 01:12:25
     - SIGNOFF PASS, 31 checks passed (levels, rebuilt, goals and record included)
   * - ``lpm_top``, short, alone at 14 cores
     - 01:51:00
     - SIGNOFF FAIL, 31 checks passed and record failed
   * - Project checks of both revisions
     - 01:58:54
     - all passed, each failing case failed as expected

The wall time was 1 hour 49 minutes. The largest single process was the
sign-off command's own, at 14.5 GB, and the machine had at most 27.4 GB in
use, during the short revision's run.

The short revision's run failed only on the record of figures::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lpm_top_short: run once with --record, and commit it

Every check that judges the design passed, among them the frozen table::

    PASS  frozen       3 of 3 items passed
    goals die_height_um pass 381.54 (at most 381.54)
    goals die_area_um2 pass 2.5317e+05 (at most 2.752e+05)

``make signoff`` still exited with status 0. Its final check of the verdicts
named a variable that had been renamed, so it read only the partitions' logs.
It now reads the log of every level and revision, and on this run's logs it
prints ``signoff: lpm_top_short is not signed off`` and returns 1.

The short revision was then run once more with ``--record`` on the same clean
build, into a folder of its own, and gave SIGNOFF PASS with 31 checks passed (the record check is not applicable in the run that writes the record). Its figures are
now in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Short
   * - Setup slack at SS, top on its partitions' views
     - +77.2 ps
     - +108.7 ps
   * - Hold slack at FF, top
     - +12.7 ps
     - +11.6 ps
   * - Flat setup and hold, ``func``, SS and FF
     - +68.4 ps, +5.9 ps
     - +68.4 ps, +5.9 ps
   * - Flat setup and hold, ``shift``, SS and FF
     - +802.5 ps, +5.9 ps
     - +802.5 ps, +5.9 ps
   * - ``core_clk`` insertion, flat at SS
     - 314.3 to 343.4 ps, skew 29.1 ps
     - 313.8 to 353.6 ps, skew 39.9 ps
   * - ``reg_clk`` insertion, flat at SS
     - 111.6 to 115.0 ps, skew 3.3 ps
     - 99.7 to 103.0 ps, skew 3.3 ps
   * - Top's IR drop, VDD and VSS
     - 1.667%, 1.686%
     - 1.666%, 1.686%
   * - With the worst partition added
     - 2.126%, 2.170%
     - 2.126%, 2.170%
   * - Power in the workload, TT
     - 156.8 mW
     - 156.8 mW
   * - Idle ratio
     - 8.77%
     - 8.80%
   * - SLVT share, top and whole block
     - 4.85%, 9.27%
     - 4.82%, 9.26%
   * - Placed cells, top and whole block
     - 10,119, 83,737
     - 10,092, 83,710
   * - Scan shift, ten chains
     - 0 mismatches
     - 0 mismatches

The flat setup figure is the same in both revisions because the worst path
lies inside a class partition.

Hand-off views
--------------

``make handoff`` ran inside this ``make signoff``. The abstract check passed
all 264 items for each revision, and the model check passed every port group
at SS and FF for both. The worst differences between the models and flat timing
were +3.34 ps (``lk_key`` setup, base, SS) for arcs at the top's own registers
against a limit of 4 ps, and +7.26 ps (``reg_penable`` setup into the update
partition's FIFO macros) against 12 ps for arcs on a typical-only macro.
Those FIFO arcs are estimates. The TT models were not compared.

A separate timing run outside the check drove the models' ports with a
``BUFx4_ASAP7_75t_R``, as a chip timer would. There, hold on the long
``lk_key`` inputs read up to 6.3 ps (base) and 7.6 ps (short) more optimistic
than flat timing, because the timer sees the pin as one lumped load. That run
is not part of the repository, and the integration guide asks for 8 ps of hold
margin on the ``lk_`` inputs.

What was not checked
--------------------

* The comparison of the revisions does not read signal wires. Sign-off's own
  routing check found no signal net with a wire wholly outside the die.
* The TT timing models are handed off without a comparison.
* The runs before the clean checkout judged layouts built from the working
  tree that was committed as ``661c2dc``.
