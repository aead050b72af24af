# Raiatea-LPM

Raiatea-LPM is the IPv6 longest-prefix-match engine of a 400G DPU. It takes a
76-bit key (VRF and address bits 127:64) with a tag on a valid/ready link,
searches four route classes held in hashed SRAM buckets, falls back to the
VRF's default index, and returns a 32-bit next-hop record 12 cycles later.
Routes, defaults and records are written through an APB register port. The
block is built in ASAP7 at 1.0 GHz (SS corner) as a top level with four copies
of a class partition and one update partition, 37 SRAMs in all, and release
2.0 lays it out again at 1.1 GHz.

<img src="runs/lpm_top_1100mhz_routed.png" alt="Routed top level of release 2.0, base revision" width="480">

The block comes in two revisions of one design, with the same core, partitions,
SRAMs, pins and logic. The base outline is 663.552 x 414.72 um. The short
revision takes 8% of the base height off the north edge (663.552 x 381.54 um)
for a DPU floorplan that needs that strip. How to integrate either one is
described in [doc/integration.rst](doc/integration.rst).

Release 1.3 adds a sticky write-error flag, `STATUS[4]`, which records a write
that completed with `reg_pslverr` for software behind a bus that drops the
error, and `ID` reads 0x4C504D03. It was made in the metal layers of the 1.2
update partition alone: ten spare cells were wired up and the tie of revision
bit 0 was swapped, and no cell was added, moved or resized. Release 1.2 added
groups of spare cells to every level and reads the revision byte of `ID` from
tie cells that a metal change can swap. Release 1.1 added an even parity bit to
each default entry and reports its errors on `rs_error`. None of them changes
the pins, outline, partitions' places, latency or rate of 1.0.

## Release 2.0, the 1.1 GHz grade

Release 2.0 runs `core_clk` at 0.909 ns (1.1 GHz) at SS with exactly the
function of 1.3: the same RTL with the 1.1, 1.2 and 1.3 patches, registers,
`ID` 0x4C504D03, 12-cycle latency, SRAMs, outlines, partition places and
pins. Every level was laid out again with its own constraints
(`constraints/*_1100mhz.*.sdc`), and the spare groups are placed by a flow
stage before the clock tree. The plan is in [doc/plan.rst](doc/plan.rst),
section Speed grade 1.1 GHz, and what changes for integration in
[doc/integration.rst](doc/integration.rst), section Release 2.0.

All four 2.0 levels gave **SIGNOFF PASS** (r19, layouts of `841f597`): the
partitions with 30 checks passed and both tops with 31, with frozen tables
that hold ports, pins, pin order and outline to 1.3. The project's own checks
passed on both 2.0 tops. **Release 2.0 is not yet made**: `make signoff`
(which now signs off 2.0 and 1.3, with 1.0 to 1.2 under `make signoff-earlier`,
whose last run is r17) has not yet run from a clean checkout, so its wall time
and memory are not measured, and no release run, release commit or release
note of 2.0 exists yet. Nothing is left in [signoff/pending](signoff/pending).

| Target (specification) | Limit | Base 2.0 | Short 2.0 | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1.1 GHz (0.909 ns, 27.3 ps uncertainty) | top +116.6 ps, class +11.2 ps, update +15.2 ps | top +97.6 ps | r19 |
| Hold at FF | 10 ps uncertainty | top +8.5 ps, class +5.5 ps, update +6.3 ps | top +10.8 ps | r19 |
| Flat timing, whole block | 0.909 ns at SS, hold at FF | setup +48.1 ps, hold +5.3 ps, shift +711.0 ps | setup +48.1 ps, hold +5.5 ps | r19 |
| Lookup rate, latency | 961.5 M/s, 16 cycles | 961.538 M/s, 12 cycles | same bench | r19 |
| Clock insertion delay and skew, flat | 595 ps, 100 ps | `core_clk` 309.4 to 343.8 ps, skew 34.3 ps | 313.6 to 349.3 ps, 35.7 ps | r19 |
| Static IR drop with the worst partition | 3% per rail | 2.308% (VDD), 2.235% (VSS) | the same | r19 |
| Idle standard-cell power | 15% of full load | 9.06% (4.006 of 44.200 mW) | 8.96% (3.964 of 44.230 mW) | r19 |
| SLVT share | 32% per level and total | 11.76% total, class 12.70% | 11.86% total | r19 |
| Outline | 275,200 um2 (short 253,200) | 275,188 um2, as 1.3 | 253,172 um2, as 1.3 | r19 |
| Mutants with the extra bench | sign-off's bars | class 28 of 30, 19 of 20; update 30 of 30, 19 of 20 | | r19 |

The re-timing of the 1.3 layouts at 0.909 ns, which sized the job, is r18:
the class correction missed by 19.9 ps and the top's `tbl_rdata` path by
11.2 ps. The first 2.0 layout closed both without an RTL change. Known misses:
the mutant `u_sequencer.found` stuck at 1 survives, because no input at the
block's ports can give the class answer that it needs (hit clear with the
stash bit set), and the specification defines no outcome for it at the
partition's ports; it is listed in doc/design_review.rst.

## Release 1.3

All three 1.3 levels are **signed off**. Release 1.3 is commit `29467e4`.
`make signoff` with the release bars passed on a clean checkout of it (r17):
every level of 1.0, 1.2 and 1.3 and all eight tops (1.0, 1.1, 1.2 and 1.3 of
both revisions) gave **SIGNOFF PASS**, and the project's own checks passed for
all eight tops, in 3 hours 38 minutes with at most 26.9 GB in use. See the
[release note](doc/release.rst), which names the changed layers. Nothing is
left in [signoff/pending](signoff/pending).

- `lpm_update_metal` gave **SIGNOFF PASS** with 31 checks passed, and
  `lpm_top_metal` and `lpm_top_short_metal` with 32, among them equivalence
  with the resynthesized 1.3 netlists, the 1.3 testbench and its mutants, and
  a frozen table against each 1.2 database that holds the base layers, ports,
  pins, pin order, outline, placement, clock tree and every layer that the
  change does not touch (V4 and above in the partition, every layer in the
  tops) (r16, r17).
- The 1.2 base layers are used unchanged. Only M1 to M4 and V1 to V3 of the update partition change. The change
  rerouted 20 nets against the plan's estimate of 20 (goal 30) and moved no
  neighbour.
- The 1.3 views, with a spare table for each level that marks the used
  spares, stand in `views/*_metal/`, and what changes for integration is in
  [doc/integration.rst](doc/integration.rst), section Release 1.3.
- Sign-off counts one cell added and one removed in the update partition,
  where the layout has none: the count leaves out cells with no connected
  pin, and the bit 0 swap connects one tie cell and leaves the other open. The
  goals allow 1 for that reason, and the base layers item holds the layout.
- The 1.3 tops' DEF is the 1.2 tops' file as it stands. They carry no frozen
  table, since it would compare the file with itself; the partition's change
  is held by `lpm_update_metal`'s frozen table, and the levels check ties each
  top's GDS to that run (signed off again in r19).

| Target (specification) | Limit | Base 1.3 | Short 1.3 | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | top +77.2 ps, class +7.6 ps (1.2), update +16.1 ps | top +108.7 ps | r16 |
| Hold at FF | 10 ps uncertainty | top +12.7 ps, class +5.9 ps (1.2), update +5.6 ps | top +11.7 ps | r16 |
| New paths of the flag | `reg_clk`, 5 ns | flop setup +2,093.3 ps, hold +26.6 ps; `prdata[4]` +1,968.2 / +81.5 ps | same partition | r16 |
| `ID` and `STATUS[4]` | 0x4C504D03, interface section Write errors | bench passes; fails 6 of 12 runs on the 1.2 RTL | same bench | r16 |
| Mutants of the 1.3 copy | sign-off's bars | update partition 29 of 30, control 19 of 20; top 27 of 30, 19 of 20 | same | r16 |
| Cells added, removed, moved, resized | 0 in the layout | 0 (sign-off reads 1 added, 1 removed, see above) | 0 at the top | r16 |
| Nets rerouted | plan's estimate 20, goal 30 | 20 in the partition, 0 at the top | 0 at the top | r16 |
| SLVT share | at most 32% | 9.14% in total | 9.14% | r16 |
| Idle standard-cell power | 15% of full load | 8.77% (3.543 of 40.420 mW) | 8.79% (3.556 of 40.440 mW) | r16 |
| Flat timing, whole block | 1.0 GHz at SS, hold at FF | setup +68.4 ps, hold +5.9 ps, shift +799.4 ps and +5.9 ps | the same | r16 |
| Clock insertion delay and skew, flat | 595 ps, 100 ps | `core_clk` 314.3 to 343.4 ps, skew 29.1 ps | 313.9 to 353.7 ps, 39.7 ps | r16 |
| Static IR drop with the worst partition | 3% per rail | 2.126% (VDD), 2.170% (VSS) | 2.126%, 2.170% | r16 |
| Spare cells after the change | plan's distance | update 170 free and 10 used, 17.1 um; top 133.2 um | top 135.3 um | r16 |
| `make signoff`, every level of 1.0 to 1.3 and all eight tops | 5 hours | 3 hours 38 minutes, at most 26.9 GB in use | in the same run | r17 |

The figures of 1.3 come from r16, on the tree up to `29467e4`, and the release
run r17 of `29467e4` gave the same. Only what the change can move is listed;
everything else is as in 1.2 below.

## Release 1.2

All four 1.2 levels are **signed off**. Release 1.2 is commit `7cf4024`.
`make signoff` with the release bars passed on a clean checkout of it (r15):
every level of 1.0 and 1.2 and all six tops (1.0, 1.1 and 1.2 of both
revisions) gave **SIGNOFF PASS**, and the project's own checks passed for all
six tops, with the spare check of every 1.2 level, in 2 hours 46 minutes. See
the [release note](doc/release.rst). Nothing is left in
[signoff/pending](signoff/pending).

- `lpm_class_spare` and `lpm_update_spare` gave **SIGNOFF PASS** with 31
  checks passed, and `lpm_top_spare` and `lpm_top_short_spare` with 32, among
  them equivalence with the resynthesized netlists, the 1.2 testbench and its
  mutants, the frozen released ports, pins, pin order, outline, placement and
  clock tree, the ECO's size goals, DRC, LVS, timing, levels, rebuilt views and
  the record (r15).
- The project's checks passed on both 1.2 tops: flat timing at SS and FF in
  both modes, skew and insertion delay, IR with the worst partition, idle
  ratio, scan shift through all ten chains, four-state simulation with `ID`
  0x4C504D02, SLVT share, the floorplan check, the comparison of the two 1.2
  tops, and the spare check of all four 1.2 levels (r15).
- The 1.2 views, with a spare cell table for each level, stand in
  `views/*_spare/`, and what changes for integration is in
  [doc/integration.rst](doc/integration.rst), section Release 1.2.
- Known limits, among them the area-based distance of the groups and the
  first miss of the update partition's nets estimate, are listed in the
  release note.

The figures of 1.2 come from r14, on the tree of `fce8bae`, and the release
run r15 of `7cf4024` gave the same. Only what the ECO can move is listed;
everything else is as in 1.1 and 1.0 below.

| Target (specification) | Limit | Base 1.2 | Short 1.2 | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | top +77.2 ps (1.1: +77.2), class +7.6 ps, update +16.1 ps | top +108.7 ps (1.1: +108.7) | r14 |
| Hold at FF | 10 ps uncertainty | top +12.7 ps (1.1: +12.7), class +5.9 ps, update +5.6 ps | top +11.7 ps (1.1: +11.3) | r14 |
| Flat timing, whole block | 1.0 GHz at SS, hold at FF | setup +68.4 ps, hold +5.9 ps, shift +799.4 ps and +5.9 ps | setup +68.4 ps, hold +5.9 ps, shift +799.4 ps and +5.9 ps | r14 |
| Clock insertion delay and skew, flat | 595 ps, 100 ps | `core_clk` 314.3 to 343.4 ps, skew 29.1 ps | 313.9 to 353.7 ps, 39.7 ps | r14 |
| Static IR drop with the worst partition | 3% per rail | 2.126% (VDD), 2.170% (VSS) | 2.126%, 2.170% | r14 |
| Idle standard-cell power | 15% of full load | 8.77% (3.543 of 40.420 mW) | 8.80% (3.556 of 40.430 mW) | r14 |
| `ID` | 0x4C504D02 in 1.2 | read as 0x4C504D02 after power-on, after each reset and through a core reset | same bench | r14 |
| Spare cells | about 1% of each level, groups within the plan's distance | 144 per class (12 groups), 180 in the update partition (15), 96 in the top (8) | 96 in the top (8) | r14 |
| Largest distance from a logic cell to a group | 47.6, 20.8, 185.5 um (short 177.9 um) | class 35.0 um, update 17.1 um, top 133.2 um | top 135.3 um | r14 |
| ECO size | own estimate | class 156 added, 19 nets; update 363 added, 34 removed, 408 nets (estimate 400, goal then 450); top 104 added, 21 nets; nothing moved | top 104 added, 17 nets | r14 |
| SLVT share | at most 32% | 9.14% in total | 9.14% | r14 |
| Top's whole sign-off run | none | 21 min 59 s, 14.98 GB in the largest process | 20 min 9 s, 13.94 GB | r14 |
| `make signoff`, every level of 1.0 and 1.2 and all six tops | 5 hours | 2 hours 46 minutes, at most 27.6 GB in use | in the same run | r15 |

## Release 1.1

Both 1.1 tops are **signed off**. Release 1.1 is commit `1cf0f92`.
`make signoff` with the release bars passed on a clean checkout of it (r13):
every level, both 1.0 tops and both 1.1 tops gave **SIGNOFF PASS**, and the
project's own checks passed for all four tops, in 1 hour 54 minutes. See the
[release note](doc/release.rst). Nothing is left in
[signoff/pending](signoff/pending).

- `lpm_top_eco` (base) and `lpm_top_short_eco` (short) each gave
  **SIGNOFF PASS** with 32 checks passed, among them equivalence with the
  resynthesized netlist, the patched testbench and its mutants, frozen 1.0
  ports, pins, pin order, outline, placement and clock tree, the ECO's size
  goals, DRC, LVS, timing, levels, rebuilt views and the record (r13).
- The project's checks passed on both ECO databases: flat timing at SS and FF
  in both modes, skew and insertion delay, IR with the worst partition, idle
  ratio, scan shift through all ten chains, four-state simulation of the
  patched RTL, SLVT share, the floorplan check and the comparison of the two
  ECO tops (r13).
- The 1.1 views stand in `views/lpm_top_eco/` and `views/lpm_top_short_eco/`.
  What changes for integration is in [doc/integration.rst](doc/integration.rst),
  section Release 1.1.

The figures of 1.1 come from the runs of r12, on the tree of `e475061`, and
the release run r13 of `1cf0f92` gave the same. The flat, IR and idle rows come
from r13. Only what the ECO can move is listed; the partitions, the outline
and the pins are those of 1.0 below.

| Target (specification) | Limit | Base 1.1 | Short 1.1 | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | top on its partitions' views +77.2 ps (1.0: +77.2) | +108.7 ps (1.0: +108.7) | r12 |
| Hold at FF | 10 ps uncertainty | top +12.7 ps (1.0: +12.7) | +11.3 ps (1.0: +11.6) | r12 |
| Flat timing, whole block | 1.0 GHz at SS, hold at FF | setup WNS +68.4 ps, hold +5.9 ps, shift +802.5 ps and +5.9 ps | same | r13 |
| Clock insertion delay and skew, flat | 595 ps, 100 ps | `core_clk` 314.3 to 343.4 ps, skew 29.1 ps | 313.8 to 353.7 ps, 39.9 ps | r13 |
| Static IR drop with the worst partition | 3% per rail | 2.126% (VDD), 2.170% (VSS) | same | r13 |
| Idle standard-cell power | 15% of full load | 8.76% (3.543 of 40.420 mW) | 8.79% | r13 |
| Power in the workload | none | 156.82 mW at TT | 156.84 mW | r13 |
| New paths at SS and FF | 1.0 GHz, hold met | setup +363.5 ps or more, hold +26.0 ps or more | +347.7 ps, +25.5 ps | r12 |
| Lookup rate, latency | 875 M/s, 16 cycles | 875 M/s, 12 cycles | same | r12 |
| Default entry parity | every bit flip reported as specified | all 16 bits of valid and empty entries, pairs, class hits, rewrites, reset | same bench | r12 |
| ECO size | own estimate | 87 cells added, 6 removed, 0 moved, 202 nets rerouted | 87, 7, 0, 220 | r12 |
| Placed cells of the top | none | 10,200 (1.0: 10,119) | 10,172 (1.0: 10,092) | r12 |
| SLVT share | at most 32% | 9.26% in total | 9.25% | r12 |
| Scan chains | per clock, through the top | 10 chains shifted in simulation; chains 2, 3 and 4 longer by 1, 4 and 1 flops | same | r12 |
| Hold margin asked of the chain on `lk_` and `scan_in` | none | 4 ps with the 1.1 models (8 ps with 1.0's) | same | r11 |
| Top's whole sign-off run | none | 19 min 50 s, 14.9 GB in the largest process | 21 min 56 s, 14.9 GB | r12 |
| `make signoff`, every level and all four tops | 5 hours | 1 hour 54 minutes, at most 27.6 GB in use, 14.7 GB in the largest process | in the same run | r13 |

## Release 1.0

Both revisions of 1.0 are **signed off**. Every level gives SIGNOFF PASS, and
the project's own checks pass for both revisions.

Release 1.0 is commit `808e9ea`. `make signoff` with the release bars passed
on a clean checkout of it (r10), with the same figures as below; see the
[release note](doc/release.rst).

- `lpm_class` and `lpm_update` each gave **SIGNOFF PASS** (29 checks passed,
  the outline goal included) in `make signoff` from a clean checkout of
  `c80fec0` (r09).
- The base `lpm_top` gave **SIGNOFF PASS** (31 checks passed, levels, rebuilt
  views and record included) in the same run.
- The short `lpm_top` passed all 31 checks that judge the design in the same
  run, the frozen logic, ports and pin order of the base included, and failed
  only because the figure record had no row for it yet. It was run once more
  with `--record` on the same build (r09) and gave **SIGNOFF PASS** (31 checks passed, with the record not applicable in the run that writes it).
- The project's own checks pass for both revisions in the same run: flat timing
  at SS and FF in both modes, flat clock skew and insertion delay, the levels'
  IR drop added per rail, the idle power ratio, scan shift through all ten
  chains, four-state simulation, SLVT share, the floorplan check and the
  comparison of the two revisions, each with its failing case.
- `make handoff` builds the GDS, abstract, timing models, netlists, SPEF,
  constraints and pin table of both revisions, and checks the abstract and the
  models against the layout.
- The placed cell count is 83,737 (base) and 83,710 (short) against the
  requirements' trial estimate of about 126,000. The plan's size is corrected
  to the measured counts, because the design at `WAYS = 4` needs no more and no
  logic is added to reach a size (r01, and the plan's section Planned size).

The RTL is frozen at commit `ce1c6b6`, the last change to `rtl/`. Any later
change to the RTL needs a reason from a report, a review finding or a failing
test, named in its commit.

The figures below come from `make signoff` in a clean checkout of `c80fec0`
(r09), unless a row names another run. Later commits change the documents,
the record of figures, the final status check of `make signoff` and the
pending list. Each run is recorded in [runs/](runs/index.rst).

| Target (specification) | Limit | Base | Short | Run |
| --- | --- | --- | --- | --- |
| Core clock at SS | 1.0 GHz | flat setup WNS +68.4 ps; top on its partitions' views +77.2 ps | flat +68.4 ps; top +108.7 ps | r09 |
| Partitions at SS | 1.0 GHz | setup +7.6 ps (class), +16.0 ps (update) | same partitions | r09 |
| Hold at FF | 10 ps uncertainty | flat WNS +5.9 ps; top +12.7 ps; partitions +5.9 ps, +4.9 ps | flat +5.9 ps; top +11.6 ps | r09 |
| Scan shift at 100 MHz | met | flat setup +802.5 ps, hold +5.9 ps | flat +802.5 ps, +5.9 ps | r09 |
| Visited test of 96 nodes at SS | 1.0 GHz | placed slack +137.8 ps | same RTL | r02 |
| Lookup rate | 875 M/s | 875 lookups per microsecond at 1.0 ns, sustained workload | same | r09 |
| Lookup latency | 16 cycles | 12 cycles, longest seen in the workload | same | r09 |
| Placed cells | about 126,000 (trial estimate); planned 83,737 and 83,710 | 83,737 (4 x 13,880 + 18,098 + 10,119), taps and fill excluded | 83,710 (top 10,092) | r09 |
| SRAMs | 37 | 37 (WAYS = 4) | 37 | r01 |
| Class partition utilisation | 52% | 52.0% at placement | same partition | r09 |
| Update partition utilisation | 55% | 53.9% at placement, 56.3% routed, sized for the routed design (plan, section Update partition) | same partition | r09 |
| Outline | about 1.6 to 1 | 663.552 x 414.72 um (1.60), 275,188 um² | 663.552 x 381.54 um, 253,172 um² | r09 |
| Channels between partitions | at most 10 um | 8.64 um | 8.64 um | r09 |
| North strip | base: northern 8% free; short: 8% of the base height removed | core ends at 375.984 of 414.72 um | nothing north of 381.54 um; west, east and south pins, partitions and SRAMs where the base has them | r09 |
| Clock insertion delay | 595 ps | `core_clk` 314.3 to 343.4 ps flat; `reg_clk` 111.6 to 115.0 ps | `core_clk` 313.8 to 353.6 ps; `reg_clk` 99.7 to 103.0 ps | r09 |
| Clock skew | 100 ps | 29.1 ps (`core_clk`), 3.3 ps (`reg_clk`), flat | 39.9 ps, 3.3 ps | r09 |
| SLVT share | at most 32% | 9.27% in total, under 32% at every level | 9.26% | r09 |
| Static IR drop | 3% per rail | 2.126% (VDD), 2.170% (VSS): the top's 1.667% and 1.686% with the worst partition's 0.459% and 0.484% | 2.126%, 2.170% (top 1.666%, 1.686%) | r09 |
| Power in the workload | none | 156.8 mW at TT, partitions and SRAMs included | 156.8 mW | r09 |
| Idle standard-cell power | 15% of full load | 8.77% (3.542 mW idle, 40.390 mW at 875 M/s, TT) | 8.80% (3.555 mW, 40.410 mW) | r09 |
| Scan chains | per clock, through the top | 10 chains through every partition chain, all shifted in simulation | same chains in the base order | r09 |
| Top's whole sign-off run | none | 2,404 s, 26.6 GB in use at the peak | 2,308 s, 27.4 GB | r09 |

## Using the repository

You need the installed `signoff` command, which is the project's sign-off and
is required: only its SIGNOFF PASS counts as signed off. The four tools of the
main steps, their versions and the steps they run are listed in
[tools/README.rst](tools/README.rst). `build/` may be a link to a scratch
folder.

| Command | What it does |
| --- | --- |
| `make check` | The test command: testbench, coverage and mutants through sign-off, the 1.1 and 1.2 testbenches on their patched copies, every level placed, equivalence of the placed class netlist with the RTL, early sign-off of every level, the floorplan check, the comparison of the two revisions' floorplans, and the failing case of each check |
| `make eco-source`, `make eco-bench` | The patched copy of release 1.1 under `build/eco/src`, and its testbench through sign-off |
| `make spare-source`, `make spare-bench` | The patched copy of release 1.2 under `build/eco_spares/src`, and its testbench through sign-off |
| `make route-spares`, `make spare-check` | The 1.2 ECO of every level to GDS, and the spare check of each 1.2 level |
| `make synth` | Synthesis of every level |
| `make place` | Every level from floorplan to placed timing |
| `make` | Every level and both revisions of the top to GDS, both revisions of 1.1 and every level of 1.2 by ECO, and the hand-off views of all six tops and the 1.2 partitions |
| `make route` | Every level, both revisions of the top, both ECO tops of 1.1 and every level of 1.2 to GDS |
| `make signoff` | Everything that `make` builds, the whole sign-off run of each level of 1.0 and 1.2 and of all six tops, and the project's own checks of all six tops and the spare checks; 2 hours 46 minutes on this machine (r15). `SIGNOFF_FLAGS=--release` applies the release bars |
| `make handoff` | The hand-off views of both revisions of 1.0, 1.1 and 1.2 and of the 1.2 partitions under `build/handoff/`, with the abstract and the timing models checked against the layout |
| `make model-load-probe` | The timing models of every top against flat timing behind the constraints' driver, with the lumped-load term split out (r11) |
| `make project-checks` | For both revisions of 1.0, 1.1 and 1.2: scan shift simulation, four-state simulation, SLVT share, floorplan checks, flat timing with the clock budgets, the levels' IR drop per rail and the idle power ratio; the comparison of the two routed revisions of each release; the spare check of every 1.2 level; each with its failing case, and the failing cases of the hand-off checks. Run it after the sign-off runs, whose views and reports it reads |

## Documents

- [doc/integration.rst](doc/integration.rst): how to integrate either revision into the DPU
- [doc/release.rst](doc/release.rst): the release notes of 1.2, 1.1 and 1.0
- [doc/plan.rst](doc/plan.rst): the specification of the implementation, with floorplan, clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, commands and responses
- [doc/design_review.rst](doc/design_review.rst): review findings and the tests that cover them
- [doc/testplan.rst](doc/testplan.rst): testbench runs
- [runs/index.rst](runs/index.rst): the runs table and run records
