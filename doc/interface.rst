Raiatea-LPM interface
=====================

Raiatea-LPM returns the next-hop record of the longest matching IPv6 route for a
lookup key. Lookups arrive on the west edge and results leave on the east edge,
both in the core clock domain. Routes, defaults and next-hop records are written
through an APB register port on the north edge, in the register clock domain.
This page specifies everything that can be observed at the ports. The
implementation is described in the plan.

Ports
-----

All ports are active high unless the name ends in ``_n``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, asynchronous, active low
   * - ``lk_valid``
     - in
     - 1
     - Lookup request valid
   * - ``lk_key``
     - in
     - 76
     - Lookup key: ``[75:64]`` VRF, ``[63:0]`` IPv6 address bits 127:64
   * - ``lk_tag``
     - in
     - 16
     - Request tag, returned with the result
   * - ``lk_ready``
     - out
     - 1
     - Lookup request accepted when high together with ``lk_valid``
   * - ``rs_valid``
     - out
     - 1
     - Result valid, one cycle per accepted lookup
   * - ``rs_tag``
     - out
     - 16
     - Tag of the lookup
   * - ``rs_hit``
     - out
     - 1
     - A route or a VRF default was found
   * - ``rs_nexthop``
     - out
     - 32
     - Next-hop record, zero when ``rs_hit`` is low
   * - ``rs_error``
     - out
     - 1
     - An uncorrectable error may have changed this result
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 200 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, asynchronous, active low
   * - ``reg_psel``, ``reg_penable``, ``reg_pwrite``
     - in
     - 1
     - APB control
   * - ``reg_paddr``
     - in
     - 12
     - APB byte address; bits 1:0 are ignored
   * - ``reg_pwdata``
     - in
     - 32
     - APB write data
   * - ``reg_prdata``
     - out
     - 32
     - APB read data
   * - ``reg_pready``
     - out
     - 1
     - APB ready
   * - ``reg_pslverr``
     - out
     - 1
     - APB error response
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 10
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - Scan chain outputs, not specified in functional operation

Routes and tables
-----------------

Software expands every route of /64 or shorter to one of four class lengths.
Class ``c`` (0 to 3) has a configured length ``L(c)`` from 0 to 64. Its masked
key keeps the VRF and the upper ``L(c)`` address bits of the key, and clears the
other address bits:

* ``masked[75:64] = key[75:64]``
* ``masked[63-j] = key[63-j]`` for ``j < L(c)``, otherwise 0

After a core reset the lengths are 64, 48, 32 and 16 for classes 0 to 3.
Software must delete every entry of a class before it changes that class's
length, because entries are stored under their masked key and hash. Two
classes may have the same length.

Each class holds ``WAYS * 256 * 2`` table entries (2,048 at ``WAYS = 4``)
plus a stash of four entries. An entry holds a masked key and a 12-bit
next-hop index. The next-hop table holds 4,096 records of 32 bits, addressed by
the index. The default table holds one entry per VRF (4,096 entries), each a
valid bit and a 12-bit next-hop index.

After every core reset all tables are cleared: no entry, no valid default, and
every next-hop record is zero.

Lookups
-------

A lookup is accepted at a rising edge of ``core_clk`` at which ``lk_valid`` and
``lk_ready`` are both high. Its result is driven exactly 12 cycles later: if the
lookup is accepted at edge ``E``, ``rs_valid`` is high in the cycle that
follows edge ``E + 12``, together with ``rs_tag``, ``rs_hit``,
``rs_nexthop`` and ``rs_error``. Results come in acceptance order and cannot be
held back. ``rs_valid`` is high for exactly one cycle per accepted lookup.

``lk_ready`` is low in one cycle of every eight, the update slot, and also
while the core is in reset or the tables are being initialised. It does not
depend on ``lk_valid``, on the register port or on the register clock domain.
Under a sustained load the block accepts exactly seven lookups every eight
cycles, 875 million per second at 1.0 GHz.

The result is chosen as follows:

1. Each class searches for its masked key among its valid entries.
2. If one or more classes hit, the hit of the class with the largest length
   is chosen. Among classes of equal length the lowest class number wins.
3. If no class hits and the default entry of VRF ``key[75:64]`` is valid, its
   index is chosen.
4. If neither exists, ``rs_hit`` is low and ``rs_nexthop`` is zero.
5. Otherwise ``rs_hit`` is high and ``rs_nexthop`` is the record at the chosen
   index, after correction.

``rs_error`` is high when the record read had an uncorrectable error (the
uncorrected data bits are then returned), or when a class that would have won
over the chosen result had an uncorrectable error in one of the entries read
for this key. With a class hit, such a class is one of a larger length, or of
an equal length and a lower class number. With no class hit, every class
counts. A correctable single-bit error is corrected silently. From release
1.1, ``rs_error`` is also high when no class hits and the default entry of the
lookup's VRF fails its parity check (section Default entry parity).

Every write to a table takes effect between two lookups. A lookup sees every
write made in an update slot that came before its own acceptance cycle, and no
write made in a later slot. This holds for class entries, the stash, the
default table and the next-hop table alike.

Register port
-------------

The register port is an APB slave with no wait states. ``reg_pready`` is high
in every access phase, except while the register domain is in reset, when it is
low and no transfer completes. Accesses other than those listed in the table
complete with ``reg_pslverr`` high, return zero and change nothing.

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 70

   * - Offset
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - R
     - 0x4C504D03 from release 1.3 (section Identification)
   * - 0x004
     - ``STATUS``
     - R
     - ``[0]`` core ready, ``[1]`` flush busy, ``[2]`` command FIFO full,
       ``[3]`` response FIFO empty, ``[4]`` write error
       (from release 1.3, section Write errors), ``[13:8]`` free command
       places (0 to 32), ``[22:16]`` responses waiting (0 to 64)
   * - 0x010 to 0x01C
     - ``CMD0`` to ``CMD3``
     - R/W
     - Command staging, bits 31:0 to 127:96 of the next command. A push
       leaves them unchanged.
   * - 0x020
     - ``PUSH``
     - W
     - Any write pushes ``CMD0`` to ``CMD3`` as one command
   * - 0x030
     - ``RSP0``
     - R
     - Bits 31:0 of the oldest response, which stays in the FIFO
   * - 0x034
     - ``RSP1``
     - R
     - Bits 63:32 of the oldest response, which is then removed

Identification
~~~~~~~~~~~~~~

``ID`` bits 31:8 read 0x4C504D ("LPM") in every release. Bits 7:0 are the
revision.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Release
     - ``ID``
     - Note
   * - 1.0
     - 0x4C504D01
     -
   * - 1.1
     - 0x4C504D01
     - Reports default entry parity errors, but reads the same as 1.0
   * - 1.2
     - 0x4C504D02
     - Adds spare cells; function as in 1.1
   * - 1.3
     - 0x4C504D03
     - Adds the write-error flag ``STATUS[4]``

Each revision bit is driven by a tie cell, so a later change in the metal
layers alone can give a part another revision. A read of ``ID`` returns the
same value in every cycle in which the register domain is out of reset, in
the first access after the register reset ends too, and does not depend on
the core domain. It reads normally during a core reset and a flush. A write
to ``ID`` completes with ``reg_pslverr`` high and changes nothing.

A push completes at once. It completes with ``reg_pslverr`` high and changes
nothing when the core is not ready (in reset or initialising), when a flush is
open, or when the command FIFO has no room for the command. The FIFO holds 32
commands. A read of ``RSP0`` or ``RSP1`` while no response is waiting completes
at once with ``reg_pslverr`` high and read data zero. A read of a response
therefore never waits, so software can always drain responses while pushes are
refused.

``STATUS`` fields follow the core side through two-stage synchronisers, so a
read that completes up to three register cycles after the core changes a field
(four with a late capture, section Resets) can still return the old value.
They never report more room or more responses than there are. The response
FIFO holds 64 responses. If software pops nothing, the block holds at most 96
to 98 commands, depending on where the command being run stands; a push is
refused earlier whenever the command FIFO is full.

The register side learns of a core reset through synchronisers: the core
changes its flush request and core ready levels six ``core_clk`` edges after
``core_rst_n`` falls (a three-stage synchroniser, the partition reset
register, the update partition's reset register, then the flush and ready
registers), and the register side decides a push at the end of its setup
phase, three ``reg_clk`` edges after those levels change (a two-stage
synchroniser, then the decision register). A push that completes up to six
``core_clk`` cycles plus three ``reg_clk`` cycles after ``core_rst_n`` falls
(21 ns at 1.0 GHz and 200 MHz), with one cycle more of a clock whose
synchroniser captures late (section Resets), can therefore still complete
without ``reg_pslverr``; this is the push window after a core reset. Such a
command is dropped by the flush and produces no response.

Write errors
~~~~~~~~~~~~

From release 1.3, ``STATUS[4]`` is a sticky flag that records a refused write.
It is set by the completion of every write access with ``reg_pslverr`` high:
a refused push, and a write to ``ID``, ``STATUS``, ``RSP0``, ``RSP1`` or an
unlisted address. Reads never set it, including reads that complete with
``reg_pslverr`` high. A read of ``STATUS`` returns the flag and clears it, so
each set is reported by at most one read. A register reset that comes before
the next ``STATUS`` read completes discards the flag. In releases 1.0 to 1.2
the bit reads 0.

Use the flag where the bus between you and the block cannot return
``reg_pslverr`` to software, for example behind a bridge that posts writes.
Read ``STATUS`` after a sequence of pushes: a 1 means that at least one write
since the previous ``STATUS`` read was refused, though not which one.

The cases in which a set, a clear and a reset meet are these:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Flag
   * - A refused write, then at once a read of ``STATUS``
     - The read returns 1 and clears the flag. A second read returns 0.
   * - A read of ``STATUS`` with the flag clear
     - Returns 0. A refused write after it sets the flag for the next read.
   * - Register reset
     - Clears the flag. It reads 0 in the first access after the reset ends.
   * - A write access that waits through a register reset and then completes
       with ``reg_pslverr`` high
     - The reset clears the flag, and the completion after the reset sets it.
   * - A refused write that completes in the first cycle after the register
       reset ends
     - Sets the flag.
   * - A read of ``STATUS`` that waits through a register reset
     - Returns 0. The flag is cleared by the reset, or by the read itself
       when the reset starts right after the read's setup phase, and the
       read data is taken again when the reset ends.
   * - Core reset, initialisation or flush
     - Do not change the flag. Pushes refused in that time set it.
   * - A push that completes in the push window after a core reset
       (section Register port) without ``reg_pslverr``
     - Does not set the flag, although the flush drops the command (section
       Register port). Software that resets the core must assume that pushes
       made around the reset are lost.

Commands
--------

A command is 128 bits. Every command uses the same fields; fields that a command
does not use must be zero.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Use
   * - 3:0
     - ``opcode``
     - Command
   * - 5:4
     - ``class``
     - Class number
   * - 6
     - ``valid``
     - Default entry valid (``WRITE_DEFAULT``)
   * - 19:8
     - ``index``
     - Next-hop index, length, counter number or slot address
   * - 26:20
     - ``flip_a``
     - First bit to invert in the code word
   * - 27
     - ``flip_a_en``
     - Invert ``flip_a``
   * - 34:28
     - ``flip_b``
     - Second bit to invert in the code word
   * - 35
     - ``flip_b_en``
     - Invert ``flip_b``
   * - 127:52
     - ``key``
     - Key (``[127:116]`` is the VRF); bits 83:52 carry a record

The core runs commands one at a time in push order, and writes one 64-bit
response for each.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Opcode
     - Command
     - Action
   * - 0x1
     - ``INSERT``
     - Add the route ``key`` with ``index`` to ``class``, or rewrite the index
       of an entry with that masked key
   * - 0x2
     - ``DELETE``
     - Remove the entry with the masked ``key`` from ``class``
   * - 0x3
     - ``SEARCH``
     - Find the entry with the masked ``key`` in ``class``
   * - 0x4
     - ``WRITE_DEFAULT``
     - Write the default entry of VRF ``key[75:64]`` with ``valid`` and
       ``index``
   * - 0x5
     - ``WRITE_RECORD``
     - Write next-hop record ``index`` with ``key[31:0]``, inverting the
       enabled flip bits (0 to 38) of its code word
   * - 0x6
     - ``READ_RECORD``
     - Read next-hop record ``index``
   * - 0x7
     - ``SET_LENGTH``
     - Set the length of ``class`` to ``index[6:0]`` (at most 64)
   * - 0x8
     - ``READ_COUNTER``
     - Read counter ``index[3:0]``
   * - 0x9
     - ``INJECT_ENTRY``
     - Find the masked ``key`` in the table of ``class`` and rewrite its entry
       with the enabled flip bits (0 to 96) of its code word inverted
   * - 0xA
     - ``CLEAR_SLOT``
     - Clear one table slot of ``class``: ``index[2:0]`` way,
       ``index[10:3]`` bucket, ``index[11]`` slot

Any other opcode, a length above 64, an enabled flip position beyond the code
word, a way of ``WAYS`` or more and a counter number of 5 or more give
``BAD_COMMAND`` and change nothing. The masked key of a command is the key
masked by the class length in force when the command runs.

Responses
---------

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``opcode``
     - Opcode of the command
   * - 7:4
     - ``status``
     - Outcome code
   * - 8
     - ``in_stash``
     - The location is a stash entry
   * - 11:9
     - ``way``
     - Way of the location
   * - 19:12
     - ``bucket``
     - Bucket of the location
   * - 20
     - ``slot``
     - Slot of the location
   * - 22:21
     - ``stash``
     - Stash entry of the location
   * - 34:23
     - ``index``
     - Next-hop index found (``SEARCH``; ``INSERT`` and ``DELETE``: the old one)
   * - 35
     - ``ue_seen``
     - An uncorrectable entry was met
   * - 38:36
     - ``ue_way``
     - Way of the first uncorrectable entry met
   * - 46:39
     - ``ue_bucket``
     - Bucket of the first uncorrectable entry met
   * - 47
     - ``ue_slot``
     - Slot of the first uncorrectable entry met
   * - 54:48
     - ``moves``
     - Kick-out moves made by an ``INSERT``
   * - 63:32
     - ``data``
     - ``READ_RECORD`` and ``READ_COUNTER`` only: the record or counter value

For ``READ_RECORD`` and ``READ_COUNTER``, bits 31:8 hold no location.
Instead, for ``READ_RECORD`` bit 8 is high when the record had an
uncorrectable error and bit 9 when a single error was corrected, and bits
63:32 hold the corrected record (the uncorrected data bits after an
uncorrectable error). Fields that a command does not set are zero.

A response carries the location that its command found, wrote or cleared:
``INSERT`` the slot or stash entry that now holds the key, ``DELETE`` and
``SEARCH`` the entry found, ``CLEAR_SLOT`` the slot it cleared, and
``INJECT_ENTRY`` the entry it rewrote or, with ``IN_STASH``, the stash entry.
``INJECT_ENTRY`` reports no index.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Status
     - Meaning
   * - 0
     - ``OK``
     - Done (``DELETE`` removed the entry, ``SEARCH`` found it, writes, reads)
   * - 1
     - ``INSERTED``
     - A new entry was placed in the table
   * - 2
     - ``UPDATED``
     - The masked key was present; its index was rewritten in place
   * - 3
     - ``STASHED``
     - A new entry was placed in the stash
   * - 4
     - ``FULL``
     - No room: the table and the stash are unchanged
   * - 5
     - ``NOT_FOUND``
     - The masked key is not present (table or stash)
   * - 6
     - ``BAD_COMMAND``
     - The command was not valid and changed nothing
   * - 7
     - ``IN_STASH``
     - ``INJECT_ENTRY`` found the key in the stash, which has no check bits;
       nothing changed

Counters are 32 bits, wrap, and are cleared by a core reset: 0 commands
completed before this one (every response counts, ``BAD_COMMAND`` included), 1 entries placed (``INSERTED`` and ``STASHED``),
2 inserts refused (``FULL``), 3 kick-out moves, 4 stash entries moved back
into the table.

Hashing and buckets
-------------------

Way ``w`` of a class maps a masked key to bucket ``h(w)``, whose bit ``i`` is
the parity of ``masked & M[8w + i]``. The 76-bit constants ``M`` are part of
this specification and are listed below in hexadecimal, with bit 75 at the
left and bit 0, which meets ``masked[0]``, at the right. A class of ``WAYS``
ways uses the rows of ways 0 to ``WAYS - 1``. Bucket ``b`` of
way ``w`` has two slots, 0 and 1. A masked key can be stored only in one of its
``WAYS`` buckets or in the stash.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - ``w``
     - ``i``
     - ``M[8w + i]``
   * - 0
     - 0
     - ``0x6302AA36D2C77E073DA``
   * - 0
     - 1
     - ``0x046B06A86855AAD889F``
   * - 0
     - 2
     - ``0x3C897B552DD6C96FC75``
   * - 0
     - 3
     - ``0x913FD04DE2B0448FFFD``
   * - 0
     - 4
     - ``0xD9B4DEFAE25A5E5702F``
   * - 0
     - 5
     - ``0x684BC338168F5AEE9E1``
   * - 0
     - 6
     - ``0x143003A4A734A4BBD86``
   * - 0
     - 7
     - ``0xD1C46F1525120FCDB2F``
   * - 1
     - 0
     - ``0x89A07E462F09B7369D6``
   * - 1
     - 1
     - ``0x8338BAD858686C9C751``
   * - 1
     - 2
     - ``0xE3746B6B5884DB74ED6``
   * - 1
     - 3
     - ``0xC0634BF3E2289E786A3``
   * - 1
     - 4
     - ``0xF37D0F7F5E8E9F1E9C6``
   * - 1
     - 5
     - ``0x7964CA909350CE11BB0``
   * - 1
     - 6
     - ``0xEE58FF20AA4FFBF82E8``
   * - 1
     - 7
     - ``0x040731BF45722749E3F``
   * - 2
     - 0
     - ``0x9FB7C5EF2F4C92E8304``
   * - 2
     - 1
     - ``0x56D0D991A06121DDC49``
   * - 2
     - 2
     - ``0x8209FADDA3BAFF752D8``
   * - 2
     - 3
     - ``0xB1B2F6FE0FBB8EE7A1F``
   * - 2
     - 4
     - ``0x04ACE45E03AA4610172``
   * - 2
     - 5
     - ``0x7904FCA60575F1F2B4B``
   * - 2
     - 6
     - ``0x2C093ED2602630E7B33``
   * - 2
     - 7
     - ``0xDB4795740AD9AA58CFC``
   * - 3
     - 0
     - ``0xFA4BC3EF797761DDB5E``
   * - 3
     - 1
     - ``0x261A088B2C68DB1BD98``
   * - 3
     - 2
     - ``0x2570829209022BBB4A1``
   * - 3
     - 3
     - ``0x23AD5A489CE82E9D73B``
   * - 3
     - 4
     - ``0x4B3B9F5A6658CCC05CB``
   * - 3
     - 5
     - ``0xCECA5B6863728548B16``
   * - 3
     - 6
     - ``0xF852AFB3345EDDD8AC3``
   * - 3
     - 7
     - ``0x58EEF077CDE9F6B2848``
   * - 4
     - 0
     - ``0x1B3262F4DBE63688941``
   * - 4
     - 1
     - ``0x28C4B524E252B8ABC4B``
   * - 4
     - 2
     - ``0x062649FA4A3C5F39932``
   * - 4
     - 3
     - ``0x4E480989697458DF2D0``
   * - 4
     - 4
     - ``0x7E2B7F395628F796195``
   * - 4
     - 5
     - ``0x585FF66CF8312954DBE``
   * - 4
     - 6
     - ``0x1D07EA673016CB98246``
   * - 4
     - 7
     - ``0x0EC5CEC7C457B3D56CD``

A slot is free when its entry is not valid and has no uncorrectable error. A
slot with an uncorrectable error counts as occupied. Its entry is never moved,
never matched by a lookup or a command, and is rewritten only by
``CLEAR_SLOT``.

Insert
~~~~~~

An ``INSERT`` runs these steps and stops at the first that applies:

1. If the masked key is in the table or the stash, its index is rewritten in
   place: ``UPDATED`` with the location and the old index.
2. If one of the key's buckets has a free slot, the entry is written to the
   first free slot in order of way, then slot: ``INSERTED``, no moves.
3. A breadth-first kick-out search (below) finds a free slot: the path is
   replayed and the entry written to the root slot: ``INSERTED`` with the root
   location and the number of moves.
4. If a stash entry is free, the entry is written to the lowest free stash
   entry: ``STASHED``.
5. Otherwise ``FULL``, and nothing is changed.

The search keeps a table of up to 96 nodes, each a bucket (a way and a bucket
number) with the node it was reached from and the slot it was reached through.

* Nodes 0 to ``WAYS - 1`` are the key's own buckets in way order.
* Nodes are expanded in table order. Expanding a node reads its bucket. A node
  other than a root whose bucket has a free slot ends the search, with the
  first free slot as the destination.
* Otherwise, for slot 0 then slot 1, if the entry is valid and not
  uncorrectable, each other way ``v`` in ascending order gives the candidate
  bucket ``h(v)`` of that entry's key. A candidate that is already in the table
  is dropped. A new one is added at the end while the table holds fewer than
  96 nodes, and is dropped when it is full.
* The search fails when every node in the table has been expanded.

A successful search is replayed from the destination back to the root. Each
move copies the entry from the parent's slot into the child's free slot before
the parent's slot is written, so a key that is present before the insert is
found by every lookup during and after it, with its own index. The new entry is
written last, to the root slot that the path vacated. A lookup for the new key
accepted after that write finds it.

Delete and stash refill
~~~~~~~~~~~~~~~~~~~~~~~

A ``DELETE`` that finds the masked key clears its slot or stash entry
(``OK`` with the location and the old index). One that does not find it
returns ``NOT_FOUND`` and changes nothing. After a delete that cleared a table
slot, every valid stash entry of the class is tried once, in stash order: if one
of its buckets has a free slot, it is written to the first such slot and its
stash entry is then cleared. The response is written after this refill.

Errors and injection
~~~~~~~~~~~~~~~~~~~~

Entries are stored as a 97-bit code word: data bits 88:0 (``[88]`` valid,
``[87:12]`` masked key, ``[11:0]`` index) and check bits 96:89. Records are
stored as a 39-bit code word: data bits 31:0 and check bits 38:32. Both codes
are extended Hamming codes (single error correction, double error detection).
Data bit ``d`` takes Hamming position ``p(d)``, the ``d``-th position from 1
upwards that is not a power of two. Check bit ``j`` (0 to 6 for entries, 0 to
5 for records) is the parity of the data bits whose position has bit ``j``
set. The last check bit (96 or 38) is the parity of all other bits of the code
word. An all-zero code word is valid and holds an empty entry or a zero record.

A code word with one bit in error is corrected. A word with two bits in error,
or with a syndrome that names no position, is uncorrectable.

``INJECT_ENTRY`` and ``WRITE_RECORD`` plant errors from the ports: the enabled
flip positions are inverted in the code word as it is written. Two enabled
flips of the same position cancel. ``INJECT_ENTRY`` that finds the key in the
table rewrites the same entry (``OK`` with the location): it encodes the entry
as read after correction and then inverts the flip positions, so on an entry
that held a corrected single error one flip gives one error, not two. It
returns ``IN_STASH`` or ``NOT_FOUND`` otherwise and changes nothing.
``CLEAR_SLOT`` writes an all-zero code word to a slot, whatever it held.

Every command that looks up a key reports the first uncorrectable entry it
met (``ue_seen`` and its location): in the key's own buckets in way and slot
order, and for ``INSERT`` also in the buckets that the search read, in the
order read. The stash refill after a ``DELETE`` reports nothing. An entry that has an uncorrectable error can hide a key that
software believes is present, so an ``INSERT`` of that key can create a second
entry. Software clears the damaged slot with ``CLEAR_SLOT``.

Default entry parity
--------------------

A default entry is 16 bits wide: ``[15]`` valid, ``[14]`` parity, ``[13:12]``
reserved and ``[11:0]`` the index. From release 1.1, ``WRITE_DEFAULT`` stores
in bit 14 the even parity of bits 15 and 11:0, so that the XOR of bits 15, 14
and 11:0 of a clean entry is 0. Bits 13:12 are written as zero and are not
checked. An all-zero entry, which the core reset's initialisation writes, is
clean.

A lookup that hits in no class uses its VRF's default entry. ``rs_hit`` and
``rs_nexthop`` then follow the stored valid bit and index whatever the parity,
and ``rs_error`` is high when the parity check fails. A lookup with a class hit
does not use the default entry, and a parity error there raises nothing. The
outcome of a lookup that misses every class, with one bit of its VRF's default
entry inverted in the macro, is therefore:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Bit inverted
     - Result
   * - 15
     - ``rs_error`` high. ``rs_hit`` is the inverted valid bit, and with it
       high ``rs_nexthop`` is the record at the stored index, else zero.
   * - 14
     - ``rs_error`` high, ``rs_hit`` and ``rs_nexthop`` as for the clean entry
   * - 13, 12
     - Same result as the clean entry, ``rs_error`` low
   * - 11 to 0
     - ``rs_error`` high. If the entry is valid, ``rs_nexthop`` is the record
       at the index with that bit inverted. If it is not, ``rs_hit`` is low
       and ``rs_nexthop`` is zero.

A record error still raises ``rs_error`` as before, and two inverted bits of
bits 15, 14 and 11:0 pass the check. The check is made on every lookup that
misses, so a damaged entry reports an error on each such lookup until
``WRITE_DEFAULT`` rewrites it or a core reset clears it. No command reads or
writes bit 14 directly and no command plants an error in a default entry, so
such errors can only come from the macro itself.

``WRITE_DEFAULT`` reads the word in its first update slot and writes it back
with the new entry in its second. The write takes effect in the second slot, so
a lookup accepted between the two slots still sees the old entry.

Release 1.0 writes bits 14:12 as zero and checks nothing. In 1.0 an inverted
bit of a default entry changes the result of every lookup of that VRF that
misses all classes, and ``rs_error`` stays low.

Resets
------

Each clock domain has its own reset input. A reset input is synchronised in its
own domain and held inside the block for at least 16 cycles of that domain
after the input rises. A reset pulse of 2 ns or more on ``core_rst_n`` always
resets the core domain, and a pulse on ``reg_rst_n`` of one ``reg_clk``
period plus 1 ns or more (6 ns at 200 MHz) always resets the register domain;
a shorter ``reg_rst_n`` pulse can fall between two ``reg_clk`` edges and be
missed. The bounds in cycles below count the clock edges after the input
changes; where the first stage of a synchroniser captures a changing input
late, a bound is one cycle of that clock longer.

Core reset
~~~~~~~~~~

While the core domain is in reset and until its initialisation ends,
``lk_ready`` is low: it rises at the 2,071st ``core_clk`` edge after
``core_rst_n`` rises (2,048 cycles of initialisation after the internal
reset ends). ``lk_ready`` falls at the fourth ``core_clk`` edge after
``core_rst_n`` falls, and ``rs_valid`` is low from then on until the first
result of a lookup accepted after the initialisation. Lookups whose result
would come after ``lk_ready`` falls are dropped and produce no result; every
result due before it is driven.
Every table is cleared, class lengths and counters return to their reset
values, and a command that was running is abandoned without a response. Both
FIFOs are flushed: commands waiting are dropped, and responses waiting are
discarded. Until the flush has completed and the initialisation has ended,
``STATUS`` shows core ready low and pushes complete with ``reg_pslverr``.
Reads of ``ID`` and ``STATUS`` work normally.

Register reset
~~~~~~~~~~~~~~

While the register domain is in reset, ``reg_pready`` is low. A transfer can
still complete at the first three ``reg_clk`` edges after ``reg_rst_n`` falls
(a two-stage synchroniser, then the reset register), and none completes from
the fourth edge on. ``reg_pready`` rises at the 18th ``reg_clk`` edge after
``reg_rst_n`` rises, where the register reset ends. When the reset
ends, ``CMD0`` to ``CMD3`` are zero and both FIFOs are empty: commands waiting
are dropped, and responses waiting are discarded. A command that the core had
already started completes and changes the tables, but its response is dropped.
Lookups are not affected at all. From the first cycle after the register reset
ends, every access completes normally. Pushes complete with ``reg_pslverr``
and ``STATUS`` shows flush busy until the core has acknowledged the flush,
which ends at most five ``reg_clk`` cycles plus four ``core_clk`` cycles after
the register reset ends (within six register cycles at 200 MHz with
``core_clk`` at 1.0 GHz). ``STATUS[0]`` reads 0 in a read that completes in
the first three register cycles after the reset ends, although the core stays
ready, because its synchroniser is cleared by the register reset; flush busy
reads 1 then.

Access after a reset
~~~~~~~~~~~~~~~~~~~~

The first lookup accepted after the initialisation ends, and the first APB
access after a register reset, behave as in normal operation. A lookup or a
push never meets a state left over from before the reset.

Scan
----

With ``scan_en`` high, ``scan_in[k]`` shifts into chain ``k`` and
``scan_out[k]`` shows its last bit, on the rising edge of the chain's clock.
Chains 0 to 8 are clocked by ``core_clk`` and chain 9 by ``reg_clk``. The
SRAMs are neither read nor written while ``scan_en`` is high. The number of
bits in each chain is given by the flow's scan report.
