Raiatea-LPM integration
=======================

Raiatea-LPM is the IPv6 longest-prefix-match engine of the DPU. It is
delivered as one hardened block, ``lpm_top``, built in ASAP7 and closed at
1.0 GHz at the SS corner. The top holds four copies of the class partition
(``u_class0`` to ``u_class3``), the update partition (``u_update``) and three
SRAMs of its own, 37 SRAMs in all. Lookups enter on the west edge and results
leave on the east edge. The APB register port is on the north edge, and the
clocks, resets and scan ports are on the south edge. What the block does at its
ports is specified in Raiatea-LPM interface, and how it is built in
Raiatea-LPM plan.

The block and its two outlines
------------------------------

The block comes in two revisions of one design. Both have the same core, the
same partitions and SRAMs at the same coordinates from the south-west corner,
the same pins and the same logic. The short revision takes the base's logic,
scan chain order and pin order, and only its north edge lies further south, by
8% of the base height.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Base
     - Short
   * - Hand-off folder
     - ``lpm_top``
     - ``lpm_top_short``
   * - Die
     - 663.552 x 414.72 um
     - 663.552 x 381.54 um
   * - Die area
     - 275,188 um²
     - 253,172 um²
   * - Core top
     - 375.984 um
     - 375.984 um
   * - Height between core top and north edge
     - 38.7 um
     - 5.556 um
   * - North pins at
     - y = 414.72 um
     - y = 381.54 um

The west, east and south pins have the same coordinates in both revisions. The
north pins keep their order and x positions and stand on the new edge. The cell
in both is named ``lpm_top``, so your netlist instantiates the same name
whichever revision you place.

Use the short revision where the DPU needs the strip north of the block. It
gives back 33.18 um over the whole width of 663.552 um. The 5.556 um that stay
inside its outline above the core hold no rows or cells, and the wires from the
north pins to the update partition cross them. Where the DPU does not need that
strip, you can use either revision, and the base is the outline that the block
was planned for.

The two netlists are not the same byte for byte. The short revision was placed
and repaired on the shorter outline, and its top holds 10,092 placed cells
against the base's 10,119 (Raiatea-LPM plan, section Planned size). The
logic, ports and pin order are held to the base's by the short revision's
sign-off.

Release 2.0
-----------

Release 2.0 is the 1.1 GHz speed grade of both revisions. It does exactly
what 1.3 does: the same RTL, registers, ``ID`` value (0x4C504D03), commands,
SRAMs and 12-cycle latency. Only the implementation changes. Every level was
laid out again from the 1.3 RTL for ``core_clk`` at 0.909 ns (r19), inside
the 1.3 outlines and with the 1.3 pins. Its hand-off folders are
``lpm_top_1100mhz`` (base) and ``lpm_top_short_1100mhz`` (short), with
``lpm_class_1100mhz`` and ``lpm_update_1100mhz`` for the partitions. Every
netlist, extraction, timing view and spare table of 2.0 is new, so take all
of them from the 2.0 folders and none from 1.3.

Nothing changes at the block's edge. The abstract and the pin table of each
revision equal those of 1.3 byte for byte, so the outline, the 251 signal
pins, the M7 supply straps and the feed points stay as they are in your
floorplan. The partitions keep their outlines and pins and stand at the same
places in the top, the three SRAMs of the top keep theirs, and the scan ports
are the same.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from 1.3
   * - ``core_clk``
     - 0.909 ns (1.1 GHz) at SS in ``func``, with 27.3 ps of setup
       uncertainty and 10 ps of hold uncertainty. ``reg_clk`` stays at 5 ns
       and the shift clock at 10 ns on both pins, with their 1.3
       uncertainties.
   * - Lookup rate
     - Up to 962.6 M/s, seven lookups in eight cycles as before. The
       testbench runs a 910 ps clock and measured 961.5 M/s.
   * - Port budgets
     - Unchanged in picoseconds (section Pins and budgets), so your side of
       each port keeps the time that it had. They still count from the mean
       clock arrival at the block's registers.
   * - Integration SDC
     - Written from the grade's constraints. The ``core_clk`` budgets count
       from ``ua_data[103]`` in the base and from
       ``u_default_table.hold_word[29]`` in the short revision. Take the
       name from the 2.0 SDC of the revision that you place.
   * - Netlists
     - New at every level, with new cell and net names. The spare groups
       (12 in each class partition, 15 in the update partition, 8 in each
       top) stand at new places and are all unused, so the 2.0
       ``spares.csv`` has no ``used_by`` column. Revision bit 0 is driven
       by ``u_apb_port.u_revision.u_bit0_other``, as in 1.3.
   * - Scan chains
     - The same ten chains on the same ports, stitched again by location.
       Chains 0 to 7 hold 1,688 flops, except chains 2 and 6 with 1,689.
       Chain 8 holds 3,563 and chain 9 holds 243, since the write-error flag
       of 1.3 now sits in chain 9. Both revisions share one chain order.
       Generate the test patterns again from the 2.0 netlists.
   * - Timing models
     - New Liberty of each revision at SS, TT and FF, written from its 2.0
       layout (section Timing models of 2.0).
   * - GDS, SPEF
     - Written from the 2.0 layouts. The top's GDS merges the 2.0
       partitions.

Clock
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - south
     - 1.1 GHz (0.909 ns)
     - 100 MHz
     - 27.3 ps (300 ps in ``shift``)
     - 10 ps
   * - ``reg_clk``
     - north
     - 200 MHz
     - 100 MHz
     - 150 ps (300 ps in ``shift``)
     - 10 ps

The trees were built again to the same budget of 595 ps of insertion delay
and 100 ps of skew. The figures below come from flat timing at SS on sign-off's
extraction, from the clock pin to every register and macro clock pin of all
three levels (r19).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Revision
     - Insertion delay
     - Skew
     - Run
   * - ``core_clk``
     - base
     - 309.4 to 343.8 ps
     - 34.3 ps
     - r19
   * - ``core_clk``
     - short
     - 313.6 to 349.3 ps
     - 35.7 ps
     - r19
   * - ``reg_clk``
     - base
     - 112.6 to 116.0 ps
     - 3.4 ps
     - r19
   * - ``reg_clk``
     - short
     - 100.6 to 104.0 ps
     - 3.4 ps
     - r19

As in 1.0, your tree must deliver ``core_clk`` to the pin early by the
block's insertion delay, which the 2.0 models carry as clock tree path arcs.
Balance to the 2.0 figures, because the trees are new.

Power and IR drop
~~~~~~~~~~~~~~~~~

The block draws more power at 1.1 GHz. Sign-off takes it at TT with a 0.7 V
supply in the testbench's workload at the grade's clock.

.. list-table:: Supply in the workload, TT, partitions and SRAMs included
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Power
     - Current
     - Run
   * - Base
     - 162.2 mW (156.8 mW in 1.3)
     - 232 mA at 0.7 V (224 mA in 1.3)
     - r19
   * - Short
     - 162.2 mW (156.8 mW in 1.3)
     - 232 mA at 0.7 V (224 mA in 1.3)
     - r19

The idle check measures the standard-cell power of the whole block at TT in
two windows of the same workload: a load window of 7,168 lookups accepted in
8,192 cycles (961.5 M/s), and an idle window with the clocks running and no
lookup or command. The limit of the idle ratio stays 15%.

.. list-table:: Standard-cell power at TT, idle check
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Under load
     - Idle
     - Run
   * - Base
     - 44.200 mW (40.420 mW in 1.3)
     - 4.006 mW (3.543 mW in 1.3)
     - r19
   * - Short
     - 44.230 mW (40.440 mW in 1.3)
     - 3.964 mW (3.556 mW in 1.3)
     - r19

The idle ratio is 9.06% in the base revision and 8.96% in the short one
(8.77% and 8.79% in 1.3), against the 15% limit (r19).

The higher current raises the static IR drop at every level. The drop is
analysed as for 1.0, from the same 1,159 feed points at the crossings of the
M7 straps with the DPU's M8 straps, with the 3% per rail shared out as 2.0%
for the top and 1.0% for each partition. If your M8 straps lie at another
pitch or offset, take the drop again.

.. list-table:: Static IR drop, both revisions alike (r19)
   :header-rows: 1
   :widths: 25 25 25 25

   * - Rail
     - Top
     - Worst partition
     - Total, limit 3%
   * - VDD
     - 1.724%
     - ``lpm_class`` 0.585%
     - 2.308% (2.126% in 1.3)
   * - VSS
     - 1.744%
     - ``lpm_update`` 0.491%
     - 2.235% (2.170% in 1.3)

Timing models of 2.0
~~~~~~~~~~~~~~~~~~~~

Each revision has its own 2.0 models at SS, TT and FF, written like those of
1.3 from the final layout with the partitions' 2.0 timing views, from the
grade's functional constraints without the port driver, each corner in a
session of its own. The data inputs carry the early load that the 1.1 models introduced
(section Timing views and what they leave out). Keep the hold margin that
section gives for 1.1 on the ``lk_`` and ``scan_in`` inputs, which was
measured on the 1.1 models and not again on 2.0. The library names carry
the grade (``lpm_top_1100mhz_ss``, ``lpm_top_short_1100mhz_ss``), so a
timer's log tells a 2.0 model from a 1.3 one, while the cell is still named
``lpm_top``.

The 2.0 arcs are of the new layout, so do not reuse any 1.3 figure. The
worst arc of each kind at SS moved as follows.

.. list-table:: Worst arc at SS, 1.3 and 2.0 models (ps)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Arc
     - Base 1.3
     - Base 2.0
     - Short 1.3
     - Short 2.0
   * - ``lk_`` setup
     - 86.3
     - -34.2
     - 46.6
     - -7.2
   * - ``lk_`` hold
     - 222.7
     - 246.3
     - 242.6
     - 204.3
   * - ``lk_ready`` clock to output
     - 625.9
     - 549.5
     - 636.1
     - 545.4
   * - ``rs_`` clock to output
     - 632.8
     - 555.8
     - 629.4
     - 530.8
   * - ``reg_`` setup
     - 678.9
     - 758.3
     - 668.0
     - 751.6
   * - ``reg_prdata`` clock to output
     - 330.3
     - 314.5
     - 309.2
     - 302.4
   * - ``scan_in`` hold
     - 232.9
     - 228.7
     - 230.2
     - 216.5

The models were compared with flat timing of the same revision at SS and FF,
arc by arc, with ideal and with driven ports, under the same tolerance as
before (``make handoff-models-check-lpm_top_1100mhz`` and
``handoff-models-check-lpm_top_short_1100mhz``, r19). Each revision has 980
arcs per corner, and all groups passed. The TT models were not compared.

.. list-table:: Worst difference of the 2.0 models, model less flat timing (ps)
   :header-rows: 1
   :widths: 16 10 16 14 14 15 15

   * - Ports
     - Arcs
     - Limit of the worst arc
     - Base SS
     - Base FF
     - Short SS
     - Short FF
   * - ``core_rst_n``
     - 2
     - 4.0
     - +3.14
     - +1.28
     - +2.00
     - -0.35
   * - ``lk_*``
     - 376
     - 4.0
     - +3.60
     - -3.71
     - +3.57
     - +1.59
   * - ``reg_*``
     - 318
     - 12.0
     - +5.03
     - +1.98
     - +4.18
     - +1.27
   * - ``rs_*``
     - 204
     - 4.0
     - +1.15
     - -0.49
     - -0.54
     - +0.46
   * - ``scan_*``
     - 80
     - 6.0
     - +2.41
     - +1.62
     - +2.17
     - +1.22

The ``lk_`` arcs come within 0.3 ps of their 4.0 ps limit (3.71 ps at FF in
the base), closer than the 3.34 ps of 1.0 on which the port term of the
tolerance rests. The arcs of ``reg_psel`` and ``reg_penable`` meet the typical-only FIFO macros
and stay estimates.

Release 1.3
-----------

Release 1.3 adds the sticky write-error flag ``STATUS[4]`` and reads
0x4C504D03 from ``ID`` (Raiatea-LPM interface, sections Write errors and
Identification). It is a metal-only change of the 1.2 update partition: spare
cells of two groups were wired up and the revision tie of bit 0 was swapped
(Raiatea-LPM plan, section Write-error flag). Its hand-off folders are
``lpm_top_metal`` (base) and ``lpm_top_short_metal`` (short), with
``lpm_update_metal`` for the update partition. The class partition is that of
1.2 (``lpm_class_spare``).

Nothing changes at the block's edge or in the base layers. Every cell of the
block stands where 1.2 placed it, with the same size, and the outline, pins,
abstract and pin table of each revision equal those of 1.2. The top's own
wiring is that of 1.2.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from 1.2
   * - ``ID``
     - Reads 0x4C504D03.
   * - ``STATUS[4]``
     - Write-error flag. It read 0 in 1.0 to 1.2.
   * - Masks
     - Only M1 to M4 and V1 to V3 of the update partition change. The base
       layers, V4, M5, V5, M6 and every layer of the top stay as in 1.2.
   * - Netlists
     - The update partition's netlist connects ten spare cells
       (``spare_g13_*`` and ``spare_g04_*``, marked in ``spares.csv``) and
       the new nets ``write_error_*``. The flag's register is the spare flop
       ``spare_g13_flop_0``. ``prdata[4]`` reads its next state through
       ``spare_g04_ao22_0``. Revision bit 0 is driven by
       ``u_apb_port.u_revision.u_bit0_other``.
   * - Scan chains
     - Unchanged. The flag's flop is in no chain, so the 1.1 and 1.2 test
       patterns apply and the chain table below stands.
   * - Clocks
     - ``reg_clk`` has one more sink inside the update partition, on the leaf
       ``clknet_leaf_5_reg_clk``. The partition's timing views are written
       again.
   * - GDS, SPEF, timing views
     - Written from the 1.3 update partition. The top's GDS merges it.

Carry ``reg_pslverr`` to software where the bus allows it, since it names the
access that failed. Where a bridge posts writes and drops the error, poll
``STATUS`` after a burst of pushes: bit 4 tells that a write since the last
``STATUS`` read was refused, and your driver must then find out which commands
were taken, for example from the responses that arrive. A read of ``STATUS``
clears the flag, so only one agent should read it. A push made in the push
window after a core reset (Raiatea-LPM interface, section Register port) can
be dropped without an error and without setting the flag, so treat every push
around a core reset as lost.

To make a later metal change on 1.3, start from the 1.3 database and leave the
used spares alone. The ``used_by`` column of each 1.3 ``spares.csv`` marks the
cells that 1.3 took.

Release 1.2
-----------

Release 1.2 adds spare cells to every level and makes the revision byte of
``ID`` settable in the metal layers (Raiatea-LPM plan, section Spare cells and
revision). ``ID`` reads 0x4C504D02. It was made by an ECO on the 1.0 layouts of
both partitions and on the 1.1 layout of each revision's top. Its hand-off
folders are ``lpm_top_spare`` (base) and ``lpm_top_short_spare`` (short), with
``lpm_class_spare`` and ``lpm_update_spare`` for the partitions. Take the views,
netlists and spare tables from the same release.

Nothing changes at the block's edge. The outline, pins, abstract and pin table
of each revision equal those of 1.1, and so do the partitions' outlines, pins
and abstracts, the SRAMs and their places, the clocks, resets, commands,
latency and rate. Function changes only in the value of ``ID``.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from 1.1
   * - ``ID``
     - Reads 0x4C504D02. Parts of 1.0 and 1.1 both read 0x4C504D01, so
       software that must tell them apart has to look at the default entry
       parity behaviour, not at ``ID``.
   * - Netlists
     - Spare groups in every level (``spare_gNN_*`` instances, section Spare
       cells). In the update partition the read data cones of
       ``prdata[7:0]`` were replaced and read ``u_apb_port.u_revision``.
   * - Scan chains
     - Unchanged. Spares are in no chain, and the 1.1 test patterns apply.
   * - Timing models
     - Written from the 1.2 layouts. The spares have no timing arcs to the
       ports.
   * - Power
     - Spares add leakage only, since no spare has a clock or a toggling
       input: 0.02 uW in each class partition, 0.04 uW in the update
       partition and under 0.01 uW in the top, at TT in sign-off's power
       runs (r14). The idle ratio stays at 8.77% (base).
   * - GDS, SPEF, LEF
     - Written from the 1.2 layouts. The abstracts equal 1.1 byte for byte.

Spare cells
~~~~~~~~~~~

Each level holds groups of twelve spare cells, one ``SDFHx1`` flop, two
``NAND2x1``, two ``NOR2x1``, two ``INVx1``, ``AOI21x1``, ``OAI21x1``,
``XOR2x1``, ``AO22x1`` and ``BUFx4``, all of regular threshold, with a
``TIELOx1`` (``spare_gNN_tie``) that drives every input of the group on the net
``spare_gNN_tie_net``. Outputs are open. ``spares.csv`` in each hand-off folder
lists every spare and tie cell with its lower-left corner and orientation.
Groups are numbered from 00 in each level. A partition's table is in the
partition's own frame.

To use a spare in a metal-only change, take the needed inputs off the group's
tie net and wire them to the new logic, and connect the output. Keep the cell's
name, because a rename changes the netlist of the base layers, and list the
cell in the change's connection table, which the spare check reads. Leave every input that
the change does not use on the tie net. A spare flop needs its ``CLK`` on the
nearest leaf net that drives registers of the same branch (not a leaf that
drives only an SRAM) and a new check of skew and hold at the flop. Keep its
``SE`` and ``SI`` on the tie: a place in a scan chain needs the chains stitched
again and new test patterns. Groups of one name stand at the same place in
both revisions of the top.
The spares are placed ``FIXED``, and the spare logic cells carry
``dont_touch`` in the database, so that repair and legalisation leave them in
place. Filling a level again keeps them, because fill goes only into empty
sites.

Revision bits
~~~~~~~~~~~~~

Each bit ``i`` of the revision is driven by
``u_apb_port.u_revision.u_bit<i>_tie`` in ``lpm_update``, and
``u_apb_port.u_revision.u_bit<i>_other`` of the opposite value stands next to
it with its output open. The sixteen cells stand together beside the
``prdata[7:0]`` registers, at the positions that
``views/lpm_update_spare/spares.csv`` gives.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Bit
     - Drives in 1.2
     - Other cell
   * - 1
     - ``TIEHIx1`` (output ``H``)
     - ``TIELOx1`` (output ``L``)
   * - 0, 2 to 7
     - ``TIELOx1`` (output ``L``)
     - ``TIEHIx1`` (output ``H``)

To change bit ``i`` in a later metal-only release, cut the bit's net from the
driving cell's output pin and connect it to the output pin of
``u_bit<i>_other``, and leave the former driver's output open. Both cells keep
their places. The pins are on M1, and the router reached them through V1 and
M2. For bits 1, 2, 4, 6 and 7 the two cells share a row, so the change redraws
the M2 stub and its V1 cut beside the pair. For bits 0, 3 and 5 the other cell
stands in the next row, across a ground rail on M1 and M2, so the new
connection also needs V2 and an M3 jumper.

Release 1.1
-----------

Release 1.1 adds a parity bit to each default entry and reports a parity
error of the default entry that a lookup uses on ``rs_error``, as Raiatea-LPM
interface, section Default entry parity, specifies. It was made by a
functional ECO on the 1.0 layout of each revision. Its hand-off folders are
``lpm_top_eco`` (base) and ``lpm_top_short_eco`` (short), beside the 1.0
folders ``lpm_top`` and ``lpm_top_short``. Take both the views and the
netlist from the same folder.

Nothing changes at the block's edge. The outline, pins, abstract and pin table
of each revision equal those of 1.0 byte for byte, and so do the partitions,
the SRAMs and their places, the clocks, the resets, the commands and the
registers. Latency stays 12 cycles and the rate 875 M/s. The following does
change.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Change from 1.0
   * - ``rs_error``
     - Is also high for a lookup that hits in no class when its VRF's
       default entry fails the parity check. ``rs_hit`` and ``rs_nexthop``
       still follow the stored entry. Software that counts ``rs_error``
       sees such lookups as errors and can rewrite the entry with
       ``WRITE_DEFAULT``.
   * - Top netlist
     - 87 cells added and 6 removed (7 in the short revision) near the
       default table and the result stage, and 6 new flops. No other cell
       moves.
   * - Scan chains
     - Chains 2, 3 and 4 are longer by 1, 4 and 1 flops (1,689, 1,691 and
       1,689 flops). Generate the test patterns again from the 1.1 netlist.
   * - Timing models
     - Written from the 1.1 layout. Every arc stays within 0.2 ps of 1.0,
       except the functional clock-to-output arc of ``scan_out[1]``, which is
       up to 68 ps longer at SS because the last flop of chain 1 now also
       drives the parity logic. The data inputs carry a lower early load,
       which removes the hold optimism of the lumped load (section Timing
       views and what they leave out).
   * - Integration SDC
     - The ``core_clk`` budgets count from another register, since the six
       new flops moved the mean arrival: ``u_nexthop.op_code[25]`` in the
       base and ``tag_stage[3][2]`` in the short revision. Take the name from
       the 1.1 SDC, which names it.
   * - GDS, SPEF
     - Written from the 1.1 layout

Hand-off views
--------------

``make handoff`` writes the views of both revisions of both releases into
``build/handoff/FOLDER/``, where ``FOLDER`` is ``lpm_top`` or
``lpm_top_short`` for 1.0 and ``lpm_top_eco`` or ``lpm_top_short_eco`` for
1.1, and checks each abstract against its final DEF. The small text views are
committed under ``views/FOLDER/`` (``make handoff-views`` and
``make handoff-models-views`` copy them there). Build the views from the commit
that the release note names.

.. list-table::
   :header-rows: 1
   :widths: 26 40 24 10

   * - File
     - Content
     - Use
     - Committed
   * - ``lpm_top.gds``
     - Layout of the top with both partitions merged
     - Chip GDS merge
     - no
   * - ``lpm_top.lef``
     - Abstract with the outline, 251 signal pins, the supply straps as
       pins and the obstructions
     - Chip floorplan and routing
     - yes
   * - ``lpm_top_ss.lib``, ``lpm_top_tt.lib``, ``lpm_top_ff.lib``
     - Timing model of the top in the functional mode, one per corner
     - Chip timing with the abstract
     - yes
   * - ``lpm_top.v``, ``lpm_class.v``, ``lpm_update.v``
     - Final netlists of the three levels, scan included
     - Flat timing, LVS, simulation, test patterns
     - no
   * - ``lpm_top_ss.spef``, ``lpm_top_tt.spef``, ``lpm_top_ff.spef``, and the
       same three for ``lpm_class`` and ``lpm_update``
     - Parasitics of each level's final layout
     - Flat timing
     - no
   * - ``lpm_top.func.sdc``, ``lpm_top.shift.sdc``
     - Block constraints with the budgets' reference register named
     - Flat timing, port budgets
     - no
   * - ``pins.csv``
     - Name, direction, layer, edge, centre and size of each pin
     - Pin checks against the DPU floorplan
     - yes
   * - ``model_check.txt``
     - The models against flat timing at SS and FF
     - Accuracy of the models
     - no

The partition netlists and parasitics are the same files in both folders. The
top's files differ between the revisions.

The kit has one RC model, so the SPEF files of SS, TT and FF hold the same
extraction of the final layout, and their first line says so. Take the corner
from the cell views, not from the parasitics.

The kit has no layout for its SRAMs. The 37 SRAMs in the GDS are empty
boxes, and each has a typical-corner Liberty view only. Chip DRC and LVS
must treat these cells as black boxes. For flat timing you also need the kit's
standard-cell views and the SRAMs' typical views, which the hand-off does not
copy.

Pins and budgets
----------------

The pins stand on the four edges by interface. West and east pins are on M6,
north and south pins on M5. The span gives the range of pin centres along
the edge.

The block was closed with a ``BUFx4_ASAP7_75t_R`` driving each input and a
load of 10 fF on each output. Keep each driver at least that strong and each
load at most that, or time the port with your figures.

.. list-table:: West edge, lookups (``core_clk``)
   :header-rows: 1
   :widths: 34 10 10 16 15 15

   * - Ports
     - Pins
     - Layer
     - Span in y
     - Delay max
     - Delay min
   * - ``lk_valid``, ``lk_key[75:0]``, ``lk_tag[15:0]`` in
     - 93
     - M6
     - 182.9 to 220.9 um
     - 450 ps
     - 0 ps
   * - ``lk_ready`` out
     - 1
     - M6
     - same
     - 400 ps
     - 0 ps

.. list-table:: East edge, results (``core_clk``)
   :header-rows: 1
   :widths: 34 10 10 16 15 15

   * - Ports
     - Pins
     - Layer
     - Span in y
     - Delay max
     - Delay min
   * - ``rs_valid``, ``rs_tag[15:0]``, ``rs_hit``, ``rs_nexthop[31:0]``,
       ``rs_error`` out
     - 51
     - M6
     - 170.3 to 211.0 um
     - 400 ps
     - 0 ps

.. list-table:: North edge, register port (``reg_clk``)
   :header-rows: 1
   :widths: 34 10 10 16 15 15

   * - Ports
     - Pins
     - Layer
     - Span in x
     - Delay max
     - Delay min
   * - ``reg_psel``, ``reg_penable``, ``reg_pwrite``, ``reg_paddr[11:0]``,
       ``reg_pwdata[31:0]`` in
     - 47
     - M5
     - 173.6 to 226.6 um
     - 2,000 ps
     - 0 ps
   * - ``reg_prdata[31:0]``, ``reg_pready``, ``reg_pslverr`` out
     - 34
     - M5
     - same
     - 2,000 ps
     - 0 ps
   * - ``reg_clk`` in
     - 1
     - M5
     - x = 217.9 um
     - clock
     - clock
   * - ``reg_rst_n`` in
     - 1
     - M5
     - x = 222.1 um
     - asynchronous
     - asynchronous

.. list-table:: South edge, clock, reset and scan
   :header-rows: 1
   :widths: 34 10 10 16 15 15

   * - Ports
     - Pins
     - Layer
     - Span in x
     - Delay max
     - Delay min
   * - ``scan_en``, ``scan_in[8:0]`` in (``core_clk``)
     - 10
     - M5
     - 164.2 to 262.6 um
     - 450 ps
     - 0 ps
   * - ``scan_out[8:0]`` out (``core_clk``)
     - 9
     - M5
     - same
     - 400 ps
     - 0 ps
   * - ``scan_in[9]`` in (``reg_clk``)
     - 1
     - M5
     - same
     - 450 ps
     - 0 ps
   * - ``scan_out[9]`` out (``reg_clk``)
     - 1
     - M5
     - same
     - 400 ps
     - 0 ps
   * - ``core_clk`` in
     - 1
     - M5
     - x = 213.4 um
     - clock
     - clock
   * - ``core_rst_n`` in
     - 1
     - M5
     - x = 222.6 um
     - asynchronous
     - asynchronous

Each input budget is the delay outside the block before the pin, and each
output budget the time that the DPU needs after the pin. The figures are those
of the functional mode. In the shift mode all ports have 4,000 ps max and
0 ps min, in and out.

A ``core_clk`` budget counts from the clock pin of the block register whose
clock arrival is nearest the mean arrival at the registers, and not from the
edge at the ``core_clk`` pin. The integration SDC names that register, and it
differs between the revisions. It is ``u_nexthop.op_code[17]`` in the base and
``tag_stage[3][15]`` in the short revision, so use the SDC of the revision that
you place.

``reg_clk`` has no register at the top, since all its registers lie inside the
update partition. The budgets of the register port and of chain 9 therefore
count from the edge of ``reg_clk`` at its pin.

Both reset pins are asynchronous, so the DPU side needs no timing against
either clock. Inside the block, the wire from each reset pin to its
synchroniser is bounded to 1.0 ns of data delay and has no hold check.

Clocks
------

The two clocks are asynchronous to each other, and the only crossings lie
inside the update partition. In the shift mode both clock pins carry the
100 MHz shift clock. Either clock may stop in normal use while the other runs:
with ``reg_clk`` stopped, lookups and ``lk_ready`` go on, and a core reset's
flush completes once ``reg_clk`` runs again; with ``core_clk`` stopped, ``ID``
and ``STATUS`` read normally and pushes are taken until the command FIFO is
full.

.. list-table::
   :header-rows: 1
   :widths: 16 16 17 17 17 17

   * - Clock
     - Pin
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``core_clk``
     - south
     - 1.0 GHz
     - 100 MHz
     - 30 ps (300 ps in ``shift``)
     - 10 ps
   * - ``reg_clk``
     - north
     - 200 MHz
     - 100 MHz
     - 150 ps (300 ps in ``shift``)
     - 10 ps

The insertion delay below is measured in flat timing at SS, from the clock pin
to every register and macro clock pin of all three levels. The budget is
595 ps of insertion delay and 100 ps of skew.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Clock
     - Revision
     - Insertion delay
     - Skew
     - Run
   * - ``core_clk``
     - base
     - 314.3 to 343.4 ps
     - 29.1 ps
     - r09
   * - ``core_clk``
     - short
     - 313.8 to 353.6 ps
     - 39.9 ps
     - r09
   * - ``reg_clk``
     - base
     - 111.6 to 115.0 ps
     - 3.3 ps
     - r09
   * - ``reg_clk``
     - short
     - 99.7 to 103.0 ps
     - 3.3 ps
     - r09

Because the ``core_clk`` budgets count from a register inside the block, your
tree must deliver ``core_clk`` to the pin early by the block's insertion delay,
so that the DPU registers on the lookup and result paths are clocked together
with the block's registers. The timing models carry that delay as clock tree
path arcs on both clock pins, which chip clock tree synthesis can take as the
pin's latency. The ``reg_clk`` budgets count from the pin itself, so balance
the DPU's APB registers with the ``reg_clk`` pin.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each is
synchronised in the domain that it resets and held inside the block for at least
16 cycles of that domain after the pin rises. Every register takes a
synchronous reset, so the clock of a domain must run while its reset is low
and after it rises. At power-up, hold both resets low while both clocks run.
The two resets need no order between them, and either one can be asserted
alone at any time. Raiatea-LPM interface, section Resets, gives the shortest
pulse on each reset pin that always resets its domain.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect alone
   * - ``core_rst_n``
     - ``lk_ready`` falls, and lookups whose result would come after it
       falls are dropped. Every table is cleared and reinitialised, with
       ``lk_ready`` low throughout. Raiatea-LPM interface, section Core
       reset, gives the edges at which ``lk_ready`` falls and rises. Class
       lengths and counters return to their reset values, the running
       command is abandoned and both FIFOs are flushed. Pushes over APB complete with ``reg_pslverr`` until the flush
       has completed and the initialisation has ended.
   * - ``reg_rst_n``
     - ``reg_pready`` is low while the register domain is in reset. When the
       reset ends, the staging registers are zero and both FIFOs are empty. A
       command that the core had started completes and changes the tables, but
       its response is dropped. Pushes complete with ``reg_pslverr`` until the
       core has acknowledged the flush. Lookups are not affected at all.

The full rules stand in Raiatea-LPM interface, section Resets.

Why the top's crossing check does not verify ``reg_rst_n``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` enters a three-flop synchroniser in the top, and the top's
crossing check verifies it as a reset crossing. ``reg_rst_n`` has no
synchroniser in the top. It runs from the pin to the ``reg_rst_n`` pin of the
update partition, where a two-flop synchroniser in ``reg_clk`` releases it.
The top's crossing check sees the partition only through its timing view and
finds no flip-flop at the end of the wire, so it lists this crossing with the
scheme ``other`` and does not verify it. The update partition's own sign-off
run checks that synchroniser as a reset crossing. The ``other`` entry in the
top's crossing report is therefore expected, and you need not add a
synchroniser on either reset.

Register port
-------------

The register port is an APB slave on ``reg_clk`` at up to 200 MHz, with a
12-bit byte address and 32-bit data. It inserts no wait states, so
``reg_pready`` is high in every access phase except while the register domain
is in reset. An access to an unlisted address and a push that the block
refuses complete with ``reg_pslverr`` high. Software writes a 128-bit command
into four staging registers, pushes it, and reads one 64-bit response per
command.

The registers stand in Raiatea-LPM interface, section Register port, the
commands in section Commands and the responses in section Responses.

Scan
----

The block has ten scan chains. Chains 0 to 8 shift on ``core_clk`` and chain 9
on ``reg_clk``. With ``scan_en`` high, ``scan_in[k]`` shifts into chain ``k``
and ``scan_out[k]`` shows its last bit. Shift runs at 100 MHz on both clock
pins, and no SRAM is read or written while ``scan_en`` is high. Each chain
enters its partition straight from its ``scan_in`` pin, passes the
partition's chain and then the top's flops, and ends at its ``scan_out``
pin.

.. list-table::
   :header-rows: 1
   :widths: 12 14 54 20

   * - Chain
     - Clock
     - Path from ``scan_in`` to ``scan_out``
     - Flops
   * - 0, 1
     - ``core_clk``
     - ``u_class0`` chain 0 or 1, then top flops
     - 1,688, 1,687
   * - 2, 3
     - ``core_clk``
     - ``u_class1`` chain 0 or 1, then top flops
     - 1,688, 1,687
   * - 4, 5
     - ``core_clk``
     - ``u_class2`` chain 0 or 1, then top flops
     - 1,688, 1,688
   * - 6, 7
     - ``core_clk``
     - ``u_class3`` chain 0 or 1, then top flops
     - 1,687, 1,688
   * - 8
     - ``core_clk``
     - ``u_update`` chain 0, then top flops
     - 3,562
   * - 9
     - ``reg_clk``
     - ``u_update`` chain 1 only
     - 242

The short revision keeps the base's chain order flop for flop, so one pattern
set serves both revisions. The scan flops are ASAP7 ``SDFH`` cells, which have
an inverting output and no reset, and your pattern tool takes the inversions
from the netlist. The shift simulation passed all ten chains in
r09 (base) and r09 (short).

``scan_en`` is held by case analysis in both modes (low in ``func``, high in
``shift``), so no path from it is timed. Change it only while the clocks are
stopped or with enough time to settle before the next edge.

Power feed
----------

The top's supply pins are its M7 straps, which run north and south over the
core from y = 2.151 um to 376.119 um. The DPU's M8 straps run east and west
and land on them. The grid is the same in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 12 14 24 26 24

   * - Rail
     - M7 straps
     - Strap centres in x
     - DPU M8 straps, centres in y
     - Feed points
   * - VDD
     - 61
     - 6.832 + 10.8k um
     - 10 + 40k um, up to 370 um
     - 610
   * - VSS
     - 61
     - 6.16 + 10.8k um
     - 30 + 40k um, up to 350 um
     - 549

The straps are 0.544 um wide. The feed points are the 1,159 crossings of the
two grids. The IR analysis draws the current from these crossings only, and
never from whole straps. If your M8 straps lie at another pitch or offset,
the measured drop does not hold and must be taken again.

.. list-table:: Supply in the workload, TT, partitions and SRAMs included
   :header-rows: 1
   :widths: 25 25 25 25

   * - Revision
     - Power
     - Current
     - Run
   * - Base
     - 156.8 mW
     - 224 mA at 0.7 V
     - r09
   * - Short
     - 156.8 mW
     - 224 mA at 0.7 V
     - r09

The static IR drop allowed is 3% per rail. Because the drops of the levels
add, it is shared out as 2.0% for the top, from the feed points to the
partition pins and its own cells, and 1.0% for each partition, from its M6
pins to its cells and SRAMs. The analysis runs at TT with a 0.7 V supply, and
the percentages are of that supply. The analysis counts
each SRAM at its Liberty power plus the specification's figure (2 mW for a
256x128, 3 mW for a 256x256 or a 2048x39, 0.5 mW for a two-clock macro). The
drop in the DPU's grid down to the M8 straps is not in these figures.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Base VDD
     - Base VSS
     - Short VDD
     - Short VSS
   * - Top (2.0%)
     - 1.667%
     - 1.686%
     - 1.666%
     - 1.686%
   * - Worst partition, ``lpm_update`` (1.0%, r09)
     - 0.459%
     - 0.484%
     - 0.459%
     - 0.484%
   * - Sum (3%)
     - 2.126%
     - 2.170%
     - 2.126%
     - 2.170%

The top's figures come from its sign-off runs (r09 and
r09), and the sums from r09 and
r09. The partitions are the same in both revisions, so their
drop is too.

The top's own cells stand on about 1% of its rows. The rest of the rows hold
decap cells, placed widest first from ``DECAPx10_ASAP7_75t_R`` down to
``DECAPx1_ASAP7_75t_R``, and plain fillers close the gaps narrower than the
smallest decap. The base holds 345,402 decap cells and the short
revision 345,751.

Keep-outs
---------

* The abstract obstructs M1 to M7 over the whole die, the north strip of the
  base included. Do not route or place anything of the DPU on these layers
  inside the outline.
* Nothing of the block lies above M7. M8 and the layers above are free over
  the whole block, for your supply straps and your signal routing.
* The pins are reached from outside the outline, at the edge, on the
  layer of each pin.
* The base outline includes the 38.7 um strip north of its core. If the DPU
  needs that strip, place the short revision, whose outline ends 5.556 um above
  the core.

Timing views and what they leave out
------------------------------------

The timing models cover the functional mode at SS, TT and FF. Each was written
from the final layout and its extraction, with the partitions represented by
their timing views. The constraints that it was written from are the functional
constraints without the port driver, because a driving cell on the clock pin
would be counted into every arc. Your chip timing applies the DPU's drivers and
slews at the pins. The library is named after the revision and the corner
(``lpm_top_ss``, ``lpm_top_short_ss``), so a timer's log tells which one it
linked.

The models were compared with flat timing of the same revision at SS and FF,
arc by arc, with ideal and with driven ports (``make handoff-models-check``,
r09). Flat timing reads the final netlists and extractions of the top and of
every partition copy under the same constraints, and states each arc against
the clock edge at the clock port. A setup arc is then the data delay from the
port, less the capturing register's clock latency, plus its setup time, and a
clock-to-output arc is the arrival at the port after the clock edge. With
driven ports, the drivers' own delays are taken out on both sides, and
outputs carry 10 fF.

The tolerance adds up the terms by which a model differs from flat timing by
construction.

.. list-table::
   :header-rows: 1
   :widths: 24 40 20 16

   * - Term
     - Cause
     - Measured
     - Allowed
   * - Report resolution
     - Flat path reports carry 0.1 ps below 1 ns.
     - within 0.11 ps
     - 0.2 ps
   * - Port slews, loads and interpolation
     - The tables hold fixed slew and load points, read by linear
       interpolation, and the slew axis stands for a ramp at the pin where flat
       timing sees the driver's waveform through the port wire.
     - 3.34 ps at SS, 2.54 ps at FF
     - 3.8 ps
   * - Partition views
     - A path across a partition edge uses the partition's own view, read
       again at the top's pin slews.
     - 1.8 ps at SS, 1.0 ps at FF
     - 2.0 ps
   * - Typical-only FIFO macro
     - The update partition's view gives setup into its command FIFO about
       5 ps above the partition's own timing (517.0 against 511.8 ps for
       ``reg_psel`` at SS). The view writer loads every output port with the
       largest load of its tables (46.08 fF) where the constraints give
       10 fF, and the ``reg_pready`` net also feeds the push gate on the
       ``reg_psel`` path (r11). The term is pessimistic for setup only.
     - 6.5 ps at SS, 1.7 ps at FF
     - 6.0 ps
   * - On-chip variation
     - Clock-to-output arcs are written without the 5% derate, which the
       check applies as a chip timer does.
     - exact
     - none

The limit is therefore 4.0 ps for an arc at the top's own registers
(resolution and ports), 6.0 ps for one that passes a partition's view (with
the partition term) and 12.0 ps for one that meets a typical-only macro (with
the FIFO term). The allowance for ports rests on a measured 3.34 ps, so a
later layout can come close to it. The TT models were not compared. Each
revision has 980 arcs per corner, and all groups passed.

.. list-table:: Worst difference, model less flat timing (ps)
   :header-rows: 1
   :widths: 16 10 16 14 14 15 15

   * - Ports
     - Arcs
     - Limit of the worst arc
     - Base SS
     - Base FF
     - Short SS
     - Short FF
   * - ``core_rst_n``
     - 2
     - 4.0
     - +1.95
     - +0.48
     - +1.94
     - +0.44
   * - ``lk_*``
     - 376
     - 4.0
     - +3.34
     - -2.00
     - +2.49
     - -2.54
   * - ``reg_*``
     - 318
     - 12.0
     - +7.26
     - +2.38
     - +6.52
     - +1.70
   * - ``rs_*``
     - 204
     - 4.0
     - +1.13
     - +0.55
     - +1.19
     - +0.52
   * - ``scan_*``
     - 80
     - 6.0
     - +2.50
     - +1.28
     - +1.50
     - -1.15

The setup and hold arcs of ``reg_psel`` and ``reg_penable`` reach the FIFO
macros of the update partition, which have typical-corner views only. Those
arcs are estimates at all corners. The model check found no other port arc
that meets an SRAM. The clock pin arcs (minimum period, minimum pulse width and
clock tree path) were not compared.

Three limits of the models matter when you time the chip with them.

* The clock-to-output arcs carry no on-chip variation derate, while the setup
  and hold arcs include the block's 5%. Apply your derate to the
  clock-to-output arcs as to any cell arc.
* Your timer drives a model's input pin as one lumped load, where flat timing
  sees the resistance of the wire behind the pin. With the 1.0 models and a
  ``BUFx4_ASAP7_75t_R`` driver, hold on the long ``lk_key`` inputs reads up
  to 6.4 ps (base) and 7.7 ps (short) more optimistic than flat timing, up to
  7.0 ps with ``BUFx12f_ASAP7_75t_R``, and on ``scan_in`` up to 5.3 ps (r11).
  Keep 8 ps of hold margin on the ``lk_`` and ``scan_in`` inputs of 1.0. The
  1.1 models give each data input, as the low end of its capacitance range,
  the load that gives a ``BUFx4_ASAP7_75t_R`` its delay into the real wire.
  Hold on the ``lk_`` inputs then reads -4.0 to +0.3 ps against flat timing
  (r11, run E), and up to +3.4 ps with stronger drivers, measured on the same
  change made to the 1.0 models. Keep 4 ps of hold margin on the ``lk_`` and
  ``scan_in`` inputs of 1.1. Setup stays up to 8.8 ps pessimistic in both.
* The models give ``core_rst_n`` and ``reg_rst_n`` a plain setup arc against
  their clock and no hold arc, since a model cannot carry the 1.0 ns bound
  that the block's constraints set on the reset wires. Keep that bound in your
  chip constraints.

The models leave out the following, which flat timing of the netlists, SPEF
and SDC covers:

* the paths between registers inside the block, at each level
* the shift mode, which has no model (time it flat with
  ``lpm_top.shift.sdc``)
* ``scan_en``, which has no arc because it is held in both modes

Coupling between a partition's wires and the top's wires over it is seen by
neither, because each level was extracted alone.

Measured results
----------------

The idle ratio is the standard-cell power with the clocks running and no
lookup or command, over the standard-cell power with lookups at 875 M/s, both
at TT in the workload. The limit is 15%.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Revision
     - Idle ratio
     - Run
   * - Base
     - 8.77% (3.542 mW idle, 40.390 mW under load)
     - r09
   * - Short
     - 8.80% (3.555 mW idle, 40.410 mW under load)
     - r09

The partitions are signed off once and serve both revisions. Each revision's
top run checks that both partitions' runs passed on the same GDS and RTL.

.. list-table:: Sign-off
   :header-rows: 1
   :widths: 22 18 24 18 18

   * - Level
     - Revision
     - Verdict
     - Run
     - Commit
   * - ``lpm_class``
     - both
     - SIGNOFF PASS, 29 checks passed
     - r09
     - ``c80fec0``
   * - ``lpm_update``
     - both
     - SIGNOFF PASS, 29 checks passed
     - r09
     - ``c80fec0``
   * - ``lpm_top``
     - base
     - SIGNOFF PASS, 31 checks passed
     - r09
     - ``c80fec0``
   * - ``lpm_top``
     - short
     - SIGNOFF PASS, 31 checks passed, in the run that recorded its figures
     - r09
     - ``c80fec0``

Only SIGNOFF PASS counts as signed off.
