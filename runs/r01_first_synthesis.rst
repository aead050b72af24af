r01: first synthesis and the choice of WAYS
===========================================

Every level was synthesized at the SS corner against its functional
constraints with ``WAYS = 4``, the planned value, before any layout, by
``make synth`` at commit ``b2ea33b``. The class
and update partitions were synthesized alone and the top with both partitions
as black boxes. Counts are taken from ``build/LEVEL/synth/counts.txt``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Inverters
     - SLVT
     - Worst slack, estimated wires
   * - ``lpm_class``
     - 10,823
     - 3,080
     - 2,519
     - 2.4%
     - +26.1 ps
   * - ``lpm_update``
     - 15,370
     - 3,656
     - 3,469
     - 2.0%
     - +3.6 ps
   * - ``lpm_top`` (own cells)
     - 3,976
     - 1,329
     - 1,238
     - 0.2%
     - +49.6 ps

With four classes the block comes to 62,638 synthesized cells and 37 SRAMs,
against the requirements' trial sum of 126,000 cells. The trial sums were
estimates of 24,000 cells per class, 18,000 for the update partition and
12,000 for the top. The class datapath needs far fewer cells than that: most of
its width lives in the eight SRAMs, and the correction, compare and hash logic
of four ways synthesizes to about 5,200 logic cells.

A trial synthesis of the other accepted values, on a slightly older RTL at
medium effort, gave these totals:

.. list-table::
   :header-rows: 1

   * - WAYS
     - Class cells
     - Update cells
     - Total cells
     - SRAMs
   * - 3
     - 9,050
     - 15,650
     - about 55,800
     - 29
   * - 4
     - 10,823
     - 15,370
     - 62,638
     - 37
   * - 5
     - 12,527
     - 16,366
     - about 70,400
     - 45

Decision
--------

``WAYS`` stays at 4. It is the only value that gives the 37 SRAMs of the
requirements, and no value comes near 126,000 cells: five ways would add about
7,000 cells and 8 SRAMs, so the block would still miss the cell figure by about
45% while missing the SRAM figure by 22%. The cell figure is reported as
measured and not reached by adding logic, because every cell must serve the
function. The shortfall is listed as an open item.
