r08: flat timing, clock budgets, IR drop and idle power
========================================================

These checks measure what sign-off judges one level at a time, or not at all.
Each ran on the build of commit ``34a22a0`` and was seen to fail on its
damaged input. The figures below are from that build unless a row says
otherwise.

Flat timing
-----------

``make flat-timing`` links the final netlists of the three levels, reads the
partitions' parasitics once for every copy, and times the whole block in one
session per mode and corner. The views are sign-off's own export and
extraction from the whole runs of r07.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Failing endpoints
   * - ``func``
     - SS
     - +68.4
     - +22.1
     - 0
   * - ``func``
     - FF
     - +295.2
     - +5.9
     - 0
   * - ``shift``
     - SS
     - +802.5
     - +22.1
     - 0
   * - ``shift``
     - FF
     - +906.5
     - +5.9
     - 0

The worst setup path stays inside a class copy, from a way's read register to
its corrected entry (``u_class1/g_way[3].u_way.read_code[171]`` to
``entry[149]``, +68.4 ps). It is 61 ps better than in the partition's own run,
because there the 810 ps port budgets bind. The worst hold path is the scan
input of the class input register ``in_key[74]`` at FF (+5.9 ps), the same as
the partition alone (+5.9 ps in its own run), so the top adds no hold miss
inside a partition.

The first flat run at SS failed on 58 output ports by up to 130.6 ps, because
the port budgets counted from a zero clock arrival. The script had sourced the
top's constraints before marking the tree as built, so the mean-arrival
reference pin was not set. With the tree marked as built first, every port
path passed. The first flat run in ``shift`` failed hold by 141.5 ps on the
update partition's Gray pointer synchronisers, because the crossing
exceptions had been applied in ``func`` alone, while the partition's own
``shift`` constraints hold them too. Both were faults of the script, not of the
design.

Clock budgets
-------------

The same ``func`` run at SS takes each clock's late arrival at every register
and macro clock pin of all levels.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pins
     - Insertion delay (ps)
     - Skew (ps)
     - Limit
   * - ``core_clk``
     - 17,099
     - 314.3 to 343.4
     - 29.1
     - 595 ps, 100 ps
   * - ``reg_clk``
     - 243
     - 111.6 to 115.0
     - 3.3
     - 595 ps, 100 ps

The levels' own figures add up to about 389 ps of insertion, but the top's
tree was balanced against the partitions' views, which start the partition's
latency at its clock pin, so the flat maximum is lower. The damaged case adds
400 ps to one leaf buffer inside ``u_class2``: insertion reaches 726.8 ps,
skew 411.2 ps, setup -265.4 ps and hold -346.0 ps, and the check fails on all
four.

Idle power
----------

``make idle-power`` ran the workload on the final netlists of every level,
took the windows from the testbench's own figures (load 6,515.5 to
14,707.5 ns, idle 14,977.0 to 17,025.0 ns), and read each window's activity at
the typical corner::

    idle_power: load window 8192.0 ns, 92893 nets, 331936 of 332187 pins annotated (99.92%), 0.04% unknown
    idle_power: load standard-cell power 40.390 mW (macros 103.360 mW)
    idle_power: idle window 2048.0 ns, 92893 nets, 331936 of 332187 pins annotated (99.92%), 0.04% unknown
    idle_power: idle standard-cell power 3.541 mW (macros 5.845 mW)
    idle_power: PASS, idle 3.541 mW, load 40.390 mW, ratio 8.77% (limit 15.0%)

The plan estimated about 7%. The gate-level runs have no delays, so glitch
power is left out, which lowers the load figure more than the idle one and
makes the ratio err high. The flops start from random values, because
registers without a reset would otherwise stay unknown for 6.65% of the net
time. With the partitions' root clock gates held open, idle power rose to
32.3 mW and the check failed at 75.4%.

IR drop
-------

Sign-off measures each level's drop at its own feed: the top's at the 1,159
crossings of its M7 straps with M8 straps taken 40 um apart, each partition's
at its M6 pins. ``make ir-total`` adds the worst partition's drop to the top's
on each rail::

    ir_total: PASS VDD: 2.126% = top 1.667% + lpm_update 0.459%, limit 3.0%
    ir_total: PASS VSS: 2.170% = top 1.686% + lpm_update 0.484%, limit 3.0%

The top's worst points lie on ``u_class1`` and ``u_class0``,
where the partitions draw their current from the top's M7 straps, so the sum
of the two worst figures is an upper bound. The drop counts each SRAM at its
Liberty power plus the specification's figure (2 mW for a 256x128, 3 mW for a
256x256 or 2048x39, 0.5 mW for a two-clock macro), because sign-off adds the
configured figure to the Liberty power, which is more than the specification
asks. A partition report with a drop of 3.1% fails the check, and it fails too
when a report is missing.

Not run
-------

Flat timing reads the partitions' parasitics from their own runs, so coupling
between a partition's wires and the top's wires over it is not seen. The idle
ratio covers standard cells only, as the specification asks, and its SRAM
figures rest on typical-only views.
