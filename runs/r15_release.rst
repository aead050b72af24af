r15: release run of 1.2
=======================

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of the release
commit ``7cf4024``, with an empty home folder and nothing in the pending list.
Every configuration ran with the sign-off command's release bars: both 1.0
partitions, both 1.2 partitions, both revisions of the 1.0 top, both 1.1 tops
and both 1.2 tops.

.. list-table::
   :header-rows: 1

   * - Step
     - Ended
     - Result
   * - Synthesis, layout of every level, revision and ECO, hand-off views and their checks
     - 22:32:02
     - 9 minutes from the start at 22:22:45
   * - ``lpm_update`` and ``lpm_class``, side by side at 7 cores
     - 22:38:51, 22:40:20
     - SIGNOFF PASS, 29 checks passed each
   * - ``lpm_update_spare`` and ``lpm_class_spare``, side by side at 7 cores
     - 22:48:06, 22:48:56
     - SIGNOFF PASS, 31 checks passed each
   * - ``lpm_top``, base 1.0, alone at 14 cores
     - 23:09:50
     - SIGNOFF PASS, 31 checks passed
   * - ``lpm_top``, short 1.0
     - 23:30:16
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_eco``, base 1.1
     - 23:52:30
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_eco``, short 1.1
     - 00:14:13
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_spare``, base 1.2
     - 00:37:43
     - SIGNOFF PASS, 32 checks passed
   * - ``lpm_top_short_spare``, short 1.2
     - 00:57:34
     - SIGNOFF PASS, 32 checks passed
   * - Project checks of all six tops, the spare checks and every failing case
     - 01:09:24
     - all passed

The run took 2 hours 46 minutes 39 seconds, within the five hours that the
release allows, with at most 27.6 GB in use (sampled every 20 s, at 22:50:35,
while both 1.2 partitions ran). The size of the largest process was not
measured in this run; a whole top run held 14.98 GB in r14.

Every 1.2 figure equals r14's: top setup +77.2 and +108.7 ps, hold +12.7 and
+11.7 ps, class +7.6 / +5.9 ps, update +16.1 / +5.6 ps, flat setup +68.4 ps and
hold +5.9 ps, shift +799.4 ps, IR 2.126% and 2.170%, idle 8.77% and 8.80%,
SLVT 9.14%, the four largest spare distances 35.0, 17.1, 133.2 and 135.3 um,
and the ECO sizes. The 1.0 and 1.1 figures equal r13's.

Cells added in the update partition
-----------------------------------

Sign-off's frozen check counts 355 cells added in the update partition
(``cells_added 355``, ``cells_removed 34``, ``cells_moved 0`` in its report),
where the ECO's report and a comparison of the 1.0 and 1.2 final DEFs give 363
new cells besides fill. The eight that the check leaves out are the open halves
of the revision tie pairs, ``u_apb_port.u_revision.u_bit0_other`` to
``u_bit7_other`` (seven ``TIEHIx1``, and a ``TIELOx1`` for bit 1). Each stands
beside the tie cell that drives its bit, with its output open, so that a later
revision can swap the pair in metal.

In the netlist that the frozen check writes of the final layout
(``frozen/final.v`` in the run's folder), these eight are the only new cells
with no pin connected. They are written like the fill and tap cells, and the
190 fill cells that the ECO added are not in the count either:

.. code-block:: text

   TIEHIx1_ASAP7_75t_R \u_apb_port.u_revision.u_bit0_other  ();
   TIELOx1_ASAP7_75t_R \u_apb_port.u_revision.u_bit0_tie  (.L(revision_net_59));
   TIELOx1_ASAP7_75t_R \u_apb_port.u_revision.u_bit1_other  ();
   TIEHIx1_ASAP7_75t_R \u_apb_port.u_revision.u_bit1_tie  (.H(revision_net_63));

The check's own lists of both layouts (``frozen/start.txt`` and
``frozen/final.txt``) hold the same 363 new and 34 removed cells as the DEFs.
Renamed and replaced cells do not explain the difference: no new cell takes the
name of a removed one or drives a net that a removed one drove, and seven new
cells, not eight, stand at the origin of a removed cell. The counts alone
cannot tell the open ties from the eight ``TIEHIx1`` cells, which share seven
names with them, because no other level adds a ``TIEHIx1``. The class
partition and both tops add neither, and there the check's counts (156 and
104) equal the ECO's.

A first attempt
---------------

The same command on the earlier commit ``1435ecd`` was stopped after
``lpm_class_spare`` failed:

.. code-block:: text

   signoff: 22:14:26 SIGNOFF FAIL lpm_class_spare (not signed off): 27 passed; failed: gatesim, size, equiv, record
   ERROR equiv        0 of 1 items passed, 43 s
           error run: files.synth: there is no file build/lpm_class_spare/synth/lpm_class.v

``make signoff`` had not built the synthesized netlists of the 1.2 copy that
only sign-off reads (class partition and top), because no layout step needs
them. On the working build they existed from earlier runs. ``route-spares`` now
builds every level's 1.2 netlist, and the second run above passed.
