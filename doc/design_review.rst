Raiatea-LPM design review
=========================

The plan was reviewed before design work by reviewers who had no part in it
and who had only the requirements and the plan. They worked concrete cases
through it and reported the faults they could show, R1 to R8. A second review
of the revised plan found K1 to K4. Every fix below is part of the plan or of
Raiatea-LPM interface.

A run named in the table is a run of the block's testbench, selected by that
name. R7 and R8 are covered by timing runs instead.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 35 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - R1
     - Root clock gate opens one cycle late after idle
     - high
     - The class gate opens on the input stage's valid bits as well as on
       its enable register (valid bits of stages 1 to 6), so it passes the
       edge after E1. The update partition's FIFO synchronisers and fetch
       state stay on the free-running branch.
     - Run ``idle_gate``, on RTL and on netlists
   * - R2
     - Root clock gate closed during reset
     - high
     - The gate is forced open while its partition is in reset, and each
       internal reset lasts at least 16 cycles of its domain.
     - Runs ``core_reset`` and ``reg_reset``, and gate-level runs from
       random register contents
   * - R3
     - Kit SRAM models OR the write data
     - high
     - The project keeps its own model of each of the four macros, with a
       plain overwrite and the pins of the LEF and Liberty views.
     - Run ``macros``
   * - R4
     - Default-index write needs the other fifteen entries
     - medium
     - The top reads the word in one slot and writes it back with one entry
       replaced in the next. One default write at a time.
     - Run ``defaults``
   * - R5
     - Reset of one domain alone corrupts the FIFO pointers
     - medium
     - A reset of one domain becomes a flush handshake, and a core-ready
       level crosses into the register domain.
     - Runs ``core_reset`` and ``reg_reset``
   * - R6
     - Uncorrectable entries moved, freed or ignored
     - medium
     - An uncorrectable slot counts as occupied, is never moved and is
       reported. ``rs_error`` covers a longer class with an error. Errors
       can be injected from the register port.
     - Run ``ecc``
   * - R7
     - Partition port budgets leave nothing for skew and OCV
     - medium
     - 160 ps on each side of a partition port, skew and OCV budgeted as
       their own lines, 500 ps for the top's wires.
     - ``make flat-timing``: flat timing across the levels at SS and FF in
       both modes (r08)
   * - R8
     - Visited test of three candidates per cycle misses 1 ns
     - medium
     - One candidate per cycle, written at the table's tail, the tail
       advancing only for a new node.
     - Placed timing of ``lpm_update`` at SS with the 96-node table
   * - K1
     - Kick-out search hangs when it runs out of new buckets
     - high
     - The search also ends when every recorded node has been expanded. The
       entry then goes to the stash, or the insert ends as ``FULL``.
     - Run ``kickout`` (nine colliding keys)
   * - K2
     - Register-port reset with updates idle hangs the block
     - high
     - The flush handshake and the core-side FIFO pointers stay on the
       free-running branch, and an open flush is part of the gate enable.
     - Run ``reg_reset`` (reset with updates idle)
   * - K3
     - Register-port reset alone stops all lookups
     - medium
     - ``lk_ready`` depends only on the core reset, the initialisation and
       the update slot. A register-side flush blocks only command fetches
       and response writes.
     - Run ``reg_reset`` (lookups continue through the reset)
   * - K4
     - Push to a full command FIFO is undefined and can deadlock
     - medium
     - A push without room for both words completes at once with
       ``reg_pslverr`` and changes nothing. Response pops always complete.
     - Run ``fifo_full``

R1. Root clock gate opens one cycle late after idle
---------------------------------------------------

A class is idle with its gate closed. A lookup is accepted at E0 and captured
by the free-running input stage at E1. The enable was taken from the
partition's own registered valid bits, so it loaded 1 only at E2 and the gate
first passed E3. The hash stage never saw the lookup, every class missed, and
the top returned the VRF default with ``rs_valid`` high. Update operations and
the first initialisation write were lost the same way.

A registered copy of the pins' valid bits would also have opened the gate in
time, but it puts logic between the pins and the first register. The input
stage's valid bits are therefore ORed into the gate enable after the register
instead. The covering run sends single lookups, and single commands, after 8
to 23 idle cycles.

R2. Root clock gate closed during reset
---------------------------------------

After power-up or scan shift the enable register and the pipeline valid bits
can all hold 0. ``core_rst_n`` was low for 100 cycles, but the gated registers
got no edge, so the stash, the stage valid bits and the sequencer kept random
values. A later insert reported a full stash that held fewer than four real
entries. The enable register now loads 1 while the reset is asserted.

The gate-level runs start from random register contents, apply a reset, and
check that the stash is empty and the sequencer idle.

R3. Kit SRAM models OR the write data
-------------------------------------

The kit models of ``fakeram_256x128``, ``fakeram7_256x256`` and
``fakeram7_2048x39`` store the new data ORed with the old word. Initialisation
to zero left unknown values, a delete left the key valid, and a kick-out move
ORed two keys into one entry. The kit model of ``fakeregfile_64x64`` also has
the wrong ports.

The covering run writes, overwrites and clears one word in each macro type and
reads it back from the ports.

R4. Default-index write needs the other fifteen entries
-------------------------------------------------------

Writing the default of VRF 0x123 writes all 256 bits of word 0x12, because the
macro has no write mask. Nothing brought the other fifteen entries back to the
writer, so they were written as zero and VRF 0x120 lost its default.

The covering run writes two defaults in one word and checks that all sixteen
entries of that word still resolve.

R5. Reset of one domain alone corrupts the FIFO pointers
--------------------------------------------------------

The register domain is reset while the command FIFO's write pointer, then
counted in words, reads Gray 0001111. The pointer jumps to 0000000 in one edge, a core synchroniser
captures 0001100, and the core sees 126 waiting words and reruns an old
command. A 2 ns core reset could also be missed at 200 MHz, so the core reran
20 old commands and software popped 108 stale responses.

The covering runs reset each domain alone in mid-traffic, apply a 2 ns pulse
to ``core_rst_n``, and make an access in the first cycle after each reset
ends.

R6. Uncorrectable entries moved, freed or ignored
-------------------------------------------------

An entry with two flipped key bits is expanded by a kick-out search. Its wrong
key was hashed, moved and rewritten with good check bits, so the error
disappeared and the route was lost. If the valid bit was one of the flipped
bits, the slot read as free and was overwritten. The merge also took a shorter
class's hit over a longer class with an error and reported nothing.

The covering run plants single and double errors in a class entry and in a
next-hop record, and exercises them in lookups and in a kick-out search.

R7. Partition port budgets leave nothing for skew and OCV
---------------------------------------------------------

1,000 ps less 30 ps of uncertainty and 200 ps in each partition left 570 ps for
the top. Two 550 ps clock paths that part near the root lose about 48 ps to 5%
OCV, and skew can take up to 100 ps. Each level met its own budget while the
flat path between two partitions missed by 80 to 150 ps. The budget now stands
in the plan, section Budgets, and flat timing across the levels decides.

R8. Visited test of three candidates per cycle misses 1 ns
----------------------------------------------------------

A gate-level estimate at the regular threshold voltage and SS put the match of
a candidate against 96 nodes at about 590 ps, and recording three candidates
in one cycle at about 400 ps more, 1,070 ps with uncertainty and OCV. One
candidate per cycle takes about 740 ps (estimate). Six candidates per
expansion fit in the eight cycles between update slots.

K1. Kick-out search hangs when it runs out of new buckets
---------------------------------------------------------

The search ended only at a free slot or with 96 nodes. In a class of length
64 the four bucket indices are 32 linear functions of the 76 bits of the
masked key, so at least 2\ :sup:`44` keys share all four buckets. Insert nine
of them. The first eight fill the eight slots of the four buckets. For the
ninth, every entry that is expanded gives only the same four buckets as
candidates, so the node table stays at four nodes. Neither end condition
occurred and the sequencer hung, with every later command waiting behind it.

With the fix the ninth key is stashed. The covering run inserts nine such keys
and checks the responses, the stash and the lookups.

K2. Register-port reset with updates idle hangs the block
---------------------------------------------------------

With no command running, the update partition's root gate is closed. A reset
of the register domain raised the flush request, but the core side's flush
logic and FIFO pointers were behind the closed gate, and the request did not
open it. The acknowledge never came, so every later push was refused.

The covering run resets the register domain with updates idle and then runs
commands.

K3. Register-port reset alone stops all lookups
-----------------------------------------------

``lk_ready`` was low while a flush was open, so a reset of the register domain
alone stopped lookups for the length of the handshake, and for good together
with K2. The interface requires that lookups are not affected by the register
domain.

The covering run keeps lookups running through a register reset and checks
that ``lk_ready`` is low only in update slots.

K4. Push to a full command FIFO is undefined and can deadlock
-------------------------------------------------------------

The plan did not say what a push to a full command FIFO does. Holding the
push with ``reg_pready`` low would deadlock when the response FIFO is also
full, because the sequencer starts no command without room for its response
and software cannot pop while its push holds the bus. A refused push now
completes at once, and a pop never waits.

The covering run fills the response FIFO and the command FIFO, checks that a
further push is refused and changes nothing, and then drains both in order.

Release 1.1 review
------------------

The default entry parity of release 1.1 was given, with the requirements, the
plan and the RTL change, to a reviewer who had not worked on it. The reviewer
worked the cases through the patched RTL in a simulation of the whole top, with
bits of default entries inverted in the macro model, and timed the routed ECO
top at SS and FF. No fault of the RTL change was found. The findings are P1 to
P7.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 35 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - The release's verification patched only the RTL. No run damaged a
       default entry, the model kept 13-bit entries, and every run passed
       with the parity error held at 0.
     - high
     - Patches of the model, the macro model and the testbench, written from
       the specification, plant errors through the macro model and check
       the outcome table of the interface.
     - Runs ``defaults``, ``core_reset`` and ``random`` of the 1.1 bench, and
       the mutants of the parity logic
   * - P2
     - The plan estimated the parity check at about 250 ps. Synthesis builds
       it from full-adder sum stages, and it takes 530 to 555 ps with setup
       once routed.
     - low
     - The plan gives the measured slack of every new path.
     - Run r12 and the slack check of both ECO tops
   * - P3
     - The plan said that hold on the carry registers is met with delay
       cells, which neither the 1.0 nor the new carry registers have.
     - low
     - The plan says that each carry register feeds the next through an
       inverter, which meets hold.
     - Run r12 (hold +25.5 ps or more at FF) and the slack check of both ECO
       tops
   * - P4
     - The plan cited a run record of the ECO that did not exist.
     - low
     - Run record r12
     - Run r12
   * - P5
     - The plan's entry format still gave bits 14:12 as zero, and so does the
       comment of the RTL package.
     - low
     - The plan gives bit 14 as the parity from 1.1. The package comment
       stays as in 1.0, because the package is shared with the partitions,
       whose signed-off runs keep their RTL.
     - Not testable
   * - P6
     - The parity section stood under Hashing and buckets in the interface,
       and took in the plan's paragraph on write timing.
     - low
     - The interface gives the parity a section of its own, and the plan's
       paragraph stands under the lookup pipeline again.
     - Not testable
   * - P7
     - The interface did not say which of the two slots of
       ``WRITE_DEFAULT`` counts as its write.
     - low
     - The interface says that the write takes effect in the second slot,
       as the RTL does.
     - Run ``defaults`` (one change of result at one slot, under a lookup in
       every cycle); the ports cannot show which of the two slots it is

The cases that passed were these. A ``WRITE_DEFAULT`` under lookups of the
same VRF in every cycle changed the result exactly once, at the slot, and left
the other 15 entries of the word and their parity bits as they were. A core
reset during the initialisation, in mid-traffic and up to 7 cycles after the
read slot of a default write left every default word at zero, and the first
results after it had no error. Each of the 16 bits inverted, in a valid and in
an empty entry, gave the outcome of the interface's table, and lookups that
alternated damaged and clean entries got their own results. A class hit beside
a damaged default raised nothing, and an uncorrectable class entry beside a
damaged default raised ``rs_error`` as 1.0 does. The new flops have no reset,
like the 1.0 carry registers, and take their values from each lookup's own
entry. In the four-state run ``result_error`` is unknown until the first lookup
reaches the merge, and ``rs_error`` is never unknown, because the result stage
holds its outputs at zero without a valid lookup. The new flops sit on the
gated clock of the carry registers and hold with them.

Release 1.2 review
------------------

The spare cells and revision ties of release 1.2 were given, with the
requirements, the plan, the interface and the ECO's scripts and results, to a
reviewer who had not worked on them. The reviewer worked the cases through the
final DEFs, the extracted parasitics and the cells' Liberty: a fix of one flop
and three gates in the middle of a class partition, the logic cell farthest
from a group at each level, a read of ``ID`` after a register reset and during
a core reset, a spare that a later repair or fill step removes or connects, and
IR drop and idle power with the spares in. The findings are S1 to S7.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 35 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - S1
     - The distance limit comes from area, not from delay. A fix in the
       middle of the class's C-D channel is 33.8 um from its nearest group,
       and one spare gate there adds about 80 ps at SS (estimate, two wire
       legs of 35 um on an x1 gate), against 7.7 ps of setup slack in the
       partition.
     - medium
     - Not changed in 1.2. The plan states the delay of a detour, so that a
       fix on a path with less slack than that is known to need a nearer
       group or new base layers.
     - Plan, section Spare cells and revision; listed as a weakness in the
       release note
   * - S2
     - A repair round of the ECO scripts cleared ``dont_touch`` on every
       released cell, so a later round on a 1.2 database would have left the
       spares and revision ties without it.
     - medium
     - The 1.2 ECO script saves each released cell's ``dont_touch`` and gives
       it back after each round. The 1.1 script, which must not change,
       still clears it, so it must not be run on a 1.2 database.
     - The rebuilt 1.2 databases equal the earlier ones byte for byte; no
       run has forced a repair round yet
   * - S3
     - The update partition's ECO rerouted 408 nets against the estimate
       of 400, and its copied cones hold 152 logic cells against the
       estimate of under 150.
     - medium
     - The goal was set to 450 after the first count, with the count and
       its cause (neighbours that the router moves) written in the
       configuration and the plan. The copy of whole cones is kept, since a
       hand-made patch of the ID term alone would need a new proof.
     - Goals item of ``lpm_update_spare``; the miss of the first estimate is
       listed in the release note
   * - S4
     - The pairs of revision bits 0, 3 and 5 stand in adjacent rows with a
       ground rail between them, so changing those bits needs V2 and M3 as
       well as V1 and M2.
     - low
     - The integration notes give the layers for each bit.
     - Spare check, which lists each pair's position
   * - S5
     - The rule for connecting a spare flop named the nearest clock leaf and
       the nearest ``scan_en`` buffer net. In the class partition the
       nearest leaf of three groups drives only an SRAM, and the nearest
       enable net of eight groups already has 24 loads.
     - low
     - The rule now takes the nearest leaf that drives registers of the same
       branch, and keeps ``SE`` and ``SI`` on the tie unless the chains are
       stitched again. A used spare was to be renamed; release 1.3 keeps its
       name instead, since a rename changes the netlist of the base layers,
       and lists it in the change's connection table.
     - Plan and integration notes
   * - S6
     - The two revisions of the top placed groups of one name up to 300 um
       apart.
     - low
     - Both revisions take the base's group targets. Groups of one name now
       stand within 0.2 um of each other.
     - Spare check of both tops
   * - S7
     - The plan's placed cell counts and the place of the revision ties were
       out of date, and its measured figures lacked the spare distances.
     - low
     - Corrected, and the distances added.
     - Plan, section Spare cells and revision

Release 1.3 review
------------------

The write-error flag and the revision change of release 1.3 were given, with
the requirements, the plan, the interface, the RTL and model patches, the
connection table, the ECO script and its results, to a reviewer who had not
worked on them. The reviewer worked these cases through the RTL patch, the
1.3 netlist, DEF and SPEF and the cells' Liberty, with timing sessions of one
corner each: a refused write followed at once by a read of ``STATUS``, a
register reset in the middle of an access, the access in the first cycle after
the register reset ends, a core reset with pushes refused, hold at FF on the
new flop with its clock leaf, the used spares' distance from the logic they
join, the bit 0 swap, the group tie nets that still hold the unused spares,
and idle power with the new flop clocked. The gate cones of the flag and of
``prdata[4]`` were compared with the RTL equations over every input
combination (no difference; 1,536 differences when pointed at the 1.2 net, so
the comparison can fail). Hold at the flop is 26.7 ps at FF, the bit 0 swap
uses V1, M2, V2 and an M3 extension and leaves nothing on the TIELO's pin, the
tie nets are whole, and the flop adds about 0.3 uW of idle power. The findings
are W1 to W5, all in the plan, the interface and the ECO script's reach.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 35 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - W1
     - The plan gave the wire from ``spare_g13`` to ``spare_g04`` as about
       30 um. Held to M4 and blocked by the FIFO macros, it runs 53 um around
       their north end, and the flag term adds 86 ps at SS on ``prdata[4]``.
     - low
     - Plan corrected. The path keeps about 2 ns of slack.
     - ``new_paths.rpt`` of the change; slack item of ``lpm_update_metal``
   * - W2
     - The clock leaf ``clknet_leaf_5_reg_clk`` was taken up and routed
       again whole, where the plan spoke of a short branch. Its other sinks
       move by -0.65 to +0.51 ps at FF.
     - low
     - Kept, since the shift is under 1 ps and the register clock's skew
       stays at 3.8 ps. The plan now says that the leaf is rerouted.
     - Clocks item of ``lpm_update_metal``; flat timing of both 1.3 tops
   * - W3
     - The plan said a set is never lost and the interface that each set is
       reported by exactly one read. A read whose setup edge is the last one
       before a register reset clears the flag and then returns 0.
     - low
     - Interface and plan corrected: at most one read, and a register reset
       before the read completes discards the flag.
     - Revision run of the 1.3 bench (``STATUS`` read held through a
       register reset)
   * - W4
     - The plan's count of faults that scan loses was wrong (five gates feed
       only the flop, not six) and left out the two gates that carry the
       flop's value to ``prdata[4]``.
     - low
     - Plan corrected.
     - Plan, section Write-error flag
   * - W5
     - The plan's estimate gave 0 cells added and removed, where sign-off
       reads 1 and 1, and named 32 register-port flops on the clock leaf
       where there are 30 and two FIFO flops. The reviewer also read M1 as
       unchanged.
     - low
     - Plan corrected. Sign-off counts only cells with a connected pin, so
       the bit 0 swap shows as one added and one removed cell; its
       base_layers and placement items show that no cell changed. M1 does
       change: a probe with M1 held failed on 20 new V1 landings.
     - Frozen and goals items of ``lpm_update_metal``


Release 2.0 review
------------------

The 1.1 GHz grade of release 2.0 was given, with the requirements, the plan,
the grade's limits and the testbench, to reviewers who had not worked on it.
They worked seven cases through it and recomputed every budget at 0.909 ns.
A first reading found G1 to G4, and the worked cases found G5 to G10.

.. list-table::
   :header-rows: 1
   :widths: 6 24 9 35 26

   * - No.
     - Finding
     - Severity
     - Fix
     - Covered by
   * - G1
     - The class partition's +7.6 ps of 1.0 was taken as the margin of its
       register paths. It belongs to a port path held to the 160 ps
       partition budget, which keeps its slack at any period. The SEC-DED
       correction after the read register is a register path, +68.4 ps flat
       in 1.0 and 68.4 - 88.3 = -19.9 ps at 0.909 ns.
     - high
     - The plan takes the register paths as setting the grade and closes
       the correction path by its own levers.
     - Run r18 (re-timing of 1.3 at 0.909 ns)
   * - G2
     - The top's own budgets were not restated at 0.909 ns. The next-hop
       read register to ``tbl_rdata`` had +77.2 ps in 1.0 against 660 ps,
       and about -11.1 ps against the 571.7 ps that is left.
     - high
     - The budget table gives the top's rows at 0.909 ns: 571, 431, 481 and
       416 ps.
     - Run r18, and the top's sign-off in r19
   * - G3
     - The path between partitions was rounded up. 909 - 27.3 - 2 x 160 -
       100 - 50 = 411.7 ps was written as 412 ps, which hands out 0.3 ps
       that the period does not hold.
     - low
     - 411 ps.
     - Flat timing in r19
   * - G4
     - A power run started the testbench without ``+period_ns``, so it ran
       the 1.0 clock and measured the idle ratio and full-load power of 1.0.
     - medium
     - Every run of the testbench for the grade, the power workload among
       them, gets the 0.909 ns period.
     - Idle-power check of both 2.0 tops in r19 (7,168 lookups in 8,192
       cycles, 961.5 M/s)
   * - G5
     - The plan said that the ten scan chains are those of 1.3. In 1.3 the
       write-error flag stays out of chain 9, and in 2.0 it joins it, so
       chain 9 is one flop longer and every 1.3 pattern of that chain is
       off by one bit. Each level is also stitched again by location in
       its new layout, so the order of all ten chains differs from 1.3.
     - medium
     - Plan corrected. Only the ports of the chains are those of 1.3, and
       the chain table and test patterns of the grade are its own.
     - Scan shift simulation through every chain of both 2.0 tops in r19
   * - G6
     - The budget table said that its figures are rounded down to whole
       picoseconds, but it gives the partitions' external delay as
       721.7 ps. Rounded down to 721 ps, it leaves 160.7 ps inside each
       partition, and a path between partitions then adds up to 27.3 + 2 x
       160.7 + 411 + 100 + 50 = 909.7 ps against 909 ps.
     - low
     - Plan corrected. Budgets left to a level are rounded down, and the
       external delay is kept exact.
     - Flat timing in r19
   * - G7
     - The IR figures were said to scale the standard-cell share of the
       drop by 1.1. The figures scale the whole drop: 2.17% x 1.1 = 2.39%,
       and 1.86% + 0.53% = 2.39%. With the plan's own currents (standard
       cells 42 of 116 mW through the top's grid, 7 of 8 mW in the update
       partition) the standard-cell share alone gives at most 2.17% x
       1.0875 = 2.36%.
     - low
     - Plan corrected. It scales the whole drop and states that the figure
       holds while the standard-cell current grows by up to 27% in the
       top's grid and 11% in the update partition.
     - IR-total check of both 2.0 tops in r19
   * - G8
     - The SRAM read path at SS rests on the typical-only macro view and
       was not marked as an estimate. The word arrives at 218 x 1.1 =
       239.8 ps, which leaves 909 - 27.3 - 239.8 = 641.9 ps for the wire
       and the read register's setup, about 576 ps of slack.
     - low
     - Marked as an estimate. The slack would survive an SS clock to
       output of twice the typical value.
     - Sign-off timing of the class partition in r19 (derated macro views)
   * - G9
     - The plan said that the clock tree is the 1.0 tree. Every level is
       laid out again and its tree is built again, so the 280 ps lead of
       the root gate is a bound set by the 300 ps partition allocation,
       not a figure carried over from 1.0.
     - low
     - Plan corrected. Every tree is built to the same allocations, so a
       root gate leads its enable register by at most about 280 ps.
     - Flat timing in r19 (insertion delay and the root gate enable paths)
   * - G10
     - The idle estimate started from 9.1% SLVT, which the plan gives no
       source for. Its measured figures record 9.4% for 1.0. The idle
       conclusion does not change (see below).
     - low
     - Plan corrected to name the source, the 9.14% of 1.3 measured in r16.
     - VT-share check of every 2.0 level in r19

The cases that passed were these. At 0.909 ns every budget was recomputed as
(909 - 27.3) less the lines of 1.0, which gives 721.7 ps of external delay at
the partition ports, 411 ps between partitions, 571 ps from a top register to
a partition pin, 431 ps for the ``lk_`` inputs, 481 ps for ``lk_ready`` and the
``rs_`` outputs and 416 ps for a root gate enable (909 - 280 - 27.3 - 15 -
100 - 70 = 416.7). The ICG setup of about 70 ps and the flop's clock to output
of about 100 ps agree with the SS Liberty views. Hold at FF does not depend on
the period. The SLVT cells that setup repair takes cut the hold margin against
the 10 ps uncertainty, and the plan repairs hold at FF in the same session and
checks it flat. The short revision keeps the core, the partitions and the
channels at the base coordinates, so its wires between partitions are those of
the base and the 411 ps budget holds for both tops. At TT an SLVT ``NAND2x1``
leaks about 4.3 nW against 46 pW at the regular threshold, so 12% SLVT of about
84,000 cells leaks about 50 uW, about 12 uW more than at 9.4%. Idle and
full-load switching both grow by 1.1, so the idle ratio moves only from 8.77%
to about 8.78%. A 1 ps time step draws the half period of 0.4545 ns as 455 ps,
and 7,168 lookups in 8,192 cycles of 910 ps give 961.538 M/s against the goal
of 961.5 M/s. One lost lookup gives 961.404 M/s and fails the goal.

Two mutants of the update partition had survived since release 1.2. The root
clock gate's enable stuck at 1 is now caught: the extra bench
``tb/lpm_gate_tb.sv`` fails when any of the six root gates passes an edge in
the idle window, which the idle-power rule makes part of the specification
(run ``idle_gates``, in the mutant runs of ``lpm_update_metal`` and
``lpm_update_1100mhz``). The mutant ``u_sequencer.found`` stuck at 1 in the
logic of ``response_in_stash`` still survives, in both configurations. It
changes a response only when a class answers with its hit clear and its stash
bit set. A class computes both from the same hit and registers them together,
so no input at the block's ports gives that answer, and the specification
defines no outcome for it at the partition's ports, so no test can assert one.
The extra bench's ``stash_location`` run checks every response location beside
stash entries against the model and catches a corrupted field, but not this
mutant. It is listed as a miss, and the control draw passes at 19 of 20.
