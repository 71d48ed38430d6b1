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

![Routed cluster, run 021](runs/021_cluster_routed.png)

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
LVS; and from the project's own checks on that layout. Run 027's tree and
global route figures come from a rebuild in a scratch build folder with the
committed settings, which has not yet been routed in detail.

| target | specification | result | run |
|---|---|---|---|
| clock `clk_l2` | 1176 ps (850 MHz), worst slack no worse than -59 ps when placed | tile WNS +159.7 ps, cluster WNS -0.4 ps | 012 |
| tile sign-off timing | setup and hold met at SS and FF, func and shift | setup +24.0 ps, hold +8.7 ps (runs 018 and 020: +20.6 ps, +8.8 ps) | 023 |
| tile clock pin slew | 60 ps at TT | 48.4 ps | 018 |
| cluster after its tree | | setup -0.3 ps (TNS -0.5 ps), hold +9.6 ps, 2,481 hold buffers (run 023: 7,131) | 027 |
| cluster on its global routes, repaired on them | | setup 0.0 ps, hold +6.7 ps, no overflow, 62,014 cells (run 023: -0.9 ps, +6.5 ps, 64,179 cells) | 027 |
| cluster detailed route | | no violation after 28 passes, no antenna violation | 021 |
| cluster sign-off timing, without its routed ECO | setup and hold met at SS and FF, func and shift | setup -164.0 ps (SS), output setup -74.3 ps, hold -54.7 ps (SS) and -36.5 ps (FF), in both modes (missed) | 027 |
| flat timing of both levels | setup and hold met at SS and FF, func and shift | func: setup -237.3 ps, hold -60.1 ps; shift: hold -32.5 ps (missed) | 027 |
| `clk_l2` skew, both levels | 100 ps | 149.1 ps at SS, 121.8 ps at FF (missed) | 027 |
| spine registers after the tree, estimated wires | | 633 to 706 ps at SS (542 to 702 ps before padding); tiles' flops 5 ps earlier than the registers' mean | 020 |
| tile static IR drop | 1.0% | 0.45% | 018 |
| cluster static IR drop | 2.0% | VDD 1.48%, VSS 1.67% | 027 |
| cluster port skew | 58.8 ps | 70.8 ps at SS, 8 of 1,088 port registers over (missed) | 027 |
| cluster clock pin slew | 60 ps at TT | 69.6 ps on 17 of 14,759 pins (missed) | 027 |
| search slot | at most 6 cycles | `FIGURE slot_cycles` 6.047 (missed, see Open items) | bench `+test=workload` |
| line stream | 4 cycles | `FIGURE line_cycles` 4 | bench `+test=workload` |
| mesh link | 1 flit a cycle | `FIGURE flit_cycles` 1.000 | bench `+test=workload` |
| mesh link, outbound | 1 flit a cycle on one virtual channel | 0.400 (missed, finding P2 of the design review: at most 0.8 under the interface's whole-packet credit rule with five router buffers) | bench `+test=outbound` |
| late change (ECO), on the base's global routes | core 590 ps, mesh 645 ps, link 1 on the north edge, at most 10% of the spine's instances changed | setup +0.1 ps (link 1 +102.6 ps), hold +9.2 ps, 2,968 of 62,014 spine instances (4.79%) | 027 (scratch rebuild) |
| placed cells | about 224,000 | 226,171 (8 x 22,143 + 49,027) with `BANKS` = 8 | 012 |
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
configuration and constraints (`signoff/l2c_cluster_eco.toml`). `.ci/run` calls it, and its last line counts the steps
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
checks on the final layouts. Every sign-off run there writes its figures to
`runs/signoff.csv` (`--record`). The ECO revision's steps have not yet run
through `make signoff`. From a clean checkout the tile took 120 to 128
minutes to GDS and views on twelve threads (runs 018 and 020) and 101 in run
023, and its sign-off 25 minutes on three jobs. The cluster took 55 minutes
from synthesis to its global route on twelve threads in run 018, and about 65
in runs 020 and 023, whose global route stage repairs on the global routes
(37 minutes on fourteen threads in run 023); its detailed
route took 2 h 43 min on fourteen threads (run 018) and 4 h 37 min on fifteen
(run 021, 28 passes), and run 023's layout had 147 violations left after 16
passes and 5 h 40 min (run 025). The cluster's detailed route therefore runs
in two stages that each fit a working day, and that `make` continues where it
stopped: passes 0 to 11 (`5_2_1_drt.odb`, `CLUSTER_ROUTE_END_ITER`) and the
rest on that layout (`5_2_route.odb`). Its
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
limit of 4% (`tests/cases/l2c_cluster_eco.share_low.settings.tcl`) and
passes only if the script stops there and writes no database, about ten
minutes on one thread. `make signoff` runs it as its last step. On run 023's
global routes the ECO touched 6.20% (3,976 of 64,179). On run 027's rebuilt
base, where link 0's port registers stand at the link end and only link 1's
legs are rebuilt, it touched 4.79% (2,968 of 62,014), so the case's limit
went from 5% to 4%.

## Code coverage and mutants

Coverage is judged by `signoff run --only coverage` at both levels, which CI
runs with the function group. Its bar is 90% of the RTL's lines and of its
branches over all bench runs together. The bench reaches 99.3% of the lines
and 99.2% of the branches.

`signoff run --only mutants` catches 29 of 30 drawn mutants and 20 of 20 in
control logic at the tile, and 28 of 30 and 19 of 20 at the cluster. Tile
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
| cluster 17 | bit 29 of `ERR_COUNT` | shows only after 2^29 error responses, and no port can preset the counter |
| cluster 23 | one data SRAM's chip enable held high | adds only reads whose data the raw stage never samples |
| cluster 101 | `ahb_hrdata` during the ERROR response of a refused transfer | the interface specification and AHB-Lite leave read data undefined there |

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
signoff/l2c_tile.toml` gave SIGNOFF PASS on it (runs 018, 020 and 023, 27
checks passed, none pending). Run 023's tile uses the routed ECOs' strip
rules that take only the wires blocking a changed cell or pin.

Open: the cluster. Run 019 signed off run 018's detailed route without its
routed ECO, in a scratch configuration: it failed on IR drop (VDD 2.65%,
VSS 2.82%), slew on link 1's legs, setup and hold, port skew (79.5 ps) and
clock pin slew, and passed DRC, LVS, routing, `rtl` and `macros`. Run 020
built the cluster again from an empty build folder with the search hub's fill
fallback, the tile-centred bumps and 0.616 um M7 pairs (grid trials: VDD
1.45%, VSS 1.62%), the tree balance on the trunk's fork, and the global route
that repairs on its own routes: setup -51.1 ps and hold +5.4 ps there, with
81 pins over the slew limit. Run 021 routed that layout in detail without a
violation. Run 022 took that route to GDS without its routed ECO and signed
it off: IR drop passes (VDD 1.48%, VSS 1.67%), and so do DRC, LVS, routing
and the function group; setup (-137.4 ps), hold (-28.1 ps), slew on link
1's legs and scan enables (1,653 pins), port skew (67.0 ps), clock pin slew
(96.0 ps at TT) and the slot goal stay open, and the record check fails
until a cluster sign-off runs with `--record`. The shift constraints time
both resets as tester inputs; the shift setup miss of run 019 is gone, and a
removal miss of 27.4 ps on `rst_fab_n` is new. The flow's hold repair now
times the resets' release as shift mode does, which read +58.1 ps there on
run 023's global routes with estimated wires. Run 023 built the cluster again
on the new tile up to its global route. Routing the whole cluster again after
the repair there had put link 1's legs on M2; the stage now routes only the
changed nets and keeps the slew repair's repeaters, and reads setup -0.9 ps,
hold +6.5 ps and 23 slew pins (run 020: -51.1 ps and 81). Its detailed route
had 147 violations left after 16 passes and 5 h 40 min on fourteen threads
and did not finish (run 025). It now runs in two stages. The first (passes
0 to 11) routed run 023's layout again in 3 h 45 min on fourteen threads and
left 265 violations for the second, which has not yet run (run 026).
Run 027 took that layout to GDS without its routed ECO and signed it off
with `--record`: SIGNOFF FAIL, with routing (232 violations, 41 shorts),
DRC (30 markers) and LVS (28 shorts) failing where the router left its
violations, and slack (setup -164.0 ps, hold -54.7 ps), clocks, slew and
the slot goal open; scan flush, reset X, utilization and SLVT pass on it,
and flat timing and skew (149.1 ps) miss. 165 of the router's 265
violations lay in one 30 by 20 um patch of the search hub's comparators,
where the spine's placement at a density of 0.60 had packed 3.4 cells to
the square micron. A
continuation starts the router's pass schedule again: on the tile, a layout
written with 430 violations read 1,269 after the continuation's first pass
and 623 after its fifth. The
spine's hold misses after the tree come mostly from its clock gates' tree
and its registers' tree parting at the clock port, so that the 5% derates
act on their whole latency (run 025). A tree built without insertion delay,
with the tiles' trunk forked over their columns and mixed leaf nets split
for padding, needed 1,576 hold buffers after the tree in place of 7,131 on
the same placement, with setup +0.1 ps and hold +9.5 ps (run 026). Run 027
committed them, with the spine placed at a density of 0.45 and link 0's
port registers held at the link end, and built the cluster again in a
scratch folder up to its global route: 2,481 hold buffers after the tree
(7,131), 62,014 cells (64,179), setup 0.0 ps and hold +6.7 ps with no
overflow. Its detailed route had 14,096 violations after three passes
(run 026: 18,789), but 3,309 of them still in the hub's patch (3,095),
where the hub's cells fell only from 1,775 to 1,516; it has not run to its
end, and the build folder's cluster is still run 023's. The routed ECO now moves the
far clock sinks and repairs timing in one stage with one detailed route, and
strips only the wires that block a changed cell or pin (on a scratch copy of
the tile, 580 nets in place of 5,643 and 30 minutes of routing in place of
48). On the cluster it has not yet run to its end: in run 022 its
incremental global route of the repaired nets ran about two hours without
ending, and that route is now held to ten overflow passes. The bench run
`+test=outbound` fails at 0.400 flits a cycle on one virtual channel
(finding P2). A trace of its credit loop shows that no change inside the
cluster can reach one flit a cycle under the interface's rule that a packet
starts only with credits for all its flits, so the goal needs a change of
the interface or of the routers' integration rule. Every cluster row in `signoff/pending` names the run of
its figure. `make signoff` has not yet run through from a clean checkout at
the cluster, and RTL freeze is not declared. The ECO revision has been tried
only on global routes: on run 023's (run 024) link 1's legs met the late
change's budget with 101.1 ps to spare and the ECO changed 6.2% of the
spine's instances; on run 027's rebuild, 102.6 ps and 4.79%. It has not yet run on a routed base or been signed off.

## Documents

| document | contents |
|---|---|
| `doc/interface.rst` | ports, formats, register map and behaviour of both levels |
| `doc/plan.rst` | units, slot, budgets, floorplan, clocks, power plan |
| `eco/` | the late change: ECO script, settings, constraint patch and make rules |
| `doc/design_review.rst` | review findings with the test or run that covers each |
| `doc/protocol_models.rst` | the Murphi models and what they found |
| `runs/` | the runs table and a record of each run that decided something |
