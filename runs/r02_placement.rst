r02: every level placed at 1.0 GHz
==================================

The flow ran from floorplan to placed timing for all three levels at commit
``b2ea33b`` with ``make place``, in about three minutes on four threads.
Timing is at SS in the functional mode with scan flops, clock gates, 5%
derates and the setup uncertainty in, and with ideal clocks. The top reads its
partitions' placed abstracts and Liberty views.

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilisation
     - Placed cells
     - Cell area (um2)
     - WNS (ps)
     - TNS (ps)
   * - ``lpm_class``
     - 157.2 x 172.8
     - 52.1%
     - 12,513
     - 2,091.5
     - +31.3
     - 0
   * - ``lpm_update``
     - 81.2 x 79.9
     - 53.5%
     - 16,549
     - 2,633.4
     - +40.9
     - 0
   * - ``lpm_top``
     - 649.7 x 406.1
     - 52.9%
     - 6,847
     - 972.5
     - +164.5
     - 0

The visited test of the update partition's 96-node table, from the candidate
registers through the match to the tail and the recorded-node mask, has
+137.8 ps of slack (arrival 799 ps). That is the check of review finding R8.

Partition ports
---------------

A first placement of the class partition, before the placement stage repaired
setup, missed by 92 ps on ``scan_out``: an output flop with a minimum-size
driver into the port's 10 fF load, against the 160 ps that a partition port is
given after the 30 ps uncertainty. The worst paths of both partitions are port
paths of this kind, because every partition port comes straight from a flop.
The placement stage now runs a setup repair that sizes and buffers these
drivers without restructuring logic, and the class partition's worst path
became this one::

    ua_data[29]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)   58.4   58.4
    rebuffer2447/Y (BUFx3_ASAP7_75t_SL)             30.1   88.5
    scan_out_buffer_1/Y (BUFx6f_ASAP7_75t_SL)        26.4  120.8
    scan_out[1] (out)                                      128.7
    data required time                                     160.0
    slack (MET)                                             31.3

The worst register-to-register path of the class is the SEC-DED correction
(``read_code`` to ``entry``), and of the update partition the hash of an
expanded entry into the candidate registers.

Not checked here
----------------

Hold, clock skew and insertion delay need the clock tree, and routing
congestion needs global routing. Neither stage exists yet at this run.
