r12: default entry parity by a functional ECO on both tops
==========================================================

Release 1.1 stores a parity bit in each default entry and reports its errors on
``rs_error`` (Raiatea-LPM interface, section Default entry parity). The change
was made on the 1.0 final database of each revision, with no cell, partition,
SRAM or pin of 1.0 moved. This record covers the patch, its placement and
routing, and the sign-off of both ECO tops.

Patch
-----

``make eco-source`` copies the RTL, testbench, model and macro models to
``build/eco/src`` and applies the patches of ``eco/default_parity``. The top of
that copy is synthesized with the same script and settings as 1.0 (3,968 cells,
worst setup +29.0 ps with ideal clocks). Synthesis restructures logic beyond the
change, so the netlists are not compared gate by gate. The registers that the
patch adds or changes are listed in ``eco/default_parity/registers.txt``, and
``scripts/eco_cones.py`` copies their fan-in cones from the new netlist, down to
registers, partitions, SRAMs and ports:

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - New flops, each beside a released sibling
     - 6 (``carry_parity``, ``carry_error[3]`` to ``carry_error[7]``)
   * - Changed flops, whose cone is replaced
     - 2 (``merge_entry[14]``, ``result_error``)
   * - Logic cells of the cones
     - 81
   * - New nets
     - 87
   * - Released pins that feed the cones
     - 66

The equivalence check of sign-off then proves the final netlist equal to the
new netlist, register by register, so the list of changed registers is checked
and not trusted.

Placement and routing
---------------------

``flow/eco_patch.tcl`` works on the final database of each revision. A new
flop takes its sibling's cell (``SDFHx1_ASAP7_75t_R``), clock leaf and scan
enable, and enters the sibling's chain just ahead of it. A logic cell goes to
the mean place of the pins that it connects, taken again 20 times so that
chains of new cells spread between their ends, and then to the nearest free
sites in the rows. Only decap and fill under a new cell are removed. The
released cells that drove only the old cones are swept. The router then routes
every net whose pins changed, incrementally, and the repair rounds found
nothing to repair. The rows are filled again and the final stage extracts as
in 1.0. Each revision's ECO takes about 7 s in the router.

Two faults were met on the way. The clock leaves and the scan enable tree are
held against changes in the database, so the script releases such a net for
the one connection and holds it again. The new flops were first created with
plain bus brackets in their names, while the database keeps the flattened
names escaped. The DEF then wrote them as bus bits, sign-off's extraction could
not match their scan pins, and the parasitics, power and IR checks failed on
21 scan nets. The names are now escaped like the released ones.

.. image:: lpm_top_eco_cells.png
   :width: 360
   :alt: The 87 added cells of the base ECO, highlighted, with the default table SRAM to the right

The picture shows the 87 added cells of the base (``runs/lpm_top_eco_cells.png``,
``make picture-lpm_top_eco``), about 68 x 124 um of the top. The cells stand in
three groups: the write-side parity beside the default table's SRAM pins, the
read-side select and the carry flops above the SRAM, and the error term of the
merge to the right. ``runs/lpm_top_short_eco_cells.png`` shows the short
revision.

The size of the change against its estimate, as sign-off's frozen check counts
it (fill not counted):

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate, the goal of the configuration
     - Base
     - Short
   * - Cells added
     - 87, up to 97 with hold buffers
     - 87
     - 87
   * - Cells removed
     - up to 10
     - 6
     - 7
   * - Cells moved or resized
     - 0
     - 0
     - 0
   * - Nets rerouted
     - up to 260
     - 202
     - 220
   * - Fill and decap removed, added
     - not counted
     - 124, 205
     - 113, 214

The first estimate of the rerouted nets was 87, the new nets alone. The
script itself takes up the wires of 89 more released nets whose pins change
(those of the 66 pins that feed the cones, the scan links and the two changed
flops' data nets), and the detailed router moves the wires of some neighbours
too. An earlier run of the ECO, before the names were escaped, counted 221.
The goal was then set to the 176 nets that the patch touches, plus half again
for the neighbours.

Timing
------

The stage summaries of the router before and after the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0
     - Base 1.1
     - Short 1.0
     - Short 1.1
   * - Setup WNS at SS (ps)
     - +69.3
     - +69.3
     - +103.2
     - +103.2
   * - Hold WNS at FF (ps)
     - +10.2
     - +10.3
     - +10.7
     - +10.9
   * - ``core_clk`` skew (ps)
     - 19.9
     - 20.0
     - 15.6
     - 15.6
   * - Placed cells of the top
     - 10,119
     - 10,200
     - 10,092
     - 10,172

The new paths, from ``build/FOLDER/eco_patch/new_paths.rpt``, all have
hundreds of ps of setup slack and over 25 ps of hold slack. The least setup
slack is into ``result_error``, +363.5 ps (base) and +347.7 ps (short). The
parity check from E2 to E3 leaves +415.9 and +388.4 ps, although synthesis
builds the 14-bit XOR from full-adder sum stages. The least hold slack is
+26.0 and +25.5 ps, on the carry flops, which feed each other through an
inverter. The last flop of scan chain 1,
``u_default_table.select[0]``, now also drives the parity select, so the
functional clock-to-output arc of ``scan_out[1]`` in the timing models grows by
up to 68 ps at SS. Every other arc stays within 0.21 ps of 1.0.

The scan simulation shifted all ten chains of both ECO tops, with chains 2, 3
and 4 longer by 1, 4 and 1 flops. The floorplan check, the comparison of the
two ECO tops and the four-state run of the patched RTL passed, and the SLVT
share is 9.26% (base) and 9.25% (short) in total, 4.81% and 4.78% at the top.

Sign-off
--------

Each ECO configuration ran whole on this machine with ``--record``, at 14
cores, from the tree of ``e475061``:

::

    SIGNOFF FAIL lpm_top_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record
    SIGNOFF FAIL lpm_top_short_eco (not signed off): 30 passed; failed: levels; not applicable: antenna, faults, record

The levels check failed only because the machine had no sign-off run of the
partitions yet (``no run of its own has judged this GDS``). Every check that
judges the ECO tops passed, among them equivalence with the resynthesized
netlist, the comparison with the RTL, the bench, gate-level simulation,
frozen, routing, LVS, DRC and slack. The power of these runs, 18.1 mW, left
out the partitions for the same reason. The whole runs took 19 min 50 s and
21 min 56 s, with at most 14.9 GB in the sign-off command's process.

Both partitions were then signed off on the same machine (SIGNOFF PASS, 29
checks each), and each ECO configuration ran again with ``--record`` over
lock, design, bench, coverage, mutants, power, levels and rebuilt, after the
tests for the surviving mutants had been added to the testbench patch
(``abcfbeb``). All passed: the levels check, power at 156.82 mW (base) and
156.84 mW (short) against 1.0's 156.8 mW, and mutants at 27 of 30 and 19 of
20 caught.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base 1.0 (r10)
     - Base 1.1
     - Short 1.0 (r10)
     - Short 1.1
   * - Setup slack at SS, functional (ps)
     - +77.2
     - +77.2
     - +108.7
     - +108.7
   * - Hold slack at FF (ps)
     - +12.7
     - +12.7
     - +11.6
     - +11.3
   * - Placed cells of the top
     - 10,119
     - 10,200
     - 10,092
     - 10,172
   * - Wire length (um)
     - 343,539
     - 344,891
     - 341,462
     - 342,996
   * - DRC violations
     - 0
     - 0
     - 0
     - 0

The release run of 1.1 (r13) signs off every level, both 1.0 tops and both ECO
tops in one ``make signoff``.

Reproduce
---------

::

    make route-lpm_top_eco route-lpm_top_short_eco
    make picture-lpm_top_eco picture-lpm_top_short_eco
    signoff run signoff/lpm_top_eco.toml
    signoff run signoff/lpm_top_short_eco.toml
