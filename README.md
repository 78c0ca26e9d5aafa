<!-- ========================================================================
     README.md  Heimaey-CIDR block overview and status
     ======================================================================== -->

# Heimaey-CIDR

Heimaey-CIDR is the cache-ID virtualization and tag-remap unit of a
four-host CXL switch. It lets four hosts share four CXL.cache accelerators:
device-to-host requests get a host tag and a host-local cache ID, and
host-to-device responses get the device's CQID and cache ID back from a
SEC-DED protected remap table. The unit is built on ASAP7 for 1.125 GHz
(889 ps) as a top `cidr` with four copies of the hardened partition
`cidr_host` (`u_host0` to `u_host3`) and 28 register-file SRAMs.

![Routed top level, four partitions over the crossbar strip](doc/figures/cidr_routed.png)

The picture is the routed top of release 2.0 (placement density), made in
run R10 from a clean checkout of commit `1dc0278`.

## Releases

Each release is named by its commit. The repository builds all five
(`make release-2.0` is described under Release 2.0):
`make release-1.0` builds the layouts of release 1.0 from its own copies
of the RTL files that 1.1 changed (`release/1.0`), `make release-1.1`
makes release 1.1 from them, `make release-1.2` makes release 1.2 from
release 1.1's routed databases, and `make release-1.3` (part of `make
signoff`) makes release 1.3 from release 1.2's routed databases. Releases
1.1 and 1.2 read their own copies of the two RTL files that 1.3 changed
(`release/1.2`).

| Release | Commit | Signed off in | What it is |
|---|---|---|---|
| 1.0 | `884d1de` | R4, `make signoff` from a clean checkout of `6a3859f` | the unit as specified, RTL frozen at `ecdebd0` |
| 1.1 | `509d0a0` | R5, `make signoff` from a clean checkout of `bb903cd` | 1.0 with the double-bit error logs `DED_LOG0` and `DED_LOG1` of each partition, added as a functional ECO on 1.0's routed databases |
| 1.2 | `87410e1` | R6, `make signoff` from a clean checkout of `d8d51d3` | 1.1 with spare cells at both levels, placed as an ECO on 1.1's routed databases |
| 1.3 | `d8d908c` | R8, `make signoff` from a clean checkout of `f33b48f` | 1.2 with `DED_LOGl.OVERRUN`, a clear of each log on write, and `PARAMS.REVISION`, made as a metal-only ECO on 1.2's spares |
| 2.0 | `96dd4dc` | R10, `make signoff SIGNOFF_FLAGS=--record` from a clean checkout of `1dc0278`, then `--release` | 1.3's function laid out anew at both levels for power and margin, with the top's outline and pins of 1.3, and a held host request dropped when the ports close after BIST; power 31.7 mW over its target over the measuring window, flat setup 1.3 ps short |
| 2.0, before the BIST fix | `eeae82a` | R9, `make signoff` from a clean checkout of `0cd5155` | superseded: a held host request stayed valid through BIST, and power was counted over the whole workload run |

## Release 2.0

Release 2.0 is a new full-mask implementation of release 1.3's function,
laid out anew at both levels to cut power and recover timing margin
(specification, section 21), with one change of function: a host request
held at the pins by a low ready now falls when the ports close after BIST,
as in reset, and never transfers before `rst_n` (interface specification,
section 4.2). Its release commit is `96dd4dc`, which differs from
`1dc0278` in documents, the sign-off record and the open items. It is
**signed off at both levels** in run R10, with two
targets missed: the unit's power is 176.7 mW against 145 mW, and flat
setup is +23.7 ps against +25 ps. Power and IR drop are counted over the
workload run's 1,500-cycle measuring window, in which every lane runs at
full rate, as the locked limits ask. `make release-2.0` builds it in
`build/2.0` from the RTL in `rtl/`, `make signoff` signs it off and runs
the project's checks on it, and `make handoff-2.0` makes its hand-off
folders, whose activity files cover the same window.

`make signoff-releases` rebuilds releases 1.0 to 1.3 with their own checks
(release 1.0's digests, the kept files, the mask compares and the
metal-patch paths). It is outside CI, and it passed at commit `1dc0278`,
where releases 1.0 to 1.3 read their own copies of the RTL files that
release 2.0 changed, the request path among them (`release/1.3`).
Release 1.3 stays judged by its sign-off run R8 and its own configurations
in `signoff/release-1.3`. The earlier release 2.0 commit, `eeae82a` (run
R9), kept a held host request valid through BIST and counted power over
the whole workload run; its layout is not rebuilt at later commits.

In run R10 (`runs/R10_signoff.rst`), `make signoff
SIGNOFF_FLAGS=--record` on a clean checkout of commit `1dc0278` built both
levels, gave SIGNOFF PASS for the partition (28 checks) and the top (29
checks), and ran the project's scripts, all of which passed except the
top's spare report (below). `signoff run --release` then passed at both
levels on the same build (29 and 30 checks), and `make handoff-2.0` built
both levels' views from it once `make ir-record-LEVEL` had drawn the IR
maps again from the newer reports. CI passed on `1dc0278`. The
layouts come from trials W1 to W3 (`runs/W1_power_window_trials.rst`):
over the window the partition's SRAM clock buffers, each at a row end
beside its SRAM, reached 0.674% of drop against 0.5%, and the rail under
device 0's and device 1's south SRAMs 2.39% at the top against 1.9%. Each
SRAM clock buffer now stands on the nearest M5 strap pair, and the top's
SRAM grid lets the core grid's M5 straps reach the rails under the SRAMs.

| Target of release 2.0 | Release 2.0 before the fix (R9) | Release 2.0 (R10) |
|---|---|---|
| Unit power, power-virus workload, at most 145 mW | 145.12 mW over the whole run | 176.7 mW over the measuring window, sign-off `power_mw` (**missed**) |
| Setup at SS, partition / top / flat, at least +25 ps | +40.8 / +43.5 / +35.6 ps | +35.7 / +38.8 / +23.7 ps (flat **missed**) |
| Hold at FF, partition / top / flat, at least +8 ps | +11.96 / +13.5 / +12.2 ps | +12.36 / +11.8 / +9.0 ps |
| Flat clock insertion and skew, at most 595 and 100 ps | 424.5 to 476.3 ps, 51.8 ps | 412.8 to 479.4 ps, 66.6 ps |
| Static IR drop, partition / top share, at most 0.5% / 1.9% | 0.38% / 1.82% over the whole run | 0.369% / 1.705% over the window |
| Top cells after layout | 63,290 | 60,157 |
| Partition power | 22.347 mW over the whole run | 26.181 mW over the window |
| Top's outline, pins and pin order | equal to release 1.3's | equal (`make check-top-pins`) |
| Host request held through BIST | kept its valid and transferred | falls when the ports close, `make bist-hold` (CI) and the top's sign-off bench |

The levers (specification, section 21.2) are the clock gates of the
release merge queues and of the outstanding bits and the copies of
`ports_closed` (RTL, each proved equal to release 1.3's module by `make
change-proofs`), spare groups placed before routing, no crosstalk repairs
by the router, the top's trees without BUFx12f with hold repaired on the
global routes only, and setup slack above a margin given back for power
after the tree. They were measured over the whole workload run; none has
been tried on the windowed figure. Release 1.3's power by group, its cells
by stage and its flat paths by cause are in `runs/B1_power_breakdown.rst`,
and the trials in `runs/N1_release20_trials.rst`.

Open in `tb/pending`:
- Power: 176.7 mW over the measuring window against 145 mW. The 28 SRAMs
  take 89.5 mW (3 mW a macro and their leakage), which no layout or RTL
  change may lower, the partitions' own cells 4 x 10.5 mW and the top's
  45.2 mW.
- Flat setup: +23.7 ps against +25 ps, on `ahb_hrdata[28]` through four
  hold buffers that the repairs put on the port path; the top's own
  sign-off timing reads that port above +38.8 ps.
- The top's spare report fails its lattice check at four points, and one
  repair buffer lies 20.3 um from the nearest group against 16.5 um:
  repairs after placement put cells near points that had no logic when
  the groups were placed, and a group at every point with rows would
  exceed the 2% area budget. The flop reach of 28 um holds for every top
  cell.
- Five mutants of release 2.0's new RTL lines survive the locked bench.
  The locked bench has no case for the closing fix; the project's bench
  catches its removal on every host lane (`make bist-hold-bad`).

Weaknesses found on the way and not mended:
- The top's global-route overflow in the strip over device 0's and device
  1's SRAMs moved from 609 to 6,837 tracks with small changes of the
  partition's views (trials W1 and W2), so its routability margin there
  is thin.
- The top's VDD straps below the south SRAMs still end at the rail at
  3.24 um; the two rails above it are fed from beyond each pair of SRAMs.
- The review of release 2.0 (design review, section 8) read trial
  N5, with the SRAM port gates, and not R9's or R10's build.

## Status of release 1.3

Release 1.3 was signed off before release 2.0. In run R8, `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`f33b48f` rebuilt release 1.0 at both levels, checked it against its
recorded digests, made releases 1.1 and 1.2 from it, made release 1.3 by
the metal-only stage of each level, and gave SIGNOFF PASS for the
partition `cidr_host` (29 checks passed) and for the top `cidr` (30
checks passed), and every project script passed. `signoff run --release`
passed at both levels on R8's build, and `make handoff` built the views
of both levels from it. `signoff/pending` lists nothing. The release
commit differs from `f33b48f` in documents and the sign-off record only.
The run before it, R7 (`e18275d`), passed sign-off at both levels but
failed both mask compares, because `make signoff` made release 1.2's
routed databases and not their GDS (`runs/R8_signoff.rst`). The
commits after the release commit name it here and make CI's check of the
release sources read make's commands from a file, since `grep -q` on a
pipe could end make with SIGPIPE, which failed one CI run.

Release 1.3 makes one change that software sees, in the metal layers
alone. `DED_LOGl` of each partition gets `OVERRUN` (bit 30), set by a drop
while `VALID` is 1, and a write to the log clears its `VALID` and
`OVERRUN`; a drop in the cycle of the write is the first after the clear
(interface specification, section 6.2). `PARAMS.REVISION` (bits 23:16)
reads 0x13, where releases 1.0 to 1.2 read zero. The patch of each level
is written as gates of the spare mix (`eco/1.3`), found on release 1.2's
layout netlist and proved on all patterns of its support by
`scripts/metal_patch.py`. The stage (`flow/metal_eco.tcl`) takes the
nearest free spares, 21 gates, 3 flops and 3 buffers from 5 groups in
the partition and 5 gates from 2 groups at the top; clocks each taken flop
from the nearest `clk` leaf and stitches it into the chain ahead of the
nearest scan flop; and routes only the nets whose pins changed (55 and
14), with every other net held and its wires compared with release 1.2.
No cell is added, removed, moved or resized, fill included, and only
M1 to M6 (partition) and M1 to M7 (top) and their vias change
(specification, section 20; runs M1 to M4, `runs/M1_metal_stage.rst`).
The stage and its checks were seen to fail on bad inputs (run E6).

The table below lists the targets against what has been measured. Every
figure names the run that made it: R8 is release 1.3's run above, R6 the
run of `make signoff` from a clean checkout of `d8d51d3` that signed off
release 1.2, and the other runs are the flow runs of `runs/`, whose
records name their settings. Where a figure moved with release 1.3, the
1.2 figure of R6 stands beside it. Routed figures are after extraction,
setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% OCV and 27 ps of uncertainty. SRAM figures rest on the kit's
typical-only view and are estimates. Cell counts are synthesis's and do
not count spares.

| Target | Limit | Release 1.3 (R8) | Release 1.2 where it moved (R6) |
|---|---|---|---|
| Sustained requests a cycle, lowest partition | 2.0 | 2.000, bench `workload` (each partition lane fed by one device lane) | |
| H2D latency without contention | at most 8 cycles | 6, bench `latency` | |
| One partition lane to a single device | 1 response a cycle | 64 in 64 cycles | bench `latency`, `ebc30d5` |
| Host turnaround that still sustains 2.0 (768 tags) | stated in the specification | 371 cycles, bench `exhaustion` | |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels, after the listed exclusions | |
| Mutants caught, all / control | 85% / 70% | partition 100% / 95%, top 93.3% / 100%; the partition's survivor is proved equivalent | |
| Mutants of release 1.3's new RTL lines | every one caught | 22 of 22, `make new-line-mutants` (CI) | none |
| Setup at 889 ps, partition | no violation | +22.4 ps | +22.9 ps |
| Hold, partition | no violation | +10.3 ps | |
| Static IR drop, partition | at most 0.5% a rail | 0.33% VDD, 0.40% VSS at 23.6 mW | |
| Setup at 889 ps, top | no violation | +23.9 ps | |
| Hold, top | no violation | +8.5 ps | |
| Paths through the metal patch, setup / hold | the patch margins, 25 ps / 6 ps | partition +79.6 / +20.9 ps, top +40.0 / +65.2 ps, `make metal-paths-LEVEL` | none |
| Registers on port paths near the mean clock arrival | within 5% of the period | pass at both levels | |
| Static IR drop, top | at most 1.9% a rail | 1.39% VDD, 1.44% VSS at 152.8 mW | |
| Power-virus activity annotated, top / partition | at least 95% of pins | 100% of 241,936 / 100% of 87,779 | 241,931 / 87,752 pins |
| DRC and LVS, both levels | clean | clean (DRC on the windows that the command draws) | |
| Router DRC markers, partition / top | 0 | 0 / 0 | |
| Flat timing over the hierarchy, every mode, both corners | no violation | setup +9.6 ps, hold +8.6 ps, `make flat-checks` | |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | 420.7 to 478.5 ps, 57.7 ps, `make flat-clock`, the taken spare flops among the sinks; the spare flops left, on no clock, are named | |
| SLVT share, partition / top / unit | at most 32% | 3.45% / 5.98% / 4.60%, `make slvt-share`, spares apart | |
| Scan chains, shift simulation | every flop on a chain | 4 chains and 21 chains, all match; partition chains 1 and 2 hold 1,159 and 1,180 flops, chain 2 no longer inverted; the spare flops left, tied off, are named off the chains | chains 1 and 2: 1,157 and 1,179 |
| No unknown control output after reset | none | none at either level, `make netlist-checks` | |
| Frozen start, partition | release 1.2's base layers, pins, pin order and outline kept | pass: 0 cells added, 0 removed, 0 resized, 0 moved, 55 nets routed again | release 1.1's placement and more: 440 added, 40 nets |
| Frozen start, top | the same, on release 1.2's top | pass: 0 cells added, 0 removed, 0 resized, 0 moved, 14 nets routed again | 1,551 added, 141 nets |
| Changed masks, partition / top | metal layers of the routing alone | M1 to M6 and V1 to V5 / M1 to M7 and V1 to V6, no base layer, `make mask-diff-LEVEL` | none |
| Equivalence with the release 1.3 RTL, both levels | proved | pass, sign-off `equiv` at both levels | release 1.1 RTL |
| Spare groups, partition / top | about 1.5%, at most 2% of standard-cell area | 40 groups, 440 cells, 1.54% / 141 groups, 1,551 cells, 1.77%; taken by release 1.3: 27 from 5 groups / 5 from 2 groups; left: 413 / 1,546, `make spare-report-LEVEL` | none taken |
| Reach of the spare gates left, largest / 95th percentile | 17.8 um | partition 23.3 / 13.9 um (the groups beside the logs lost their inverters and buffer), top 19.7 / 10.6 um | 13.7 / 10.2 um, 15.4 / 10.7 um |
| Reach of the spare flops left, largest / 95th percentile | 28 um | partition 21.4 / 13.1 um, top 37.3 / 19.9 um (680 cells beyond, see below) | partition 14.3 / 10.9 um |
| Partition starting utilization | 54% | 53.6% (63.288 x 123.930 um) | |
| Outline about 2:1, top | 1.8 to 2.2, at most 62,000 um2 | 334.64 x 183.87 um, 1.82:1, 61,530 um2, `make check-floorplan-cidr` | |
| Outline, partition | about 1:2, at most 7,850 um2 | 63.288 x 123.930 um, 1:1.96, 7,843 um2 | |
| Top channels | at most 12 um | 10.15 um | |
| Cells, partition / top (synthesis) | 44,000 / 36,000, synthesis up to 1.5 times | 16,789 / 39,218 (release 1.3's RTL) | 16,714 / 39,221 |
| Power at the power-virus activity | estimate 150 mW | 152.8 mW | |
| Sign-off | SIGNOFF PASS at every level | partition PASS (29 passed), top PASS (30 passed); `--release` passed at both | |

Short excerpts of the sign-off reports are in `runs/R8_signoff.rst` (and
for releases 1.2, 1.1 and 1.0 in `runs/R6_signoff.rst`,
`runs/R5_signoff.rst` and `runs/R4_signoff.rst`).

What is closed:

- Specification, interface, review and integration documents (`doc/`),
  protocol models (`formal/`), Python reference model (`model/`).
- RTL of both levels at `TAGS_PER_HOST` = 768, frozen, with the changes
  of releases 1.1 and 1.3 (specification, section 17).
- Testbench: its runs pass in Verilator and in the simulator's four-state
  mode, from any start state; bench, coverage, mutants and gate-level
  simulation pass at both levels in the sign-off command. The `ded_clear`
  run clears each log with no drop, after one and after two drops, with
  drops on both halves in one cycle, and sweeps a drop on the same and on
  the other half across the cycle of the clear, read at the pins; the
  `registers` and `ded_clear` runs read `PARAMS.REVISION`. The 22
  mutants of the new RTL lines are caught (`make new-line-mutants`). The
  project's own bench of the top (`tests/bench`) holds a host request at
  the pins through a BIST start on every host lane; the top's sign-off
  runs it beside the locked bench.
- Release 1.1 as a functional ECO: the patch script, the partition's ECO
  stage, the top's merge and the digests of release 1.0 as rebuilt
  (`release/1.0/layout.sha256`, `make check-release-1.0`).
- Release 1.2's spare cells: the plan (specification, section 19), the
  spare stage of each level, the frozen sections of both sign-off
  configurations on release 1.1's routed layouts, the spare report of
  each level (count, share, reach of every kind, the lattice rebuilt from
  the rows, ties and open outputs), the spare flops named off the scan
  chains and the flat clock check, spares counted apart in the SLVT share
  and the stage summaries, and the generated lists of groups in the
  integration notes, section 8.2. Both ECO stages were seen to fail on a
  negative slack, and the spare stage on a changed wire (`make eco-fail`,
  run E5).
- The partition's surviving mutant, which inverts `eligible[7]` in the
  response queue (number 109 in R5, 108 in R4), is proved equivalent to
  the design by `make mutant-equivalence` (specification, section 15.5),
  which CI runs with its failing case on entry 6. Mutant 101 of R4, lane
  1's `in_range` held at 1, is caught by the bench's `errors` run (number
  102 in R5).
- The top's outline at 1.82:1 within the die-area goal, the clock trunk
  along the strip, both levels routed to GDS, every port buffered, and
  sign-off in every mode (`func`, `shift`, `mbist`) at the slow, typical
  and fast corners (runs T45, T50, R4).
- The power grid on the wide die: 28 bumps, the feed points read from the
  layout, the hot spots of both levels recorded in the specification,
  section 13, and the IR maps in `doc/figures`, made again from R10.
- Release 1.3 as a metal-only ECO: the plan (specification, section 20),
  the patch of each level (`eco/1.3`) written as gates of the spare mix
  and proved on all patterns of its support by `scripts/metal_patch.py`,
  the metal-only stage of each level, the frozen sections of both sign-off
  configurations on release 1.2's routed layouts with `base_layers`, pins,
  pin order and outline kept, `equiv` against the synthesis of release
  1.3's RTL, the slack through every net of the patch against the patch
  margins, the mask compare of releases 1.2 and 1.3 (`make
  mask-diff-LEVEL`), the spares taken and left in the spare report, and
  the hand-off notes of integration, section 8.3. Review finding C10
  (patches found by random simulation) does not apply to release 1.3's
  patch, which is written by hand and proved; it stays open for release
  1.1's patch script.
- The project's own scripts: scan shift through every chain and four-state
  reset of both final netlists, flat timing over the hierarchy in every
  mode at both corners, flat clock insertion and skew, the SLVT share, the
  IR hot-spot record, the bump feed points, the floorplan check of both
  levels, the spare report of both levels, the top's kept files of
  release 1.1, release 1.0's digests, the slack through the metal patch,
  the mask compare and the mutants of release 1.3's new lines. Each was
  seen to fail on a bad input.
- `make signoff` and `make handoff` (the hand-off views of both levels,
  listed in the integration notes, section 8, with what releases 1.1 to
  1.3 changed for integration in sections 8.1 to 8.3).

What is open, with its reason:

- The ECO's patch rebuilds the read multiplexer of the twelve changed bits
  (167 cells) rather than adding the new words to it, so the partition's
  setup margin fell from +32.6 to +22.7 ps (review finding C3). A search
  for one new net to join to each old input saved at most 11 cells.
- Release 1.1's patch script finds changed logic by random simulation and
  proves nothing itself; sign-off's `equiv` proves the final netlist
  (review finding C10). Release 1.3's patch is written by hand instead.
- Release 1.3's patch script proves each changed register's next state on
  all patterns of its support, except where the support is too wide: the
  read data bit 9 register, whose rewired gate input is proved instead
  and the register held on random patterns. It proves the patch on one
  of the nets that compute a signal, and the stage may join an equal one
  nearer the spare; they are equal in function mode only. No project
  script proves the netlist that the stage built; sign-off's `equiv` does,
  in function mode (review finding G3).
- Three of the partition's spare groups beside the logs gave up both
  inverters and the buffer to release 1.3, so the nearest spare inverter
  or buffer left is beyond the 17.8 um reach for 356 and 385 of the
  partition's 19,747 function cells (up to 23.3 um); each kind still
  passes on its 95th percentile (13.3 and 13.9 um).
- Some legs of release 1.3's partition patch are 20 to 53 um long, beyond
  the 17.8 um reach, since the logs and the read data registers lie about
  50 um apart; the paths keep +79.6 ps of setup or more (specification,
  section 20.5).
- The bench's sweep of a clear against the other half's drop meets the
  dropping half's `VALID` at 0 in one step of each pairing, and never
  sweeps a drop onto an `OVERRUN` already set, nor drops on both halves in
  the cycle of a clear; those are checked at fixed times only. The `trst`
  case runs inside the `reset` run, as the sign-off command takes at most
  twelve runs.
- The crossbars' M2 wires over the upper middle of the top's strip leave
  no site for a spare flop, whose cell has M2 shapes on five of its seven
  tracks: the nearest spare flop lies beyond its 28 um reach for 680 of
  the top's 65,990 function cells (1.0%), up to 37.3 um away (review
  finding D1, specification, section 19.8). The report passes each kind
  on its 95th percentile and names the cells beyond. A register fix there
  takes a flop from farther off or moves crossbar wires in the same metal
  change.
- The router keeps only the default spacing beside a held wire, so 66
  tie-net wires at the top pass a clock root's wire inside its wider rule
  spacing. Tie nets never switch, and extraction counts the added
  capacitance; the stage lists them (`reports/spare_tie_near_clock.txt`).
- At a pitch of 22 um the second-nearest spare group is beyond reach for
  about a tenth of the partition's cells (review finding D8); 18 um would
  have cost 2.5% of the area.
- The ECO stages' failure on a router marker was not fed a bad input of
  its own; trials S4 and S7 ended on it with real markers. The metal-only
  stage's five other stops were each fed one (run E7), the cell stop
  through a hook, as no input makes the stage change a cell.
- Release 1.1's top is release 1.0's database, whose kept files `make
  check-top-kept` still compares; release 1.2's top is judged by the
  sign-off command's frozen check.
- The digests of release 1.0 were recorded from this repository's rebuild,
  whose flow figures equal R4's; R4's own files no longer exist and were
  not compared.
- The outline is 1.82:1, not 2:1. At the die-area goal of 62,000 um2 a
  2:1 die leaves a strip of 43 to 46 um under the partitions, and both
  tries overflowed global routing at the SRAM clusters by 23,459 and
  30,094 tracks (T24, T55); stacking the clusters in side zones set the
  request allocator's devices 330 um apart, 787 ps short (T27). The
  requirement's window of 1.8 to 2.2 is met.
- The top's global routing is 298 tracks over after repair (R4), and
  detailed routing leaves no marker. A region for the west zone's units
  costs about 1,500 tracks (T39 against T45).
- The sign-off DRC check judges the windows that it draws. Two more draws
  of release 1.2's partition and one of release 1.3's were run
  (`runs/R6_signoff.rst`, `runs/R8_signoff.rst`); no full-die run of the
  deck was made.
- The top synthesizes to 39,218 cells, above the plan's 18,000; the
  locked limits allow synthesis 1.5 times their setting of 36,000, and
  the size check passes.
- The top's surviving mutants are listed by the sign-off reports; both
  bars pass.
- The top's latest clock sinks are gated leaves of the response crossbar,
  and early taps need chains of up to 14 delay cells, as the latest tap
  sets the target (`runs/T50_top_clock_trunk.rst`).

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the reference model's tests, the bench of a host request held at
the pins when BIST starts on the RTL and on release 1.3's request path,
where it must fail (`make bist-hold bist-hold-bad`), the checks that release 1.0 is
built from its own sources, the self-tests of the kept-files check, the
SLVT share and IR record, the flat judge, the spare report and the mask
compare, the mutant proof and its failing case, the mutants of release
1.3's new RTL lines and their failing case, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the
partition's flow through placement with its constraint, supply and macro
checks, the equivalence of the placed netlist with the RTL and the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run
--early` on both levels.

Other targets: `make sim` (the bench in Verilator), `make model` (the
protocol models, outside CI, about four minutes), `make flow-cidr_host`
and `make flow-cidr` (each level through placement), `make
release-1.0` (both levels of release 1.0 to GDS with their routed views),
`make release-1.1` (release 1.1 from them), `make release-1.2` (release
1.2 from release 1.1), `make release-1.3` (release 1.3 from release 1.2;
`make metal-patch-LEVEL` writes a level's patch and `make metal-LEVEL`
runs its metal-only stage), `make metal-paths-LEVEL` (the slack through
the patch's nets), `make mask-diff-LEVEL` and `make mask-list-LEVEL` (the
layer compare of releases 1.2 and 1.3, and the list of changed masks that
the integration notes include), `make check-top-pins` (the top's outline, pins and pin order against
release 1.3's list), `make spare-report-LEVEL` and `make
spare-list-LEVEL` (the spare report, and the lists of groups and of taken
spares that the integration notes include), `make eco-fail` (both ECO
stages on bad inputs, where each must fail), `make metal-fail` (the
metal-only stage, the patch script and the path check on bad inputs),
`make new-line-mutants`, `make mutant-equivalence`
(the mutant proof, about a minute), `make
netlist-checks` (scan shift and four-state reset of the final netlists),
`make handoff` (the hand-off folders of both signed-off levels,
`build/handoff/`), `make flat-checks`, `make slvt-share`, `make
ir-record-LEVEL`, `make bump-sources` and `make figures`. The whole
sign-off of a level is `signoff run signoff/LEVEL.toml` (release 2.0;
release 1.3's configurations are in `signoff/release-1.3`). `make signoff`
builds release 2.0 (`make release-2.0`) and runs the sign-off command and
the project's own scripts on it, `make power-breakdown-LEVEL` and `make
cell-stages-cidr` among them, and `make signoff-releases` rebuilds
releases 1.0 to 1.3 with their checks; `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`. `make
metal-stops-fail` feeds the metal-only stage's five stops their bad
inputs (run E7), `make metal-layers-trial` rebuilds trial M5, and `make
change-proofs` proves release 2.0's changed modules equal to release
1.3's. `make new-line-mutants` runs the mutants of release 1.3's and 2.0's
new lines and fails on 2.0's five survivors; CI runs release 1.3's list.
The top's outline is a setting (`OUTLINE` in `flow/cidr.settings.tcl`):
`wide` is the released one, and `r3` rebuilds run R3's 1.68:1 floorplan
with the builder's own clock tree.

`build/` holds every product; point it at a folder outside the checkout
(for example a link to `/var/cache`) to keep runs between checkouts.

## Tools

The project needs the installed sign-off command `signoff` (only its
SIGNOFF PASS counts as signed off), the team's synthesis, router,
simulator and equivalence checker (which program runs each step, and
their versions, are in `tools/README.rst`), OpenROAD for pictures,
Verilator, the Tcl shell, Python 3 with pytest and NumPy, SymbiYosys with Yosys and
Yices for `make mutant-equivalence`, and the Debian package `rumur` for
`make model`. The kit is ASAP7 as installed with the OpenROAD flow
scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `host/` partition, `top/` top |
| `sim/` | Model of the register-file macro |
| `tb/` | Testbench and its runner |
| `model/`, `tests/` | Python reference model, its tests and generated cases |
| `formal/` | Protocol models, the mutant proof and their runners |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout scripts by stage and the project's own checks |
| `tools/` | Everything specific to the team's tools |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, review, integration notes, protocol models |
| `runs/` | Table and records of the flow runs |
| `release/1.0/` | Release 1.0's copies of the RTL files that 1.1 changed, and the digests of its layouts |
