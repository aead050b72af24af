# Raiatea-LPM

Raiatea-LPM is the IPv6 longest-prefix-match engine of a 400G DPU. It takes a
76-bit key (VRF and address bits 127:64) with a tag on a valid/ready link,
searches four route classes held in hashed SRAM buckets, falls back to the
VRF's default index, and returns a 32-bit next-hop record 12 cycles later.
Routes, defaults and records are written through an APB register port. The
block is built in ASAP7 at 1.0 GHz (SS corner) as a top level with four copies
of a class partition and one update partition, 37 SRAMs in all.

![Routed top level](runs/lpm_top_routed.png)

## Status

The design is **not signed off**. The RTL, the reference model, the testbench,
the constraints and the flow from synthesis to GDS stand for every level at
full size, and every level is placed, routed and merged to GDS at 1.0 GHz.

- `lpm_class` and `lpm_update` each gave **SIGNOFF PASS** in a whole sign-off
  run on a clean build of `f5b3356` with the configurations of `0807230`
  (r06). Those runs were made in a clone outside the project folder, where the
  lock check is not applicable; `signoff lock` passes here.
- The whole sign-off run of `lpm_top` has not been made. A run of its slack,
  electrical, placement, clocks and routing checks passed all but the port
  buffer rule on three ports; the flow now buffers every switching port, and
  that check has not been run again (r04).
- The project's scripts for flat timing across the levels, flat skew and
  insertion delay, the top's IR drop and the idle power ratio are not written
  yet, and the short revision is not built.

What is open stands in [signoff/pending](signoff/pending) with its figure. The
RTL is not frozen yet.

The layout figures below come from commit `f5b3356`, built from a clean
checkout with `make route`, unless a row names another run. Each run is
recorded in [runs/](runs/index.rst).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | routed setup WNS +7.7 ps (class), +14.0 ps (update), +125.7 ps (top, on its partitions' views) | r04 |
| Hold at FF | 10 ps uncertainty | routed hold WNS +6.5 ps (class), +5.2 ps (update), +10.2 ps (top) | r04 |
| Visited test of 96 nodes at SS | 1.0 GHz | placed slack +137.8 ps | r02 |
| Lookup rate | 875 M/s | 875 lookups per microsecond at 1.0 ns, sustained workload | r03 |
| Lookup latency | 16 cycles | 12 cycles, longest seen in the workload | r03 |
| Placed cells | about 126,000 | 83,713 after routing (4 x 13,880 + 18,098 + 10,095), taps and fill excluded; the design needs no more, see r01 | r04 |
| SRAMs | 37 | 37 (WAYS = 4) | r01 |
| Class partition utilisation | 52% | 52.1% at placement | r02 |
| Update partition utilisation | 55% | 53.5% at placement | r02 |
| Outline | about 1.6 to 1 | 663.6 x 414.7 um (1.60) | r04 |
| Channels between partitions | at most 10 um | 8.64 um | r02 |
| Northern 8% free of partitions and macros | required | core ends at 376.0 of 414.7 um | r04 |
| Clock insertion delay | 595 ps flat | 194.1 ps from the top's port to the partition clock pins, then 194.7 ps (class) and 178.5 ps (update) inside; about 389 ps summed, not measured flat | r04 |
| Clock skew | 100 ps flat | 17.5 ps (class), 21.6 ps (update), 24.3 ps between partition clock pins, 19.0 ps among the top's registers; not measured flat | r04 |
| SLVT share | at most 32% | see r05, under 32% at every level and in total | r05 |
| Static IR drop | 3% per rail | the partitions pass sign-off's 1.0% share; the top's drop, with a partition's added, is not run | r05 |
| Idle standard-cell power | 15% of full load | not measured | |
| Scan chains | per clock, through the top | 10 chains at the top, every chain shifted in simulation | r05 |

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
is required: only its SIGNOFF PASS counts as signed off. The four tools of the
main steps, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder.

| Command | What it does |
| --- | --- |
| `make check` | The test command: testbench and mutants through sign-off, every level placed, equivalence of the placed class netlist with the RTL, early sign-off of every level, the floorplan check and its failing case |
| `make synth` | Synthesis of every level |
| `make place` | Every level from floorplan to placed timing |
| `make route` | Every level to GDS |
| `make signoff` | Every level to GDS, the whole sign-off run of each, and the project's own checks |
| `make project-checks` | Scan shift simulation, four-state simulation, SLVT share and floorplan checks, each with its failing case |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the implementation, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and responses
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/testplan.rst](doc/testplan.rst): testbench runs
- [runs/index.rst](runs/index.rst): the runs table and run records
