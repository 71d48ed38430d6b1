# Gibbsite-L2C

Gibbsite-L2C is one L2 cache cluster of a 32-core server processor, in ASAP7
at 850 MHz. It holds eight bank tiles (`l2c_tile`, one hardened partition
placed eight times, the north row mirrored) and a spine with the search hub,
the mesh stop and an AHB-Lite register block (`l2c_cluster`). Four L1 miss
units and the home directory send requests to the hub, which broadcasts each
one to every bank in a six-cycle search slot; the bank that holds the line
streams it to the core over the chip mesh, and lines migrate towards the cores
that use them. The cluster holds 256 KB in 96 SRAM macros.

![Routed tile, run 017](runs/017_tile_routed.png)

![Routed cluster, run 016](runs/016_cluster_routed.png)

## Targets and results

Every figure below comes from the run named beside it; `runs/runs.csv` has
them all. Placement timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the uncertainty in. The tile's run 018
figures come from a `signoff run` that gave SIGNOFF PASS on a clean build,
whose layout equals run 017's. The cluster's run 016 figures come from a
`signoff run` that gave SIGNOFF FAIL, on a layout without its routed timing
ECO and with an older tile. Run 018 rebuilt the cluster on the run 017 tile
and routed it in detail without violations, but its routed ECO, GDS and
sign-off have not run.

| target | specification | result | run |
|---|---|---|---|
| clock `clk_l2` | 1176 ps (850 MHz), worst slack no worse than -59 ps when placed | tile WNS +159.7 ps, cluster WNS -0.4 ps | 012 |
| tile sign-off timing | setup and hold met at SS and FF, func and shift | setup +20.6 ps, hold +8.8 ps | 018 |
| tile clock pin slew | 60 ps at TT | 48.4 ps | 018 |
| cluster after its tree | | setup -0.3 ps (TNS -0.8 ps), hold +5.8 ps | 018 |
| cluster on its global routes | | setup -273 ps (TNS -24.6 ns), hold -35.9 ps, no overflow | 018 |
| cluster sign-off timing, without its routed ECO | setup and hold met at SS and FF, func and shift | setup -229 ps (SS), hold -81 ps (FF) (missed) | 016 |
| flat timing of both levels | setup and hold met at SS and FF, func and shift | func: setup -227 ps, hold -100 ps; shift: hold -494 ps (missed) | 016 |
| `clk_l2` skew, both levels | 100 ps | 310 ps at SS, 166 ps at FF (missed) | 016 |
| spine registers after the tree, estimated wires | | 777 to 821 ps at SS (574 to 818 ps before padding) | 018 |
| tile static IR drop | 1.0% | 0.45% | 018 |
| cluster static IR drop | 2.0% | VDD 3.42%, VSS 3.62% on the detailed route before its ECO (missed) | 018 |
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

It runs, from a clean checkout, in about 28 minutes on three threads (a
trial of commit cb2eb9f with the changes of commit 7ea9472 applied: 14 steps
passed):
`signoff lock`;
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
simulator's random stream after `make bench` (outside CI; every run passed
after the fixes of findings V2 to V4 of the design review),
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
checks on the final layouts. From a clean checkout the tile took 120 minutes
to GDS and views on twelve threads (run 018), and its sign-off 25 minutes on
three jobs. The cluster took 55 minutes from synthesis to its global route on
twelve threads, and its detailed route 2 h 43 min on fourteen (run 018). Its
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
every listed bench run and the seed survey; scan stitching and the clock
trees at both levels. The tile has been built from a clean checkout through
routing, two routed ECOs, GDS and views, and `signoff run
signoff/l2c_tile.toml` gave SIGNOFF PASS on it (run 018, 27 checks passed,
none pending).

Open: the cluster. Its last whole `signoff run` (run 016, SIGNOFF FAIL) was
on an older tile, without its routed timing ECO. Since then the AHB slave
keeps its state encoding (the cause of the `rtl` mismatch), the M7 straps are
centred on the tiles and the bumps feed each strap along the pad (the IR
drop), the shift mode bounds the reset pins as asynchronous inputs, and the
spine's early clock branches are padded towards its latest register. Run 018
took the cluster through detailed routing with these changes (no
violations, 2 h 43 min on fourteen threads). None of them
has yet been judged by a sign-off run, so every cluster row stays in
`signoff/pending` with its run 016 figure. `make signoff` has not yet run
through from a clean checkout at the cluster, and RTL freeze is not
declared. The ECO revision has not been started.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map and behaviour of both levels |
| `doc/plan.rst` | units, slot, budgets, floorplan, clocks, power plan |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | the runs table and a record of each run that decided something |
