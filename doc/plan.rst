Raiatea-LPM plan
================

Raiatea-LPM finds the longest matching IPv6 route for a 76-bit key (a 12-bit
VRF and address bits 127:64) and returns a 32-bit next-hop record. It is closed
in ASAP7 at 1.0 GHz at the SS corner (0.63 V, 100 C). This plan specifies how
the block is built, floorplanned, clocked and budgeted. What you see at the
ports and registers is specified in Raiatea-LPM interface, and this plan does
not repeat it.

Figures marked as estimates have not been measured yet. They are replaced by
measured values, with the run that measured them, as each level is built.
Figures that rest on the SRAM views stay estimates, because those views exist
for the typical corner only.

Design overview
---------------

Routes are held in four classes, one per configured prefix length. Every class
is a hardened partition, ``lpm_class``, placed four times. A lookup is masked,
hashed and compared in all four classes at once. The top, ``lpm_top``, takes
the hit of the class with the longest length, falls back to the VRF's default
index, and reads the next-hop record. The update partition, ``lpm_update``,
takes commands from the register port, runs the inserts, deletes and table
writes, and makes room in a class with a breadth-first kick-out search.

.. list-table::
   :header-rows: 1
   :widths: 14 18 26 14 14 14

   * - Level
     - Instances
     - Macros
     - Cells (estimate)
     - Core (estimate)
     - Utilisation
   * - ``lpm_class``
     - ``u_class0`` to ``u_class3``
     - 8 x ``fakeram_256x128``
     - 24,000
     - 162 x 177 um
     - 52%
   * - ``lpm_update``
     - ``u_update``
     - 2 x ``fakeregfile_64x64``
     - 18,000
     - 80 x 78 um
     - 55%
   * - ``lpm_top``
     - top
     - 1 x ``fakeram7_256x256``, 2 x ``fakeram7_2048x39``
     - 12,000 of its own
     - 677 x 423 um die
     - not limited

The block holds 37 SRAMs. Utilisation of a partition is its standard-cell and
macro area over its core area.

The sizing parameter is ``WAYS``, the number of ways per class. It stands in
``lpm_pkg`` and not as a module parameter, so that the partitions are
instantiated without parameter overrides. The plan uses 4, and 3 to 5 are
accepted. Each way uses two 256x128 SRAMs and its own read, correction and
compare datapath, so ``WAYS`` sets the SRAM count and most of the class's
cells. It does not change the lookup rate.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``WAYS``
     - 3
     - 4
     - 5
   * - SRAMs in the block
     - 29
     - 37
     - 45
   * - Table entries per class (plus 4 stash entries)
     - 1,536
     - 2,048
     - 2,560
   * - Search candidates per expanded bucket
     - 4
     - 6
     - 8

Planned size
~~~~~~~~~~~~

The requirements give about 126,000 placed cells as a trial estimate, the sum
of 24,000 cells for each class, 18,000 for the update partition and 12,000 for
the top's own logic. The first synthesis (run r01) showed that the class needs
far fewer. Most of its width lives in the eight SRAMs, and the hash, correction
and compare logic of four ways synthesizes to about 5,200 logic cells. ``WAYS``
stays at 4, because it is the only accepted value that gives the 37 SRAMs, and
five ways would add about 7,000 cells and 8 SRAMs, which meets neither figure.
No logic is added to reach a cell count.

The planned size is therefore corrected to the measured counts of the routed
levels, taps and fill excluded. The class and update figures are those of
their sign-off runs (r06), and the top's are those of each revision's sign-off
run (r09).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Level
     - Trial estimate
     - Synthesized
     - Planned (placed after routing)
   * - ``lpm_class``, each of four
     - 24,000
     - 10,823
     - 13,880
   * - ``lpm_update``
     - 18,000
     - 15,370
     - 18,098
   * - ``lpm_top``, own cells, base revision
     - 12,000
     - 3,976
     - 10,119
   * - ``lpm_top``, own cells, short revision
     - 12,000
     - 3,976
     - 10,092
   * - Block, base revision
     - 126,000
     - 62,638
     - 83,737
   * - Block, short revision
     - 126,000
     - 62,638
     - 83,710

The top's own count more than doubles from synthesis to routing, because the
ports get buffers, the hold padding at the ports and the clock tree that reaches
five partitions and three SRAMs are added in layout. The short revision's
placement differs a little from the base's, and its timing repair left 27
fewer cells.

Units
-----

The leaf modules shared by the levels are ``lpm_key_mask``, ``lpm_hash``,
``lpm_ecc_encode``, ``lpm_ecc_decode``, ``lpm_sync`` (bit synchroniser),
``lpm_clkgate`` (root clock gate), and the memory wrappers ``lpm_sram_256x128``,
``lpm_sram_256x256``, ``lpm_sram_2048x39`` and ``lpm_fifo_ram``. The hash
matrices stand in ``lpm_hash_pkg``, which is generated.

.. list-table:: ``lpm_class``
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Module
     - Contents
   * - Input stage
     - ``lpm_class``
     - Registers for ``lk_``, ``uq_``, ``cfg_len`` and the reset at the pins,
       the gate enable register and the root clock gate (``lpm_clkgate``).
       This stage is on the free-running branch.
   * - Key mask and hash
     - ``lpm_class``
     - ``lpm_key_mask``, ``lpm_hash``, SRAM address and enable registers
   * - Way datapath (one per way)
     - ``lpm_class_way``
     - Two ``lpm_sram_256x128`` (slots 0 and 1 of every bucket of the way),
       read registers, two ``lpm_ecc_decode`` (89 data bits), two entry
       comparators
   * - Stash
     - ``lpm_stash``
     - Four 89-bit entry registers and their comparators
   * - Hit select and output stage
     - ``lpm_class``
     - Priority select of the hit, error flag, ``cr_`` and ``ua_`` registers
   * - Initialisation
     - ``lpm_class``
     - Counter that clears the 256 words of every SRAM after a reset

.. list-table:: ``lpm_update``
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Module
     - Contents
   * - Register port (``reg_clk``)
     - ``lpm_apb_port``
     - APB decode, ``CMD0`` to ``CMD3``, ``STATUS``, push and pop
   * - Command FIFO
     - ``lpm_cmd_fifo``
     - ``lpm_fifo_ram``, Gray pointers and their ``lpm_sync``
       synchronisers, command fetch
   * - Response FIFO
     - ``lpm_rsp_fifo``
     - ``lpm_fifo_ram``, Gray pointers and their synchronisers
   * - Reset and flush
     - ``lpm_reset_sync``, ``lpm_flush``
     - Register-domain reset synchroniser and stretch, one flush handshake
       unit per domain
   * - Command sequencer (``core_clk``)
     - ``lpm_sequencer``
     - Fetches a command, issues class and table operations in update slots,
       runs the search and replay, writes the response. Holds the hash unit
       (``lpm_key_mask``, ``lpm_hash``), the encoders (``lpm_ecc_encode``
       with the flip masks), the ``cfg_len`` registers and the five 32-bit
       counters.
   * - Node table
     - ``lpm_node_table``
     - 96 nodes, candidate test and record
   * - Root clock gate
     - ``lpm_update``
     - Gate and enable register of the core domain, the partition's input
       and output registers

.. list-table:: ``lpm_top``
   :header-rows: 1
   :widths: 26 22 52

   * - Unit
     - Module
     - Contents
   * - Core reset
     - ``lpm_reset_gen``
     - ``lpm_sync`` of ``core_rst_n``, stretch counter, reset register for
       the partitions
   * - Slot counter
     - ``lpm_slot_timer``
     - Three-bit counter, ``lk_ready``, ``uq_grant``
   * - Initialisation
     - ``lpm_init``
     - Clears the default and next-hop tables, drives ``tbl_ready``
   * - Stage 0 and gate
     - ``lpm_top``
     - Lookup or update operation, class decode of ``uq_valid``, the root
       clock gate of the stages behind it, tag delay line, answer register
       (OR of the four ``ua_data`` buses)
   * - Default table
     - ``lpm_default_table``
     - ``lpm_sram_256x256``, read at E1, read-merge-write over two slots
   * - Merge
     - ``lpm_merge``
     - Longest hit, default fallback, the ``rs_error`` rule
   * - Next-hop read and result stage
     - ``lpm_nexthop``
     - Flight register, two ``lpm_sram_2048x39``, ``lpm_ecc_decode``
       (32 data bits), ``rs_`` registers, ``tbl_`` return registers

Lookup pipeline
---------------

The lookup pipeline has no stalls and results have no back-pressure. Cycles
are counted in edges of ``core_clk``. Edge E0 is the edge at which a lookup is
accepted (``lk_valid`` and ``lk_ready`` both high) or, in an update slot, the
edge at which stage 0 captures the update partition's operation. Every stage
ends in a register at the named edge.

.. list-table::
   :header-rows: 1
   :widths: 8 16 76

   * - Edge
     - Level
     - Work
   * - E0
     - top
     - Stage 0 registers the key, tag and valid, or the slot's ``uq_`` or
       ``tbl_`` operation
   * - E1
     - class
     - Input stage registers ``lk_`` and ``uq_`` at the partition pins
   * - E2
     - class
     - Key masked by ``cfg_len`` and hashed, bucket indices registered
   * - E3
     - class
     - The eight SRAMs capture address, chip enable and write enable.
       Slot writes take effect here.
   * - E4
     - class
     - 8 x 97 read bits registered beside the SRAM pins
   * - E5
     - class
     - SEC-DED correction, corrected entries and their error flags registered
   * - E6
     - class
     - Eight table entries and four stash entries compared, hit selected.
       Stash writes take effect here.
   * - E7
     - class
     - Output registers ``cr_valid``, ``cr_hit``, ``cr_index``,
       ``cr_error``, ``ua_valid`` and ``ua_data``
   * - E8
     - top
     - Merge register (longest hit, else the default index), OR of the
       ``ua_data`` buses
   * - E9
     - top
     - Flight register toward the east band
   * - E10
     - top
     - Next-hop SRAMs capture the address. Index bit 11 enables one of the two.
   * - E11
     - top
     - 39 read bits registered
   * - E12
     - top
     - SEC-DED correction, ``rs_`` registers

``rs_valid`` is high in the cycle after E12, so the latency is 12 cycles. The
default-table SRAM captures ``VRF[11:4]`` from stage 0 at E1, and the top
carries the 16-bit entry of ``VRF[3:0]`` to the merge at E8 beside the class
pipeline. Default writes also take effect at E1.

Every write to a table takes effect at the stage at which lookups read that
table. A lookup therefore sees exactly the writes of the update slots before
its acceptance edge, as the interface page requires.

Default entry parity
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds the parity of Raiatea-LPM interface, section Default entry
parity, to ``lpm_default_table`` and ``lpm_merge``. No stage is added and the
latency stays 12 cycles.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Edge
     - Work
   * - Slot
     - ``merge_entry`` registers the entry from ``tbl_wdata[15:0]`` with bit 14
       replaced by the XOR of bits 15 and 11:0. The read, merge and write-back
       of the word are unchanged, so the parity bit reaches the macro with the
       entry.
   * - E2
     - Bit 14 of the selected entry is registered beside the valid bit and the
       index (``carry_parity``), through the same 16-to-1 select.
   * - E3
     - The XOR of the 14 registered bits is registered as ``carry_error``.
   * - E4 to E7
     - ``carry_error`` travels with the entry to the merge.
   * - E8
     - The merge ORs ``carry_error`` into ``result_error`` when no class hits.

The check is placed one stage after the read, so that the macro's read path
at E2 gains only one more select of the same depth as the other 13 bits.
Synthesis builds the 14-bit XOR from an inverter, an AO32 and three full-adder
sum stages. The write-side XOR starts at the ``tbl_wdata`` hold registers of the
top and has the same depth. The merge gains one AND-OR term on the error output,
whose inputs arrive from the top's own registers and from the class hit, which
already sets that path. The carry registers need no hold cells, because each
feeds the next through an inverter, as the 1.0 carry registers do.

.. list-table:: Slack of the new paths in the routed ECO, base revision
   :header-rows: 1
   :widths: 40 30 30

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``carry_error[3]`` (E2 to E3)
     - +415.9 ps
     - +67.3 ps
   * - ``carry_error[4]`` to ``carry_error[7]``
     - +803.4 ps or more
     - +26.0 ps or more
   * - ``carry_parity``
     - +383.0 ps
     - +121.6 ps
   * - ``merge_entry[14]``
     - +367.3 ps
     - +58.5 ps
   * - ``result_error``
     - +363.5 ps
     - +65.0 ps

The figures are the ECO stage's own timing (run r12). Before the ECO, the
estimate for the E2 to E3 path was about 250 ps of the 970 ps that the clock
leaves after uncertainty. The routed path takes about 555 ps with setup, since
the full-adder stages are slower than two-input XORs, and still leaves over
400 ps. The short revision's figures are within 30 ps of these (run r12).

Update slot and ``lk_ready``
----------------------------

A free-running three-bit counter in the top, cleared by the core reset, marks
one cycle in eight as the update slot. The slot cycle is the cycle in which the
counter reads 7.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Counter
     - Event
   * - 5
     - The top's ``uq_grant`` register is high.
   * - 6
     - The update partition's registered grant is high. At the edge ending
       this cycle it loads its ``uq_`` or ``tbl_`` output registers.
   * - 7
     - Slot cycle. ``lk_ready`` is low, and ``uq_valid`` or ``tbl_valid`` is
       high if an operation is issued (never both). At the edge ending this
       cycle (E0 of the operation) stage 0 captures the operation instead of
       a lookup.

``lk_ready`` is a register. It is low in the slot cycle, while the core domain
is in reset, and until the top's initialisation has ended (``tbl_ready``). It
depends on nothing else, so a register-port reset or an open flush never stops
lookups. Under sustained load seven lookups are accepted every eight cycles,
875 million per second, whether or not the slot carries an operation.

Stage 0 decodes ``uq_class`` into the ``uq_valid`` of the addressed class
only, and broadcasts the other ``uq_`` fields to all four. The answer of the
class returns at E7, passes the top's answer register at E8, and reaches the
update partition's input register at E9. An operation that depends on that
answer can therefore be issued two slots later at the earliest.

Partition interfaces
--------------------

Every partition port is registered at the boundary. Outputs come straight from
flops and inputs go straight into flops, except the APB inputs of
``lpm_update``, which come from chip pins with a 2.0 ns budget and may pass
through decode logic. ``core_rst_n`` at a partition is synchronous and active
low, driven from a top register and registered once inside.

``lpm_class`` ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock
   * - ``core_rst_n``
     - in
     - 1
     - Synchronous reset from the top
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Two ``core_clk`` chains
   * - ``cfg_len``
     - in
     - 7
     - Length of this class
   * - ``lk_valid``, ``lk_key``
     - in
     - 1, 76
     - Lookup from stage 0
   * - ``uq_valid``
     - in
     - 1
     - Operation for this class
   * - ``uq_op``
     - in
     - 3
     - Operation code (``UQ_*`` in ``lpm_pkg``)
   * - ``uq_way``, ``uq_bucket``, ``uq_slot``
     - in
     - 3, 8, 1
     - Table place
   * - ``uq_stash``
     - in
     - 2
     - Stash entry
   * - ``uq_data``
     - in
     - 97
     - Key, entry or code word
   * - ``cr_valid``, ``cr_hit``
     - out
     - 1, 1
     - Lookup result valid (E7), hit
   * - ``cr_index``
     - out
     - 12
     - Next-hop index of the hit
   * - ``cr_error``
     - out
     - 1
     - One of the table entries read was uncorrectable
   * - ``ua_valid``, ``ua_data``
     - out
     - 1, 182
     - Answer to an operation, zero while ``ua_valid`` is low

``cr_valid`` is high at E7 for every lookup and low for an operation. Every
operation gives exactly one ``ua_valid`` pulse at E7, writes included.

.. list-table:: Class operations
   :header-rows: 1
   :widths: 22 38 40

   * - ``uq_op``
     - Fields used
     - Action
   * - ``UQ_SEARCH`` (0)
     - ``uq_data[75:0]`` key
     - Masked and hashed like a lookup key, buckets and stash searched
   * - ``UQ_READ_BUCKET`` (1)
     - ``uq_way``, ``uq_bucket``
     - Both entries of the bucket read and corrected
   * - ``UQ_WRITE_SLOT`` (2)
     - ``uq_way``, ``uq_bucket``, ``uq_slot``, ``uq_data`` code word
     - Code word written as it is, SRAM word bits 127:97 zero
   * - ``UQ_WRITE_STASH`` (3)
     - ``uq_stash``, ``uq_data[88:0]`` entry
     - Stash entry written (all zero clears it)
   * - ``UQ_READ_STASH`` (4)
     - ``uq_stash``
     - Stash entry read

.. list-table:: ``ua_data`` of ``UQ_SEARCH``
   :header-rows: 1
   :widths: 25 75

   * - Bits
     - Field
   * - 0
     - Hit
   * - 1
     - Hit in the stash
   * - 4:2, 5
     - Way and slot of the hit
   * - 7:6
     - Stash entry of the hit
   * - 19:8
     - Index of the hit entry
   * - 20+8w+7 : 20+8w
     - Bucket of way ``w`` (room for five ways, up to bit 59)
   * - 60+2w+s
     - Slot (``w``, ``s``) holds a valid entry (corrected valid bit, 0 if
       uncorrectable)
   * - 70+2w+s
     - Slot (``w``, ``s``) is uncorrectable
   * - 83:80
     - Valid bits of the four stash entries
   * - 84
     - A single error was corrected

The hit is taken from the table entries in way and slot order, then from the
stash in entry order. An uncorrectable entry never matches.

.. list-table:: ``ua_data`` of the other operations
   :header-rows: 1
   :widths: 25 25 50

   * - Operation
     - Bits
     - Field
   * - ``UQ_READ_BUCKET``
     - 88:0, 177:89
     - Corrected entries of slot 0 and slot 1
   * -
     - 179:178
     - Slot 1 and slot 0 uncorrectable
   * -
     - 181:180
     - Slot 1 and slot 0 corrected
   * - ``UQ_READ_STASH``
     - 88:0
     - Stash entry
   * - Writes
     - all
     - Zero

``lpm_update`` ports
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - Core clock, synchronous reset from the top
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - Register clock, raw asynchronous reset pin
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - Chain 0 on ``core_clk``, chain 1 on ``reg_clk``
   * - ``reg_psel`` to ``reg_pslverr``
     - in, out
     -
     - The APB port of the block, straight from and to the chip pins
   * - ``tbl_ready``
     - in
     - 1
     - The top's initialisation has ended
   * - ``uq_grant``
     - in
     - 1
     - Load the operation registers at the next edge
   * - ``uq_valid``, ``uq_class``
     - out
     - 1, 2
     - Class operation and its class
   * - ``uq_op`` to ``uq_data``
     - out
     - 3 to 97
     - As at ``lpm_class``
   * - ``ua_valid``, ``ua_data``
     - in
     - 1, 182
     - Answer, OR of the four classes
   * - ``cfg_len``
     - out
     - 28
     - Length of class ``c`` in bits ``7c+6:7c``, reset to 64, 48, 32, 16
   * - ``tbl_valid``, ``tbl_op``
     - out
     - 1, 2
     - Table operation (``TBL_*`` in ``lpm_pkg``)
   * - ``tbl_addr``
     - out
     - 12
     - VRF or next-hop index
   * - ``tbl_wdata``
     - out
     - 39
     - Default entry or record code word
   * - ``tbl_rvalid``
     - in
     - 1
     - Table operation done
   * - ``tbl_rdata``, ``tbl_rerr``
     - in
     - 32, 2
     - Corrected record, ``[0]`` corrected, ``[1]`` uncorrectable

The top forwards class ``c``'s seven bits of ``cfg_len`` to ``u_class<c>`` and
uses all four in the merge.

.. list-table:: Table operations
   :header-rows: 1
   :widths: 26 30 44

   * - ``tbl_op``
     - Fields
     - Action
   * - ``TBL_WRITE_DEFAULT`` (0)
     - ``tbl_addr`` VRF, ``tbl_wdata[15:0]`` entry
     - The word ``VRF[11:4]`` is read in this slot and written back in the
       next slot with entry ``VRF[3:0]`` replaced. ``tbl_rvalid`` pulses
       after the write.
   * - ``TBL_WRITE_RECORD`` (1)
     - ``tbl_addr`` index, ``tbl_wdata`` code word
     - Written at the next-hop stage of the slot, ``tbl_rvalid`` pulses
   * - ``TBL_READ_RECORD`` (2)
     - ``tbl_addr`` index
     - Read and corrected like a lookup's record, returned on ``tbl_rdata``
       and ``tbl_rerr`` with ``tbl_rvalid``

Memories and word formats
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 16 32

   * - Macro
     - Count
     - Size (LEF)
     - Wrapper
     - Use
   * - ``fakeram_256x128``
     - 32
     - 16.72 x 84.0 um
     - ``lpm_sram_256x128``
     - Class buckets, one per way and slot
   * - ``fakeram7_256x256``
     - 1
     - 33.25 x 84.0 um
     - ``lpm_sram_256x256``
     - VRF default index
   * - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6 um
     - ``lpm_sram_2048x39``
     - Next-hop records, index bit 11 selects the macro
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.0 um
     - ``lpm_fifo_ram``
     - Command FIFO (``reg_clk`` writes) and response FIFO (``core_clk``
       writes)

Every macro has its signal pins on M4 along its west edge, with the clock near
the north end, and blocks M1 to M4 over its whole area, so signals cross a
macro on M5 and above. An SRAM captures its address, enables and write data
at a clock edge, writes at that edge, and delivers the read word 218 ps later
in the typical view, so the word is registered at the next edge. All four
macros have typical-corner views only. Timing therefore derates them by 10%,
and every figure that rests on them is an estimate.

The kit's simulation models OR the write data into the old word, and the model
of the two-clock macro has the wrong ports. The project therefore keeps its own
model of each of the four macros, with a plain overwrite and the pins of the
LEF and Liberty views. The wrappers hold chip enable and write enable low
while ``scan_en`` is high, so that scan shift never reads or writes a macro.
The FIFO wrapper ties the write mask high.

.. list-table:: Entry code word (bucket SRAM word bits 96:0, bits 127:97 zero)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 88
     - Valid
   * - 87:12
     - Masked key (``[87:76]`` VRF)
   * - 11:0
     - Next-hop index
   * - 95:89
     - Hamming check bits 0 to 6
   * - 96
     - Parity of bits 95:0

.. list-table:: Record code word (next-hop SRAM word)
   :header-rows: 1
   :widths: 20 80

   * - Bits
     - Field
   * - 31:0
     - Record
   * - 37:32
     - Hamming check bits 0 to 5
   * - 38
     - Parity of bits 37:0

The codes are specified in Raiatea-LPM interface, section Errors and
injection. ``lpm_ecc_encode`` and ``lpm_ecc_decode`` take the data width and
the number of Hamming check bits (89 and 7, 32 and 6), and add the parity bit.
A stash entry is an 89-bit entry held in flops with no check bits.

A default word holds sixteen 16-bit entries at word address ``VRF[11:4]``.
Entry ``e = VRF[3:0]`` stands in bits ``16e+15:16e``, with ``[15]`` valid,
``[14]`` parity from release 1.1 (section Default entry parity), ``[13:12]``
zero and ``[11:0]`` the index. Release 1.0 writes bit 14 as zero. The macro has no write mask, which
is why a default write is a read, merge and write of the whole word.

The command FIFO holds 32 commands of two 64-bit words: word 0 is
``{CMD1, CMD0}`` and word 1 is ``{CMD3, CMD2}``. Its pointers count commands,
and the word address is the pointer with the word number appended, so that one
push moves the Gray pointer by exactly one step. The response FIFO holds 64
responses of one word each, in the format of Raiatea-LPM interface, section
Responses.

Memories are not reset. After the core reset ends, every level clears its own
SRAMs with all-zero code words, which read as empty entries and zero records.
Each class writes its 256 words in all eight SRAMs in parallel. The top writes
the 2,048 words of both next-hop macros and the 256 default words in parallel
and raises ``tbl_ready`` when it has finished, about 2,050 cycles after the
reset. The class initialisation is shorter and ends first.

Update path
-----------

The register side moves a pushed command into the command FIFO. The command
sequencer on the core side takes one command at a time in push order. It
starts a command only when the response FIFO has room for its response, so a
command never waits for room halfway. It issues one class or table operation
at a time and waits for its answer, so every operation takes two slots
(16 cycles). It writes one response per command. The commands and their
outcomes are specified in Raiatea-LPM interface, section Commands.

.. list-table:: Operations issued per command
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Operations
   * - ``INSERT``
     - Search, then a slot write in the first free slot of the key's
       buckets, or the kick-out search and replay, or a stash write
   * - ``DELETE``
     - Search, then a slot or stash write of zero, then the stash refill
   * - ``SEARCH``
     - Search
   * - ``INJECT_ENTRY``
     - Search, then a slot write of the entry's code word with the flips
       applied
   * - ``CLEAR_SLOT``
     - Slot write of an all-zero code word
   * - ``WRITE_DEFAULT``
     - Default write (two slots)
   * - ``WRITE_RECORD``, ``READ_RECORD``
     - Record write or read
   * - ``SET_LENGTH``, ``READ_COUNTER``
     - None

The search operation reports the key's bucket in every way, the valid and
uncorrectable bits of all their slots, and the stash valid bits. A free slot is
one that is neither valid nor uncorrectable. When one of the key's buckets has
a free slot, the insert writes the first one in way and slot order.

Kick-out search
~~~~~~~~~~~~~~~

When the key's buckets are full, the search builds a table of up to 96 nodes
in ``lpm_node_table``. A node holds a way, a bucket, the node it was reached
from and the slot it was reached through (18 bits at ``WAYS = 4``). Nodes 0 to ``WAYS - 1``
are the key's own buckets. The sequencer reads the buckets of the nodes in
table order, one read-bucket operation at a time. When an answer arrives, it
checks the bucket for a free slot and, if the next node is already recorded,
issues that node's read at once. The candidates of the answered bucket are
generated and tested meanwhile.

The candidate walk takes one way per cycle, for slot 0 and then slot 1 of the
answered bucket. It skips the bucket's own way and any entry that is not
valid or is uncorrectable, and the hash unit computes the entry's bucket in
that cycle. An expansion thus takes ``2 * WAYS`` cycles (8 at ``WAYS = 4``)
and gives up to ``2 * (WAYS - 1)`` candidates. The walk ends before the next
answer can arrive, at least ten cycles after the next read is issued, so the
answer register holds the entries for the whole walk.

Each candidate is registered, in eight copies that each serve twelve rows to
keep its fanout off the compare, and is then tested against every recorded
node in one cycle. It is written at the table's tail in the same cycle, and
the tail advances only when the candidate is new, so a duplicate is
overwritten by the next candidate. A full table has no tail, so nothing more
is written.

The search ends in one of two ways:

* An expanded node other than a root has a free slot. It is the destination,
  and the search succeeds.
* Every recorded node has been expanded, with no read in flight and no
  candidate left to test. The search fails, and the entry goes to the lowest
  free stash entry, or the insert ends as ``FULL``.

The second condition matters when the table never fills. In a class of length
64 the 32 index bits are linear functions of the 76 bits of the masked key, so
at least 2\ :sup:`44` keys share every set of four buckets. With nine of them
inserted, no expansion yields a new node, and only this condition ends the
search.

A slot whose entry is uncorrectable counts as occupied. It gives no
candidates, is never moved, and the first one met is reported in the response.

Replay
~~~~~~

A successful search is replayed from the destination back to the root. Each
move re-reads the parent's bucket, because the node table holds places and not
entries, and writes the re-encoded entry of the parent's slot into the child's
free slot. Only then is the parent's slot overwritten, by the next move or, at
the root, by the new entry. A key present before the insert is therefore found
by every lookup during and after it, at one place or at two places with the
same index. Re-encoding a moved entry also removes a corrected single error.

Stash and refill
~~~~~~~~~~~~~~~~

The stash holds four entries per class in flops. A stash write takes effect at
E6, the stage that compares the stash. After a delete that cleared a table
slot, the sequencer tries every valid stash entry of the class once, in entry
order. It reads the entry, searches its key to learn its buckets, writes it to
the first free slot, and only then clears the stash entry. The delete's
response is written after the refill.

Table writes
~~~~~~~~~~~~

A default write reads the word in one slot, holds it in the top with one entry
replaced, and writes it back in the next slot. The sequencer starts no other
default write until ``tbl_rvalid`` has returned. Records are encoded in the
update partition, with the command's flips applied, and written at the
next-hop stage of the slot.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 36

   * - Clock
     - ``func`` period
     - ``shift`` period
     - Setup uncertainty
     - Registers
   * - ``core_clk``
     - 1.000 ns
     - 10.000 ns
     - 3% of period
     - Everything except the register domain
   * - ``reg_clk``
     - 5.000 ns
     - 10.000 ns
     - 3% of period
     - APB port, staging registers, FIFO write side of commands and read
       side of responses, in ``lpm_update`` only

Hold uncertainty is 10 ps for both clocks. The clocks are asynchronous.

Crossings
~~~~~~~~~

Every crossing is inside ``lpm_update``. The FIFO pointers cross in Gray code,
into the core domain through three-flop synchronisers and into the register
domain through two-flop synchronisers. The flush request and acknowledge and
the core-ready level cross the same way. Every synchroniser is an ``lpm_sync``.
A crossing path is bounded to 1.0 ns of data delay and has no hold check. The
bound keeps the bits of a Gray pointer within one core period of each other,
and a pointer steps at most once per cycle of its own clock.

Resets
~~~~~~

``core_rst_n`` and ``reg_rst_n`` are asynchronous, active low. Each is
synchronised in its own domain and stretched to at least 16 cycles of that
domain after the pin rises. Every register takes a synchronous reset, because
no ASAP7 scan flop has an asynchronous reset. The top drives the partitions'
``core_rst_n`` from a register, and each partition registers it once more, so
the partitions enter and leave reset after the top. ``lk_ready`` is cleared
from the synchroniser's output, not from the stretched reset, so that it falls
at the fourth edge that samples the low pin (Raiatea-LPM interface, section
Core reset).

A pointer that jumps several Gray steps in one edge cannot be synchronised, so
a reset of one domain alone is turned into a flush handshake. The domain in
reset holds a flush request level during its reset and after it, until the
other side's acknowledge arrives. The other side stops using both FIFOs, clears
its own pointers and pointer synchronisers, raises its acknowledge and holds it
while the request is high. Neither side uses a FIFO while its own request or
the other side's request or acknowledge is open. The core domain also sends a
core-ready level, low from its reset until ``tbl_ready``, which the register
side shows in ``STATUS`` and uses to refuse pushes.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 16 42 42

   * - Reset
     - Core domain
     - Register domain
   * - Core
     - Lookup pipeline emptied, results in flight dropped, tables
       reinitialised, lengths and counters reset, the running command
       abandoned, core-side pointers cleared. ``lk_ready`` low until the
       initialisation ends.
     - Flushes both FIFOs on request, core ready low. Pushes complete with
       ``reg_pslverr`` until the flush is acknowledged and the core is ready.
       ``CMD0`` to ``CMD3`` are kept.
   * - Register
     - Stops fetching commands and writing responses, clears its pointers,
       acknowledges. A started command completes and its response is dropped.
       Lookups and ``lk_ready`` are not affected.
     - ``reg_pready`` low during the reset. Staging registers zero, both
       FIFOs empty. Pushes complete with ``reg_pslverr`` until the
       acknowledge returns.

The core's flush request is held until the register side acknowledges, so even
a 2 ns pulse on ``core_rst_n`` reaches the 200 MHz register domain.

The root clock gates are forced open while their partition is in reset. The
enable register is on the free-running branch and loads 1 while the reset is
asserted, so every gated register sees the reset edges after power-up or scan
shift.

Root clock gates
~~~~~~~~~~~~~~~~

Every level has one ``lpm_clkgate`` (an ``ICGx2`` cell) at the root of its
``core_clk`` tree, with the test enable tied to ``scan_en``. In a partition it
is the first cell after the clock pin. In the top it gates every stage behind
stage 0. Its enable register stands next to it.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - Level
     - Free-running branch
     - Gate enable
   * - ``lpm_class``
     - Input stage (``cfg_len`` included), reset register, enable register
     - The enable register or either valid bit of the input stage. The
       register holds the valid bits of stages 1 to 6, initialisation busy
       and reset.
   * - ``lpm_update``
     - Enable register, reset register, input registers of ``uq_grant``,
       ``ua_valid``, ``tbl_rvalid`` and ``tbl_ready``, the command fetch
       state, core-side FIFO pointers and their synchronisers, flush
       handshake, command-open and response-drop flags
     - The enable register: sequencer busy, a command waiting, a command
       open, flush busy, ``tbl_ready`` not yet seen. Reset sets it.
   * - ``lpm_top``
     - Stage 0, slot counter, ``lk_ready``, reset logic, initialisation,
       enable register
     - The enable register: ``lk_valid`` at the pin, ``uq_valid`` and
       ``tbl_valid`` of the update partition, the valid bits of stage 0 and
       of every stage behind it, a pending default write, initialisation,
       reset

In a class the input stage's valid bits reach the gate through an OR as well
as through the enable register. The gate therefore opens for the edge after
E1, and the pins stay free of logic. An update slot without an operation does
not open a class's gate. In the top ``lk_valid`` at the pin feeds the enable
register, so the gate opens for E1. It is taken without ``lk_ready`` to keep
the wide load enables off this path, so a refused request opens the gate for
one cycle only. The register-domain logic is not gated.

Modes
~~~~~

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is high by
case analysis and both clock ports carry the 100 MHz shift clock. Every port
then has 4.0 ns in and out.

Scan flops are ASAP7 ``SDFH`` cells (inverting output, no reset). The flow
swaps them in after the floorplan and stitches the chains by location after a
first global placement. A chain never mixes clocks and never ends on the first
stage of a synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Level
     - Chains
     - Contents
   * - ``lpm_class``
     - 2
     - ``core_clk``
   * - ``lpm_update``
     - 2
     - Chain 0 ``core_clk``, chain 1 ``reg_clk``
   * - ``lpm_top``
     - 10
     - Chain ``2k + j`` is chain ``j`` of ``u_class<k>``, entered from the
       ``scan_in`` pin, followed by the top's own flops up to ``scan_out``.
       Chain 8 is the update partition's chain 0 followed by top flops, and
       chain 9 is the update partition's chain 1.

Floorplan
---------

The sizes below are estimates, derived from the macro sizes of the LEF views
and the planned cell counts. They take an average cell area of 0.14 um² in the
class partitions and the top (about 12% flops at 0.36 um² as ``SDFHx1``, and
logic at about 0.11 um²) and 0.155 um² in the update partition, which holds
more flops. The floorplan scripts size every level from its synthesized
netlist with scan flops, add 8% for taps, repair buffers and the scan-enable
tree, and snap each partition's die to 1.728 um in x and 2.16 um in y, so that
it lands on the top's tracks. The measured sizes replace these figures.

Class partition
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - Standard cells, 24,000 x 0.14 um² plus 8%
     - 3,630 um²
   * - SRAMs, 8 x 16.72 x 84.0 um
     - 11,236 um²
   * - Core at 52% utilisation
     - 28,590 um²
   * - Core height, at least two SRAMs (168 um), near square
     - 177.1 um
   * - Core width
     - 161.6 um
   * - Two logic channels, (161.6 - 4 x 16.72) / 2
     - 47.3 um each
   * - Die, with a 2.16 um margin on every side, snapped
     - 165.9 x 181.4 um

The eight SRAMs stand in four columns of two, one column per way, with slot 0
below slot 1. Seen from the partition's own frame, with the spine to the east,
the columns are A, B, C and D from west to east. A and D stand at the core
edges, so that no short rows lie outside them, and B and C stand back to back
in the middle. Every column turns its pins toward its logic channel, so A and
C are mirrored about the y axis. The channel between A and B holds the read
registers, correction and compare of ways 0 and 1. The channel between C and
D holds those of ways 2 and 3, together with the input stage, hash, stash,
hit select and output stage. Each channel pulls about 390 read bits from its
four SRAMs, and its standard-cell density is only about 22% (estimate), which
leaves room for that wiring. The SRAMs keep a 2.16 um halo free of rows.

Every pin is on the spine-facing edge, on M6, which passes over column D. The
404 signal pins need about 52 um of edge at two tracks per pin, and the clock
pin stands at mid-height.

Update partition
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - Standard cells, 18,000 x 0.155 um² plus 8%
     - 3,010 um²
   * - FIFO RAMs, 2 x 8.36 x 28.0 um
     - 468 um²
   * - Core at 55% utilisation, near square
     - 6,330 um²
   * - Die, with a 2.16 um margin on every side, snapped
     - 84.7 x 82.1 um

The outline is sized for the routed partition. The 8% added to the
synthesized cell area covers the taps, the scan-enable tree, the clock tree and
the hold padding, and the last two are only added after placement. The placed
partition therefore stands at 53.9% against the 55% of the specification, and
at 56.3% once routed (the floorplan check's figure on the placed and on the
routed database, run r09). About a quarter of its cells are flops (3,656 of
15,370), so its clock tree is large for its size. The class partition stands
at 52.0% placed and 52.5% routed.

The two FIFO RAMs stand back to back at the middle of the north edge, under
the register port. Each turns its pins outward to the rows beside it, where
the APB logic above and the sequencer below meet it. The pins stand on the
edges by interface: the register port and ``reg_clk`` on the north edge,
operations and settings (``uq_``, ``cfg_``) on the west edge, answers
(``ua_``) on the east edge, and the table port, ``core_clk``, the resets and
the scan ports on the south edge.

Top
~~~

The four class partitions stand in a 2 by 2 group with a vertical spine
between the two columns: ``u_class0`` south-west, ``u_class1`` north-west,
``u_class2`` south-east and ``u_class3`` north-east. Every class faces the
spine, so the east copies are mirrored about the y axis. The update partition
sits at the north end of the spine. The spine south of it holds the
default-table SRAM, with its pins turned west, and stage 0, the merge, the
answer register, the ``tbl_`` logic and the ``core_clk`` trunk. The east band
holds the flight register, the two next-hop SRAMs, the tag delay line and the
result stage.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Estimate
   * - Spine, update partition plus two 8.64 um gaps
     - 102.0 um
   * - Group width, 165.9 + 102.0 + 165.9 um
     - 433.7 um
   * - Partition tops, 8.64 um edge band, two classes and a gap
     - 380.2 um
   * - Core top, partition tops plus 8.64 um
     - 388.8 um
   * - Die height, core top over 92%, snapped up to 8.64 um
     - 423.4 um
   * - Die width at 1.6 to 1, snapped up to 1.728 um
     - 677.4 um
   * - East band, die width less group and edge band
     - 235.0 um
   * - Top's own cells and macros, 1,810 + 9,567 um²
     - 11,380 um²
   * - Area outside the partitions, 286,770 less 127,350 um²
     - 159,430 um²

The height is set by two class partitions and the northern 8% that stays free,
and the width follows from the 1.6 to 1 outline, so the top's own utilisation
is only about 7% (estimate). Its spare area holds decap and fill. Releases
1.0 and 1.1 hold no spare cells, so a change to them after tapeout needs new
cells in the base layers. Release 1.2 adds spare groups to every level
(section Spare cells and revision).
Channels between partitions are 8.64 um, within the 10 um limit.

The key pins stand on the west edge within 40 um of the middle of the channel
between the two west partitions, and the key reaches stage 0 at the spine
through that channel. Stage 0 is central to the four class pin groups and
below the update partition. The merged result leaves through the channel
between the two east partitions to the east band. The two next-hop SRAMs stand
side by side in the middle of the band at mid-height, both facing a 34.56 um
channel between them that holds their read registers and the correction. The
result pins stand on the east edge within 40 um of mid-height. Each
register-port pin stands on the north edge straight above the matching pin of
the update partition, and ``core_clk``, ``core_rst_n``, ``scan_en`` and the
scan ports stand on the south edge under the spine.

No partition or macro lies in the northern 8% of the height, and the core
ends below it. As built, the base die is 414.72 um high and its core ends at
375.984 um. The short revision moves the north edge south by 8% of the base
height, to 381.54 um, and keeps the core, the partitions, the SRAMs and the
grid at the same coordinates. The die height is a variable of the top's
scripts. The short revision draws its west, east and south pins with the base
revision's shapes, and its north pins keep their order and x positions because
they follow the update partition. Its scan chains keep the base order, so one
set of test patterns serves both revisions. Only the top is rebuilt, from its
floorplan on, with the frozen RTL and the signed-off partitions.

Spare cells and revision
------------------------

Release 1.2 adds spare cells to every level and makes the revision byte of
``ID`` settable in the metal layers. It is made by an ECO on the released
layouts: the 1.0 databases of both partitions and the 1.1 database of each
revision's top. Function, ports, pins, outlines, partition places, latency
and rate do not change, apart from the value that ``ID`` reads (Raiatea-LPM
interface, section Registers).

Spare groups
~~~~~~~~~~~~

Spares stand in groups of twelve cells. Each group has its own ``TIELOx1``
cell, which drives every input of the group, clock and scan pins included.
Outputs stay open. The mix covers what the 1.1 ECO used, which was mostly
inverters and AND-OR gates that two-input NANDs and NORs rebuild, and the
usual late fixes.

.. list-table:: One spare group
   :header-rows: 1
   :widths: 34 10 56

   * - Cell
     - Count
     - Serves
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register, of the kind that every level uses
   * - ``NAND2x1_ASAP7_75t_R``
     - 2
     - gating and decode terms, AND with an inverter
   * - ``NOR2x1_ASAP7_75t_R``
     - 2
     - OR terms, clear and set terms
   * - ``INVx1_ASAP7_75t_R``
     - 2
     - polarity, mux select
   * - ``AOI21x1_ASAP7_75t_R``
     - 1
     - AND-OR term of a next state
   * - ``OAI21x1_ASAP7_75t_R``
     - 1
     - OR-AND term of a next state
   * - ``XOR2x1_ASAP7_75t_R``
     - 1
     - parity and compare bits
   * - ``AO22x1_ASAP7_75t_R``
     - 1
     - two-input multiplexer, with one of the inverters as select
   * - ``BUFx4_ASAP7_75t_R``
     - 1
     - a long wire or a heavy load

The kit has no multiplexer cell, so ``AO22x1`` serves as one. Spares use the
regular threshold, which leaks least. A later fix that needs speed gets none
from a threshold swap, because that needs new base layers.

Spares are placed on sites that only fill and decap occupy, outside the
2.16 um halo of every SRAM and partition, and are fixed in place. They have
no clock and join no scan chain, so they add leakage only. A later change
that uses the spare flop connects its clock pin to the nearest leaf net that
drives registers of the same branch (gated or free-running), not to a leaf
that drives only an SRAM, and checks skew and hold at the flop again. Its
``SE`` and ``SI`` stay on the tie, because a place in a chain needs the chains
stitched again and new test patterns, and most ``scan_en`` buffer nets near
the groups already drive the 24 loads that the plan allows. The group's tie
cell stays connected to the inputs that the change does not use. A used spare
keeps its name, because renaming a cell would change the netlist of the base
layers. The change's connection table lists it, and the spare check counts it
as used.

Counts and distance
~~~~~~~~~~~~~~~~~~~

A level gets ``k`` groups, about 1% of its placed cells. The groups are spread
over the level's logic, not over its die, because the SRAMs and partitions
hold no logic. The ECO takes the centres of the level's placed logic cells
from the released database and chooses ``k`` sites that keep the farthest
cell as near as it can: the farthest cell from the sites so far is added as a
site, and each site then moves to the centre of the smallest diamond (a
Manhattan circle) that holds the cells nearest to it, until the farthest
distance stops falling. Each
group is placed on the free sites nearest its point.

A group serves about ``1/k`` of the die. If that share were a square of side
``s = sqrt(W * H / k)``, no point in it would be farther than ``s`` from its
centre in Manhattan distance. The largest distance from a logic cell's centre
to the centre of its nearest group is therefore held to ``s`` at each level.

.. list-table:: Spare cells by level
   :header-rows: 1
   :widths: 22 16 12 14 16 20

   * - Level
     - Placed cells (1.1)
     - Groups
     - Spare cells
     - Die (um)
     - Distance limit
   * - ``lpm_class``
     - 13,880
     - 12
     - 144
     - 155.52 x 174.96
     - 47.6 um
   * - ``lpm_update``
     - 18,098
     - 15
     - 180
     - 81.216 x 79.92
     - 20.8 um
   * - ``lpm_top`` base
     - 10,200
     - 8
     - 96
     - 663.552 x 414.72
     - 185.5 um
   * - ``lpm_top`` short
     - 10,172
     - 8
     - 96
     - 663.552 x 381.54
     - 177.9 um

At the top, the groups follow the spine and the east band, where
the top's logic stands, and both revisions take the base's points, so that a
group of one name stands at the same place in each.

The limit is a figure of area, not of delay. A spare gate used 35 um from the
cells that it joins adds about 80 ps at SS (estimate: two wire legs of 35 um,
about 6 fF each, on an x1 gate), so a fix on a path with less slack than
that needs a nearer group or new base layers.

.. list-table:: Largest distance from a logic cell to its group (spare check, run r14)
   :header-rows: 1
   :widths: 30 25 20 25

   * - Level
     - Farthest cell
     - Distance
     - Limit
   * - ``lpm_class``
     - ``hold3711``
     - 35.0 um
     - 47.6 um
   * - ``lpm_update``
     - ``rebuffer488``
     - 17.1 um
     - 20.8 um
   * - ``lpm_top`` base
     - ``rebuffer111``
     - 133.2 um
     - 185.5 um
   * - ``lpm_top`` short
     - ``rebuffer3358``
     - 135.3 um
     - 177.9 um


Revision tie cells
~~~~~~~~~~~~~~~~~~

The update partition holds eight pairs of tie cells in ``lpm_revision``, the
wrapper under ``lpm_apb_port``. Bit ``i`` of the revision is driven by
``u_bit<i>_tie``, and ``u_bit<i>_other`` of the other value stands beside it
with its output open. Release 1.2 drives 0x02. The ID read logic takes the
eight bits as inputs, so synthesis cannot fold them into constants. The
sixteen cells stand together at the centre of the eight ``prdata[7:0]``
registers, which puts them 23 to 28 um from ``prdata[0]``, ``prdata[2]`` and
``prdata[3]``. Five pairs share a row and three (bits 0, 3 and 5) stand in two
adjacent rows.

The ECO synthesizes the patched RTL of the update partition and copies the
next-state cones of ``prdata[7:0]`` into the released layout, the driving tie
cells included, and removes the old cones' cells that then drive nothing. The
cones run at ``reg_clk`` (5 ns), so their timing has ample room. Estimates
before the ECO: under 150 logic cells added and up to 100 removed in the cones,
plus the 16 tie cells. The ECO copied 152 logic cells and 8 ties and removed
34 cells, because synthesis rebuilt the whole read data multiplexer of those
bits, the ``STATUS`` counts included. The new paths have +1,968 ps of setup
slack at SS and +50.6 ps of hold slack at FF (run r14).

ECO size
~~~~~~~~

.. list-table:: Estimate of each level's ECO
   :header-rows: 1
   :widths: 22 26 52

   * - Level
     - Cells added
     - Nets rerouted
   * - ``lpm_class``
     - 156 (144 spares, 12 ties)
     - 12 new tie nets, and neighbours that the router moves (goal 60)
   * - ``lpm_update``
     - 195 spares and ties, 16 revision ties, the ID cones
     - 15 tie nets, the cones' nets, and neighbours (goal 400, then 450)
   * - ``lpm_top``
     - 104 (96 spares, 8 ties)
     - 8 tie nets and neighbours (goal 40)

The first sign-off run of the update partition counted 408 rerouted nets, of
which the ECO stage itself routed 336 and the rest were neighbours that the
detailed router moved. The goal was then set to 450. The other levels stayed
within their estimates (run r14): the class partition added 156 cells and
rerouted 19 nets, and each top added 104 cells and rerouted 21 (base) and 17
(short) nets. No released cell moved or changed size.

Each 1.2 top is the 1.1 top of its revision with the 1.2 partitions in place
of the 1.0 ones. The partitions' outlines, pins and abstracts do not change,
so the top's wiring to them stays as routed.

Write-error flag
----------------

Release 1.3 adds the sticky write-error flag ``STATUS[4]`` and reads
0x4C504D03 from ``ID`` (Raiatea-LPM interface, sections Write errors and
Identification). It is a change of the update partition's metal layers alone,
made on the 1.2 database: spare cells are wired up and the revision tie of bit
0 is swapped. No cell is added, removed, moved or resized, fill and decap stay,
and the partition's ports, pins and outline are those of 1.2. The two 1.3 tops
are the 1.2 tops with the 1.3 update partition in place, and their own layout
does not change.

Logic
~~~~~

The flag is a register in ``lpm_apb_port``. It is set at the edge that
completes a write with ``reg_pslverr`` high, and cleared at the edge that
takes the read data of a ``STATUS`` read, which is the edge before the read
completes. Nothing else can complete between those two edges, so a read
returns the flag, and a set is lost only to a register reset that comes before
a read completes. The register reset clears it through
``ready``, which is the complement of the register reset and comes from a flop
of its own.

.. code-block:: text

   set       = access & pwrite & pslverr
   hold      = write_error & ~status_read
   next      = ready & (set | hold)
   prdata[4] = old next state | status_read & write_error

``status_read`` is ``psel & ~access & ~pwrite`` with the ``STATUS`` word
address, the same term that already selects ``STATUS`` bits 0 to 3 into
``prdata``. The 1.2 netlist carries every input of these equations on a net
of its own.

.. list-table:: Nets of the 1.2 update partition that the change reads
   :header-rows: 1
   :widths: 26 40 34

   * - Net
     - Function
     - Driver
   * - ``revision_net_84``
     - ``access`` (``psel & penable & ready``)
     - ``revision_cell_4``, AND3
   * - ``port_net_441277``
     - ``reg_pwrite``, buffered
     - ``port_buffer_441277``
   * - ``_03648_``
     - ``pslverr``, inverted
     - ``QN`` of ``u_apb_port.pslverr``
   * - ``revision_net_37``
     - ``status_read``
     - ``revision_cell_16``, AND5
   * - ``revision_net_7``
     - ``ready``
     - ``revision_cell_67``, inverter on ``u_reg_reset.ready``
   * - ``revision_net_160``
     - next state of ``prdata[4]`` in 1.2
     - ``revision_cell_132``, OR3

Spares and wiring
~~~~~~~~~~~~~~~~~

The access decode stands near (52, 74) um and ``prdata[4]`` near (28, 77) um.
Group ``spare_g13`` at (54, 67) um is within 11 um of every net that the flag
reads, and group ``spare_g04`` at (24, 67) um is within 14 um of
``prdata[4]`` and its OR3. The flag and its next state use ``spare_g13``, and
the OR into ``prdata[4]`` uses ``spare_g04``, so that a single wire crosses
between them. The two command and response FIFO macros stand between the
groups and block M1 to M4, and the change is held to M4, so that wire runs
north around them, 53 um in all (run r16). With the 13 um from ``spare_g04``
back to ``prdata[4]``, the flag term adds 86 ps to the path into
``prdata[4]`` at SS, against about 2 ns of slack.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 28 72

   * - Cell
     - Function
   * - ``spare_g13_nand2_0``
     - ``~(access & pwrite)``
   * - ``spare_g13_nor2_0``
     - ``set``
   * - ``spare_g13_nor2_1``
     - ``hold``, from the flop's ``QN``
   * - ``spare_g13_oai21_0``
     - ``~next``, with ``ready`` on ``B``
   * - ``spare_g13_inv_0``
     - ``next`` into the flop's ``D``
   * - ``spare_g13_flop_0``
     - the flag; ``QN`` is ``~write_error``
   * - ``spare_g13_inv_1``
     - ``write_error``
   * - ``spare_g13_nand2_1``
     - ``~(status_read & write_error)``, the crossing wire
   * - ``spare_g04_inv_0``
     - ``status_read & write_error``
   * - ``spare_g04_ao22_0``
     - new next state of ``prdata[4]``, with the 1.2 next state on both ``A``
       pins and the flag term on both ``B`` pins

Eight of the twelve cells of ``spare_g13`` and two of ``spare_g04`` are used.
The rest, and the flop's ``SE`` and ``SI``, stay on their groups' tie nets.
The connections are listed in the change's connection table, which the ECO
reads.

Clock and scan
~~~~~~~~~~~~~~

``reg_clk`` has no clock gate in the update partition, so every leaf of its
tree runs while accesses run. The flop's ``CLK`` joins
``clknet_leaf_5_reg_clk``, whose buffer stands 2 um from the flop and which
drives 30 flops of the register port and two of the command FIFO. The leaf
stays below M4, so the change takes up its wire and routes it again with the
new sink, on M2 and M3. Its other sinks' clock arrivals move by -0.65 to
+0.51 ps at FF, and the register clock's skew stays at 3.8 ps (run r16).
Skew and hold at the flop are checked after the change at FF and SS.

The flop stays out of scan, as the spare groups were planned. A place in chain
9 would move two connections, lengthen the chain by one and change the chain
table and every test pattern of that chain. Out of the chain, the flag is
still reset by the register reset, read through ``STATUS`` and observed at the
scan flop ``prdata[4]``. Scan loses the stuck-at faults of the flop and of the
five gates that only feed it. A pattern with one capture also cannot test
``spare_g13_inv_1`` and ``spare_g13_nand2_1``, which carry the flop's value,
and half of the AO22's pin faults are redundant because its inputs are paired.
A pattern with two captures (a refused write, then a ``STATUS`` read) reaches
the first two. Chain 9 and the scan shift simulation stay as in 1.2.

Revision bit 0
~~~~~~~~~~~~~~

``revision_net_59`` carries bit 0 from ``u_bit0_tie`` (TIELO) to the ``ID``
read logic, over M5 and M6 for most of its 26 um. The change takes its end
off the ``L`` pin and puts it on the ``H`` pin of ``u_bit0_other`` (TIEHI),
which stands in the row below. The rest of the net's wire stays. The 1.2 plan
found that this end needs a V2 and an M3 jumper besides V1 and M2. The
``L`` pin of ``u_bit0_tie`` is then open, as every other unused tie is.

Estimate
~~~~~~~~

.. list-table:: Estimate of the change
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Estimate
   * - Cells added, removed, moved, resized
     - 0 in the layout. Sign-off's figures, which count only cells with a
       connected pin, read 1 added and 1 removed, because the bit 0 swap
       connects ``u_bit0_other`` and leaves ``u_bit0_tie`` open
   * - Nets with new or removed pins
     - 20: the six nets read above, ``clknet_leaf_5_reg_clk``, the tie nets of
       ``spare_g13`` and ``spare_g04``, ``revision_net_59``, and ten new nets
       between the spares and into ``prdata[4]``
   * - Nets rerouted
     - those 20, and no neighbour, since the wiring of every other net is
       held (goal 30)
   * - Layers changed
     - M1 (landings of the new V1 cuts on the cells' pins), V1, M2, V2, M3,
       and V3 and M4 for the crossing wire
   * - Layers unchanged
     - V4, M5, V5 and M6, which the partition's wiring and grid use, and
       nothing above M6, which the partition does not use

Only the masks of M1 to M4 and V1 to V3 change. The new paths run at
``reg_clk`` (5 ns), and the longest goes through six gates and the crossing
wire. Run r16 met the estimate: 20 nets rerouted, no neighbour moved, and M2 to
M4 and V1 to V3 changed, with V1 landings on M1.

Power grid
----------

Each partition builds its grid on M1 to M6 and exports its M6 straps as pins:
M1 and M2 rails along every row, M5 straps every 5.4 um and M6 straps every
5.4 um. The SRAMs' M4 supply bars join the M5 straps above them. The top adds
the same rails and straps in its own area and M7 straps every 10.8 um over the
whole core, which join the partitions' M6 pins at every crossing. The top's supplies are
fed at the crossings of its M7 straps with the DPU's M8 straps, taken as 40 um
apart. The static IR analysis uses those crossings as point sources and never
whole straps.

The 3% drop allowed on each rail (18.9 mV at 0.63 V) is shared out because the
drops of the levels add: 2.0% (12.6 mV) for the top, from its feed points to
the partition pins and its own cells, and 1.0% (6.3 mV) for each partition,
from its M6 pins to its cells and macros.

.. list-table::
   :header-rows: 1
   :widths: 16 24 24 18 18

   * - Level
     - Macro power (specification)
     - Standard-cell power (estimate)
     - Current (estimate)
     - Drop allowed
   * - ``lpm_class``
     - 16 mW (8 x 2 mW)
     - 8 mW
     - 38 mA
     - 6.3 mV
   * - ``lpm_update``
     - 1 mW (2 x 0.5 mW)
     - 7 mW
     - 13 mA
     - 6.3 mV
   * - ``lpm_top``, own
     - 9 mW (3 mW + 2 x 3 mW)
     - 3 mW
     - 19 mA
     -
   * - ``lpm_top``, total through its grid
     - 74 mW
     - 42 mW
     - 184 mA
     - 12.6 mV

The standard-cell power takes about 2 uW per clocked flop at 1 GHz (clock pin
energy of the Liberty views plus the local clock tree) and a quarter more for
data switching. The class holds about 3,300 flops, the update partition about
2,700, all clocked during a search, and the top about 1,200 (estimates).
Currents are taken at 0.63 V.

Clock plan
----------

``core_clk`` enters on the south edge at the spine. Its trunk runs up the
spine to the update partition, with branches to the clock pins of the four
class partitions at mid-height of their spine-facing edges, to the update
partition's south edge, to the spine logic, and east through the channel
between the east partitions to the east band. The trunk feeds the partition
clock pins, stage 0 and the other free-running registers of the top directly,
and the top's stages behind stage 0 through the top's own root gate. Inside
each partition the clock pin feeds the root gate first and the tree behind it.
``reg_clk`` enters on the north edge and runs only to the update partition's
north edge.

The partitions' timing models carry their measured insertion delay, and the
top balances its own registers against the partition clock pin plus that
delay. Clock nets route on M4 and above.

Budgets
-------

Every figure in this section is an allocation that a level is held to. Values
marked as estimates are expected results and are replaced by measured ones.

Latency and rate
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Item
     - Limit
     - Planned
     - Measured
   * - Lookup latency, accepted to ``rs_valid``
     - 16 cycles
     - 12 cycles
     - 12 cycles (r03)
   * - Sustained lookup rate
     - 875 M/s
     - 875 M/s (7 in 8 cycles)
     - 875 M/s (r03)

The four spare cycles of latency are not used by the plan. The testbench
reports both figures from the sustained workload run.

Ports
~~~~~

Port budgets count from the mean clock arrival at the registers. The top has
no ``reg_clk`` register of its own, so the register port's budgets count from
the clock edge at ``reg_clk``. ``scan_en`` is held by case analysis in both
modes, so its budget is not timed.

.. list-table:: Block ports (``func``)
   :header-rows: 1
   :widths: 34 22 44

   * - Ports
     - External delay
     - Left inside the block
   * - ``lk_valid``, ``lk_key``, ``lk_tag``
     - 450 ps in
     - 520 ps to stage 0, including setup
   * - ``lk_ready``, ``rs_*``
     - 400 ps out
     - 570 ps from the clock
   * - ``reg_*``
     - 2.0 ns in and out
     - 2.85 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - asynchronous
     - 1.0 ns of data delay to the synchroniser
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 450 ps in, 400 ps out
     - 520 ps, 570 ps

External drivers are ``BUFx4_ASAP7_75t_R`` and loads are 10 fF.

A partition output reaches its pin within 160 ps of the clock edge, and an
input pin reaches its first register within 160 ps, setup included. The
partition constraints therefore set 810 ps of external delay on every core
port (1,000 less 30 less 160), since the timer charges the uncertainty once
itself. The update partition's APB ports are the exception. Their budget is the block's
2.0 ns plus 300 ps for the top's wires from the north pins, so 2.3 ns stands
outside the partition.

.. list-table:: Path between two partitions through the top's wires
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,000
   * - Setup uncertainty
     - -30
   * - Launching partition, clock to pin
     - -160
   * - Capturing partition, pin to register and setup
     - -160
   * - Skew between the two registers
     - -100
   * - OCV on the unshared clock paths (5% of about 500 ps on each side)
     - -50
   * - Top's wires and repeaters
     - 500

A path from a partition to a top register, or from a top register into a
partition, keeps the same lines with one partition side, which leaves 660 ps
for the top's register, logic and wires. The merge at E8 and stage 0 at E0 use
this. Each level meets its own budget, and flat timing across the levels at
both corners decides.

Clocks
~~~~~~

.. list-table:: ``core_clk`` insertion delay at SS, port to every register and macro clock pin
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Top, port to each partition clock pin
     - 250
   * - Partition, clock pin to its registers, root gate included
     - 300
   * - Margin
     - 45
   * - Total
     - 595

.. list-table:: ``core_clk`` skew, all levels flat
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Inside a partition
     - 40
   * - Between partition clock pins
     - 30
   * - Margin
     - 30
   * - Total
     - 100

The root gate sits between the partition clock pin and the partition's tree,
so it is clocked about 280 ps before the registers behind it, while the
registers that drive its enable are clocked with them. The enable therefore
has less than a cycle.

.. list-table:: Root gate enable, register to gate (estimates)
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 1,000
   * - Gate clocked earlier than the enable register (300 less about 20)
     - -280
   * - Setup uncertainty
     - -30
   * - OCV on the 280 ps unshared path, 5%
     - -15
   * - Enable register clock to output, ``DFFHQNx1`` at SS
     - -100
   * - Enable setup, ``ICGx2`` at SS
     - -70
   * - Left for the class's OR and the wire to the gate
     - 505

The logic that feeds the enable register is an ordinary path between
registers of the same tree. Only the class's OR may stand between the
registers and the gate.

Power and cells
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Limit
     - Plan
   * - Static IR drop per rail
     - 3%
     - 2.0% top, 1.0% partition
   * - SLVT share of cells
     - 32%
     - At each level and in total
   * - Idle standard-cell power over full load
     - 15%
     - About 7% (estimate)

Synthesis and timing repair choose among the regular, low and super-low
threshold cells, and synthesis reports the share of each. The known long
stages are the class's correction and compare (E5 and E6) and the update
partition's candidate test. They hold about 24% of a class's cells and about
10% of the update partition's (estimates), so timing alone should need less
SLVT than the 32% allowed. A level that exceeds it has SLVT cells restricted
to those stages.

Idle means clocks running with no lookup and no command. Full load means
lookups at 875 M/s. Both are taken at the typical corner. With the root gates
closed, the clock reaches only the free-running branches:

.. list-table:: Idle ratio (estimate)
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Flops clocked at full load
     - Flops clocked when idle
   * - Four class partitions
     - 4 x 3,300
     - 4 x 200
   * - Update partition
     - 150
     - 150
   * - Top
     - 1,200
     - 300
   * - Power at about 2 uW per clocked flop, plus data and the trunk
     - about 37 mW
     - about 2.8 mW

The ratio is about 7%. Without the top's own gate it would be about 12%. Idle
power, full-load power and their ratio are measured by a project script from
the activity of the sustained workload run and of an idle run.

Measured figures
~~~~~~~~~~~~~~~~

Skew, insertion delay, utilisation, SLVT share, the idle ratio and flat timing
across the levels are measured by the project's own scripts, because sign-off
counts one level at a time. The figures come from the routed block of runs
r07 and r08.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item
     - Limit
     - Measured
   * - Flat setup at SS, ``func``
     - 0 ps
     - +68.4 ps, inside a class way
   * - Flat hold at FF, ``func`` and ``shift``
     - 0 ps
     - +5.9 ps, class input register
   * - ``core_clk`` insertion delay, flat at SS
     - 595 ps
     - 314.3 to 343.4 ps
   * - ``core_clk`` skew, flat at SS
     - 100 ps
     - 29.1 ps
   * - Static IR drop, top and worst partition added
     - 3%
     - 2.13% (VDD), 2.17% (VSS)
   * - Idle standard-cell power over full load, TT
     - 15%
     - 8.77% (3.54 mW over 40.39 mW)
   * - SLVT share
     - 32%
     - 9.4% in total (r05)

The measured idle ratio is above the estimate of about 7%. Of the 3.54 mW
drawn when idle, the top takes 1.14 mW, each class 0.51 mW and the update
partition 0.38 mW, and the clock network 1.49 mW of the whole.

Speed grade 1.1 GHz
-------------------

Release 2.0 runs ``core_clk`` at 0.909 ns (1.1 GHz) at SS, with 27.3 ps of
setup uncertainty and 10 ps of hold uncertainty, so that the DPU can look up
at 962.6 M/s with the same floorplan. The function is that of 1.3: the RTL with
the 1.1, 1.2 and 1.3 patches, the same registers, ``ID`` 0x4C504D03, the
12-cycle latency and the same SRAMs. The outlines, the partition places, the
pins of both revisions and the ports of the ten scan chains are those of 1.3.
``reg_clk`` stays at 5 ns and scan shift at 10 ns. Only the implementation
changes, and every level is laid out again from its floorplan.

Each level of the grade has its own constraints by mode (``lpm_class_1100mhz``,
``lpm_update_1100mhz`` and ``lpm_top_1100mhz``), its own build folders and its
own sign-off configuration, and both tops are built from the same 2.0
partitions. The write-error flag of 1.3 is ordinary logic of the RTL here and
joins chain 9, and the revision tie pairs stay. Every chain is stitched again
by location in the new layouts, so the chain table and the test patterns of
the grade are its own. The spare groups of 1.2 are placed by a flow stage
between detailed placement and the clock tree, with the same mix, count and
distances.

Budgets at 0.909 ns
~~~~~~~~~~~~~~~~~~~

A single-cycle register path loses 88.3 ps against 1.0, that is
(1,000 - 30) - (909 - 27.3). The port budgets of the top stay those of 1.0 in
picoseconds, because the neighbours' delays come from the same silicon at the
same corner, so every path that ends or starts at a block port loses the same
88.3 ps inside the block. Budgets left to a level are rounded down to whole
picoseconds, and the partitions' external delay is kept exact.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Item
     - 1.0
     - 2.0
   * - Core period, setup uncertainty
     - 1,000 ps, 30 ps
     - 909 ps, 27.3 ps
   * - Partition port, inside the partition, each side
     - 160 ps
     - 160 ps
   * - Partition port, external delay in the partition's constraints
     - 810 ps
     - 721.7 ps
   * - Path between partitions, top's wires and repeaters
     - 500 ps
     - 411 ps
   * - Top register to a partition pin, or a partition pin to a top register
     - 660 ps
     - 571 ps
   * - ``lk_`` inputs to stage 0, setup included
     - 520 ps
     - 431 ps
   * - ``lk_ready`` and ``rs_`` outputs from their register
     - 570 ps
     - 481 ps
   * - Enable of a partition's root clock gate
     - 505 ps
     - 416 ps
   * - Reset inputs and clock crossings, ``set_max_delay``
     - 1,000 ps
     - 909 ps
   * - Sustained lookup rate, seven cycles in eight
     - 875 M/s
     - 962.6 M/s

The path between partitions keeps its lines of 1.0: 909 less 27.3 less
2 x 160 less 100 of skew less about 50 of OCV leaves 411.7 ps, and 411 ps is
the budget. The root gate enable keeps the 280 ps by which the gate is clocked
ahead of its enable register, and so loses the whole 88.3 ps. The testbench
draws each half period on its 1 ps time step as 455 ps, so it runs a 910 ps
clock and measures 961.5 M/s. Every run of the testbench for the grade, the
power workload among them, is given ``+period_ns=0.909``.

The clock budgets do not change: insertion delay at most 595 ps (250 ps in the
top up to each partition clock pin, 300 ps inside a partition with its root
gate, 45 ps margin) and skew at most 100 ps (40 ps inside a partition, 30 ps
between partition clock pins, 30 ps margin). Every tree is built again to
these allocations, so a root gate still leads its enable register by at most
about 280 ps.

The supply current of the standard cells grows with the clock, while the SRAM
currents of the specification are fixed figures. Scaling the whole 1.3 drop
(2.13% on VDD, 2.17% on VSS) by 1.1 gives about 2.4% for the top and worst
partition together (top 1.86%, update partition 0.53%), against the 3% limit
and inside the 2.0% and 1.0% shares of each level (estimates). The standard
cells draw 42 of the 116 mW through the top's grid and 7 of the 8 mW of the
update partition (section Power grid), so these figures hold while their
current grows by up to 27% and 11%. The idle ratio moves the other way only
through leakage, which does not scale with the clock while both the idle and
the full-load switching power do. More SLVT cells raise the leakage of both,
and from the 9.14% measured in 1.3 (r16) to about 12% SLVT the ratio stays near the
8.8% of 1.3 (estimate), against the 15% limit.

Re-timing of 1.3
~~~~~~~~~~~~~~~~

The 1.3 final layouts of every level, and the flat block of both revisions,
were timed again with the grade's constraints before anything was laid out
(run r18). The worst slack of each class of path at SS in ``func`` was:

.. list-table::
   :header-rows: 1
   :widths: 18 50 16 16

   * - Level
     - Class of path
     - Slack (ps)
     - Failing endpoints
   * - ``lpm_class``
     - SEC-DED correction after the read register
     - -19.9
     - 52
   * - ``lpm_class``
     - Compare and stash into the hit select
     - +5.5
     - 0
   * - ``lpm_class``
     - Mask and hash into the bucket index
     - +4.1
     - 0
   * - ``lpm_class``
     - Partition ports in and out
     - +9.1, +12.3
     - 0
   * - ``lpm_class``
     - Root gate enable
     - +506.6
     - 0
   * - ``lpm_update``
     - Hash of an expanded entry into the candidate registers
     - +17.6
     - 0
   * - ``lpm_update``
     - Visited test in the node table
     - +64.0
     - 0
   * - ``lpm_update``
     - Partition ports in and out
     - +16.1, +14.5
     - 0
   * - ``lpm_top``
     - Next-hop read register to ``tbl_rdata``
     - -11.2
     - 1
   * - ``lpm_top``
     - ``lk_`` inputs to stage 0
     - -2.4
     - 10
   * - ``lpm_top``
     - Next-hop correction into the result registers
     - +3.6
     - 0
   * - ``lpm_top``
     - ``lk_ready`` and ``rs_`` outputs
     - +80.8
     - 0
   * - Flat block
     - Worst path, inside a class way
     - -19.9
     - 209

Hold at FF kept +5.9 ps in the class, +5.7 ps in the update partition and
+12.7 ps in the top, and +5.9 ps flat. In shift mode the 909 ps bounds on the
crossings and resets leave +708.4 ps in the update partition and +792.6 ps in
the tops, and every other path has several nanoseconds. The short revision's
top misses nothing: its ``tbl_rdata`` path has +22.2 ps and its ``lk_`` inputs
+41.3 ps. Near misses that the grade must keep are the top's next-hop
correction into the result registers (+3.6 ps), the class's mask and hash
(+4.1 ps) and its compare and stash (+5.5 ps).

The partitions' 1.0 slacks of +7.6 ps and +16.1 ps belong to port paths held
to the 160 ps partition budget, which does not change with the period. The
register paths set the grade. The correction path starts at the read register,
one stage after the SRAM, whose clock to output of 218 ps in its typical view
becomes 239.8 ps at SS with the 10% derate and ends at that register with about
576 ps to spare (estimate).

Closure plan
~~~~~~~~~~~~

Each class of path is closed at its cause, and judged at placement and global
routing before detailed routing.

- Class correction and compare: threshold voltage first. Timing repair may
  take SLVT cells on the correction and compare cones, within the 32% share
  of each level, and sizing follows. The correction logic of two ways already
  stands in the logic channel between their SRAM columns, beside the read
  registers, and placement is timing driven with the grade's constraints.
- Update partition's hash into the candidate registers: the same levers. The
  visited test has over 60 ps in hand.
- Top's next-hop read register to ``tbl_rdata``: the miss is the next-hop
  SEC-DED decode between the read register and the ``tbl_rdata`` register,
  eleven RVT cells in the east band with about 4 ps of wire. It closes by
  threshold voltage and sizing of the decode, as the class correction does.
  The ``tbl_rdata`` register's own path to the update partition's pin, within
  571 ps, had over 120 ps in hand.
- ``lk_`` inputs: 431 ps to stage 0. The stage 0 ``lookup_key`` registers are
  RVT in 1.3, and the path holds a hold padding buffer. Repair may take faster
  registers and buffers there, within what hold at FF leaves.
- Root gate enables keep over 300 ps in hand at 0.909 ns.
- Hold at FF: the faster cells that setup repair takes also cut the hold
  margin, so hold is repaired at FF in the same sessions as setup at SS, with
  the hold padding cells of 1.0 and the 5 ps hold margin, and checked flat.
- Macro and pin placement stay those of 1.3 by rule, so they are not levers.
- Useful skew is kept in reserve within the skew budget, and used only where a
  report shows that sizing and threshold voltage do not close a path.
- Logic moves between pipeline stages only where a report shows that nothing
  else closes a path. Such a change keeps every cycle at the ports, because the
  testbench checks a latency of exactly 12 cycles. It is a patch of its own,
  applied after the 1.3 patches, and is proved equal at the ports by the
  testbench and at each register by equivalence where the registers keep their
  meaning.

A period that three well-founded attempts cannot close is listed as open with
its best slack, the fastest period that does close and the cause, and the
release of what passes goes on.
