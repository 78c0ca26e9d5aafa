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

The picture is the routed top (placement density) of run R3, made by `make
signoff` from a clean checkout of commit `26ababb`.

## Status

The unit is **signed off**. In run R3, `make signoff` from a clean
checkout of commit `26ababb` rebuilt both levels to GDS and gave
SIGNOFF PASS for the partition `cidr_host` (26 checks passed) and for the
top `cidr` with its four partitions merged (28 checks passed), and every
project script passed. `signoff/pending` lists nothing.
The RTL is frozen at commit `ecdebd0` (specification, section 17), with a
die of 313.092 x 186.570 um (0.0584 mm2).

The table below lists the targets against what has been measured. Every
figure names the run that made it: R3 is the run of `make signoff` from a
clean checkout of commit `26ababb`, and the other runs are the flow runs
of `runs/`, whose records name their settings. Routed figures
are after extraction, setup at the slow corner (SS, 0.63 V, 100 C) and hold
at the fast corner (FF), with 5% OCV and 27 ps of uncertainty. SRAM
figures rest on the kit's typical-only view and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained requests a cycle, lowest partition | 2.0 | 2.000 | R3 bench `workload` |
| H2D latency without contention | at most 8 cycles | 6 | R3 bench `latency` |
| One partition lane to a single device | 1 response a cycle | 64 in 64 cycles | bench `latency`, `ebc30d5` |
| Host turnaround that still sustains 2.0 (768 tags) | stated in the specification | 371 cycles | R3 bench `exhaustion` |
| Coverage, lines and branches | at least 90% | 100% / 100% at both levels, after the listed exclusions | R3 |
| Mutants caught, all / control | 85% / 70% | partition 100% / 90%, top 93.3% / 100% | R3 sign-off `mutants` |
| Setup at 889 ps, partition | no violation | +32.6 ps | R3 sign-off |
| Hold, partition | no violation | +10.3 ps | R3 sign-off |
| Static IR drop, partition | at most 0.5% a rail | 0.40% | R3 sign-off |
| Setup at 889 ps, top | no violation | +28.0 ps | R3 sign-off |
| Hold, top | no violation | +9.4 ps | R3 sign-off |
| Registers on port paths near the mean clock arrival, top | within 5% of the period | pass | R3 sign-off `clocks` |
| Static IR drop, top | at most 1.9% a rail | 1.56% VDD, 1.73% VSS at 150.8 mW | R3 sign-off |
| DRC and LVS, both levels | clean | clean (DRC on the windows that the command draws) | R3 sign-off |
| Router DRC markers, partition / top | 0 | 0 / 0 | R3 |
| Global-route overflow after repair, partition / top | 0 | 0 / 2,232 tracks (routed clean) | R3 |
| Flat timing over the hierarchy, every mode, both corners | no violation | setup +26.6 ps, hold +9.7 ps | R3 `make flat-checks` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | 355.7 to 442.8 ps, 87.2 ps | R3 `make flat-clock` |
| SLVT share, partition / top / unit | at most 32% | 3.45% / 5.50% / 4.37% | R3 `make slvt-share` |
| Scan chains, shift simulation | every flop on a chain | 4 chains and 21 chains, all match | R3 `make netlist-checks` |
| No unknown control output after reset | none | none at either level | R3 `make netlist-checks` |
| Partition starting utilization | 54% | 53.6% (63.288 x 123.930 um) | specification, section 17 |
| Outline about 2:1, channels at most 12 um | 2:1, 12 um | 313.092 x 186.570 um (1.68:1), 10.15 um | R3 |
| Cells, partition / top (synthesis) | planned 22,000 / 18,000 | 16,635 / 39,221 | R3 |
| Logic cells over the unit | about 106,000 | 105,714 (39,198 + 4 x 16,629); 141,812 placed with tree and repair buffers | R3 sign-off, `make slvt-share` |
| Power at the power-virus activity | estimate 150 mW | 150.8 mW | R3 sign-off `power` |
| Sign-off | SIGNOFF PASS at every level | partition PASS (26 passed), top PASS (28 passed) | R3 |

Short excerpts of the sign-off reports of R1 to R3 are in
`runs/R1_signoff.rst`, `runs/R2_signoff.rst` and `runs/R3_signoff.rst`.

What is closed:

- Specification, interface and review documents (`doc/`), protocol models
  (`formal/`), Python reference model (`model/`).
- RTL of both levels at `TAGS_PER_HOST` = 768, frozen. The release queue's
  head is registered beside the queue and again at the partition, so the
  unit's share of a tag's lifetime is 13 cycles.
- Testbench: its runs pass in Verilator and in the simulator's four-state
  mode, from any start state; bench, coverage, mutants and gate-level
  simulation pass at both levels in the sign-off command.
- Both levels routed to GDS with the ECO stage (`flow/eco.tcl`), the
  partitions merged into the top's GDS, every port of both levels
  buffered, and the partition's views written one corner a session.
- Sign-off of both levels in every mode (`func`, `shift`, `mbist`) at the
  slow, typical and fast corners, with SIGNOFF PASS in R3.
- The top's setup: on the global routes, hold is repaired ahead of setup,
  since the setup repair otherwise undid its own work where scan shift
  paths were short of hold, and R1 missed by 100 ps
  (`runs/T21_top_route_repair_order.rst`). The ECO stage moves a clock
  leaf up a size where it clocks a port register late
  (`runs/R2_signoff.rst`).
- The top's power grid meets its IR limit with the bumps as feed points
  (hot spots in the specification, section 13).
- The project's own scripts: scan shift through every chain and four-state
  reset of both final netlists (`scripts/netlist_checks.mk`), flat timing
  over the hierarchy in every mode at both corners and flat clock insertion
  and skew (`scripts/flat_checks.mk`), the SLVT share and the IR hot-spot
  record (`scripts/unit_checks.mk`), and the bump feed points
  (`scripts/bump_sources.py`). Each was seen to fail on a bad input
  (`make flat-checks-selftest unit-checks-selftest`, and a doctored bump
  file for `make check-bump-sources`).
- `make signoff`: both levels from a clean checkout to GDS, the sign-off
  command on each, and the own scripts.

What is open, with its reason:

- The top's global routing in the strip is still about 2,200 tracks over
  after repair, though detailed routing leaves no marker. Earlier runs
  showed the top's placement, setup and clock skew moving with small
  changes of their inputs (flat skew 69 ps in T13, 124 ps in T19, 87 ps
  in R3). An exclusive region that held the AHB-Lite slave and the TAP in
  the west zone, as the plan places them, overflowed global routing by
  11,581 tracks (T22) and is left off, so the placer still spreads the
  slave's registers away from the west zone.
- The top's clock tree is the builder's, not the planned trunk along the
  strip, and its insertion is lower than the planned window; the flat
  limits are met.
- The ECO stage mends only real misses: with hundreds of new hold buffers
  its incremental routing left pins walled in by unchanged wires.
- The sign-off DRC check judges the windows that it draws (122 of 608 in
  R3) and sets aside markers of 19 rules that stock blocks break too, as
  its notes say; no full-die run of the deck has been made.
- The top synthesizes to 39,221 cells, above the plan's 18,000 and the
  36,000 that the locked limits file names in its comment; the sign-off
  size check allows 1.5 times the planned cells and passes.
- Mutants that survive are listed by the sign-off reports (partition 101
  and 108 are argued unreachable or equivalent); both bars pass.

## Running

The test command, which CI runs through `.ci/run`:

```
make ci
```

It runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` and `--only coverage` on both levels, the
partition's flow through
placement with its constraint, supply and macro checks, the equivalence of
the placed netlist with the RTL and the floorplan and scan check
(`scripts/check_floorplan.py`), and `signoff run --early` on both levels.

Other targets: `make sim` (the bench in Verilator), `make model` (the
protocol models, outside CI, about four minutes), `make flow-cidr_host`
and `make flow-cidr` (each level through placement), `make
routed-cidr_host` (the partition to GDS and its routed views), `make
finish-cidr gds-cidr` (the top to GDS on those views), `make
netlist-checks` (scan shift and four-state reset of the final netlists),
`make handoff` (the hand-off folders of both signed-off levels, `build/handoff/`),
`make flat-checks`, `make slvt-share`, `make ir-record-LEVEL`, `make
bump-sources` and `make figures`. The whole sign-off of a level is
`signoff run signoff/LEVEL.toml`, and `make signoff` rebuilds both levels
from a clean checkout and runs the sign-off command and the project's own
scripts on them, 50 to 90 minutes on 15 cores (R3, R1); `make signoff
SIGNOFF_FLAGS=--record` also renews `runs/signoff.csv`.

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
