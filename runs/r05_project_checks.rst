r05: the project's own checks on the routed levels
==================================================

``make project-checks`` ran on the routed netlists and databases of commit
``f5b3356``, built from a clean checkout. Every check passed, and every check
failed its damaged input as it must.

Scan shift
----------

Each chain was traced in the final netlists from its scan output back to its
scan input, and a pseudo-random pattern longer than the longest chain was
shifted through it with ``scan_en`` high.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Clock
     - Result
   * - ``lpm_class``
     - 0, 1
     - 1,540 each
     - ``core_clk``
     - pass
   * - ``lpm_update``
     - 0 / 1
     - 3,414 / 242
     - ``core_clk`` / ``reg_clk``
     - pass
   * - ``lpm_top``
     - 0 to 7
     - 1,687 or 1,688 (147 or 148 top flops and a class chain)
     - ``core_clk``
     - pass
   * - ``lpm_top``
     - 8 / 9
     - 3,562 / 242
     - ``core_clk`` / ``reg_clk``
     - pass

Chain 8 at the top is twice as long as the class chains, so it sets the shift
time, and chain 9 holds only the register domain's 242 flops. The damaged
class netlists failed: a scan input tied high cuts chain 1 in the trace, and a
scan enable tied low fails chain 1's 1,604 bits in simulation.

Four-state simulation
---------------------

The RTL of the top ran in four states from an unknown start, with both resets
applied. No control output at the ports or at the partition boundaries was
unknown at any clock edge after reset, in 57,000 checks over about 2,700 core
edges, and every data output was known while its valid was high.
``lk_ready`` rose 2,071 core edges after the core reset was released. Without
the register reset the run fails on ``reg_pready``, as it must.

SLVT share
----------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - SLVT
     - Share
   * - ``lpm_class``
     - 13,880
     - 1,375
     - 9.9%
   * - ``lpm_update``
     - 18,098
     - 1,768
     - 9.8%
   * - ``lpm_top`` (own cells)
     - 10,095
     - 580
     - 5.8%
   * - total, class counted four times
     - 83,713
     - 7,848
     - 9.4%

Fill, tap and SRAM cells are not counted. Every level and the total are under
the 32% limit. The netlist in ``tests/cases`` with 40% SLVT cells fails.

Floorplan
---------

The placed class partition is at 52.0% utilisation (target 52%), the update
partition at 53.9% (target 55%), and no instance of the top lies in its
northern 8%. All partitions stand within 10 um of a neighbour, pins sit on
their planned edges, and no signal routes above M6 in a partition or above M7
at the top. The damaged class database fails on its moved pin, turned SRAM and
cut chain.

Not run
-------

Idle power over full load, the top's static IR drop with a partition's added,
skew and insertion delay measured flat over all levels, and flat timing across
the hierarchy have no script yet.
