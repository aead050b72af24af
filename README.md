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

The design is **not signed off**. Every level gives SIGNOFF PASS in the base
outline, and two targets of the specification are open: the placed cell count
and the short revision.

- `lpm_class` and `lpm_update` each gave **SIGNOFF PASS** (28 checks passed,
  lock included) in `make signoff` from a clean checkout of `34a22a0` (r07).
- `lpm_top` gave **SIGNOFF PASS** (29 checks passed, lock and levels included)
  in a whole run on the project's build of the same commit (r07).
- The project's own checks pass on the same build: flat timing at SS and FF in
  both modes, flat clock skew and insertion delay, the levels' IR drop added
  per rail, the idle power ratio, scan shift through every chain, four-state
  simulation, SLVT share and the floorplan check, each with its failing case
  (r08, r05).
- Open: 83,970 placed cells against about 126,000, because the design needs no
  more and no logic is added to reach a size (r01), and the second revision
  with the north edge 8% further south, which is not built.

What is open stands in [signoff/pending](signoff/pending) with its figure.

The RTL is frozen at commit `ce1c6b6`, the last change to `rtl/`. Any later
change to the RTL needs a reason from a report, a review finding or a failing
test, named in its commit.

The figures below come from commit `34a22a0`, built with `make signoff` from a
clean checkout and in the project's build folder, whose final DEF, netlists and
Liberty views are the same byte for byte, unless a row names another run. Each run is recorded in
[runs/](runs/index.rst).

| Target (specification) | Limit | Measured | Run |
| --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | flat setup WNS +68.4 ps over all levels; sign-off per level +7.6 ps (class), +16.0 ps (update), +77.2 ps (top, on its partitions' views) | r07, r08 |
| Hold at FF | 10 ps uncertainty | flat hold WNS +5.9 ps; sign-off per level +5.9 ps (class), +4.9 ps (update), +12.7 ps (top) | r07, r08 |
| Scan shift at 100 MHz | met | flat setup +802.5 ps, hold +5.9 ps | r08 |
| Visited test of 96 nodes at SS | 1.0 GHz | placed slack +137.8 ps | r02 |
| Lookup rate | 875 M/s | 875 lookups per microsecond at 1.0 ns, sustained workload | r03 |
| Lookup latency | 16 cycles | 12 cycles, longest seen in the workload | r03 |
| Placed cells | about 126,000 | 83,970 after routing (4 x 13,880 + 18,098 + 10,352), taps and fill excluded; the design needs no more, see r01 | r07 |
| SRAMs | 37 | 37 (WAYS = 4) | r01 |
| Class partition utilisation | 52% | 52.0% at placement | r08 |
| Update partition utilisation | 55% | 53.5% at placement | r02 |
| Outline | about 1.6 to 1 | 663.6 x 414.7 um (1.60) | r08 |
| Channels between partitions | at most 10 um | 8.64 um | r02 |
| Northern 8% free of partitions and macros | required | core ends at 376.0 of 414.7 um | r04 |
| Clock insertion delay | 595 ps | `core_clk` 314.3 to 343.4 ps flat over 17,099 register and macro clock pins; `reg_clk` 111.6 to 115.0 ps | r08 |
| Clock skew | 100 ps | 29.1 ps (`core_clk`), 3.3 ps (`reg_clk`), flat | r08 |
| SLVT share | at most 32% | 9.4% in total, under 32% at every level | r05 |
| Static IR drop | 3% per rail | 2.13% (VDD) and 2.17% (VSS), the top's 1.67% and 1.69% with the worst partition's 0.46% and 0.48% added | r07 |
| Idle standard-cell power | 15% of full load | 8.77% (3.541 mW idle, 40.390 mW at 875 M/s, TT) | r08 |
| Scan chains | per clock, through the top | 10 chains at the top through every partition chain, every chain shifted in simulation | r05, r07 |

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
is required: only its SIGNOFF PASS counts as signed off. The four tools of the
main steps, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder.

| Command | What it does |
| --- | --- |
| `make check` | The test command: testbench, coverage and mutants through sign-off, every level placed, equivalence of the placed class netlist with the RTL, early sign-off of every level, the floorplan check and its failing case |
| `make synth` | Synthesis of every level |
| `make place` | Every level from floorplan to placed timing |
| `make route` | Every level to GDS |
| `make signoff` | Every level to GDS, the whole sign-off run of each, and the project's own checks |
| `make project-checks` | Scan shift simulation, four-state simulation, SLVT share, floorplan checks, flat timing with the clock budgets, the levels' IR drop per rail and the idle power ratio, each with its failing case; run after the sign-off runs, whose views and reports it reads |

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the implementation, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and responses
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/testplan.rst](doc/testplan.rst): testbench runs
- [runs/index.rst](runs/index.rst): the runs table and run records
