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

The picture is the routed top of release 1.2 (placement density), made in
run R6 by `make signoff` from a clean checkout of commit `d8d51d3`.

## Releases

Each release is named by its commit. The repository builds all three:
`make release-1.0` builds the layouts of release 1.0 from its own copies
of the RTL files that 1.1 changed (`release/1.0`), `make release-1.1`
makes release 1.1 from them, and `make release-1.2` (part of `make
signoff`) makes release 1.2 from release 1.1's routed databases.

| Release | Commit | Signed off in | What it is |
|---|---|---|---|
| 1.0 | `884d1de` | R4, `make signoff` from a clean checkout of `6a3859f` | the unit as specified, RTL frozen at `ecdebd0` |
| 1.1 | `509d0a0` | R5, `make signoff` from a clean checkout of `bb903cd` | 1.0 with the double-bit error logs `DED_LOG0` and `DED_LOG1` of each partition, added as a functional ECO on 1.0's routed databases |
| 1.2 | `87410e1` | R6, `make signoff` from a clean checkout of `d8d51d3` | 1.1 with spare cells at both levels, placed as an ECO on 1.1's routed databases |

## Status

This is **release 1.2**, and the unit is **signed off**. In run R6, `make
signoff SIGNOFF_FLAGS=--record` from a clean checkout of commit
`d8d51d3` rebuilt release 1.0 at both levels, checked it against its
recorded digests, made release 1.1 from it, made release 1.2 by the spare
stage of each level, and gave SIGNOFF PASS for the partition `cidr_host`
(29 checks passed) and for the top `cidr` (30 checks passed), and
every project script passed. `signoff run --release` passed at both
levels on R6's build, and `make handoff` built the views of both levels
from it. `signoff/pending` lists nothing. The release commit differs from
`d8d51d3` in documents and the sign-off record, and in the time-out of a
gate-level run, raised from 600 to 1,200 s after the top's scan shift
took 590 s in R6.

Release 1.2 adds spare cells to both levels as an ECO on release 1.1's
routed databases, so that a late fix can be made in the metal layers
alone (specification, section 19). Each group holds a scan flop, two
NAND2, two NOR2, two AO22, two inverters, a buffer and the tie cell that
ties every input low; outputs are left open. Groups stand on a staggered
lattice of 22 um wherever there is logic: 40 in the partition (1.54% of
its standard-cell area, 160 in the four copies) and 141 at the top
(1.77%). The stage moved, resized and removed no start cell and routed
only the new tie nets (40 and 141 nets), with every other net held and
its wires compared with the start (runs S1 to S11,
`runs/S1_spare_stage.rst`). Pins, pin order and outline of both levels
are release 1.1's. Both ECO stages were seen to fail on bad inputs (run
E5, `runs/E5_eco_stage_failures.rst`).

The table below lists the targets against what has been measured. Every
figure names the run that made it: R6 is release 1.2's run above, R5 the
run of `make signoff` from a clean checkout of `bb903cd` that signed off
release 1.1, and the other runs are the flow runs of `runs/`, whose
records name their settings. Where a figure moved with release 1.2, the
1.1 figure of R5 stands beside it. Routed figures are after extraction,
setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% OCV and 27 ps of uncertainty. SRAM figures rest on the kit's
typical-only view and are estimates. Cell counts are synthesis's and do
not count spares.

| Target | Limit | Release 1.2 (R6) | Release 1.1 where it moved (R5) |
|---|---|---|---|
| Sustained requests a cycle, lowest partition | 2.0 | 2.000, bench `workload` | |
| H2D latency without contention | at most 8 cycles | 6, bench `latency` | |
| One partition lane to a single device | 1 response a cycle | 64 in 64 cycles | bench `latency`, `ebc30d5` |
| Host turnaround that still sustains 2.0 (768 tags) | stated in the specification | 371 cycles, bench `exhaustion` | |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels, after the listed exclusions | |
| Mutants caught, all / control | 85% / 70% | partition 100% / 95%, top 93.3% / 100%; the partition's survivor is proved equivalent | |
| Setup at 889 ps, partition | no violation | +22.9 ps | +22.7 ps |
| Hold, partition | no violation | +10.3 ps | |
| Static IR drop, partition | at most 0.5% a rail | 0.33% VDD, 0.40% VSS at 23.6 mW | |
| Setup at 889 ps, top | no violation | +23.9 ps | |
| Hold, top | no violation | +8.5 ps | |
| Registers on port paths near the mean clock arrival | within 5% of the period | pass at both levels | |
| Static IR drop, top | at most 1.9% a rail | 1.39% VDD, 1.44% VSS at 152.8 mW | |
| Power-virus activity annotated, top / partition | at least 95% of pins | 100% of 241,931 / 100% of 87,752 | 238,547 / 86,792 pins |
| DRC and LVS, both levels | clean | clean (DRC on the windows that the command draws) | |
| Router DRC markers, partition / top | 0 | 0 / 0 | |
| Flat timing over the hierarchy, every mode, both corners | no violation | setup +9.6 ps, hold +8.6 ps, `make flat-checks` | |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | 420.7 to 478.5 ps, 57.7 ps, `make flat-clock`; the spare flops, on no clock, are named | 420.7 to 478.4 ps |
| SLVT share, partition / top / unit | at most 32% | 3.45% / 5.98% / 4.60%, `make slvt-share`, spares apart | |
| Scan chains, shift simulation | every flop on a chain | 4 chains and 21 chains, all match; partition chain 2 holds 1,179 flops; the spare flops, tied off, are named off the chains | |
| No unknown control output after reset | none | none at either level, `make netlist-checks` | |
| Frozen start, partition | release 1.1's placement, pins, pin order, outline, clock tree and logic kept | pass: 440 cells added, 0 removed, 0 resized, 0 moved, 40 nets routed again; the 40 spare flops are allowed as added registers | 189 added, 869 nets (on 1.0) |
| Frozen start, top | the same, on release 1.1's top | pass: 1,551 cells added, 0 removed, 0 resized, 0 moved, 141 nets routed again; the 141 spare flops are allowed as added registers | netlist only, files by `make check-top-kept` |
| Equivalence with the release 1.1 RTL, both levels | proved | pass, sign-off `equiv` at both levels | partition only |
| Spare groups, partition / top | about 1.5%, at most 2% of standard-cell area | 40 groups, 440 cells, 1.54% / 141 groups, 1,551 cells, 1.77%, `make spare-report-LEVEL` | none |
| Reach of spare gates, largest / 95th percentile | 17.8 um | partition 13.7 / 10.2 um, top 15.4 / 10.7 um | |
| Reach of spare flops, largest / 95th percentile | 28 um | partition 14.3 / 10.9 um, top 37.3 / 19.9 um (680 cells beyond, see below) | |
| Partition starting utilization | 54% | 53.6% (63.288 x 123.930 um) | |
| Outline about 2:1, top | 1.8 to 2.2, at most 62,000 um2 | 334.64 x 183.87 um, 1.82:1, 61,530 um2, `make check-floorplan-cidr` | |
| Outline, partition | about 1:2, at most 7,850 um2 | 63.288 x 123.930 um, 1:1.96, 7,843 um2 | |
| Top channels | at most 12 um | 10.15 um | |
| Cells, partition / top (synthesis) | 44,000 / 36,000, synthesis up to 1.5 times | 16,714 / 39,221 | |
| Power at the power-virus activity | estimate 150 mW | 152.8 mW | |
| Sign-off | SIGNOFF PASS at every level | partition PASS (29 passed), top PASS (30 passed); `--release` passed at both | |

Short excerpts of the sign-off reports are in `runs/R6_signoff.rst` (and
for releases 1.1 and 1.0 in `runs/R5_signoff.rst` and `runs/R4_signoff.rst`).

What is closed:

- Specification, interface, review and integration documents (`doc/`),
  protocol models (`formal/`), Python reference model (`model/`).
- RTL of both levels at `TAGS_PER_HOST` = 768, frozen, with release 1.1's
  one change (specification, section 17).
- Testbench: its runs pass in Verilator and in the simulator's four-state
  mode, from any start state; bench, coverage, mutants and gate-level
  simulation pass at both levels in the sign-off command.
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
  section 13, and the IR maps in `doc/figures`, made again from R6.
- The project's own scripts: scan shift through every chain and four-state
  reset of both final netlists, flat timing over the hierarchy in every
  mode at both corners, flat clock insertion and skew, the SLVT share, the
  IR hot-spot record, the bump feed points, the floorplan check of both
  levels, the spare report of both levels, the top's kept files of
  release 1.1 and release 1.0's digests. Each was seen to fail on a bad
  input.
- `make signoff` and `make handoff` (the hand-off views of both levels,
  listed in the integration notes, section 8, with what releases 1.1 and
  1.2 changed for integration in sections 8.1 and 8.2).

What is open, with its reason:

- The ECO's patch rebuilds the read multiplexer of the twelve changed bits
  (167 cells) rather than adding the new words to it, so the partition's
  setup margin fell from +32.6 to +22.7 ps (review finding C3). A search
  for one new net to join to each old input saved at most 11 cells.
- The patch script finds changed logic by random simulation and proves
  nothing itself; sign-off's `equiv` proves the final netlist (review
  finding C10).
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
  its own; trials S4 and S7 ended on it with real markers.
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
  of the partition were run (`runs/R6_signoff.rst`); no full-die run of
  the deck was made.
- The top synthesizes to 39,221 cells, above the plan's 18,000; the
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

It runs the reference model's tests, the checks that release 1.0 is
built from its own sources, the self-tests of the kept-files check, the
SLVT share and IR record, the flat judge and the spare report, the
mutant proof and its failing case, `signoff run --only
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
1.2 from release 1.1), `make spare-report-LEVEL` and `make
spare-list-LEVEL` (the spare report, and the list of groups that the
integration notes include), `make eco-fail` (both ECO stages on bad
inputs, where each must fail), `make mutant-equivalence`
(the mutant proof, about a minute), `make
netlist-checks` (scan shift and four-state reset of the final netlists),
`make handoff` (the hand-off folders of both signed-off levels,
`build/handoff/`), `make flat-checks`, `make slvt-share`, `make
ir-record-LEVEL`, `make bump-sources` and `make figures`. The whole
sign-off of a level is `signoff run signoff/LEVEL.toml`, and `make signoff`
rebuilds the three releases from a clean checkout and runs the sign-off
command and the project's own scripts on release 1.2, about 75
minutes on 15 cores (R6); `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.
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
