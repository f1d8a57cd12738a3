# Bataan-RTR

![Routed fabric, M1 to M7: root column at the west, eight tiles, row 1 mirrored](doc/images/rtr_fabric_routed.png)

Bataan-RTR is the multicast and partial-sum reduction fabric of an edge vision
NPU, built in ASAP7 for 1.125 GHz (889 ps at SS). It takes 128-bit AXI4-Stream
descriptors from the global buffer, delivers each as a multicast packet to the
named ones of eight compute clusters, and adds their INT32 partial sums on the
way back, so the global buffer gets one result per descriptor. One router tile,
`rtr_tile`, is hardened and placed eight times as a two-by-four mesh, and the
top, `rtr_fabric`, holds the root unit at the west end.

Release 1.0 is **not signed off** at the top. Its release run, one `make
signoff` from a clean checkout of commit `e68a4b7` with an empty `build/`
(`runs/release_1.0.rst`, 3 hours 3 minutes), rebuilt the tile exactly as T11
(`SIGNOFF PASS`, 27 checks, 51.2% utilization, 650 ps local budget) and a
top whose global placement did not repeat F11's: its timing met every slack
(setup +18.6 ps, hold +1.7 ps), but 18 root scan enable pins break the slew
limit (362 ps against 320), flat timing misses hold at FF by up to 4.5 ps
with the root 8.7 ps after the tiles, and its sign-off failed the stale
`rtr_fabric:slack` row of that commit. F11, the same flow from another
placement, passed its whole sign-off (`SIGNOFF PASS`, 30 checks) and the
own checks run on its build (flat timing and skew, scan shift, reset-X,
layout figures, IR budget, views against flat timing, hand-off), with the
root's clock now leaving the trunk where the cluster ports' windows are
widest. `signoff/pending` lists the release run's two
misses. The RTL is frozen at commit `cdffb8b` (`runs/rtl_freeze.rst`).

## Targets and results

Figures name the run that made them (the run table is `runs/index.rst`; T11
is the routed tile and F11 the routed top built on it). Slacks are
sign-off's, one corner a session with its own extracted parasitics. The
figures of T11 come from the build of commit `6f1cc4c` (flow), and those of
F11 from the build of commit `e68a4b7` (flow) on T11, with the records and
checks committed after them. The release run rebuilt the same tile and a
different top; `runs/release_1.0.rst` compares its figures with these row by
row.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS with OCV | 889 ps | tile +1.5 ps; top +19.9 ps | T11, F11 |
| hold, SS, TT and FF | 8 ps uncertainty | tile +1.1 ps at FF; top +2.0 ps at FF, +8.2 ps at TT | T11, F11 |
| flat timing, both levels | no negative slack | cluster +5.5 ps setup, +3.0 ps hold at FF (shift); root +25.6 ps setup, +3.5 ps hold at FF; mesh links +127.8 ps setup, +36.1 ps hold at FF; tile copies +3.6 ps setup, +2.2 ps hold; ports +152.7 ps setup, +14.1 ps hold | F11 |
| skew across the hierarchy | 100 ps, neighbours 40 ps | 80.9 ps at SS, 45.5 ps at FF; neighbours within 15.8 ps; root 8.2 ps before the tiles at SS, 0.8 ps after at FF | F11 |
| tile throughput | 1.0 flit per cycle per port | `port_flits_per_cycle` 1.000 | T11 run |
| root throughput | 1.0 beat per cycle | `axis_beats_per_cycle` 1.00 | F11 run |
| coverage | 90% of lines and branches | tile 100% and 100%, fabric 99.4% and 98.5% | T11, F11 runs |
| tile size | about 27,000 cells | 24,749 synthesized, 28,839 routed (`MERGE_ENTRIES` = 4) | T11 |
| top size | about 14,000 own cells | 20,394 routed with taps, with the clock trunk, repair and hold buffers | F11 |
| tile utilization | 52% of the finished layout, within 1 point | 51.2% | T11 |
| tile outline | about 3:2; die at most 9,650 um2 | core 113.7 x 75.9 um (1.50); die 9,038 um2 | T11 |
| top channels | at most 10 um; die at most 96,300 um2 | 9.88 um; die 523.0 x 173.9 um, 90,947 um2 | F11 |
| SLVT share | at most 28% | tile 10.4%, top 7.0% | T11, F11 |
| power, workload run at TT | | tile 10.79 mW, fabric 90.85 mW | T11, F11 |
| static IR drop per rail | 0.7% tile, 1.7% top, 3% summed at 1.25 times the power | tile 0.419% VDD, 0.434% VSS; top 0.485% VDD, 0.668% VSS; summed at 1.25 times 1.131% and 1.378% | T11, F11 |
| DRC and LVS | none | deck and LVS pass at both levels | T11, F11 |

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
the final netlists of T11 and F11, and `make handoff` wrote the 21 views of
both levels from T11 and F11 and read each back.

Open, each a row of `signoff/pending`, from the release run:

- The top's slew repair does not hold on every placement: in the release
  run, 18 scan enable pins of the root's parser registers reach 362 ps at SS
  against 320 ps, on one net of 75 loads that the extracted repair drove
  with a `BUFx16f` before the second routing lengthened its wires.
- The root's clock against the tiles' follows the routing: 0.8 ps after
  the tiles at FF on F11 and 8.7 ps after on the release run, where flat
  timing then misses hold at FF on 62 cluster, 16 root and 4 port end points
  by up to 4.5 ps. The flow sets the root's tap on placement estimates and
  does not balance the routed clock.

Open, without a row:

- The top's global placement does not repeat exactly with 8 threads (the
  release run's placement parted from F11's at iteration 210), so a rebuild
  gives another top.
- The routed branches of the clock trunk reach the east tiles 15 to 22 ps
  sooner than the west tiles (F11), and the west tiles' cluster inputs carry
  hold buffers for it, which leaves their window (setup at SS plus hold at
  FF) at 23.7 ps against 34.7 to 36.4 ps on the east tiles
  (`runs/excerpts/rtr_fabric_cluster_windows.txt`).
- The tile's margins are under 2 ps (setup +1.5 ps, hold +1.1 ps).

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
with its floorplan and scan check, and `signoff run --early` on the placed tile
and on the top's netlist. `.ci/run` runs it from a clean checkout.

Other targets: `make model` (the Murphi models, outside CI), `make tile-place`
and `make fabric-place` (each level through placement), `make tile-final
tile-views` and `make fabric-final` (each level to GDS, with the tile's LEF,
Liberty per corner, netlist, SPEF and SDC in `build/rtr_tile/views`), `make
handoff` (the views of both levels and their scan chain lists in
`build/handoff`, each read back by the tool that uses it), `make
mutant-proofs` (the formal proofs of the four surviving mutants, about 25
minutes) and `make pictures`.

`make signoff` builds both levels to GDS and their hand-off views, runs
`signoff run --record` on each, then the project's own checks: scan shift
and four-state reset on the final netlists (`gatecheck-*`), flat timing and
skew across the hierarchy (`flat-timing`, `clock-skew`), layout figures
(`layout-figures-*`), the IR maps and the two levels' summed drop (`ir-maps`,
`ir-budget`), the views against flat timing (`view-difference`) and the
mutant proofs (`mutant-proofs`). Once the tile is final, its sign-off and
its own checks run beside the top's layout; once the top is final, its
sign-off, the hand-off views and the checks across both levels run side by
side. The release run took 3 hours 3 minutes (10,959 s) from an empty
`build/` on this machine's 15 cores (`runs/release_1.0.rst`).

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
