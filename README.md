# Gibbsite-L2C

Gibbsite-L2C is one L2 cache cluster of a 32-core server processor, in ASAP7
at 850 MHz. It holds eight bank tiles (`l2c_tile`, one hardened partition
placed eight times, the north row mirrored) and a spine with the search hub,
the mesh stop and an AHB-Lite register block (`l2c_cluster`). Four L1 miss
units and the home directory send requests to the hub, which broadcasts each
one to every bank in a six-cycle search slot; the bank that holds the line
streams it to the core over the chip mesh, and lines migrate towards the cores
that use them. The cluster holds 256 KB in 96 SRAM macros.

![Routed tile, run 032](runs/032_tile_routed.png)

![Routed cluster, RTL before I7's mend, before its routed ECO, run 030](runs/030_cluster_routed.png)

## Targets and results

Every figure below comes from the run named beside it; `runs/runs.csv` has
them all. Placement timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the uncertainty in. The tile's figures are
of the current RTL. The cluster's sign-off, flat timing, skew, IR drop, port
skew and clock slew figures are of its last layout taken to GDS: run 023's
layout of the RTL before the mends, after twelve detailed route passes and
without its routed ECO, which gave SIGNOFF FAIL (run 027). Rows marked
"before I7's mend" are of the cluster on commit bba7eff's RTL, which differs
from the current RTL only in the SYNC exchange number (review row I7); that
build did not reach GDS.

| target | specification | result | run |
|---|---|---|---|
| clock `clk_l2` | 1176 ps (850 MHz), worst slack no worse than -59 ps when placed | tile +48.1 ps, cluster -1.2 ps | 032 |
| tile sign-off timing | setup and hold met at SS and FF, func and shift | setup +8.8 ps, hold +5.1 ps, SIGNOFF PASS (27 checks) | 032 |
| tile clock pin slew | 60 ps at TT | 47.6 ps | 032 |
| tile static IR drop | 1.0% | 0.46% | 032 |
| tile utilization | 56% at the start | 56.1% (540 rows) | 032 |
| cluster after its tree | | setup -0.5 ps (TNS -0.8 ps), hold +10.0 ps, 2,426 hold buffers; registers 748 to 812 ps at SS after three padding passes | 032 |
| cluster on its global routes, repaired on them | | setup +0.3 ps, hold +7.0 ps, no overflow (M2 29.5%, M4 39.6% used), 73,488 cells | 032 |
| cluster detailed route, before I7's mend | | no violation after 12 passes (2 h 57 min on 14 threads), no antenna violation; extracted before the routed ECO: setup -142.2 ps, hold -8.1 ps | 030 |
| cluster routed ECO repairs, before I7's mend | | setup -7.7 ps (one endpoint), hold +10.0 ps on the repairs' own estimate, 1,943 cells changed; global route of every net afresh 13 min 38 s, no overflow; detailed route not ended | 031 |
| cluster sign-off timing | setup and hold met at SS and FF, func and shift | setup -164.0 ps (SS), output setup -74.3 ps, hold -54.7 ps (SS) and -36.5 ps (FF), in both modes (missed) | 027 |
| flat timing of both levels | setup and hold met at SS and FF, func and shift | func: setup -237.3 ps, hold -60.1 ps; shift: hold -32.5 ps (missed) | 027 |
| `clk_l2` skew, both levels | 100 ps | 149.1 ps at SS, 121.8 ps at FF (missed) | 027 |
| cluster static IR drop | 2.0% | VDD 1.48%, VSS 1.67% | 027 |
| cluster port skew | 58.8 ps | 70.8 ps at SS, 8 of 1,088 port registers over (missed) | 027 |
| cluster clock pin slew | 60 ps at TT | 69.6 ps on 17 of 14,759 pins (missed) | 027 |
| search slot | at most 6 cycles | `FIGURE slot_cycles` 6.0175 (missed, finding P1 of the design review) | bench `+test=workload` |
| search slot, every slot a hit in one bank | at most 6 cycles | `FIGURE bank_slot_cycles` 6.000, `FIGURE column_slot_cycles` 6.000 (lines in the two banks of one column) | bench `+test=workload` |
| line stream | 4 cycles | `FIGURE line_cycles` 4 | bench `+test=workload` |
| mesh link | 1 flit a cycle | `FIGURE flit_cycles` 1.000 | bench `+test=workload` |
| mesh link, outbound | 1 flit a cycle on one virtual channel | 0.400 (missed, finding P2 of the design review: at most 0.8 under the interface's whole-packet credit rule with five router buffers) | `make outbound-rate`, commit bb3daae |
| late change (ECO), on the base's global routes | core 590 ps, mesh 645 ps, link 1 on the north edge, at most 10% of the spine's instances changed | setup +3.1 ps (link 1 +104.9 ps), hold +10.0 ps, 2,838 of 73,488 spine instances (3.86%) | 032 |
| placed cells | about 224,000 | 238,543 (8 x 22,193 + 60,999) with `BANKS` = 8 | 032 |
| SRAM macros | 96 | 96 | 032 |
| SLVT share | at most 25% | tile 3.8% (853 of 22,193) and cluster 2.5% (1,526 of 60,999) when placed; cluster 2.84% at its last sign-off | 032, 027 |

## Test command

```
make ci
```

It runs from a clean checkout in about 21 minutes on six threads (a trial
of commit 1e991a1 from a clean clone with an empty `HOME`, at low priority
beside an eight-thread layout run: 17 steps passed, run 032):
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
synthesized cluster, and on that netlist again with the late change's
configuration and constraints (`signoff/l2c_cluster_eco.toml`); and the
cluster's floorplan and pin placement on two faulty settings files, which
the floorplan check must reject (`make check-floorplan-bad-cluster`). `.ci/run` calls it, and its last line counts the steps
passed and failed.

Other targets: `make bench` runs the eleven bench runs and the extra bench's
`+test=stored_errors` outside signoff,
`make outbound-rate` builds the bench and runs `+test=outbound` alone (about
seven minutes on two jobs, nearly all of it the build), and
`tests/cases/run_outbound_rate_bad.sh` shows that it passes with a router of
twelve buffers and fails on four faulty inputs,
`tests/cases/run_bench_seeds.sh` runs every test from seeds 1 to 100 of the
simulator's random stream after `make bench` (outside CI; every run passed
after the fixes of findings V2 to V4 of the design review),
`make model` runs both protocol models (about three minutes),
`make cluster-views` writes the cluster's abstract and timing views one
corner a session, and
`make tile-place` and `make cluster-place` run the flow through global
placement (`flow/flow.mk`).

## Sign-off

```
make signoff
```

This builds the tile to GDS (`make tile-final`) and writes its views one
corner a session (`make tile-views`), runs `signoff run signoff/l2c_tile.toml`,
builds the cluster on those views (`make cluster-final`), runs
`signoff run signoff/l2c_cluster.toml`, builds the ECO revision on the
cluster's final layout with its views (`make eco-final eco-views`), runs
`signoff run signoff/l2c_cluster_eco.toml`, and then runs the project's own
checks on the final layouts of both revisions: the scan flush, the
four-state reset check and flat timing on the ECO's netlist, parasitics and
patched constraints as well as the base's, and the floorplan check on the
tile, the cluster and the ECO. `tests/run_signoff.sh --list` prints the steps,
and `--only STEP,...` runs some of them; the run passes only when every step
ran and passed. Every sign-off run there writes its figures to
`runs/signoff.csv` (`--record`). The ECO revision's steps have not yet run
through `make signoff`. Times are in `runs/runs.csv`: from an empty build
folder the tile takes 3 h 37 min to GDS and views on eight threads and its
sign-off about 19 minutes on six jobs (run 032); the cluster takes 59 minutes from
synthesis to its global route on fourteen threads (run 032), and its detailed
route's passes 0 to 11 took 2 h 57 min on fourteen threads with no violation
left (run 030). The cluster's detailed route therefore runs
in two stages that each fit a working day, and that `make` continues where it
stopped: passes 0 to 11 (`5_2_1_drt.odb`, `CLUSTER_ROUTE_END_ITER`) and the
rest on that layout (`5_2_route.odb`). Its routed ECO takes every wire off
after its repairs and routes the whole layout again, globally (13 min 38 s
in run 031) and in detail, in two parts in the same way: passes 0 to 4
(`5_3_1_eco.odb`, `CLUSTER_ECO_END_ITER`) and the rest (`5_3_eco.odb`). Its
sign-off takes about three hours, most of it in DRC. Run the project's own checks
after the cluster's sign-off, not beside it: together they need more than the
machine's 47 GB. The stages are, at each level:
synthesis, scan flops, floorplan and power grid, global placement, scan
stitching, placement repair, clock tree with the chains reordered by clock
arrival, repair after the tree, global route with repair, detailed route,
two ECOs on the routed tile (clock leaf buffers moved to their sinks, then
timing repair on the extracted layout) and one on the routed cluster (far
clock sinks hung on a nearer leaf and timing repair, on the extracted
layout), filler with clock cells held in LVT, extraction and GDS. Each stage
saves its database in `build/LEVEL/`. The cluster's global route stage
repairs on the global routes and then routes only the nets that legalization
moved, because routing the whole cluster again there put link 1's legs on M2
(run 023). The tile's routed ECOs route incrementally, the incremental global
route held to ten overflow passes; the leaf ECO routes only when a cell or
net changed, since legalization can put every moved leaf buffer back (all
24 in run 032), and the detailed route's first pass on a reloaded routed
layout rips up and routes every net again. An ECO strips the nets whose
pins changed and those with a wire on M1 or M2 over a changed cell.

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
| floorplan and pins | `make check-floorplan LEVEL=...`, `make check-floorplan-eco` | pin edges, tile and SRAM orientations, utilization, channels, keep-outs, chains and layers against `flow/floorplan_targets.tcl`, a table taken from the requirements and the plan |
| late change's share of the spine | `eco/link1_north.tcl` (stops itself) | 10% of the base's spine instances added, resized, moved or removed |

## Late change

The ECO revision moves link 1's pins to the west third of the north edge and
tightens the core and mesh budgets to 590 and 645 ps. It is a script on the
routed base (`eco/link1_north.tcl`), with the tighter budgets as a patch to
the base's functional constraints (`eco/l2c_cluster.func.sdc.patch`) and a
sign-off configuration of its own (`signoff/l2c_cluster_eco.toml`). The RTL
and the base's scripts are unchanged.

```
make eco-final eco-views
signoff run signoff/l2c_cluster_eco.toml
```

`make eco-final` builds the ECO's GDS in `build/l2c_cluster_eco/` from the
base's final layout, and `make eco-views` writes its abstract and timing
views. On the routed base the script takes every wire off after its changes
and routes the layout afresh, in two parts as the base's routed ECO does
(`5_3_1_eco.odb` after passes 0 to 4, then `5_3_eco.odb`); this has not yet
run. `make eco-trial` runs the script on the base's global routes instead,
and judges it there (run 024, about 10 minutes on one thread). The script
prints the count of instances that it added, resized, moved and removed, and
stops if they exceed 10% of the base's spine instances.
`tests/cases/run_eco_share_bad.sh` runs it as `make eco-trial` does with a
limit of 3% (`tests/cases/l2c_cluster_eco.share_low.settings.tcl`) and
passes only if the script stops there and writes no database, about ten
minutes on one thread. `make signoff` runs it as its last step. On the
current RTL's base (run 032) it touched 3.86% (2,838 of 73,488: 1,225 cells
added, 5 resized, 1,608 leg repeaters removed) with setup +3.1 ps (link 1
+104.9 ps) and hold +10.0 ps on the global routes, so the case's limit is
3%.

## Code coverage and mutants

Coverage is judged by `signoff run --only coverage` at both levels, which CI
runs with the function group. Its bar is 90% of the RTL's lines and of its
branches over all bench runs together. The design's own bench reaches
99.3% of the lines and 99.1% of the branches at the cluster (run 032, commit
fa2eb59), and 99.2% and 99.5% at the tile (run 032).

`signoff run --only mutants` catches 27 of 30 drawn mutants and 19 of 20 in
control logic at the tile (run 032), with tile 1 and tile 96 left, and 27 of
30 and 19 of 20 at the cluster (run 032), with cluster 16, 23 and 101 left.
Tile mutants 4 and 20 and cluster mutant 6 (a decoder lane that does not correct,
and lane 0's single-error flag for syndromes above 71) are caught only by the
extra bench of both configurations. A release counts the design's own bench
alone, which catches 27 of 30 at both levels.

The extra bench is `l2c_cluster_tb` built with `L2C_SRAM_BACKDOOR` and run as
`+test=stored_errors`. It binds `tb/l2c_sram_backdoor.sv` into every
`fakeram_256x128` model, which flips stored data bits of a line in each bank:
one bit in every word at every position, one and two bits in each word alone,
and three bits in word 0, which must count once, as corrected or as
uncorrectable. The sign-off bench can't carry the bind, because the design
check refuses a bench that reaches inside dut. The backdoor names the array
through the model's module and not through an instance path, so it works the
same in the flattened mutants.

These survivors are left:

| level | survivor | reason |
|---|---|---|
| tile 1 | `ack_victim_tag` bit 16 between lookups | the tile port defines the tag only in a search's acknowledge, and the hub reads it only then |
| tile 96 | a fill buffer's poison flags reset to ones | every buffer's flags are cleared again when it is reserved, before anything reads them |
| cluster 16 | bit 29 of `ERR_COUNT` | shows only after 2^29 error responses, and no port can preset the counter |
| cluster 23 | one data SRAM's chip enable held high | adds only reads whose data the raw stage never samples |
| cluster 101 | `ahb_hrdata` during the ERROR response of a refused transfer | the interface specification and AHB-Lite leave read data undefined there |

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog and
KLayout, with the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.
The protocol models need Debian's `rumur` package and a C compiler.

## Status

The design is not signed off.

Closed: the interface specification and the plan; the protocol models,
whose findings are in the specification; the RTL at full size, with the
mends of the seven interface cases of the design review (I1 to I7), which
passes all fifteen sign-off bench runs, coverage and the mutant bars at the
cluster (run 032, commit fa2eb59); the project's own checks, which `make
signoff` runs on both revisions.

Last finished layouts:

| level | layout | built from | sign-off | interface cases it carries unmended |
|---|---|---|---|---|
| `l2c_tile` | run 032 | commit 77627ea | SIGNOFF PASS (run 032) | none (the tile's RTL holds the tile's mends of I1 to I3) |
| `l2c_cluster` | run 023's layout after twelve detailed route passes, taken to GDS without its routed ECO (run 027) | commit 635a165 | SIGNOFF FAIL (run 027) | I1 to I7 |
| `l2c_cluster_eco` | none | | | |

The cluster on the current RTL is built from an empty build folder to its
global route on the tile of run 032 (run 032, commit d2ae19b): setup +0.3
ps, hold +7.0 ps, no overflow, 73,488 cells. Its detailed route, routed ECO,
final stage, GDS, views and sign-off have not run on it, so no finished
cluster layout carries the mends of I1 to I7 yet. On the RTL before I7's
mend (commit bba7eff) the cluster's detailed route ended with no violation
after passes 0 to 11 (run 030, extracted before its routed ECO: setup
-142.2 ps, hold -8.1 ps) and the routed ECO's repairs read setup -7.7 ps on
one endpoint (run 031); that build did not reach GDS, and its build folder
is gone. The failing figures of run 027 stand in `signoff/pending`, each
with its run.

The ECO revision has been tried only on global routes (run 032, on the
current RTL's base: 3.86% of the spine's instances, link 1 +104.9 ps). It has not run on a routed base, its own checks have not run,
and it is not signed off.

Also open: the slot goal (`FIGURE slot_cycles` 6.0175, finding P1), the
outbound rate of one virtual channel (0.400 flits a cycle, finding P2), a
bench of `BANKS` = 6 (the bench and its reference model are built for eight
banks; the six-bank RTL passes Verilator's lint and is simulated nowhere),
`make signoff` from a clean checkout at the cluster, and RTL freeze.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map and behaviour of both levels |
| `doc/plan.rst` | units, slot, budgets, floorplan, clocks, power plan |
| `eco/` | the late change: ECO script, settings, constraint patch and make rules |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | the runs table and a record of each run that decided something |
