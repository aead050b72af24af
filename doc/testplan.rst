Test plan
=========

The top-level testbench (``tb/lpm_tb.sv``) drives ``lpm_top`` only at its ports
and judges every result against the reference model (``model/lpm_model.sv``).
Both were written from the Raiatea-LPM interface specification, not from the
RTL. The model holds the class tables, the stashes, the class lengths, the
defaults, the next-hop records and the counters, and it runs every command to
its exact response, kick-out search and replay included. The hash rows of the
RTL's hash package are the only constants that it takes from the RTL; they
are the values that the specification lists in section Hashing and buckets.

How the bench judges the design
-------------------------------

The bench drives and samples the lookup ports at the falling edge of
``core_clk``. It drives the register port at the falling edge of ``reg_clk``
and samples it 0.2 ns before the rising edge. ``reg_clk`` runs at 5 ns with a
phase offset of 1.3 ns. Each run starts with both resets low, and it ends with
``BENCH PASS``, or prints ``BENCH FAIL`` and stops at the first ``$error``.

The checks below apply in every run.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Rule applied by the bench
   * - Lookup result
     - ``rs_tag``, ``rs_hit``, ``rs_nexthop`` and ``rs_error`` equal the model's
       result, in acceptance order, exactly 12 cycles after acceptance.
   * - Lookups beside commands
     - A lookup accepted while commands are in flight may see the state after
       any prefix of them, from the last command whose response was read to
       the last one pushed.
   * - ``lk_ready``
     - Once initialised, it is low for exactly one cycle in eight.
   * - Core reset
     - ``lk_ready`` is low 4 edges after ``core_rst_n`` falls, and no result
       appears from then until a new lookup's. ``lk_ready`` rises between
       2,064 and 2,200 cycles after ``core_rst_n`` rises.
   * - Response
     - All 64 bits equal the model's response, in push order.
   * - APB transfer
     - ``reg_pready`` is high in every access phase outside a register reset,
       and read data is zero whenever ``reg_pslverr`` is high.
   * - Register reset
     - No transfer completes at the first 16 ``reg_clk`` edges after
       ``reg_rst_n`` rises, nor more than 4 edges after it falls, and
       ``reg_pready`` stays low for 24 edges at most after the rise.
   * - ``STATUS``
     - It never shows more responses waiting than commands outstanding, and a
       push made where it shows room is taken.

Runs
----

You select a run with ``+test=NAME``. The random run also takes ``+seed=N``,
and every run takes ``+period_ns`` for the core clock period (1.0 by default).

.. list-table::
   :header-rows: 1
   :widths: 14 58 28

   * - Run
     - What it covers
     - Review findings and cases
   * - ``workload``
     - Routes in all four classes, defaults and records, then a lookup offered
       in every one of 8,192 cycles beside a stream of inserts and deletes,
       then 2,048 idle cycles. It prints ``lookup_mps``, ``latency_cycles``
       and the window times used for power.
     - Throughput and latency
   * - ``kickout``
     - Nine /64 keys that share all four buckets. Eight are inserted and the
       ninth is stashed after a search of four nodes, and commands follow it.
       Then 37 keys planned into 16 buckets give moves of one, two and three
       entries, four stashed keys and ``FULL``, with lookups of every key
       running. Then a tree of 96 full buckets in the /48 class makes one more
       key's search record 96 nodes and drop later, empty candidates, so the
       key is stashed. Last, one slot is freed at nodes 34, 43 and 35 of that
       tree in turn, and a key with the same buckets replays from there. Node
       43 is reached through slot 0, and no destination's parent is the node
       before it. Every key of the tree is looked up after each replay and
       the buckets of its path are searched.
     - A kick-out search that runs out of new buckets before 96 nodes, one
       that reaches 96, and replays from deep nodes
   * - ``delete``
     - Deletes, a repeated delete, a missing key, a delete by a key that
       differs below the class length, re-inserts, a delete that refills from
       the second stash entry while the first has no room, and a delete of a
       stash entry.
     - Stash refill
   * - ``defaults``
     - Two defaults in one 256-bit word with all sixteen entries checked by
       lookups, overwrites and invalidation, class hits over defaults, sixteen
       back-to-back default writes to one word under lookups, and VRF 0x000
       and 0xFFF. Then one key in all four classes under class lengths that
       rise with the class number (15, 31, 47, 63), are equal (64) and fall
       (56, 40, 24, 8), looked up with variants that only the shorter classes
       match, while the classes are deleted one by one. Every class outranks
       every other in some lookup, and every bit of every length is set.
     - R4
   * - ``ecc``
     - Single errors at data, key, valid and check positions of an entry,
       double errors that hide an entry, ``rs_error`` by class length and by
       the equal-length rule, an error in the valid bit, a double error met by
       a kick-out search in slot 0 and in slot 1 of a bucket that is not a
       root (not moved, and reported in the ``ue`` fields),
       ``CLEAR_SLOT``, single and double errors in records, flip positions
       beyond the code word, and injection into the stash and into a missing
       key.
     - R6
   * - ``core_reset``
     - A 10 ns, a 2 ns and a 2,400-cycle core reset with lookups and commands
       running. It checks that lookups are dropped, that a lookup is taken in
       the first cycle ``lk_ready`` is high, a push in the first register
       cycle after the pulse, refused pushes until the core is ready, and
       cleared tables, counters and class lengths. While the long reset is
       held, pushes are refused and ``STATUS`` shows the core not ready,
       also across a register reset inside it, and ``lk_ready`` stays low.
     - R5, access after a reset
   * - ``reg_reset``
     - A register reset with a burst of commands waiting and lookups running,
       whose ``lk_ready`` pattern and results must not change. An access is
       held through the reset and others follow it at once, and the commands
       that ran are found by search. Then a register reset with updates idle
       must complete its flush.
     - R5, a register reset alone must not stop lookups, a register reset
       with updates idle
   * - ``idle_gate``
     - Single lookups after 8 to 23 idle cycles, so at every slot phase, and
       single inserts, searches, deletes and table writes after idle cycles.
     - R1
   * - ``macros``
     - Write, overwrite and clear of a class entry, a default word and a
       next-hop record in each 2048x39 macro, 74 commands and responses
       through both FIFOs, unlisted offsets, writes to read-only registers and
       staging read-back. Nine keys with shared buckets fill every way and
       slot and one stash entry of each class (class 3 at length 58), with
       index 0xFFF and then 0x000, and the records one index bit away are
       written. A record write must leave the same word of the other
       2048x39 macro unchanged.
     - R3
   * - ``fifo_full``
     - Pushes without pops until 32 commands wait and 64 responses are held,
       refused pushes that change nothing, pops that never wait, and a drain of
       every response in order.
     - Pushes to a full command FIFO with a full response FIFO
   * - ``random``
     - 320 random commands of every kind, bad ones included, with lookups
       offered in 60% of cycles, a length change of an empty class, and a
       family of colliding keys.
     - All commands

R2 is covered when the sign-off gate-level runs start every run from random
register and memory contents. R7 and R8 are timing findings, covered by the
flat timing run and by the placed timing of ``lpm_update``, not by the bench.

Readings of the specification
-----------------------------

The specification leaves a few points open, and the bench reads them as
follows.

* A response carries the location of the slot or stash entry that its command
  found, wrote or cleared. This holds for ``INSERTED`` without moves,
  ``STASHED``, ``IN_STASH`` and ``CLEAR_SLOT``. ``INJECT_ENTRY`` carries no
  index, and a ``BAD_COMMAND`` counts as a completed command in counter 0.
* A push that completes in the push window after a core reset (Raiatea-LPM
  interface, section Register port) may be taken, because the register side
  learns of the reset through a synchroniser. Such a command must be dropped
  by the flush and give no response.
* A transfer held in its access phase through a register reset completes in
  the first cycle after it, but its data is not judged, because its setup
  phase fell in the reset.
* With both FIFOs full the design must have taken 96 to 98 commands, since
  the sequencer may hold a command that waits for room in the response FIFO;
  a push may be refused earlier while the command FIFO is full.

Cases the ports cannot show
---------------------------

Some behaviour cannot be produced or told apart at the ports, so no run
tests it.

* A code word with a parity error and a syndrome that names no position
  needs at least three inverted bits. ``WRITE_RECORD`` and ``INJECT_ENTRY``
  invert at most two, and one inverted bit always gives a syndrome that
  names a data bit, a check bit or the overall parity bit, so this case of
  the uncorrectable flag is never met.
* The register side learns of a core reset and of the flush handshake
  through synchronisers. A shift of a few cycles in when the core enters
  reset, or in how long the handshake takes, stays inside the push window
  and the flush bound that the specification gives, so it is not judged.
* Whether the update partition's clock is gated while idle shows only in
  power, which the idle window of the workload run measures.

Release 1.1: default entry parity
---------------------------------

Release 1.1 adds the parity bit of the Raiatea-LPM interface specification,
section Default entry parity, to every default entry. Its bench is the bench
above with the release's patches applied to a copy of the sources, which
``make eco-source`` builds and ``make eco-bench`` runs through sign-off. It
keeps the same twelve runs. The reference model stores bit 14 on every
``WRITE_DEFAULT``, takes ``rs_hit`` and ``rs_nexthop`` from the stored valid
bit and index whatever the parity, and raises ``rs_error`` when no class hits
and the entry fails its check.

Planting errors
~~~~~~~~~~~~~~~

No command writes bit 14, and no command plants an error in a default entry,
so the bench plants errors through the simulation model of the 256x256
default-table macro. The bench writes a word address and a 256-bit mask into
a package that the macro model reads, and the model inverts those bits at its
next clock edge, after any write of that edge. The macro runs on the gated
pipeline clock, so the bench then looks up a VRF of another word to open the
gate, checks that the model has taken the request, and inverts the same bits
in the reference model. A request that the model has not taken fails the run.
Bits are planted only while no lookup and no command is in flight. The bench
does not reach into the design, because the macro model does the inverting,
so planting does not depend on the design's hierarchy.

Every lookup of a damaged entry is judged twice: against the reference model,
as every lookup is, and against the outcome that the specification's table of
inverted bits gives, which the bench works out from the bit numbers alone.

New cases
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Case
     - Run
     - What is checked
   * - One inverted bit
     - ``defaults``
     - One bit in each entry of four words (VRF 0x5A0 to 0x5DF). Two words
       hold valid entries, with every bit inverted at two entry positions and
       every index bit inverted once from 0 and once from 1. One word holds
       entries written invalid and one is left as the initialisation wrote
       it. The damaged lookups run back to back with clean lookups of word
       0x45, so an error that reaches the wrong lookup shows.
   * - Two inverted bits
     - ``defaults``
     - Eight entries of word 0x5E. A pair of bits 15, 14 and 11:0 passes the
       check and returns the changed valid bit or index without an error,
       also for an empty entry. A pair with one reserved bit gives an error,
       and a pair of reserved bits gives the clean result.
   * - Class hit over a damaged default
     - ``defaults``
     - A /32 route of a damaged VRF hits with ``rs_error`` low, while another
       key of that VRF gets the error. After the route is deleted the key
       gets the error too.
   * - Damaged default and damaged record
     - ``defaults``
     - A damaged default whose changed index points at a record with a
       double error gives one error and the uncorrected record.
   * - Rewrite of a damaged entry
     - ``defaults``
     - A ``WRITE_DEFAULT`` to a neighbour in the same word leaves the other
       damaged entries of the word damaged. A ``WRITE_DEFAULT`` to a damaged
       entry clears its error, written valid or invalid.
   * - Default written under lookups
     - ``defaults``
     - 400 lookups of one damaged VRF, one in every cycle that ``lk_ready``
       allows, while its default is rewritten. Every result is the damaged
       entry's or the new one's, and the results change exactly once,
       between the two lookups on either side of one update slot. The
       neighbour entry is still damaged afterwards.
   * - Core reset
     - ``core_reset``
     - Three damaged entries (an index bit, the valid bit of a valid entry
       and the valid bit of an empty entry) before the first reset, also
       looked up by the traffic that runs into the reset. After the reset,
       lookups of those VRFs give no hit and no error.
   * - Random damage
     - ``random``
     - At about one step in 24, with the commands drained, one or two random
       bits of a default of VRF 0x050 to 0x055, which the random commands
       keep rewriting, about ten plants per seed.
   * - Sustained load
     - ``workload``
     - Unchanged: 875 M/s and a latency of 12 cycles.

The model's self-test also checks that a written entry passes the parity,
that one inverted bit of bits 15, 14 and 11:0 fails it, and that bits 13:12
are written as zero and not checked.

Readings of the parity rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The rule that every write takes effect between two lookups is read, for a
  default write under a lookup in every cycle, as one change of result
  between the lookups accepted just before and just after one update slot.
  The specification places the change at the second of the command's two
  slots. The bench cannot tell the two slots apart, because the ports do not
  show in which slot the command started.
* A damaged entry reports an error until ``WRITE_DEFAULT`` rewrites that
  entry, so a write to another entry of the same word must leave it damaged.

Tests added for surviving mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutation check of the patched copy passed its bars but left survivors.
Where the ports can show a survivor, the bench got a check that fails on it.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Survivor
     - Run
     - Check
   * - Bit 14 of the result tag stuck
     - every run
     - Each run starts its tags 0 to 255 below 0x4000 or 0xC000, chosen from
       its name and seed, so bit 14 changes in every run of more than 255
       lookups (all but ``macros`` and ``fifo_full``) and bit 15 differs
       between runs. Before, tags counted up from zero and never reached
       bit 14.
   * - A bit of a class length in the merge, and the ranking of class 0
     - ``defaults``
     - Four more sets of lengths, (30, 31, 30, 31), (28, 2, 29, 9),
       (49, 40, 51, 64) and (13, 10, 13, 52), put lengths equal or one
       apart, so that each bit of each length, set or cleared, changes the
       winner of some lookup. The classes take indexes 3, 5, 6 and 9 (plus
       16 times the set number modulo 4), of which none is a subset of
       another, so a second class taken as winner changes the record.
   * - Write data bit 61 of one class entry macro inverted
     - ``macros``
     - With a key in every way and slot of every class, ``INJECT_ENTRY``
       inverts one bit of each of the 32 entries, bit (5 + 13n) mod 97 of
       the n-th, and every key is looked up and searched. A single error is
       corrected silently, so a write bit that is inverted or stuck in any
       one macro turns it into a double error, which hides the key.
   * - Register-side flush request released before the acknowledgement
     - ``reg_reset``
     - After the register reset with updates idle, the ``STATUS`` read that
       follows the held access at once must show flush busy, and flush busy
       must not rise again once it has fallen. The early release left flush
       busy low in the second register cycle after the reset.

Mutants the ports cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The register-side clear of a response FIFO write pointer synchroniser. In a
  flush started by a core reset, the core clears the write pointer at the
  edge at which its flush request rises, and both cross through synchronisers
  of two stages, so the pointer stages already hold zero when flush busy
  rises. In a flush after a register reset, the core has cleared the pointer
  during the 16 held cycles. No response is written while the register side
  is busy, because the command FIFO is empty and the response of a command
  in flight is dropped, so the stage only ever samples zero.
* The first term of the internal core reset (``!pin_released``). Without it
  the reset rises one edge later and falls at the same edge, because the
  stretch count is cleared by the same synchroniser output. That reset drives
  only the initialisation and the slot timer, whose outputs are masked by the
  halt level, which takes the synchroniser output directly. ``lk_ready``,
  ``rs_valid`` and the partition resets therefore do not move, and core ready
  in ``STATUS`` falls one core cycle later. Pushes are refused from the same
  edge as before, because the flush request, which the partition reset
  drives, does not move.
* The update partition's "table ready seen" flag stuck at 0. It feeds only
  the enable of the partition's root clock gate, which then stays open. An
  open gate gives the registers behind it the edges of the free-running
  clock, so only power changes, which the idle window of the workload run
  measures.
* The term of the next-hop decoder for a parity error whose syndrome names no
  position. It needs three inverted bits, and ``WRITE_RECORD`` inverts at most
  two, as in release 1.0. The fault package plants bits only in the default
  table macro.

Release 1.2: identification
---------------------------

Release 1.2 changes only the value of ``ID``, which reads 0x4C504D02
(Raiatea-LPM interface, section Identification). Its bench is the bench above
with the patches of both releases applied to a copy of the sources, which
``make spare-source`` builds and ``make spare-bench`` runs through sign-off.
Every ``ID`` read is compared with 0x4C504D02 as written in the bench, not
with the constant of the RTL package, so a wrong revision byte in the RTL
fails the run. The bench has twelve runs at most, so the ``revision`` run
takes the place of the second random seed and keeps its random mix. You select
it with ``+test=revision +seed=2``.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Moment
     - Run
     - What is checked
   * - After the power-on resets
     - ``revision``, ``macros``
     - ``ID`` at byte offsets 0 to 3. A write at each offset completes with
       ``reg_pslverr`` high, and ``ID`` reads the same afterwards. The
       unlisted addresses one address bit away from ``ID`` return zero with
       ``reg_pslverr``.
   * - First access after a register reset
     - ``revision``
     - An access held through a first reset gives the edge at which the port
       serves again. The same reset is repeated, and an ``ID`` read starts in
       that cycle and must complete without a wait state. This is done with
       the port idle, and again with 16 searches waiting and a lookup in
       every cycle. Counter 0 then gives the number of searches that ran.
   * - During the flush
     - ``revision``, ``reg_reset``
     - ``ID`` after every ``STATUS`` read that shows flush busy, then
       ``CMD0`` to ``CMD3`` read zero.
   * - Core reset
     - ``revision``, ``core_reset``
     - ``ID`` while ``core_rst_n`` is held low (600 and 2,400 cycles), after
       each refused push, through the flush and the initialisation, in the
       first access after ``lk_ready`` rises, and once ``STATUS`` shows the
       core ready.
   * - Beside the other registers
     - ``revision``, ``random``
     - After each command of the random mix, ``ID`` is read next to a
       ``CMD`` read-back, a ``STATUS`` read, an ``RSP0`` read checked against
       the oldest response, or a refused write to ``ID`` and a refused read of
       ``PUSH``. About half of all pops read ``ID`` between ``RSP0`` and
       ``RSP1``. After each drain, ``STATUS`` must settle to core ready, no
       flush, 32 free places and no response.

A transfer held through a register reset is still not judged. The first
access after the reset is taken as the one whose setup phase falls in the
first cycle in which the port serves again.

Spare cells
~~~~~~~~~~~

The spares add no function, so the bench cannot see them. ``make spare-check``
reads each 1.2 level's final DEF and fails when a group's mix differs from the
plan's, an input of a spare floats or sits on another net than its group's tie,
an output drives a load, a spare is not fixed or stands inside a macro's or
partition's 2.16 um halo, the farthest logic cell lies beyond the level's
distance limit, or a revision tie pair drives the wrong value, drives nothing,
has its other cell connected or stands apart from the other pairs.
``make spare-check-damaged`` runs it on two damaged copies of the update
partition, one with a group removed, a spare input floated and the tie of
revision bit 1 swapped, and one with every group moved into a corner, and
fails unless the check names each fault. The floorplan check counts the spare
flops apart from the scan chains and fails if a chain reaches one.

Mutants of the 1.2 copy
~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's mutant run of the 1.2 top (run r14) caught 27 of 30 mutants and 19 of 20
control mutants. The survivors are those listed in the section above. One
mutant fell in the register port and was caught. None fell in
``lpm_revision``, whose tie cells carry no logic that a mutant could change.
