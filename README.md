# Gibbsite-L2C

Gibbsite-L2C is one L2 cache cluster of a 32-core server processor, in ASAP7
at 850 MHz. It holds eight bank tiles (`l2c_tile`, one hardened partition
placed eight times, the north row mirrored) and a spine with the search hub,
the mesh stop and an AHB-Lite register block (`l2c_cluster`). Four L1 miss
units and the home directory send requests to the hub, which broadcasts each
one to every bank in a six-cycle search slot; the bank that holds the line
streams it to the core over the chip mesh, and lines migrate towards the cores
that use them. The cluster holds 256 KB in 96 SRAM macros.

![Routed tile, run 015](runs/015_tile_routed.png)

![Routed cluster, run 016](runs/016_cluster_routed.png)

## Targets and results

Every figure below comes from the run named beside it; `runs/runs.csv` has
them all. Placement timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the uncertainty in. The tile's run 015
figures come from a `signoff run` that gave SIGNOFF PASS. The cluster's run
016 figures come from a `signoff run` that gave SIGNOFF FAIL, on a layout
without its routed timing ECO.

| target | specification | result | run |
|---|---|---|---|
| clock `clk_l2` | 1176 ps (850 MHz), worst slack no worse than -59 ps when placed | tile WNS +159.7 ps, cluster WNS -0.4 ps | 012 |
| tile sign-off timing | setup and hold met at SS and FF, func and shift | setup +10.2 ps, hold +8.4 ps | 015 |
| tile clock pin slew | 60 ps at TT | 58.0 ps | 015 |
| cluster after its tree | | setup -15.0 ps (TNS -49.6 ps), hold +9.5 ps | 015 |
| cluster on its global routes | | setup -233 ps (TNS -23.5 ns), hold -40.9 ps, no overflow | 015 |
| cluster sign-off timing, without its routed ECO | setup and hold met at SS and FF, func and shift | setup -229 ps (SS), hold -81 ps (FF) (missed) | 016 |
| flat timing of both levels | setup and hold met at SS and FF, func and shift | func: setup -227 ps, hold -100 ps; shift: hold -494 ps (missed) | 016 |
| `clk_l2` skew, both levels | 100 ps | 310 ps at SS, 166 ps at FF (missed) | 016 |
| tile static IR drop | 1.0% | 0.38% | 015 |
| cluster static IR drop | 2.0% | VDD 5.3%, VSS 11.7% (missed) | 016 |
| search slot | at most 6 cycles | `FIGURE slot_cycles` 6.047 (missed, see Open items) | bench `+test=workload` |
| line stream | 4 cycles | `FIGURE line_cycles` 4 | bench `+test=workload` |
| mesh link | 1 flit a cycle | `FIGURE flit_cycles` 1.000 | bench `+test=workload` |
| placed cells | about 224,000 | 226,171 (8 x 22,143 + 49,027) with `BANKS` = 8 | 012 |
| tile utilization | 56% at the start | 56.1% (540 rows) | 012 |
| SRAM macros | 96 | 96 | 012 |
| SLVT share | at most 25% | tile 4.5% (run 012), cluster 3.19% | 016 |

## Test command

```
make ci
```

It runs, from a clean checkout, in about 18 minutes on four threads (run
013's trial: 14 steps passed): `signoff lock`;
`signoff run --only lock,design,bench,coverage,mutants` at both levels; the
four-state reset check on the RTL (`tests/reset/run_reset_x.sh l2c_cluster
--rtl`), and the reset and scan flush checks on their faulty inputs
(`tests/cases/run_reset_x_bad.sh`, `tests/cases/run_scan_flush_bad.sh`); the
tile flow through global placement and scan stitching, which ends in a
placement check that fails on an unconstrained port or endpoint, a
constraint that matches nothing, an illegal macro or an unconnected supply;
that check on nine bad inputs, each of which it must reject
(`make check-place-bad`); the floorplan check on the placed tile and on a bad
settings file (`make check-floorplan-bad`); the tile's views from its placed
database; and `signoff run --early` on the placed tile and on the
synthesized cluster. `.ci/run` calls it, and its last line counts the steps
passed and failed.

Other targets: `make bench` runs the eleven bench runs outside signoff,
`tests/cases/run_bench_seeds.sh` runs every test from seeds 1 to 100 of the
simulator's random stream after `make bench` (four runs fail, outside CI),
`make model` runs both protocol models (about three minutes), and
`make tile-place` and `make cluster-place` run the flow through global
placement (`flow/flow.mk`).

## Sign-off

```
make signoff
```

This builds the tile to GDS (`make tile-final`) and writes its views one
corner a session (`make tile-views`), runs `signoff run signoff/l2c_tile.toml`,
builds the cluster on those views (`make cluster-final`), runs
`signoff run signoff/l2c_cluster.toml`, and then runs the project's own
checks on the final layouts. From a clean checkout the tile took 158 minutes
to GDS and views on six threads (run 016), and its sign-off about 13 minutes.
The cluster's detailed route alone took 3 h 35 min on eight threads, and its
sign-off runs over an hour, most of it in DRC. Run the project's own checks
after the cluster's sign-off, not beside it: together they need more than the
machine's 47 GB. The stages are, at each level:
synthesis, scan flops, floorplan and power grid, global placement, scan
stitching, placement repair, clock tree with the chains reordered by clock
arrival, repair after the tree, global route with repair, detailed route,
two ECOs on the routed tile (clock leaf buffers moved to their sinks, then
timing repair on the extracted layout) and one on the routed cluster (timing
repair), filler with clock cells held in LVT, extraction and GDS. Each stage
saves its database in `build/LEVEL/`. The cluster's routed ECO has not yet
run; run 016's cluster was made without it (`CLUSTER_ROUTED=5_2_route`).

The project's own checks, each of which rejects faulty inputs of its own in
`tests/cases/`:

| check | command | bar |
|---|---|---|
| scan flush through every chain | `tests/scan/run_scan_flush.sh LEVEL` | each chain's length, inversion and order |
| four-state reset | `tests/reset/run_reset_x.sh LEVEL` | no control output unknown after reset |
| flat timing of both levels | `make check-flat-timing` | setup and hold at SS and FF, func and shift |
| `clk_l2` skew across both levels | `make check-skew` | 100 ps |
| tile utilization and channels | `make check-utilization` | 56% at the start, channels of 10 um at most |
| SLVT share | `make check-slvt` | 25% of the cells at each level |

## Code coverage

Coverage is judged by `signoff run --only coverage` at both levels, which CI
runs with the function group. Its bar is 90% of the RTL's lines and of its
branches over all bench runs together.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The protocol models need Debian's `rumur` package and a C compiler.

## Status

Closed: the interface specification and the plan; the protocol models, whose
nine findings are in the specification; the RTL at full size, which passes
every listed bench run; scan stitching and the clock trees at both levels. The
tile has been through routing, two routed ECOs, GDS and the whole sign-off
run: `signoff run signoff/l2c_tile.toml` gave SIGNOFF PASS on run 015's
layout (28 checks passed, none pending). That layout was built stage by stage
from the committed scripts. A clean build of the tile (run 016) missed the
clock pin slew on one pin (64.0 ps at TT), and the leaf move was changed for
it.

Open: the cluster has been routed, streamed and taken through one whole
`signoff run` (run 016, SIGNOFF FAIL), without its routed timing ECO and on a
database that holds run 014's tile abstract. It misses setup by 229 ps and
hold by 81 ps, the slew limit on 1,244 pins, the port register skew (159 ps
against 58.8 ps), the IR drop limit (VSS 11.7%,
because the spine's edge rails lie on the tiles' halo and get almost no vias
to M5), and the `rtl` equivalence check on the AHB slave, whose cause is not
found. Flat timing, the cross-level skew (310 ps against 100 ps) and the seed
survey of the bench (four failing runs, one of them an RTL fault in the tile,
see the design review) are open too. Each miss stands in `signoff/pending`
with its figure. `make signoff` has not yet run through from a clean
checkout at the cluster, and RTL freeze is not declared. The ECO revision has
not been started.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map and behaviour of both levels |
| `doc/plan.rst` | units, slot, budgets, floorplan, clocks, power plan |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | the runs table and a record of each run that decided something |
