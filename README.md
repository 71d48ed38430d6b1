# Gibbsite-L2C

Gibbsite-L2C is one L2 cache cluster of a 32-core server processor, in ASAP7
at 850 MHz. It holds eight bank tiles (`l2c_tile`, one hardened partition
placed eight times, the north row mirrored) and a spine with the search hub,
the mesh stop and an AHB-Lite register block (`l2c_cluster`). Four L1 miss
units and the home directory send requests to the hub, which broadcasts each
one to every bank in a six-cycle search slot; the bank that holds the line
streams it to the core over the chip mesh, and lines migrate towards the cores
that use them. The cluster holds 256 KB in 96 SRAM macros.

![Routed tile, mended RTL, run 028](runs/028_tile_routed.png)

![Routed cluster, mended RTL, before its routed ECO, run 030](runs/030_cluster_routed.png)

## Targets and results

Every figure below comes from the run named beside it; `runs/runs.csv` has
them all. Placement timing is at the slow corner with ideal clocks, scan
flops, clock gates, 5% derates and the uncertainty in. The tile's run 018
figures come from a `signoff run` that gave SIGNOFF PASS on a clean build,
whose layout equals run 017's; run 020 built it again from an empty build
folder with the same figures and SIGNOFF PASS. The cluster's run 016 figures come from a
`signoff run` that gave SIGNOFF FAIL, on a layout without its routed timing
ECO and with an older tile. Run 019's cluster figures come from a scratch
`signoff run` of run 018's detailed route, also without its routed ECO, which
gave SIGNOFF FAIL with DRC, LVS and routing passing. Run 022's come from a
`signoff run` of run 021's detailed route taken to GDS without its routed ECO
(`CLUSTER_ROUTED=5_2_route`), which gave SIGNOFF FAIL with 25 checks passing,
IR drop among them, and from the project's own checks on that layout.
Run 027's come from a `signoff run --record` of run 023's layout after the
detailed route's first twelve passes (265 router violations left), taken to
GDS without its routed ECO (`CLUSTER_ROUTED=5_2_1_drt`), which gave SIGNOFF
FAIL with 23 checks passing, IR drop among them, and failing routing, DRC and
LVS; and from the project's own checks on that layout. Run 029's tree and
global route figures come from the cluster on the mended RTL with the
committed settings (those stages built on one thread); run 030 routed that
layout in detail with no violation, and its routed ECO has not ended (run
031 routes it again in two parts); run 027's late change figures come from a scratch rebuild
of the earlier RTL's cluster.

| target | specification | result | run |
|---|---|---|---|
| clock `clk_l2` | 1176 ps (850 MHz), worst slack no worse than -59 ps when placed | tile WNS +159.7 ps, cluster WNS -0.4 ps | 012 |
| tile sign-off timing | setup and hold met at SS and FF, func and shift | setup +24.0 ps, hold +8.7 ps (runs 018 and 020: +20.6 ps, +8.8 ps) | 023 |
| tile clock pin slew | 60 ps at TT | 48.4 ps | 018 |
| tile sign-off timing, mended RTL | setup and hold met at SS and FF, func and shift | setup +10.0 ps, hold +10.1 ps, SIGNOFF PASS (27 checks) | 028 |
| cluster after its tree, mended RTL | | setup -2.0 ps (TNS -3.2 ps), hold +9.9 ps, 2,282 hold buffers (run 027, RTL before the mends: -0.3 ps, +9.6 ps, 2,481) | 029 |
| cluster on its global routes, repaired on them, mended RTL | | setup +0.1 ps, hold +8.3 ps, no overflow, 73,654 cells; densest 10 um square 11.5 signal pins per um2 (run 027, RTL before the mends: 0.0 ps, +6.7 ps, 62,014 cells) | 029 |
| cluster detailed route, mended RTL | | no violation after 12 passes (2 h 57 min on 14 threads), no antenna violation; extracted before the routed ECO: setup -142.2 ps, hold -8.1 ps (run 021, earlier RTL: none after 28 passes) | 030 |
| cluster routed ECO repairs, mended RTL | | setup -7.7 ps (one endpoint), hold +10.0 ps on the repairs' own estimate, 1,943 cells changed; global route of every net afresh 13 min 38 s, no overflow; detailed route not ended | 031 |
| cluster sign-off timing, without its routed ECO | setup and hold met at SS and FF, func and shift | setup -164.0 ps (SS), output setup -74.3 ps, hold -54.7 ps (SS) and -36.5 ps (FF), in both modes (missed) | 027 |
| flat timing of both levels | setup and hold met at SS and FF, func and shift | func: setup -237.3 ps, hold -60.1 ps; shift: hold -32.5 ps (missed) | 027 |
| `clk_l2` skew, both levels | 100 ps | 149.1 ps at SS, 121.8 ps at FF (missed) | 027 |
| spine registers after the tree, estimated wires | | 633 to 706 ps at SS (542 to 702 ps before padding); tiles' flops 5 ps earlier than the registers' mean | 020 |
| tile static IR drop | 1.0% | 0.45% | 018 |
| cluster static IR drop | 2.0% | VDD 1.48%, VSS 1.67% | 027 |
| cluster port skew | 58.8 ps | 70.8 ps at SS, 8 of 1,088 port registers over (missed) | 027 |
| cluster clock pin slew | 60 ps at TT | 69.6 ps on 17 of 14,759 pins (missed) | 027 |
| search slot | at most 6 cycles | `FIGURE slot_cycles` 6.0175 (missed, finding P1 of the design review) | bench `+test=workload` |
| search slot, every slot a hit in one bank | at most 6 cycles | `FIGURE bank_slot_cycles` 6.000, `FIGURE column_slot_cycles` 6.000 (lines in the two banks of one column) | bench `+test=workload` |
| line stream | 4 cycles | `FIGURE line_cycles` 4 | bench `+test=workload` |
| mesh link | 1 flit a cycle | `FIGURE flit_cycles` 1.000 | bench `+test=workload` |
| mesh link, outbound | 1 flit a cycle on one virtual channel | 0.400 on the mended RTL (commit bb3daae, `make outbound-rate`) as on the RTL before the mends (missed, finding P2 of the design review: at most 0.8 under the interface's whole-packet credit rule with five router buffers) | bench `+test=outbound` |
| late change (ECO), on the base's global routes | core 590 ps, mesh 645 ps, link 1 on the north edge, at most 10% of the spine's instances changed | setup +3.3 ps (link 1 +102.7 ps), hold +10.0 ps, 2,820 of 73,654 spine instances (3.83%), mended RTL (run 027, earlier RTL: +0.1 ps, 4.79%) | 029 |
| placed cells | about 224,000 | 237,769 (8 x 22,193 + 60,225) with `BANKS` = 8, the spine grown by the column slices' eight-flit buffers of the mended RTL (run 012: 226,171) | 029 (tile 028) |
| tile utilization | 56% at the start | 56.1% (540 rows) | 012 |
| SRAM macros | 96 | 96 | 012 |
| SLVT share | at most 25% | tile 4.5% (run 012), cluster 2.84% | 027 |

## Test command

```
make ci
```

It runs, from a clean checkout, in about 28 minutes on three threads (a
trial of commit cb2eb9f with the changes of commit 7ea9472 applied: 14 steps
passed; trials of commits 266a38c and cde708c also passed their 14 steps,
in 82 and 20 minutes at low priority beside other runs):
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
through `make signoff`. From a clean checkout the tile took 120 to 128
minutes to GDS and views on twelve threads (runs 018 and 020) and 101 in run
023, and its sign-off 25 minutes on three jobs. The cluster took 55 minutes
from synthesis to its global route on twelve threads in run 018, and about 65
in runs 020 and 023, whose global route stage repairs on the global routes
(37 minutes on fourteen threads in run 023), and 61 minutes on seven and
eight threads in run 029 (at a placement density of 0.45); its detailed
route took 2 h 43 min on fourteen threads (run 018) and 4 h 37 min on fifteen
(run 021, 28 passes), and run 023's layout had 147 violations left after 16
passes and 5 h 40 min (run 025); on the mended RTL at a placement density of
0.30, passes 0 to 11 took 2 h 57 min on fourteen threads and left none (run
030). The cluster's detailed route therefore runs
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
saves its database in `build/LEVEL/`. On run 018's layout the cluster's
routed ECO stripped 67,059 nets and was stopped after two hours, so runs 016
and 019 were made without it (`CLUSTER_ROUTED=5_2_route`). The cluster's
global route stage repairs on the global routes and then routes only the
nets that legalization moved; routing the whole cluster again there put link
1's legs on M2 (run 023). The routed ECO's incremental global route is held
to ten overflow passes. Its whole sign-off took 3 h 5 min on four
jobs (run 019) and 2 h 14 min on six (run 022), most of it in DRC (765
windows). An ECO strips the nets whose pins changed and those with a wire on
M1 or M2 over a changed cell; on run 021's layout the earlier rule, every
net of the cells within 2 um, took 52,256 nets for 3,378 changed cells, and
each pass of a detailed route through the cluster's full layout takes 25 to
30 minutes (run 022).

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
views. `make eco-trial` runs the script on the base's global routes instead,
and judges it there (run 024, about 10 minutes on one thread). The script
prints the count of instances that it added, resized, moved and removed, and
stops if they exceed 10% of the base's spine instances.
`tests/cases/run_eco_share_bad.sh` runs it as `make eco-trial` does with a
limit of 3% (`tests/cases/l2c_cluster_eco.share_low.settings.tcl`) and
passes only if the script stops there and writes no database, about ten
minutes on one thread. `make signoff` runs it as its last step. On run 023's
global routes the ECO touched 6.20% (3,976 of 64,179). On run 027's rebuilt
base, where link 0's port registers stand at the link end and only link 1's
legs are rebuilt, it touched 4.79% (2,968 of 62,014), so the case's limit
went from 5% to 4%. On the mended RTL's base (run 029, at a placement
density of 0.30) it touched 3.83% (2,820 of 73,654: 1,196 cells added, 18
resized, 1,606 leg repeaters removed) with setup +3.3 ps (link 1 +102.7 ps)
and hold +10.0 ps on its global routes, so the limit is now 3%.

## Code coverage and mutants

Coverage is judged by `signoff run --only coverage` at both levels, which CI
runs with the function group. Its bar is 90% of the RTL's lines and of its
branches over all bench runs together. On the mended RTL the design's own
bench reaches 99.3% of the lines and 99.1% of the branches at the cluster,
and 99.2% and 99.5% at the tile (run 028).

`signoff run --only mutants` catches 27 of 30 drawn mutants and 19 of 20 in
control logic at the tile on the mended RTL (run 028), with tile 1 and tile 96
left. At the cluster the
design's own bench catches 27 of 30 and 19 of 20 on the mended RTL (run 028),
whose draw differs from the earlier one. Tile
mutants 4 and 20 and cluster mutant 6 (a decoder lane that does not correct,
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
mends of the six interface cases of the design review (I1 to I6), which
passes all fifteen sign-off bench runs, coverage and the mutant bars at the
cluster (run 028); the project's own checks, which `make signoff` now runs on
both revisions.

The tile has been built from an empty build folder on the mended RTL
through routing, two routed ECOs, GDS and views, and `signoff run
signoff/l2c_tile.toml --record` gave SIGNOFF PASS on it (run 028, 27 checks
passed, none pending): setup +10.0 ps, hold +10.1 ps.

The cluster on the mended RTL has been built through its detailed route
(run 029 to global route: setup +0.1 ps, hold +8.3 ps, no overflow). At the earlier placement density of 0.45 the route's markers after
three passes (23,724) gathered where the spine's cells held the most signal
pins per square micron, around the search hub; the spine is now placed at
0.30, where no 10 um square holds more than 11.5 pins per square micron at
global route (0.45: 16.7), and its route was started again: 56,899 and
15,500 and 11,184 violations after passes 0 to 2, against 74,069, 28,104
and 23,724 at 0.45 (run 029). That route ended with no violation after
passes 0 to 11, in 2 h 57 min on fourteen threads (run 030). Extracted, it
read setup -142.2 ps and hold -8.1 ps before the routed ECO (global route:
+0.1 ps), the worst paths from the column slices into the tiles and on link
1's output legs. The routed ECO's incremental global route did not end
(runs 019, 022 and 030: it sat in the router's maze routing for hours); the
ECO now routes the whole layout again after its repairs (run 031). Its
repairs, with the changed nets estimated from placement, read setup -7.7 ps
(one endpoint) and hold +10.0 ps on their own estimate (1,943 cells
changed, 78 hold buffers); its global route of all 76,357 nets took 13 min
38 s with no overflow, and its detailed route's first part was stopped
early in pass 3, since passes 0 to 4 could not end in the working day left
(57,528, 16,885 and 12,374 violations after passes 0 to 2, at about 1.55
times run 030's pace on this machine). The
final stage, GDS, views and sign-off of the mended RTL's cluster have not
run. The cluster's
last sign-off (run 027,
on run 023's layout of the earlier RTL after twelve detailed route passes and
without its routed ECO) failed on routing, DRC and LVS where the router left
265 violations, and left setup (-164.0 ps), hold (-54.7 ps), port skew,
clock pin slew, slew and the slot goal open; flat timing and skew (149.1 ps)
missed. Every such figure stands in `signoff/pending` with its run. On the
earlier RTL at 0.45 the cluster's detailed route did not converge within one
session: 165 of those 265 violations lay in one 30 by 20 um patch of the
search hub's cells, where the mended RTL's route at 0.30 also kept its last
markers longest;
per-instance padding (run 028) is ignored by global placement and crashes the
detailed placer, and a routability-driven global placement (run 029) lowered
the hub's densest square only from 11.6 to 10.3 pins per square micron.

The ECO revision has been tried only on global routes (runs 024, 027 and
029: 6.20%, 4.79% and 3.83% of the spine's instances, link 1 +101.1, +102.6
and +102.7 ps; run 029 on the mended RTL's base). It
has not run on a routed base, its own checks have not run, and it is not
signed off.

Also open: the slot goal (`FIGURE slot_cycles` 6.0175, finding P1), the
outbound rate of one virtual channel (0.400 flits a cycle on the mended
RTL as before, finding P2), `make signoff` from a clean
checkout at the cluster, and RTL freeze.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map and behaviour of both levels |
| `doc/plan.rst` | units, slot, budgets, floorplan, clocks, power plan |
| `eco/` | the late change: ECO script, settings, constraint patch and make rules |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | the runs table and a record of each run that decided something |
