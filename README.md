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

The picture is the routed top of run T9 (placement density), made from
commit `32bbd1e` with the partition of run P8.

## Status

The partition `cidr_host` is **signed off**: the whole sign-off run of
P8 gives SIGNOFF PASS (excerpt in `runs/P8_partition_first_signoff.rst`).
The unit as a whole is **not signed off**. The top `cidr` is routed to a
GDS with the partitions merged (run T9). Its first whole sign-off run
passes bench, coverage, mutants, constraints and most of timing, and its
misses are listed with their figures in `signoff/pending` and
`runs/T9_top_first_route.rst`. The RTL is not frozen.

The table below lists the targets against what has been measured. Every
figure names the run that made it. Routed figures are after extraction,
setup at the slow corner (SS, 0.63 V, 100 C) and hold at the fast corner
(FF), with 5% OCV and 27 ps of uncertainty. SRAM figures rest on the
kit's typical-only view and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Sustained requests a cycle, lowest partition | 2.0 | 2.000 | bench `workload`, `ebc30d5` |
| H2D latency without contention | at most 8 cycles | 6 | bench `latency`, `ebc30d5` |
| One partition lane to a single device | 1 response a cycle | 64 in 64 cycles | bench `latency`, `ebc30d5` |
| Host turnaround that still sustains 2.0 (768 tags) | stated in the specification | 372 cycles | bench `exhaustion`, `ebc30d5` |
| Coverage, lines and branches | at least 90% | top 99.27% / 99.39%, partition 99.60% / 99.50% before exclusions | sign-off `coverage`, `ebc30d5` |
| Setup at 889 ps, partition, routed | no violation | +32.6 ps (sign-off) | P8, `32bbd1e` |
| Hold, partition, routed | no violation | +10.3 ps (sign-off) | P8, `32bbd1e` |
| Static IR drop, partition | at most 0.5% a rail | 0.40% | P8 sign-off, `32bbd1e` |
| Setup at 889 ps, top, routed | no violation | +29.9 ps (flow report) | T9, `32bbd1e` |
| Hold, top, routed | no violation | -0.2 ps at one endpoint (flow report) | T9, `32bbd1e` |
| Router DRC markers, partition / top | 0 | 0 / 1 | P8 / T9, `32bbd1e` |
| Global-route overflow, partition / top | 0 | 0 / 606 tracks after repair (routed clean but for one marker) | P8 / T9, `32bbd1e` |
| SLVT share, partition / top, routed | at most 32% | 3.2% / 4.6% | P8 / T9, `32bbd1e` |
| Clock insertion, partition alone | 225 +/- 17.5 ps | 219.0 to 239.1 ps | P8, `32bbd1e` |
| Clock insertion and skew, flat | at most 595 ps and 100 ps | not measured flat; the top's own sinks spread over 148 ps | T9 |
| Scan chains, shift simulation | every flop on a chain | partition 4 chains, top 21 chains, all match | `make scan-shift-*`, `09ff1bc` |
| No unknown control output after reset | none | none at either level | `make four-state-*`, `09ff1bc` |
| Partition starting utilization | 54% | 53.6% (63.3 x 123.9 um) | P5, `dc7bbbf` |
| Outline about 2:1, channels at most 12 um | 2:1, 12 um | 313.1 x 183.3 um (1.71:1), 10 um | T5, `dc7bbbf` |
| Cells, partition / top (synthesis) | planned 22,000 / 18,000 | 16,635 / about 39,000 | P8 sign-off / T9 |
| Sign-off | SIGNOFF PASS at every level | partition PASS (28 passed); top FAIL, 9 passed in its first whole run, misses in `signoff/pending` | P8 / T9 |

What is closed:

- Specification, interface and review documents (`doc/`), protocol models
  (`formal/`), Python reference model (`model/`).
- RTL of both levels at `TAGS_PER_HOST` = 768. A returned response credit
  now counts in the cycle it arrives, so the credit loop is four cycles and
  one device can take a response every cycle from one partition lane.
- Testbench: twelve runs pass in Verilator and in the simulator's
  four-state mode, from any start state; bench, coverage and mutants pass
  at both levels in the sign-off command.
- The partition: routed, merged to GDS, its views written one corner a
  session, and SIGNOFF PASS in every mode at both corners.
- Scan shift and four-state reset simulations of both levels' final
  netlists (`scripts/netlist_checks.mk`), each seen to fail on bad input.

What is open, with its reason:

- The top's sign-off misses (`signoff/pending`), among them: the top's
  clock tree is the stock builder's, not the planned trunk along the strip,
  and its sinks spread over 148 ps; one hold endpoint at -0.2 ps; one
  router DRC marker; global-route overflow of 606 tracks before detailed
  routing; the top's ports have no buffers, because buffering them
  overflowed global routing by 26,524 tracks (run T7); the gate-level
  simulation of the top cannot read the netlist, where a scan mux and a net
  of the TAP share a name.
- Run T8 placed the top at -299 ps on the release merge's index registers
  where T9 met setup; the path needs a look in the RTL before freeze.
- Flat timing over the hierarchy, flat clock insertion and skew, the SLVT
  share over the unit and the IR hot-spot record are not written yet.
- `make signoff` (every level from a clean checkout to GDS) is not written
  yet; the stages run by their own targets.
- RTL freeze is not declared.
- The top's synthesized size (about 39,000 cells) is above the plan's
  18,000 and the 36,000 that the locked limits file names as a ceiling in
  its comment; the sign-off size check allows 1.5 times the planned cells.
- Two mutants survive at the top and two at the partition. The partition's, 101 (a range compare in the response
  path stuck at 1) and 108 (one eligibility bit inverted in the response
  queue's search), are argued unreachable or equivalent and have no better
  test; both bars pass.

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
scan-shift-LEVEL` and `make four-state-LEVEL` (the final netlists), `make
figures`. The whole sign-off of a level is `signoff run
signoff/LEVEL.toml`.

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
