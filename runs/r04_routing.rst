r04: clock trees, routing and GDS of the partitions
===================================================

Every level ran from a clean checkout of commit ``dd22be8`` to GDS with
``make route``, about three minutes a level on four threads.
Figures come from each stage's ``summary.txt``: setup at SS, hold at FF, both in
the functional mode, with the clock tree built and the port budgets counted
from the mean clock arrival.

.. list-table::
   :header-rows: 1

   * - Level, stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion, max (ps)
     - Skew (ps)
     - Overflow
     - Router violations
     - Cells
   * - ``lpm_class`` clock tree
     - +11.9
     - +4.3
     - 207.7
     - 15.3
     -
     -
     - 13,937
   * - ``lpm_class`` global route
     - +9.7
     - +5.7
     - 213.1
     - 17.1
     - 0
     -
     - 14,162
   * - ``lpm_class`` final
     - +11.0
     - +5.2
     - 194.3
     - 16.1
     - 0
     - 4
     - 14,166
   * - ``lpm_update`` clock tree
     - +16.5
     - +4.9
     - 188.4
     - 21.5
     -
     -
     - 17,843
   * - ``lpm_update`` final
     - +14.0
     - +5.2
     - 178.5
     - 21.6
     - 0
     - 0
     - 18,098

Both partitions hold the plan's clock budgets of 300 ps insertion and 40 ps
skew inside a partition, measured here at the partition's own clock port. The
root gate's enable has 480 ps (class) and 590 ps (update) of setup slack. The
register clock of the update partition reaches its 243 sinks within 85.6 ps
and 3.9 ps of skew.

The ECO stage found 8 touched nets in the class partition and none in the
update partition. The class keeps four spacing violations on M4 that the
router cannot clear, each between a signal wire and the pin edge of a bucket
SRAM in the lower row, at y = 86.184 um::

    rules/Metal_Spacing/M4: _03209_ and inst:g_way[3].u_way.g_slot[0].u_sram.u_macro at 138.380 86.184 um
    _03465_ and inst:g_way[2].u_way.g_slot[0].u_sram.u_macro at 95.332 86.184 um
    _03721_ and inst:g_way[1].u_way.g_slot[0].u_sram.u_macro at 61.916 86.184 um

They sit where the two SRAMs of a column meet, at the lower SRAM's top edge,
where the upper SRAM's M4 pins start 48 nm above the lower one's and leave no
room for a wire to pass the seam. The class floorplan now leaves a gap between
the two SRAMs of a column (commit ``f5b3356``). A gap of 1.08 um put the upper
SRAMs' pins off the M4 tracks, and detailed routing stopped::

    [ERROR DRT-0073] No access point for g_way\[3\].u_way.g_slot\[1\].u_sram.u_macro/rd_out[0]

A gap of 2.16 um, a whole number of rows and of M4 tracks, routed with no
violation, and the partition's whole sign-off run then passed its routing
check. The class die grew from 172.8 to 177.1 um in height.

.. list-table::
   :header-rows: 1

   * - ``lpm_class``, final
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Insertion, max (ps)
     - Skew (ps)
     - Router violations
     - Cells
   * - SRAMs abutting (``dd22be8``)
     - +11.0
     - +5.2
     - 194.3
     - 16.1
     - 4
     - 14,166
   * - 2.16 um gap (``f5b3356``)
     - +7.7
     - +6.5
     - 194.7
     - 17.5
     - 0
     - 13,880

The top was routed from the routed partitions' views, with 3 or 4
overflowing tracks at global route on the gcell edges at the update
partition's south corners, which detailed routing cleared (no router
violation). At ``f5b3356`` it reaches setup +125.7 ps at SS and hold +10.2 ps
at FF. The partition clock pins are reached within 194.1 ps, with 24.3 ps of
skew between them, and the top's own 1,332 registers within 337.3 ps with
19.0 ps of skew. Adding each partition's insertion delay to its pin's gives
about 389 ps at most, against the 595 ps budget. The flat skew and insertion
delay over all levels, flat timing across the hierarchy, the top's IR drop and
the idle power ratio were not measured.

A sign-off run of the top's slack, electrical, placement, clocks and routing
checks, on a build just before the last port fix, took 83 minutes. All passed
but electrical, where three ports (``reg_paddr[0]``, ``reg_paddr[1]``,
``reg_rst_n``) met a partition pin with no buffer. The flow now buffers every
switching port of the top, and the check has not been run again.
