r06: whole sign-off runs of the partitions
==========================================

Both partitions were run through every check of the sign-off command on a
build of commit ``f5b3356`` from a clean checkout, with ``--record`` so that
``runs/signoff.csv`` holds their main figures. The top's whole run was not
made.

``lpm_class``
-------------

25 checks passed, among them bench, gatesim (24 runs on the synthesized and
final netlists from random and all-ones starts), coverage, mutants, equiv,
rtl, structure, crossings, slack, clocks, electrical, power, ir, drc and lvs.
Two failed, both on the pending list rather than the design::

    FAIL  routing      6 of 7 items passed, 339 s
            fail pending/rules/Metal_Spacing/M4: nothing fails under the pending row
            lpm_class:routing:rules/Metal_Spacing/M4: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row lpm_class:record: remove the row
    figures: ... power_mw=16.386 period_ns=1 setup_slack_ns=0.007588 hold_slack_ns=0.005927

The routing row had stood for the four M4 markers of r04, which the SRAM gap
removed. Both rows are gone from the pending list.

``lpm_update``
--------------

23 checks passed, among them gatesim, mutants, equiv, rtl, slack, clocks,
power (8.17 mW), ir, drc and lvs. The run before it had found 32 crossings with
no entry, four unread inputs not listed, and 68.4% line coverage, because the
partition's bench ran the workload alone. With the entries listed and all
twelve runs in the partition's bench, coverage and structure passed and only
stale pending rows failed. The crossing check then failed on the clears of the
synchronisers::

    fail synchroniser/u_cmd_fifo.write_gray: ... logic between stage 1 and
    u_cmd_fifo.g_write_sync[0].u_sync.stage[1] takes u_core_flush.acknowledge,
    u_core_flush.request, ...
    fail synchroniser/u_cmd_fifo.read_gray: tbl_ready_q to u_core_ready_sync.stage[0]:
    ... takes u_reg_reset.rst (a clear or an enable goes under gated_by)

Each synchroniser is cleared by the other side's flush state and, on the
register side, by the register reset. Those signals are now named under
``gated_by`` (commit ``dcdb267``), and a run of the crossing check alone then
failed only on its own stale pending row.

Final runs
----------

The whole runs were then made again on the same build, with the mended
configurations and pending list of commit ``0807230``, from a clone outside
the project folder, where the lock check has nothing to compare and is not
applicable (``signoff lock`` passes in the project folder)::

    SIGNOFF PASS lpm_class: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS lpm_update: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The record check compared 21 figures of the update partition with
``runs/signoff.csv`` and passed. Both partitions are therefore signed off at
their own level. The top is not, because its whole run has not been made.
