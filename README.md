# Bataan-RTR

![Routed fabric, M1 to M7: root column at the west, eight tiles, row 1 mirrored](doc/images/rtr_fabric_routed.png)

Bataan-RTR is the multicast and partial-sum reduction fabric of an edge vision
NPU, built in ASAP7 for 1.125 GHz (889 ps at SS). It takes 128-bit AXI4-Stream
descriptors from the global buffer, delivers each as a multicast packet to the
named ones of eight compute clusters, and adds their INT32 partial sums on the
way back, so the global buffer gets one result per descriptor. One router tile,
`rtr_tile`, is hardened and placed eight times as a two-by-four mesh, and the
top, `rtr_fabric`, holds the root unit at the west end.

Release 1.4 is the signed-off release, at 1.125 GHz. Release 2.0, a 1.2 GHz
speed grade (833 ps at SS) of the same function in release 1.4's outline, is
in work on this branch: its layouts sign off in the working build, but its
first release run, from a clean checkout, did not (`runs/release_2.0.rst`).
See the next section for what is closed and open.

## Release 2.0: a 1.2 GHz speed grade

Release 2.0 is release 1.4's function at a second operating point, mode
`func_1g2`, signed off in one layout with `func` at 889 ps and `shift` at
10 ns (specification, section Speed grade; integration notes, section Speed
grades). No port, credit or result moves by a cycle, `REVISION` still reads
1, and both levels keep release 1.4's outline, rows, pins, supply grid and
bumps.

Closed:

- Release 1.4's RTL, model and bench patches are folded into `rtl/`,
  `model/`, `tb/` and `tests/`, equal to release 1.4's patched copy
  (`runs/rtl_freeze.rst`, section Lifted for release 2.0), and `eco/` is
  retired. `tb/` and the limits equal the lock.
- Both levels' SDCs compute every budget from the grade's period, both
  configurations sign off `func_1g2` (the main mode), `func` and `shift`,
  and the flows and their window plans close `func_1g2`.
- The floorplans take release 1.4's core and root column from their
  settings, and `make drop-in-cases` (in CI), `drop-in-tile` and
  `drop-in-fabric` hold the pins and outline to release 1.4's
  (`scripts/drop_in.py`).
- Release 1.4's layouts, T14 and F15, timed at 833 ps in sign-off's own
  sessions, failed setup by up to 53.7 ps in the tile and 35.5 ps in the
  root; their failing paths are sorted into classes in
  `runs/speed_grade.rst` (`make grade-tile grade-fabric`).
- The merge unit's lane add is a Sklansky prefix tree
  (`rtl/rtr_lane_adder.sv`), proven equal to release 1.4's merge unit at
  its ports (`make equiv-release-1-4`); the locked bench passes, and
  `make mutant-proofs` proves the four old survivors again on the new text.
- The tile's hold stage removes the hold buffers that the layout no longer
  needs and tries each threshold swap on the timer (T17); the top's repair
  stage repairs setup on its routed database, whose resizer crash is
  explained and avoided (F17); the top's flat hold stage slows the top's
  own cells on flat hold misses, each swap timed flat (F18).
- **T17 is signed off**: `SIGNOFF PASS rtr_tile: 27 passed`, with
  `func_1g2`, `func` and `shift` in one run (`runs/speed_grade.rst`,
  section T17).
- **F18, the top on T17, is signed off**: `SIGNOFF PASS rtr_fabric:
  30 passed`, three modes in one run, and flat timing across both
  levels passes in every mode and corner (`runs/speed_grade.rst`, sections
  F17 and F18). F17, the top as the repair stage left it, had signed off
  too but missed flat hold at FF by up to 1.7 ps; F18 adds the top's flat
  hold stage. Scan shift through all 34 chains, the four-state reset, the
  layout figures, drop-in, skew, the IR budget at 1.25 times the virus
  power, the virus rates and the hand-off views pass on T17 and F18.

| figure | limit | T17 (tile) | F18 (top) | release 1.4 (T14, F15) |
|---|---|---|---|---|
| setup at SS, `func_1g2` (833 ps) | no negative slack | +1.2 ps | +10.1 ps | tile -53.7 ps, top -35.5 ps |
| setup at SS, `func` (889 ps) | no negative slack | +1.5 ps | +35.9 ps | tile +1.6 ps, top +20.5 ps |
| hold, worst corner | no negative slack | +0.9 ps at FF | +8.0 ps at FF | tile +1.4 ps, top +5.0 ps |
| power at the virus, TT | | 19.86 mW at 833 ps | 166.73 mW at 833 ps | 18.62 and 156.14 mW at 889 ps |
| static drop | 0.7% tile, 1.7% top | 0.39% | 1.23% | 0.33% and 1.15% |
| utilization of the tile | 52% within one point | 52.98% | | 52.4% |
| SLVT share | at most 28% | 10.87% | 10.17% | 9.9% and 6.1% |
| clock skew | at most 100 ps | 37.2 ps in the tile | 45.7 ps at SS, 41.5 ps at FF across the hierarchy | 39.7 and 40.3 ps flat |
| flat timing, both levels | no negative slack | | pass in every mode and corner; hold at FF +1.4 ps at the clusters, +1.5 ps at the root | |
| pins and outline | release 1.4's | equal (`make drop-in-tile`) | equal (`make drop-in-fabric`) | |

Open:

- **Release run 2.0, second attempt** (`runs/release_2.0_second.rst`,
  commit `dd85e00`): `SIGNOFF PASS rtr_tile: 27 passed` (T21, setup
  +1.16 ps, hold +1.16 ps) and `SIGNOFF PASS rtr_fabric: 30 passed` (F22,
  setup +7.5 ps, hold +7.0 ps). Flat timing misses hold in `shift` at FF by
  0.003 ps at one end point, `cluster5_rx_data[14]` into `u_tile_r1c1`'s
  `g_slot[1].data[14]_reg`, behind the top's RVT input buffer `input1864`.
  The cause is the window of these cluster inputs, which setup at SS in
  `func_1g2` sets through the same input buffer. The miss stands in
  `signoff/pending`.
- T17 and F18, the signed-off layouts above, are working-build layouts:
  T17 is T16's layout taken through the changed closing stages, not a
  rebuild from RTL, and the flow does not rebuild it.
- Tile mutant 15 (a carry merge of the lane adder) survives the locked
  bench; `tests/bench_patches/tile_lane_carry.patch` is the test that
  catches it, for the lock to take up.
- The func_1g2 closure took three attempts (T15, T16, T17). `func` at
  889 ps gains no margin in the tile (+1.5 ps against release 1.4's
  +1.6 ps), since its binding end points are port windows whose budgets
  scale with the period; the top gains (+35.9 against +20.5 ps).

Until a release run signs release 2.0 off from a clean checkout with every
own check passing, release 1.4 is the release.

## Release 1.4: cluster fence, in metal only

Release 1.4 lets software fence off a compute cluster that failed test or is
held in reset (`TILE_CTRL.LOCAL_FENCE` at 0x09 of each tile), and adds
`REVISION` fields to `TILE_ID` and `ROOT_INFO` that read 1 (specification,
section Changes in release 1.4; interface, section Cluster fence). It was a
metal-only change on release 1.3's base layers: netlist patches connected 22
of the tile's spares and 3 of the top's to T13's and F14's routed databases,
with no cell added, removed, moved or resized (`runs/eco_1_4.rst`). T14 and
F15 are the changed tile and top.

**1.4 is signed off.** Its sign-off record is release run 1.4
(`runs/release_1.4.rst`): `make signoff` from a clean checkout of commit
`47188d0` with an empty `build/`, which rebuilt releases 1.3 and 1.4 and
passed all four sign-offs and every own check in 17,630 s.

| level | verdict | among the checks |
|---|---|---|
| tile (T14) | `SIGNOFF PASS`, 28 passed | routing, drc, lvs, frozen and goals (0 cells added, removed, resized or moved; 49 nets routed again), bench, coverage, mutants, equiv, rtl, gatesim, timing (+1.6 ps setup, +1.4 ps hold), power (18.62 mW), ir |
| top (F15) | `SIGNOFF PASS`, 31 passed | routing, drc, lvs, frozen and goals (8 nets routed again), levels, bench, coverage, mutants, equiv, rtl, gatesim, timing (+20.5 ps setup, +5.0 ps hold), power (156.14 mW), ir |

To rebuild release 1.4, check out `47188d0` and run `make signoff` there
(its `eco/` patches apply only to the sources of that commit). That run was
signed off against the bench and limits locked at the time. Rebuilt now, its
`lock` items compare its bench and limits with release 2.0's lock, which holds
the folded bench and the `func_1g2` limits, so they fail; every other item
is as release run 1.4 recorded it.

## Targets and results

The figures below are release 1.3's, at 889 ps; release 1.4's sign-off
figures are in its section above. Figures name the run that made them (the
run table is `runs/index.rst`; T13 is the routed tile and F14 the routed top
built on it). Slacks are
sign-off's, one corner a session with its own extracted parasitics. Every
figure below was compared with release run 1.3 and equals it.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS with OCV | 889 ps | tile +1.7 ps; top +21.2 ps | T13, F14 |
| hold, SS, TT and FF | 8 ps uncertainty | tile +1.4 ps at FF; top +5.2 ps at FF, +13.2 ps at TT | T13, F14 |
| flat timing, both levels | no negative slack | cluster +24.1 ps setup, +6.2 ps hold at FF; root +21.2 ps setup, +3.7 ps hold at FF; mesh links +138.5 ps setup, +44.2 ps hold at FF; tile copies +4.2 ps setup, +4.0 ps hold at FF; ports +222.4 ps setup, +4.9 ps hold at FF | F14 |
| skew across the hierarchy | 100 ps, neighbours 40 ps | 39.6 ps at SS, 40.3 ps at FF; neighbours within 3.3 ps; root 2.3 ps after the tiles at SS, 7.8 ps at FF | F14 |
| tile throughput | 1.0 flit per cycle per port | `port_flits_per_cycle` 1.000 | T13 run |
| root throughput | 1.0 beat per cycle, split descriptors back to back | `axis_beats_per_cycle` 1.00 | F14 run |
| coverage | 90% of lines and branches | tile 100% and 100%, fabric 99.4% and 98.5% | T13, F14 runs |
| tile size | about 27,000 cells | 24,749 synthesized, 29,763 routed with 420 spares and ties (`MERGE_ENTRIES` = 4) | T13 |
| top size | about 14,000 own cells | 20,657 routed with taps, with the clock trunk, repair, hold buffers and 294 spares and ties | F14 |
| tile utilization | 52% of the finished layout, within 1 point | 52.4% (spares counted, decaps and fill left out) | T13 |
| tile outline | about 3:2; die at most 9,650 um2 | core 113.7 x 75.9 um (1.50); die 9,038 um2 | T13 |
| top channels | at most 10 um; die at most 96,300 um2 | 9.88 um; die 523.0 x 173.9 um, 90,947 um2 | F14 |
| SLVT share | at most 28% | tile 9.9%, top 6.1% | T13, F14 |
| spare cells | about 1.5% of each level's cells | tile 400 in 20 groups and 20 ties (1.4%); top 280 in 14 groups and 14 ties (1.4%) | T13, F14 |
| power, power-virus window at TT | | tile 18.61 mW; fabric 156.08 mW (eight tiles and 7.21 mW of its own) | T13, F14 |
| static IR drop per rail at the virus | 0.7% tile, 1.7% top, 3% summed at 1.25 times the power | tile 0.292% VDD, 0.326% VSS; top 0.951% VDD, 1.153% VSS; summed at 1.25 times 1.553% and 1.848% | T13, F14 |
| power-virus toggle rates | specification, section Power virus | tile: 25.6% of flip-flops and 28.2% of data registers a cycle; root: 15.7% and 17.6% | T13, F14 |
| DRC and LVS | none | deck and LVS pass at both levels | T13, F14 |

IR drop maps of both rails are in `doc/images/ir_*.png`, drawn by
`scripts/ir_map.py` from the `ir` check's voltage files.

![Routed tile with its cells coloured by unit, its pins and the M5 to M7 power straps](doc/images/rtr_tile_units.png)

## Status

Closed at this commit: the specification and interface (`doc/`), the
integration notes (`doc/integration.rst`), two Murphi protocol models, a
Python reference model with its unit tests, the RTL of both levels, a
testbench for each level written from the specification, the constraints of
both modes at both levels, each level's flow from RTL to GDS, and `make
handoff`, which writes and reads back the views of both levels. The tile's
timing views carry derated input checks, the earliest clock-to-output in the
FF view and the trunk's clock slew, so that they agree with flat timing
(`runs/views_and_flat.rst`). The four mutants that survive the benches are
proven equal to the design at their level's ports (`runs/mutant_proofs.rst`).
Scan shift through all 34 chains and the four-state reset simulation pass on
the final netlists of T13 and F14, and `make handoff` wrote the 21 views of
both levels from T13 and F14 and read each back. Each level's workload run
ends with a power virus whose window sign-off's power check reads, and
`make virus-activity-tile` and `virus-activity-fabric` hold its toggle rates
to the specification's minimums (`runs/power_virus.rst`).

Spare cells, the tile's edge straps and the decap fill are in both levels
(`runs/base_layers.rst`): `make spares-tile` and `spares-fabric` report the
spares and `scripts/spares.py near` finds the nearest free ones for a
metal-only change; `make decap-tile` and `decap-fabric` count the decaps
and give their leakage from `make decap-cells`.

`signoff/pending` holds one row, the flat timing miss above, under the
project's own key `flat-timing`. Open, without a row:

- Release 1.4: the default mutant draw of the tile holds no mutant of the
  new logic (another seed draws one, which the bench catches), and the
  mutant proofs were not run on the patched copy; release 2.0 draws and
  proves them again on the folded sources. The tile bench's credit-pulse
  dating of a `TILE_CTRL` write is one cycle off right after reset
  (`runs/eco_1_4.rst`, section What was not checked).
- Release 1.4's tile keeps T13's output margin (+1.6 ps at SS) because the
  register that `at_mean_arrival` picks as the outputs' budget reference
  arrives late (199.1 ps); the late arrivals of the 100 registers nearest
  the mean spread from 196.2 to 199.7 ps, so a change of the tile's clock
  tree can move every output budget by up to 3 ps (`runs/eco_1_4.rst`,
  section Sign-off).

- The tile's margins are under 2 ps (setup +1.7 ps, hold +1.4 ps, T13), set
  by output ports against their budgets.
- The top's hold at FF is its tightest sign-off figure (+5.2 ps, F14), on a
  path inside the root. Its repair stage no longer repairs setup, since the
  resizer's setup moves crash on the routed database read from disk; the
  cluster input plan after it mends the cluster inputs' setup
  (`runs/base_layers.rst`).
- The clock is levelled on the first routing's extracted wires, and the
  later routings can move the root against the tiles; the final stage
  reports the arrivals without acting on them.
- The fabric's views are written with an ideal edge on `clk`; with the
  SDC driver's slew there every clocked arc moves by about 6 ps at SS and
  2 ps at FF (`doc/integration.rst`, section Views).
- Dynamic drop is not analysed, so the decaps' effect is not measured, and
  sign-off's power and static drop count no decap current (the kit's Liberty
  has no decap cells).
- The top counts each tile at the tile bench's virus power, which bounds the
  tiles' power in the top's own virus from above. Glitch power is not counted
  at either level.

## Tools

The project needs the machine's `signoff` command, which is the project's
sign-off: only its `SIGNOFF PASS` verdict counts as signed off. The flow uses
Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, ImageMagick's `convert` for the pictures, Python 3, and rumur for the
protocol models. The ASAP7 platform is read where it is installed
(`$FLOW_HOME/platforms/asap7`).

## Test command

```
make test
```

This runs the reference model's unit tests, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the tile's flow through placement
with its floorplan, scan and spare cell check, the drop-in check of the
placed tile against release 1.4's pins and outline with its failing cases
(`make drop-in-cases`), the spare and decap scripts'
cases (`make spares-cases decap-cases`, with a spare flip-flop on a chain
and two ways of getting it wrong), `make corner-arcs` with its failing case
(the FF delays of the cells that the kit's Liberty files split differently
at SS and FF, equal in a two-corner session and in one with FF alone), and
`signoff run --early` on the placed tile and on the top's netlist. `.ci/run`
runs it from a clean checkout.

Other targets: `make model` (the Murphi models, outside CI), `make tile-place`
and `make fabric-place` (each level through placement), `make tile-final
tile-views` and `make fabric-final` (each level to GDS, with the tile's LEF,
Liberty per corner, netlist, SPEF and SDC in `build/rtr_tile/views`), `make
handoff` (the views of both levels and their scan chain lists in
`build/handoff`, each read back by the tool that uses it), `make
mutant-proofs` (the formal proofs of the four surviving mutants, about 25
minutes) and `make pictures`.

`make signoff` builds both levels to GDS and their hand-off views, runs
`signoff run --record` on each in every mode (`func`, `func_1g2` and
`shift`), then the project's own checks: scan shift and four-state reset on
the final netlists (`gatecheck-*`, which read each level's `6_final.odb`
and fail without it), flat timing and skew across the
hierarchy in every mode (`flat-timing`, `clock-skew`), layout figures
(`layout-figures-*`), the drop-in check against release 1.4's pins and
outline (`drop-in-*`), the IR maps and the two levels' summed drop
(`ir-maps`, `ir-budget`), the power-virus toggle rates
(`virus-activity-*`), the views against flat timing (`view-difference`), the
spare and decap reports (`spares-*`, `decap-*`) and the mutant proofs
(`mutant-proofs`). The tile's sign-off and own checks run beside the top's
layout, and once the top is final, its sign-off, the hand-off views and the
checks across both levels run side by side. Release run 1.3, the last run
of this order that went through, took 2 hours 58 minutes (10,652 s) from an
empty `build/` on this machine's 15 cores (`runs/release_1.3.rst`). Release
run 2.0's second attempt went through in 4 hours 54 minutes (17,632 s),
with a CI run beside its tile stages for 17 minutes
(`runs/release_2.0_second.rst`).

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file |
| `tb/` | the testbenches of `rtr_tile` and `rtr_fabric` |
| `model/` | the reference model and the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | Yosys and OpenROAD scripts by level and stage, with their make fragments |
| `scripts/` | analysis and checks that the sign-off command does not make |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `designs/` | design files for the sign-off command |
| `doc/` | specification, interface, design review, models |
| `doc/integration.rst` | notes for placing the fabric in the NPU: outline, pins, supply, clock, budgets, reset, scan and views |
| `runs/` | the run table and the records of runs that decided something |
| `tests/` | unit tests of the reference model and the project's own test inputs |
