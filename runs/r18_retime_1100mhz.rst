r18: re-timing of the 1.3 layouts at 0.909 ns
=============================================

The 1.1 GHz grade of release 2.0 lays every level out again for ``core_clk``
at 0.909 ns. Before that, the 1.3 final layouts were timed as they stand
against the grade's constraints, to find which classes of path miss and by how
much (Raiatea-LPM plan, section Speed grade 1.1 GHz). The run used the working
tree of ``4cc9b21``, in which ``flow/retime.tcl``, ``scripts/retime.mk`` and
the grade option of ``flow/flat_timing.tcl`` were not yet committed.

What was run
------------

``make -f Makefile -f scripts/retime.mk retime-1100mhz`` runs 24 timing
sessions of the layout tool, three at a time with four threads each, and took
14 s (17 s and 23 s in two earlier runs of the same tree):

- ``flow/retime.tcl`` on each of ``lpm_class_spare``, ``lpm_update_metal``,
  ``lpm_top_metal`` and ``lpm_top_short_metal``, in ``func`` and ``shift`` at
  SS and FF, with the level's ``constraints/LEVEL_1100mhz.MODE.sdc`` and
  propagated clocks. The views are sign-off's export (``layout/final.v``) and
  extraction (``parasitics/SS.spef`` and ``FF.spef``) of each 1.3 run under
  ``build/signoff``. The tops read the 1.3 partition views of
  ``build/lpm_class_spare/abstract`` and ``build/lpm_update_metal/abstract``.
- ``flow/flat_timing.tcl`` with ``FLAT_GRADE=1100mhz`` on both 1.3 tops, in
  both modes at SS and FF, on the same sign-off exports. The option sources
  ``lpm_top_1100mhz.MODE.sdc`` and bounds the crossings at 909 ps.

Each session writes its reports and a ``summary.txt`` to its own folder under
``build/retime_1100mhz``, and the target gathers them in ``classes.txt`` and
``flat.txt`` there. A session fails when a view is missing, a report cannot be
written or a class matches no path or no object. A setup miss is a result, not
a failure, so the flat runs at SS are counted as finished when they reach their
verdict line.

The classes are found by query on register and port names:

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Level
     - Class
     - Paths
   * - ``lpm_class``
     - ``mask_hash``
     - into the SRAM address registers ``sram_address``
   * - ``lpm_class``
     - ``sram_read``
     - bucket SRAM to the read registers ``read_code``
   * - ``lpm_class``
     - ``correction``
     - ``read_code`` to the corrected entry and its flags (``entry``,
       ``corrected``, ``uncorrectable``)
   * - ``lpm_class``
     - ``compare_stash``
     - into the hit select registers ``hit*``
   * - ``lpm_update``
     - ``hash_candidates``
     - into the candidate registers ``u_node_table.test_*``
   * - ``lpm_update``
     - ``visited_test``
     - into the node table (``present``, ``node_*``)
   * - ``lpm_update``
     - ``register_clock``, ``crossings_to_core``, ``crossings_to_register``
     - ``reg_clk`` registers among themselves, and the two crossing
       directions (setup only, hold is false by constraint)
   * - ``lpm_top``
     - ``sram_read``, ``tbl_rdata``, ``nexthop_result``
     - next-hop SRAM to ``u_nexthop.read_code``, and ``read_code`` to the
       ``u_nexthop.tbl_rdata`` and ``u_nexthop.rs_*`` registers
   * - ``lpm_top``
     - ``lk_inputs``, ``lk_ready_rs_outputs``
     - from the ``lk_`` input ports, and to ``lk_ready`` and the ``rs_`` ports
   * - ``lpm_top``
     - ``partition_inputs``, ``partition_outputs``, ``partition_to_partition``
     - top registers to partition pins, partition pins to top registers, and
       partition to partition
   * - every level
     - ``ports_in``, ``ports_out``, ``gate_enable``, ``other_registers``
     - partition ports, the ``ENA`` pin of the root clock gate, and the core
       clock register paths that end outside the named classes

The script was checked three ways. ``make -f Makefile -f scripts/retime.mk
retime-1100mhz-damaged`` adds a false path from every read register to the
class constraints, and the session fails with
``correction matches no setup path`` and writes ``unmatched`` in place of a
slack. ``retime-1100mhz-reference`` runs the same sessions with the committed
1.3 constraints, which sign-off judged:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level, 1.3 constraints
     - Sign-off setup SS
     - Re-timing setup SS
     - Sign-off hold FF
     - Re-timing hold FF
   * - ``lpm_class_spare``
     - +7.6
     - +9.1
     - +5.9
     - +5.9
   * - ``lpm_update_metal``
     - +16.1
     - +14.5
     - +5.6
     - +5.7
   * - ``lpm_top_metal``
     - +77.2
     - +77.1
     - +12.7
     - +12.7
   * - ``lpm_top_short_metal``
     - +108.7
     - +108.6
     - +11.7
     - +11.3

Register paths agree within 1.5 ps: the correction reads +68.4 ps against
sign-off's +69.3 ps, the update partition's hash +105.9 ps against +107.4 ps,
and ``tbl_rdata`` +77.1 ps against +77.2 ps. Port paths do not agree as well.
The layout tool's timer takes the reference pin's early arrival, with
reconvergence credit, for an output's required time, where sign-off's timer
takes the late one. Output ports therefore read 15 to 21 ps worse here
(``ua_data[27]`` +12.3 ps against +32.5 ps, ``scan_out[0]`` +14.5 ps against
+29.1 ps, ``rs_nexthop[3]`` +169.1 ps against +190.3 ps). Input ports agree
within 1.6 ps. The open timer ``sta``, given the update partition's files by
hand, read ``scan_out[0]`` at +29.15 ps with the late arrival of its
reference pin, as sign-off does.

Without ``FLAT_GRADE``, ``make flat-timing-lpm_top_metal-func-ss`` and
``-shift-ss`` wrote the same ``summary.txt``, path reports and log, byte for
byte, before and after the change.

Results by level
----------------

Each table gives the worst slack in ps of each class and, in parentheses, the
failing endpoints. The first column is the same class with the 1.3
constraints. Shift hold equals ``func`` hold in every class, so it is not
repeated. Every register path loses exactly 88.3 ps against 1.0, and so do the top's
port paths, whose budgets stay in picoseconds. The partition port paths lose
nothing, because their 160 ps budget inside the partition does not change with
the period. Hold does not change at all.

Class partition (``lpm_class_spare``):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 11 11 11 10 10

   * - Class
     - 1.0 ns, SS
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - Shift SS
     - Shift FF
   * - ``all``
     - +9.1
     - -19.9 (52)
     - +80.7
     - +22.1
     - +5.9
     - +5549.1
     - +5620.7
   * - ``mask_hash``
     - +92.4
     - +4.1
     - +417.6
     - +52.9
     - +18.2
     - +8822.4
     - +9235.9
   * - ``sram_read``
     - +664.4
     - +576.1
     - +602.9
     - +162.5
     - +166.9
     - +9394.4
     - +9421.2
   * - ``correction``
     - +68.4
     - -19.9 (52)
     - +429.9
     - +41.5
     - +12.9
     - +8798.4
     - +9248.2
   * - ``compare_stash``
     - +93.8
     - +5.5
     - +439.5
     - +55.5
     - +16.8
     - +8823.8
     - +9257.8
   * - ``ports_in``
     - +9.1
     - +9.1
     - +80.7
     - +26.7
     - +7.9
     - +5549.1
     - +5620.7
   * - ``ports_out``
     - +12.3
     - +12.3
     - +82.3
     - +60.1
     - +32.1
     - +5552.3
     - +5622.3
   * - ``gate_enable``
     - +594.9
     - +506.6
     - +657.2
     - +269.0
     - +147.2
     - +9324.9
     - +9475.5
   * - ``other_registers``
     - +182.3
     - +94.0
     - +494.3
     - +22.1
     - +5.9
     - +8912.3
     - +9312.6

Update partition (``lpm_update_metal``):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 11 11 11 10 10

   * - Class
     - 1.0 ns, SS
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - Shift SS
     - Shift FF
   * - ``all``
     - +14.5
     - +14.5
     - +80.6
     - +20.6
     - +5.7
     - +708.4
     - +814.1
   * - ``hash_candidates``
     - +105.9
     - +17.6
     - +442.9
     - +51.0
     - +12.7
     - +8835.9
     - +9261.2
   * - ``visited_test``
     - +152.3
     - +64.0
     - +468.0
     - +29.0
     - +7.7
     - +8882.3
     - +9286.3
   * - ``ports_in``
     - +16.1
     - +16.1
     - +80.6
     - +20.6
     - +5.7
     - +868.7
     - +886.6
   * - ``ports_out``
     - +14.5
     - +14.5
     - +83.3
     - +60.4
     - +27.7
     - +5429.2
     - +5571.6
   * - ``register_clock``
     - +3663.5
     - +3663.5
     - +4271.8
     - +25.2
     - +7.2
     - +8513.5
     - +9121.8
   * - ``crossings_to_core``
     - +799.4
     - +708.4
     - +814.1
     - n/a
     - n/a
     - +708.4
     - +814.1
   * - ``crossings_to_register``
     - +800.9
     - +709.9
     - +815.5
     - n/a
     - n/a
     - +709.9
     - +815.5
   * - ``gate_enable``
     - +596.1
     - +507.8
     - +671.8
     - +288.7
     - +156.4
     - +9326.1
     - +9490.1
   * - ``other_registers``
     - +113.7
     - +25.4
     - +413.3
     - +23.0
     - +6.1
     - +8843.7
     - +9231.6

Base top (``lpm_top_metal``), with the partitions by their timing views:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 11 11 11 10 10

   * - Class
     - 1.0 ns, SS
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - Shift SS
     - Shift FF
   * - ``all``
     - +77.1
     - -11.2 (11)
     - +201.9
     - +36.0
     - +12.7
     - +792.6
     - +846.9
   * - ``sram_read``
     - +604.1
     - +515.8
     - +579.9
     - +200.7
     - +190.2
     - +9334.1
     - +9398.2
   * - ``tbl_rdata``
     - +77.1
     - -11.2 (1)
     - +452.6
     - +75.5
     - +28.9
     - +8807.1
     - +9270.9
   * - ``nexthop_result``
     - +91.9
     - +3.6
     - +458.9
     - +137.0
     - +59.8
     - +8821.9
     - +9277.2
   * - ``lk_inputs``
     - +85.9
     - -2.4 (10)
     - +201.9
     - +78.7
     - +29.7
     - +5265.9
     - +5470.2
   * - ``lk_ready_rs_outputs``
     - +169.1
     - +80.8
     - +280.2
     - +190.6
     - +92.5
     - +5299.1
     - +5498.5
   * - ``gate_enable``
     - +403.5
     - +315.2
     - +566.7
     - +451.9
     - +244.1
     - +9133.5
     - +9385.0
   * - ``partition_inputs``
     - +215.1
     - +126.8
     - +504.5
     - +142.9
     - +69.3
     - +8945.1
     - +9322.8
   * - ``partition_outputs``
     - +154.2
     - +65.9
     - +444.8
     - +101.3
     - +46.0
     - +8884.2
     - +9263.1
   * - ``partition_to_partition``
     - +435.4
     - +347.1
     - +592.5
     - +139.7
     - +69.1
     - +9165.4
     - +9410.8
   * - ``other_registers``
     - +114.2
     - +25.9
     - +468.7
     - +41.2
     - +12.8
     - +8844.2
     - +9287.0

Short top (``lpm_top_short_metal``):

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 11 11 11 10 10

   * - Class
     - 1.0 ns, SS
     - SS setup
     - FF setup
     - SS hold
     - FF hold
     - Shift SS
     - Shift FF
   * - ``all``
     - +108.6
     - +20.3
     - +216.2
     - +39.4
     - +11.3
     - +790.3
     - +845.3
   * - ``sram_read``
     - +598.5
     - +510.2
     - +573.9
     - +203.1
     - +194.0
     - +9328.5
     - +9392.2
   * - ``tbl_rdata``
     - +110.5
     - +22.2
     - +467.4
     - +79.1
     - +29.2
     - +8840.5
     - +9285.7
   * - ``nexthop_result``
     - +108.6
     - +20.3
     - +467.1
     - +129.5
     - +53.5
     - +8838.6
     - +9285.4
   * - ``lk_inputs``
     - +129.6
     - +41.3
     - +225.1
     - +66.1
     - +19.6
     - +5309.6
     - +5493.4
   * - ``lk_ready_rs_outputs``
     - +159.8
     - +71.5
     - +275.9
     - +187.8
     - +96.1
     - +5289.8
     - +5494.2
   * - ``gate_enable``
     - +445.2
     - +356.9
     - +587.2
     - +410.4
     - +230.6
     - +9175.2
     - +9405.5
   * - ``partition_inputs``
     - +240.5
     - +152.2
     - +513.1
     - +138.8
     - +64.4
     - +8970.5
     - +9331.4
   * - ``partition_outputs``
     - +173.5
     - +85.2
     - +460.9
     - +64.8
     - +33.1
     - +8903.5
     - +9279.2
   * - ``partition_to_partition``
     - +452.6
     - +364.3
     - +602.5
     - +126.1
     - +63.6
     - +9182.6
     - +9420.8
   * - ``other_registers``
     - +147.1
     - +58.8
     - +481.2
     - +42.6
     - +13.2
     - +8877.1
     - +9299.5

Flat timing of the whole block:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 16 16 16

   * - Top
     - Mode
     - Corner
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
   * - ``lpm_top_metal``
     - ``func``
     - SS
     - -19.9 (209)
     - -1,480.7
     - +22.1
   * - ``lpm_top_metal``
     - ``func``
     - FF
     - +205.9
     - 0
     - +5.9
   * - ``lpm_top_metal``
     - ``shift``
     - SS / FF
     - +708.4 / +814.1
     - 0
     - +22.1 / +5.9
   * - ``lpm_top_short_metal``
     - ``func``
     - SS
     - -19.9 (208)
     - -1,469.5
     - +22.1
   * - ``lpm_top_short_metal``
     - ``func``
     - FF
     - +216.7
     - 0
     - +5.9
   * - ``lpm_top_short_metal``
     - ``shift``
     - SS / FF
     - +708.4 / +814.1
     - 0
     - +22.1 / +5.9

The 209 failing endpoints of the base top are the 52 correction endpoints in
each of the four class copies and ``u_nexthop.tbl_rdata[17]``. The short top
has the 208 class endpoints alone. Flat, the ``lk_valid`` path reads +0.7 ps
on the base top and +39.3 ps on the short one, because the port budgets then
count from the mean arrival over all 17,105 clock pins. Clock insertion stays
at 314.3 to 343.4 ps with 29.1 ps of skew (base) and 313.9 to 353.7 ps with
39.7 ps (short). Shift mode is bound by the 909 ps crossings, not by the 10 ns
clock.

Worst paths
-----------

The two classes that miss, at SS in ``func``, path by path (ps):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - ``correction``, ``g_way[3].u_way.read_code[171]`` to ``entry[149]``
     - ``tbl_rdata``, ``u_nexthop.read_code[20]`` to ``tbl_rdata[17]``
   * - Launch clock at the read register
     - 177.7
     - 329.4
   * - Clock to output, ``SDFHx1_ASAP7_75t_R``
     - 113.6
     - 116.2
   * - Logic
     - 750.9 in 11 cells (9 RVT, 1 LVT, 1 SLVT)
     - 727.6 in 11 cells, all RVT
   * - Wires
     - 6.6
     - 4.3
   * - Capture clock, less the period
     - 150.6
     - 284.1
   * - Reconvergence credit
     - 21.7
     - 40.1
   * - Setup, uncertainty
     - 25.1, 27.3
     - 39.6, 27.3
   * - Slack
     - -19.9
     - -11.2

The correction logic is the syndrome (``INVx1``, ``AO32x1``, two ``FAx1``,
``XNOR2x2``, ``XOR2x2``, 460 ps), the error decode (``INVx1``, ``AND3x1``, an
``INVx1_SL`` with a fanout of 19 and an ``INVx1`` repair buffer, 211 ps) and
the correcting ``AO332x1`` (79 ps). The capture register's clock arrives 27 ps before the read
register's, and the reconvergence credit returns 22 ps of that. Of the 52
failing endpoints of a copy, 36 are in way 3, 10 in way 1 and 6 in way 2, with
a median of -4.8 ps. The next paths are
``g_way[3].u_way.read_code[171]`` to ``entry[157]`` (-19.5 ps) and
``g_way[1].u_way.read_code[103]`` to ``entry[177]`` (-19.0 ps). The next-hop
path runs the same kind of decode (``XNOR2``, two ``FAx1``, two ``XOR2``,
``AND3``, ``OR3``, ``XOR2``, ``AND2``) inside the east band, with 4.3 ps of
wire, so it does not cross the block. Its two next endpoints,
``tbl_rdata[15]`` and ``tbl_rdata[23]``, have +5.4 and +6.3 ps.

The SRAMs end a stage of their own. A bucket SRAM's clock to output is
239.8 ps at SS (218 ps in the typical view with the 10% derate), and
``g_way[2].u_way.g_slot[0].u_sram.u_macro/rd_out[13]`` reaches its read
register at 432.2 ps with +576.1 ps of slack. The next-hop SRAM
(``fakeram7_2048x39``, also 239.8 ps) leaves +515.8 ps on the base top.

The other classes under 20 ps, worst path first:

.. code-block:: text

   lpm_class  mask_hash        +4.1  in_len[6] -> sram_address[12]  (clock to output 89.9, 12 cells 732.0, wires 6.4)
                               +10.1 in_len[6] -> sram_address[7]
   lpm_class  compare_stash    +5.5  payload[195] -> hit_index[11]  (clock to output 99.9, 13 cells 715.8, wires 12.4)
                               +11.7 payload[219] -> hit_index[6]
   lpm_update hash_candidates  +17.6 u_sequencer.answer[15] -> u_node_table.test_bucket[24]  (108.1, 11 cells 703.5, wires 9.0)
   lpm_top    nexthop_result   +3.6  u_nexthop.read_code[20] -> u_nexthop.rs_nexthop[17]
                               +6.3  u_nexthop.read_code[20] -> u_nexthop.rs_nexthop[24]
   lpm_top    lk_inputs        -2.4  lk_valid -> lookup_key[57]  (8 cells 317.9, wires 23.0), 10 endpoints
                               -2.2  lk_valid -> lookup_key[25]

``lk_valid`` reaches the enables of the 76 ``lookup_key`` registers through
three ``BUFx6f`` repair buffers, an ``AND2x4``, an ``INVx4``, a ``BUFx5``, an
``AO32x1`` and the hold buffer ``hold6683`` (``BUFx2``, 29.5 ps), into
``SDFHx1_ASAP7_75t_R`` registers. Hold
on the ``lk_`` inputs at FF has +29.7 ps.

What it means for closure
-------------------------

Two classes miss, as the plan estimated: the class correction by 19.9 ps
(estimate -19.9 ps) at 52 endpoints of each copy, and the base top's
``tbl_rdata`` by 11.2 ps (estimate -11.1 ps) at one endpoint. A third, the
base top's ``lk_`` inputs, misses by 2.4 ps at 10 endpoints. Sign-off's 1.0
figure of that path, +86.3 ps less 88.3 ps, gives -2.0 ps. The short top misses
nothing at its level (+20.3 ps), because the same logic was placed
differently. The update partition misses nothing. Its hash into the candidate
registers has +17.6 ps, which is the figure that the plan left to this report.

Four more classes have under 6 ps: the class partition's mask and hash
(+4.1 ps) and compare (+5.5 ps), and the top's correction into the result
registers (+3.6 ps). None of them was on the plan's list. A new layout with
the same cells would keep them about where they are, so the re-layout must
close them as well. The failing and near paths are made mostly of RVT cells,
and the levels hold 9.8% (class), 9.6% (update) and 4.8% (top) SLVT, against
the 32% limit. The read registers have over 500 ps to spare behind the SRAMs,
and hold on the correction path at FF has +12.9 ps.

Port paths keep the slack of 1.3 by construction, and the root gate enables
keep at least +315 ps. Hold at FF stays at +5.9 ps (class), +5.7 ps (update),
+12.7 ps (base top), +11.3 ps (short top) and +5.9 ps flat.

The flow's own final databases and parasitics (``RETIME_VIEWS=flow``) read
the register paths 5 to 12 ps worse than sign-off's extraction: correction
-30.7 ps, ``tbl_rdata`` -19.0 ps, hash into the candidates +8.1 ps, compare
-5.8 ps and mask and hash -4.6 ps. The layout flow of the grade will show that
margin against sign-off.

Not run
-------

The figures are those of layouts closed at 1.0, with no repair at the new
period. The typical corner was not timed. Every figure that passes through an
SRAM rests on its typical view under the 10% derate, so it is an estimate. The
tops were timed with the 1.3 partition views, which were written with the 1.0
constraints. Their arcs are delays and checks and were used as they are.
Output port figures of the layout tool's timer are 15 to 21 ps worse than
sign-off's, as shown above, and only one of them was checked in ``sta``. The
sessions read the platform's Liberty files as flat timing does, not sign-off's
copy of the sequential library. Flat timing reads each partition's parasitics
from its own extraction, so coupling between partition and top wires is not
seen.
