# Bataan-RTR

![Routed fabric, M1 to M7: root column at the west, eight tiles, row 1 mirrored](doc/images/rtr_fabric_routed.png)

Bataan-RTR is the multicast and partial-sum reduction fabric of an edge vision
NPU, built in ASAP7 for 1.125 GHz (889 ps at SS). It takes 128-bit AXI4-Stream
descriptors from the global buffer, delivers each as a multicast packet to the
named ones of eight compute clusters, and adds their INT32 partial sums on the
way back, so the global buffer gets one result per descriptor. One router tile,
`rtr_tile`, is hardened and placed eight times as a two-by-four mesh, and the
top, `rtr_fabric`, holds the root unit at the west end.

The design is **not signed off** as a whole. Both levels run from RTL to
GDS, and the last whole `signoff` run of each ends `SIGNOFF PASS`: the tile
passes 27 checks (T8) and the top 30, its `levels` check on the tile's own
pass (F5). The project's flat timing across both levels still misses setup
on 72 cluster end points by up to 11.8 ps, and the tile's utilization is
54.8% against 52%. Each miss is a row of `signoff/pending` with its figure
and cause, and [Status](#status) lists them. The RTL is frozen at commit
`cdffb8b` (`runs/rtl_freeze.rst`).

## Targets and results

Figures name the run that made them (the run table is `runs/index.rst`; T8
is the routed tile and F5 the routed top built on it). Slacks are sign-off's,
one corner a session with its own extracted parasitics.

| target | limit | measured | run |
|---|---|---|---|
| clock, SS with OCV | 889 ps | tile +0.7 ps; top +0.7 ps | T8, F5 |
| hold, SS and FF | 8 ps uncertainty | tile +0.9 ps at FF; top +1.5 ps at FF | T8, F5 |
| flat timing, both levels | no negative slack | mesh links +134.0 ps setup, +43.4 ps hold at FF; cluster -11.8 ps setup (72 end points), +2.6 ps hold at FF; root +9.4 ps setup, +1.5 ps hold at FF | F5 |
| skew across the hierarchy | 100 ps, neighbours 40 ps | 72.3 ps at SS, 49.5 ps at FF; neighbours within 11.6 ps; root 0.6 ps before the tiles at SS | F5 |
| tile throughput | 1.0 flit per cycle per port | `port_flits_per_cycle` 1.000 | T8 run |
| root throughput | 1.0 beat per cycle | `axis_beats_per_cycle` 1.00 | F5 run |
| coverage | 90% of lines and branches | tile 100% and 100%, fabric 99.4% and 98.5% | T8, F5 runs |
| tile size | about 27,000 cells | 24,749 synthesized, 32,265 routed (`MERGE_ENTRIES` = 4) | T8 |
| top size | about 14,000 own cells | 20,301 routed with taps, with the clock trunk, pads and repair | F5 |
| tile utilization | 52% of the finished layout | 54.8% | T8 |
| tile outline | about 3:2 | core 114.2 x 76.1 um (1.50) | T8 |
| top channels | at most 10 um | 9.87 um, die 525.2 x 174.4 um | F5 |
| SLVT share | at most 28% | tile 10.0%, top 7.7% | T8, F5 |
| power, workload run at TT | | tile 12.98 mW, fabric 108.4 mW | T8, F5 |
| static IR drop per rail | 0.7% tile, 1.7% top | tile 0.34% VDD, 0.29% VSS; top 0.58% VDD, 0.80% VSS | T8, F5 |
| DRC and LVS | none | deck and LVS pass at both levels | T8, F5 |

IR drop maps of both rails are in `doc/images/ir_*.png`, drawn by
`scripts/ir_map.py` from the `ir` check's voltage files.

![Routed tile with its cells coloured by unit, its pins and the M5 to M7 power straps](doc/images/rtr_tile_units.png)

## Status

Closed at this commit: the specification and interface (`doc/`), two Murphi
protocol models, a Python reference model with its unit tests, the RTL of both
levels, a testbench for each level written from the specification, the
constraints of both modes at both levels, and each level's flow from RTL to
GDS with its hand-off views. Scan shift through all 34 chains and the
four-state reset simulation pass on the final netlists of both levels.

Open, each a row of `signoff/pending`:

- Flat timing reads 72 cluster end points short of setup at SS, by up to
  11.8 ps (F5). They are the `local_rx_valid` and `local_rx_vn` paths of
  every tile and eight data bits of row 0's east tiles. Flat timing reads
  these inputs 12 to 17 ps worse than the top's sign-off does through the
  tile's Liberty view, so the top passes them and flat timing does not.
- The tile's utilization is 54.8% against 52%.

Two mutants of the fabric and two of the tile survive their benches.
`runs/signoff_third.rst` gives the reasoning by which each of the four is
invisible at its level's ports. It was not proven by a tool.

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
Liberty per corner, netlist, SPEF and SDC in `build/rtr_tile/views`), and
`make pictures`.

`make signoff` builds both levels to GDS, runs `signoff run --record` on
each, then the project's own checks: scan shift and four-state reset on the
final netlists (`gatecheck-*`), flat timing and skew across the hierarchy
(`flat-timing`, `clock-skew`), layout figures (`layout-figures`) and the IR
maps (`ir-maps`). From an empty `build/` it takes about 5 hours on 8
threads: about 145 minutes for the tile (42 of them in detailed routing, 39
in the closure stage and 41 in the port window stages), 75 for the top (24
of them in the cluster input ECO's second routing), 55 for the two sign-off
runs and 35 for the project's own checks. These times were summed from the
stages as they ran for T6 to T8, F4 and F5; `make signoff` was not timed as
one command.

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
