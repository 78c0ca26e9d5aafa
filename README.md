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

The picture is the routed top (placement density) of run R4, made by `make
signoff` from a clean checkout of commit `6a3859f`.

## Status

This is **release 1.0**, tagged `release-1.0`, and the unit is **signed
off**. In run R4, `make signoff` from a clean checkout of commit
`6a3859f` rebuilt both levels to GDS and gave SIGNOFF PASS for the
partition `cidr_host` (28 checks passed) and for the top `cidr`
with its four partitions merged (29 checks passed), and every
project script passed. `signoff run --release` passed at both levels on
R4's build. `signoff/pending` lists nothing. The release commit differs
from `6a3859f` in documents only. The RTL is frozen at commit `ecdebd0`
(specification, section 17).

The table below lists the targets against what has been measured. Every
figure names the run that made it: R4 is the run of `make signoff` from a
clean checkout of commit `6a3859f`, and the other runs are the flow
runs of `runs/`, whose records name their settings. Routed figures are
after extraction, setup at the slow corner (SS, 0.63 V, 100 C) and hold at
the fast corner (FF), with 5% OCV and 27 ps of uncertainty. SRAM figures
rest on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests a cycle, lowest partition | 2.0 | 2.000 | R4 bench `workload` |
| H2D latency without contention | at most 8 cycles | 6 | R4 bench `latency` |
| One partition lane to a single device | 1 response a cycle | 64 in 64 cycles | bench `latency`, `ebc30d5` |
| Host turnaround that still sustains 2.0 (768 tags) | stated in the specification | 371 cycles | R4 bench `exhaustion` |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels, after the listed exclusions | R4 |
| Mutants caught, all / control | 85% / 70% | partition 100% / 90%, top 93.3% / 100% | R4 sign-off `mutants` |
| Setup at 889 ps, partition | no violation | +32.6 ps | R4 sign-off |
| Hold, partition | no violation | +10.3 ps | R4 sign-off |
| Static IR drop, partition | at most 0.5% a rail | 0.33% VDD, 0.40% VSS at 23.6 mW | R4 sign-off |
| Setup at 889 ps, top | no violation | +23.9 ps | R4 sign-off |
| Hold, top | no violation | +8.5 ps | R4 sign-off |
| Registers on port paths near the mean clock arrival, top | within 5% of the period | pass | R4 sign-off `clocks` |
| Static IR drop, top | at most 1.9% a rail | 1.39% VDD, 1.45% VSS at 153.2 mW | R4 sign-off |
| Power-virus activity annotated, top / partition | at least 95% of pins | 100% of 238,547 / 100% of 85,624 | R4 sign-off `power` |
| DRC and LVS, both levels | clean | clean (DRC on the windows that the command draws, and four more draws a level) | R4 sign-off, `runs/R4_signoff.rst` |
| Router DRC markers, partition / top | 0 | 0 / 0 | R4 |
| Global-route overflow after repair, partition / top | 0 | 0 / 298 tracks (routed clean) | R4 (as T54) |
| Flat timing over the hierarchy, every mode, both corners | no violation | setup +9.6 ps, hold +8.6 ps | R4 `make flat-checks` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | 420.7 to 478.4 ps, 57.7 ps (48.3 to 70.1 ps over four builds) | R4 `make flat-clock`, T50 to T57 |
| SLVT share, partition / top / unit | at most 32% | 3.45% / 5.98% / 4.61% | R4 `make slvt-share` |
| Scan chains, shift simulation | every flop on a chain | 4 chains and 21 chains, all match | R4 `make netlist-checks` |
| No unknown control output after reset | none | none at either level | R4 `make netlist-checks` |
| Partition starting utilization | 54% | 53.6% (63.288 x 123.930 um) | specification, section 17 |
| Outline about 2:1, top | 1.8 to 2.2, at most 62,000 um2 | 334.64 x 183.87 um, 1.82:1, 61,530 um2 | R4, floorplan check |
| Outline, partition | about 1:2, at most 7,850 um2 | 63.288 x 123.930 um, 1:1.96, 7,843 um2 | R4 |
| Top channels | at most 12 um | 10.15 um | R4 |
| Cells, partition / top (synthesis) | 44,000 / 36,000, synthesis up to 1.5 times | 16,635 / 39,221 | R4 sign-off `size` |
| Logic cells over the unit | about 106,000 | 105,714 (39,198 + 4 x 16,629); 144,222 placed with tree and repair buffers | R4 sign-off, `make slvt-share` |
| Power at the power-virus activity | estimate 150 mW | 153.2 mW | R4 sign-off `power` |
| Sign-off | SIGNOFF PASS at every level | partition PASS (28 passed), top PASS (29 passed); `--release` passed at both | R4 |

Short excerpts of the sign-off reports are in `runs/R4_signoff.rst` (and
for the earlier runs in `runs/R1_signoff.rst` to `runs/R3_signoff.rst`).

What is closed:

- Specification, interface, review and integration documents (`doc/`),
  protocol models (`formal/`), Python reference model (`model/`).
- RTL of both levels at `TAGS_PER_HOST` = 768, frozen.
- Testbench: its runs pass in Verilator and in the simulator's four-state
  mode, from any start state; bench, coverage, mutants and gate-level
  simulation pass at both levels in the sign-off command.
- The top's outline at 1.82:1 within the die-area goal, with the AHB-Lite
  slave, the TAP and the BIST engine held in a region of the west zone
  beside their pins (`runs/T45_top_outline.rst`).
- The top's clock as a trunk along the strip with a tap for each partition
  and for each region, routed ahead of the signal nets
  (`runs/T50_top_clock_trunk.rst`). Over four builds its flat skew stayed
  between 48.3 and 70.1 ps, where the builder's own tree gave 37.1 to
  200.3 ps over three builds of the same outline.
- Both levels routed to GDS with the ECO stage, every port of both levels
  buffered, the partition's views written one corner a session, and the
  partitions merged into the top's GDS.
- Sign-off of both levels in every mode (`func`, `shift`, `mbist`) at the
  slow, typical and fast corners.
- The power grid on the wide die: 28 bumps, the feed points read from the
  layout, the hot spots of both levels recorded in the specification,
  section 13, and the IR maps in `doc/figures`.
- The project's own scripts: scan shift through every chain and four-state
  reset of both final netlists, flat timing over the hierarchy in every
  mode at both corners, flat clock insertion and skew, the SLVT share, the
  IR hot-spot record, the bump feed points and the floorplan check. Each
  was seen to fail on a bad input.
- `make signoff` and `make handoff` (the hand-off views of both levels,
  listed in the integration notes, section 8).

What is open, with its reason:

- The outline is 1.82:1, not 2:1. At the die-area goal of 62,000 um2 a
  2:1 die leaves a strip of 43 to 46 um under the partitions, and both
  tries overflowed global routing at the SRAM clusters by 23,459 and
  30,094 tracks (T24, T55); stacking the clusters in side zones set the
  request allocator's devices 330 um apart, 787 ps short (T27). The
  requirement's window of 1.8 to 2.2 is met.
- The top's global routing is 298 tracks over after repair (R4), down from
  2,232 in R3; detailed routing leaves no marker. A region for the west
  zone's units costs about 1,500 tracks (T39 against T45).
- The sign-off DRC check judges the windows that it draws: 130 of 646 at
  the top and 36 of 91 in the partition in each of five draws a level, all
  clean (`runs/R4_signoff.rst`). No full-die run of the deck was made.
- The top synthesizes to 39,221 cells, above the plan's 18,000; the
  locked limits allow synthesis 1.5 times their setting of 36,000, and
  the size check passes.
- Mutants that survive are listed by the sign-off reports (partition 101
  and 108 are argued unreachable or equivalent); both bars pass.
- The top's latest clock sinks are gated leaves of the response crossbar,
  and early taps need chains of up to 14 delay cells, as the latest tap
  sets the target (`runs/T50_top_clock_trunk.rst`).

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the
partition's flow through placement with its constraint, supply and macro
checks, the equivalence of the placed netlist with the RTL and the
floorplan and scan check (`scripts/check_floorplan.py`), and `signoff run
--early` on both levels.

Other targets: `make sim` (the bench in Verilator), `make model` (the
protocol models, outside CI, about four minutes), `make flow-cidr_host`
and `make flow-cidr` (each level through placement), `make
routed-cidr_host` (the partition to GDS and its routed views), `make
finish-cidr gds-cidr` (the top to GDS on those views), `make
netlist-checks` (scan shift and four-state reset of the final netlists),
`make handoff` (the hand-off folders of both signed-off levels,
`build/handoff/`), `make flat-checks`, `make slvt-share`, `make
ir-record-LEVEL`, `make bump-sources` and `make figures`. The whole
sign-off of a level is `signoff run signoff/LEVEL.toml`, and `make signoff`
rebuilds both levels from a clean checkout and runs the sign-off command
and the project's own scripts on them, about 60 minutes on 15 cores
(R4); `make signoff SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.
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
Verilator, Python 3 with pytest, and the Debian package `rumur` for
`make model`. The kit is ASAP7 as installed with the OpenROAD flow
scripts (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers and package, `host/` partition, `top/` top |
| `sim/` | Model of the register-file macro |
| `tb/` | Testbench and its runner |
| `model/`, `tests/` | Python reference model, its tests and generated cases |
| `formal/` | Protocol models and their runner |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Layout scripts by stage and the project's own checks |
| `tools/` | Everything specific to the team's tools |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, review, integration notes, protocol models |
| `runs/` | Table and records of the flow runs |
