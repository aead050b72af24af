r07: whole sign-off runs of every level
=======================================

Every level was run through every check of the sign-off command. The top's
configuration now names the partitions' LEF, GDS and Liberty views for each
corner, its own DEF and GDS, the specification's SRAM power for the drop, and
1,159 supply feed points at the crossings of its M7 straps with M8 straps 40 um
apart (``signoff/lpm_top.sources.toml``, written by
``scripts/power_sources.py`` from the routed DEF).

Partitions
----------

Both partitions were rebuilt from a clean checkout of ``34a22a0`` by
``make signoff``, which also ran their whole sign-off runs::

    SIGNOFF PASS lpm_class: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lpm_update: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The same runs on the project's own build, with ``--record``, gave the same
figures, which ``runs/signoff.csv`` holds. With the SRAM power of the
specification added for the drop, the partitions draw 32.39 mW and 9.17 mW,
and their drops stay at 0.35% (``lpm_class``) and 0.48% (``lpm_update``)
against their 1.0% share.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``lpm_class``
     - ``lpm_update``
   * - Setup slack at SS
     - +7.6 ps
     - +16.0 ps
   * - Hold slack at FF
     - +5.9 ps
     - +4.9 ps
   * - Clock latency, mean, and skew
     - 171 ps, 18.6 ps
     - 160 ps, 9.2 ps
   * - Line and branch coverage
     - 94.9%, 100%
     - 98.0%, 98.8%
   * - Mutants caught (two draws)
     - 86.7%, 85%
     - 90%, 95%
   * - Static IR drop, worst rail
     - 0.35%
     - 0.48%

Top, first run
--------------

The first whole run of the top failed equivalence and the RTL comparison, and
was stopped once the fault was understood::

    FAIL  equiv        5 of 6 items passed, 201 s
            fail macros: 9 of 1463 macro inputs differ from the synthesised netlist:
            u_update/scan_in[0], u_class3/scan_in[0], u_class3/scan_in[1], ...
    FAIL  rtl          4 of 6 items passed, 246 s
            error registers: 67 of 1330 registers' next states are undecided, with
            differences elsewhere: u_nexthop.rs_error, u_nexthop.rs_nexthop[0], ...

The scan stitch had put the top's flops between each ``scan_in`` port and the
partition's scan input, so with ``scan_en`` low the partitions' scan inputs
were driven by functional registers where the RTL wires the ports. Naming the
partitions' pins as inserted was refused, because that entry takes the top's
ports alone. The stitch now leaves each partition's scan input on its port, as
in the RTL, and starts the top's flops at the partition's scan output, ending
them at the ``scan_out`` port. The undecided registers followed from the
differing inputs and passed once those were gone.

The crossing check found the register port reset with no entry::

    fail unlisted/func: 1 crossings with no [[crossing]] entry: reg_rst_n (asynchronous)
    to u_update.reg_rst_n (reg_clk)

A ``reset`` entry failed because its synchroniser lies inside the partition
(``reg_rst_n reaches u_update.reg_rst_n, which is no flip-flop``), so the entry
is of the scheme ``other``, which sign-off lists as not verified at the top.
The partition's own run checks that synchroniser as a reset crossing.

An intermediate stitch lost seven partition chains, because the scan outputs
reached their ports through port buffers, which it did not trace. The
floorplan check passed it, so the check now follows every chain through the
partitions and fails on a partition scan output that no chain passes. On that
database it failed with seven such outputs, and on the mended stitch it
passed. The scan shift simulation through the top passed all ten chains.

Top, whole run
--------------

The second whole run, on the mended stitch and configuration, passed every
check that judges the design. It failed only on three rows of the pending list
that nothing failed under any more (the port buffer rule, levels and record),
which were then removed::

    FAIL  electrical   13 of 14 items passed, 4695 s
            fail pending/port_buffers: nothing fails under the pending row lpm_top:electrical:port_buffers: remove the row
    FAIL  levels       2 of 3 items passed, 0 s
            fail pending/*: nothing fails under the pending row lpm_top:levels: remove the row
    SIGNOFF FAIL lpm_top (not signed off): 27 passed; failed: electrical, levels, record; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time (s)
   * - slack
     - +77.2 ps setup at SS (``u_nexthop.read_code[20]`` to ``tbl_rdata[17]``), +12.7 ps hold at FF
     - 4,695
   * - clocks
     - 1,338 clock pins, skew 21.4 ps, port registers within 12.3 ps of the mean arrival
     - 6,043
   * - power
     - 156.8 mW at TT in the workload, partitions and SRAMs included
     - 5,770
   * - ir
     - 1.67% (VDD) and 1.69% (VSS) against the top's 2.0%, worst at ``u_class1`` and ``u_class0``
     - 8,967
   * - drc, lvs
     - 258 rules clean, 0 cells differ between GDS and database
     - 4,185, 4,387
   * - routing
     - 0 violations, 0 opens and 0 shorts on 11,665 signal nets, 343,540 um of wire
     - 10,063
   * - levels
     - both partitions' runs say PASS on the same GDS and RTL
     - 0

The top's whole run takes about three hours on this machine when another run
shares it, most of it in routing, IR and DRC over the 3.75 million filler cells
of its empty area.

The whole run with the mended pending list, on the same build, passed::

    SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The clean checkout's ``make signoff`` had rebuilt every level and passed both
partitions when its top run was stopped, because two whole runs of the top at
once came within 8 GB of the machine's memory. Its final DEF, netlists and
Liberty views are byte for byte those of the project build that the top's
whole runs read, and its GDS files differ only in the dates of their headers.

Timing of the top runs on the partitions' Liberty views, so its slack leaves
out paths inside a partition. Flat timing over all levels stands in r08.
