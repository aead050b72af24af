r16: the write-error flag and revision 0x03 in metal
===================================================

Release 1.3 adds the sticky write-error flag ``STATUS[4]`` and reads
0x4C504D03 from ``ID`` by a change of the update partition's metal layers
alone (Raiatea-LPM plan, section Write-error flag). The change ran on the 1.2
final database of the update partition, and the two 1.3 tops are the 1.2 tops
with that partition. This record covers the patches, the bench, the layout
change, the review and the sign-off runs of the three 1.3 levels. They ran on
the working tree between ``a909e14`` and ``29467e4``. The layout change and
its DEF did not change in that span, and the release run r17 of ``29467e4``
rebuilt the update partition's DEF byte for byte. The update partition's last
sign-off run took the bench of ``a009520``, and the tops' runs the bench
before it, which lacked the two cases of the mutant fix.

Patches and bench
-----------------

``make metal-source`` copies the sources to ``build/eco_metal/src`` and
applies the 1.1, 1.2 and then the ``eco/write_error`` patches (RTL, model,
bench). The bench patch was written from the interface alone. It checks the
literal 0x4C504D03, holds ``STATUS[4]`` to the model's flag in every run, and
works the cases of the interface's Write errors table in the revision run. On
the 1.2 RTL it fails six of twelve runs:

.. code-block:: text

   revision:   ID after the power-on resets: read at 000 gave 4c504d02 pslverr 0, expected 4c504d03
   core_reset: STATUS[4] beside traffic read 0, expected 1 (set by the refused write of 9552046c to 020 at 8113.9 ns)
   fifo_full:  STATUS[4] beside traffic read 0, expected 1 (set by the refused write of 4d0f27a8 to 020 at 7033.9 ns)

The cases that expect 0 cannot fail on 1.2, where the bit always reads 0, so
seven wrong flag behaviours were forced at the port in a scratch bench (never
cleared, kept through a register reset, set by failing reads, set by accepted
writes, cleared by any read, set only by pushes, cleared by a core reset), and
each was caught. The writer of the bench compared one patched package file
with the original (it showed the new ``ID_VALUE``, which the bench does not
use) and read no other part of the RTL patch.

Layout change
-------------

``flow/eco_metal.tcl`` reads ``eco/write_error/connections.txt`` (33
connections), checks that every named net exists, that every spare input is
still on its group's tie net and every spare output open, and that each new net
gets one driver and a load, moves the pins, takes up the wires of the touched
nets and routes them again. It stops if any cell is added, removed, moved,
resized or changes status, and runs no repair and no fill.
``scripts/metal_diff.py`` then compares the DEF with the 1.2 one, cell by cell
and shape by shape, and fails if a layer that the plan holds has changed.

Three runs decided the method:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Run
     - Layers changed
     - Result
   * - Every touched net taken up and routed again
     - M2 to M6, V1 to V5
     - metal diff failed: ``fault held layer V4 changed: +24 -5 shapes``,
       and M5, V5, M6 likewise
   * - Nets that already ran above M4 keep their wires and get branches, and
       ``set_routing_layers`` limited to M2 to M4
     - M2 to M6, V1 to V5; the kept nets changed only locally
     - failed: the new long nets still went up to M6
       (``write_error_read_n`` on M5 and M6)
   * - As above, with the router's per-net layer setting for the rerouted
       nets (a hook in tools/)
     - M2 to M4, V1 to V3
     - passed

The last run is the change. It touched 20 nets, kept the wires of the three
nets that run over M5 and M6 (``revision_net_84``, ``revision_net_37`` and
``revision_net_59``), routed with 0 violations in 4 s and left all 102,370
cells of the DEF as they were. The rerun gives the same DEF byte for byte.

.. code-block:: text

   metal diff: cells 102370 102370
   metal diff: nets_changed 20
   metal diff: layer M2 +81 -54 shapes
   metal diff: layer M3 +72 -37 shapes
   metal diff: layer M4 +21 -3 shapes
   metal diff: layer V1 +42 -33 shapes
   metal diff: layer V2 +78 -41 shapes
   metal diff: layer V3 +40 -5 shapes
   metal diff: layers_held V4 M5 V5 M6 V6 M7 V7 M8 V8 M9

.. list-table:: Result against the plan's estimate
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Estimate
     - Result
   * - Cells added, removed, moved, resized
     - 0
     - 0 in the layout; sign-off reads 1 added and 1 removed (below)
   * - Nets rerouted
     - 20, goal 30
     - 20, no neighbour moved
   * - Layers changed
     - M1 to M4, V1 to V3
     - M2 to M4 and V1 to V3 by the DEF comparison; sign-off counts the 20
       new V1 landings on M1 too
   * - Layers unchanged
     - V4, M5, V5, M6 and above
     - the same

The bit 0 swap moved the V1 cut of ``revision_net_59`` from the TIELO's ``L``
pin to the TIEHI's ``H`` pin in the row below, with its M2 stub and V2, and
extended the M3 wire down to it. Its wires on M5 and M6 stayed.

Timing of the new paths, from the change's own report (extracted, SS and FF):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup at SS
     - Hold at FF
   * - ``spare_g13_flop_0/D``
     - +2,093.3 ps
     - +26.6 ps (from ``reg_pwrite``)
   * - ``u_apb_port.prdata[4]/D``
     - +1,968.2 ps
     - +81.5 ps

The register clock gained one sink (244 against 243). Its insertion delay
reads 77.8 ps mean and 86.0 ps at most (1.2: 77.7 and 85.8), and its skew
3.8 ps (1.2: 3.9). The partition's worst setup and hold slack are those of 1.2
(+14.0 ps and +5.9 ps in the stage summary).

The picture ``runs/lpm_update_metal_change.png`` shows the used spares and the
rewired nets. The crossing wire runs along the north edge, above the two FIFO
macros that stand between the groups.

Review
------

A reviewer who had not worked on the change worked the cases of the plan's
review through the RTL patch, the 1.3 netlist, DEF, SPEF and Liberty (doc
design review, section Release 1.3 review). No functional or timing fault was
found: the gate cones equal the RTL equations over all 2^24 input combinations,
hold at the new flop is +26.7 ps at FF, the bit 0 swap left nothing on the
TIELO's pin, both tie nets are whole, and the flop adds about 0.3 uW of idle
power. Findings W1 to W5 corrected the plan and the interface: the crossing
wire is 53 um (it runs around the FIFO macros, +86 ps at SS on ``prdata[4]``),
the clock leaf is rerouted whole (its sinks move by under 1 ps), a register
reset can discard a set flag, the scan loss was miscounted, and sign-off's cell
figures read 1 and 1.

A probe with M1 also held in the frozen table failed on the 20 new V1 landings
(``fail layer/M1: 20 changes: _03648_ (VIA12 new at 54.297 76.185) ...``), so
M1 stays among the changed layers.

Sign-off
--------

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Configuration
     - Verdict
     - Notes
   * - ``lpm_update_metal``
     - SIGNOFF PASS, 30 checks
     - setup +16.1 ps, hold +5.6 ps, IR 0.484%, ``nets_rerouted`` 20,
       ``cells_added`` 1, ``cells_removed`` 1, frozen 18 of 18 items with
       V4 to M9 held; mutants 29 of 30 and 19 of 20
   * - ``lpm_top_metal``
     - SIGNOFF PASS, 31 checks
     - setup +77.2 ps, hold +12.7 ps, frozen 24 of 24 items with every layer
       held, 0 cells and 0 nets changed; whole run 26 minutes
   * - ``lpm_top_short_metal``
     - SIGNOFF PASS, 31 checks
     - setup +108.7 ps, hold +11.7 ps, frozen 24 of 24 items, 0 cells and 0
       nets changed

The first run of the base top stopped its frozen check with ``error run:
frozen.start is the final layout itself``, since the 1.3 top's DEF was a byte
copy of the 1.2 one. The 1.3 DEF now starts with a comment line that names
its release, and the check then compared all 17 layers and found none
changed.

Sign-off counts ``cells_added 1`` and ``cells_removed 1`` in the update
partition. Its counts leave out cells with no connected pin, as the eight open
revision ties showed in 1.2 (r15): the swap connects ``u_bit0_other`` and
leaves ``u_bit0_tie`` open. The DEF comparison and the base_layers and
placement items show that no cell changed, and the goals allow 1 with that
reason.

The first mutant draw of the update partition left two survivors in the
register port: ``status_read`` stuck at 1 (an idle bus on the ``STATUS``
address would clear the flag) and ``paddr[6]`` in the ``RSP1`` decode (an
unlisted read would pop a response). The bench gained an idle-bus case and
unlisted reads one address bit away from each register, and catches both
(``STATUS[4] after idle cycles with the STATUS address, read and write read 0,
expected 1``). Two survivors remain, both there in 1.2: the root clock gate's
enable stuck at 1, which no port shows, and ``u_sequencer.found`` stuck at 1 in
the stash response logic.

Project checks on the 1.3 tops
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Base
     - Short
   * - Flat timing, func SS and FF
     - setup +68.4 ps, hold +5.9 ps
     - setup +68.4 ps, hold +5.9 ps
   * - Flat timing, shift SS and FF
     - setup +799.4 ps, hold +5.9 ps
     - the same
   * - Clock insertion and skew, flat
     - ``core_clk`` 314.3 to 343.4 ps, 29.1 ps; ``reg_clk`` 3.3 ps
     - 313.9 to 353.7 ps, 39.7 ps; 3.3 ps
   * - IR with the worst partition
     - 2.126% VDD, 2.170% VSS (top and ``lpm_update_metal``)
     - 2.126%, 2.170%
   * - Idle ratio
     - 8.77% (3.543 of 40.420 mW)
     - 8.79% (3.556 of 40.440 mW)
   * - Scan shift, all ten chains
     - pass, chain 9 242 flops as in 1.2
     - pass
   * - Four-state, ``ID`` 0x4C504D03
     - pass
     - pass
   * - SLVT share
     - 9.14%
     - 9.14%
   * - Floorplan check
     - pass (8 spare flops outside the chains)
     - pass
   * - Spare check, used spares out of the counts
     - update 170 free and 10 used spares, 17.1 um largest distance, revision
       0x03; top 133.2 um
     - top 135.3 um
   * - The two 1.3 tops compared
     - pass, 5 items
     -

The spare check fails on the 1.3 partition read as 1.2 (``fault revision bit
0: TIEHIx1_ASAP7_75t_R drives it``, and the used spares off their tie nets),
and the 1.1 ECO script refuses the 1.2 database (``make eco-refuse-check``).

Open
----

- Sign-off's cell figures read 1 added and 1 removed for a change with none,
  and the goals allow that count.
- The flag's flop is out of scan, so single-capture patterns do not test it or
  the two gates that carry its value.
- The clock leaf of the flop was rerouted whole, not only given a branch.
- Two mutants of 1.2's draw still survive (clock gate enable, sequencer).
- The bench writer compared one patched RTL package file with its original.
- No gate-level simulation ran the new bench cases beyond sign-off's gatesim.
