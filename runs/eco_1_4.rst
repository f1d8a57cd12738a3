Metal-only change of release 1.4
================================

Release 1.4 fences a compute cluster off and adds revision fields
(specification, section Changes in release 1.4). It is made on release 1.3's
routed databases with the spare cells alone: no cell is added, removed,
moved, resized or swapped, fill and decaps included. T14 is the tile on T13,
and F15 is the top on F14 with T14's views and the root's own patch. ``make
eco-final`` builds both from the base's final databases, and ``make
signoff`` builds the base, then both changes, and signs all four off.

The change
----------

=============================== ===============================================
item                            release 1.4
=============================== ===============================================
``TILE_CTRL`` (tile, 0x09)      RW, bit 0 ``LOCAL_FENCE``, reset 0
route compute, each mesh input  ``route[PORT_LOCAL] = local_named & ~config_op
                                & ~local_fence``
``TILE_ID`` bits 11:8           ``REVISION``, reads 1
``ROOT_INFO`` bits 7:4          ``REVISION``, reads 1
=============================== ===============================================

The RTL, the reference model and the benches are patches in ``eco/`` that
``make eco-src`` applies to a copy in ``build/eco/src``; ``rtl/``, ``tb/``,
``model/`` and the base flow are release 1.3's (``runs/rtl_freeze.rst``).
``files.synth`` of each ECO configuration is that copy synthesized by the
base's own synthesis script (``make eco-tile-synth``, ``eco-fabric-synth``).

The netlist patch
-----------------

The patch is a delta on the 1.3 netlist: the 1.3 cones stay where they are,
and the new terms join them at 1.3 nets. The registers of 1.3 are SDFH cells
with only a ``QN`` pin, so several inputs of the patch are inverted register
values. Each gate's spare was picked with ``scripts/spares.py near`` at the
pins it joins. The tile's patch (``eco/rtr_tile.eco``) has 22 cells and 9
moved pins:

============================== ====== ================================== =====================
group                          spares masters                            groups
============================== ====== ================================== =====================
``TILE_CTRL`` address decode   4      NAND2x1 (2), NOR2x1, AND2x2         g02, g12
``LOCAL_FENCE`` and its select 7      NAND2x2, INVx1, INVx2, AO22x1 (2),  g02, g12
                                      NOR2x2, DFFHQNx2
read decode                    2      NAND2x2, OR2x2                     g12
``TILE_CTRL`` read data        3      NOR2x1, AND2x2, OR2x2              g02, g12
``TILE_ID.REVISION``           3      NAND2x1, NOR2x1, OR2x2             g01
local route term, 3 inputs     3      AND2x2 (3)                         g10, g14, g03
============================== ====== ================================== =====================

The moved pins are ``answer_data[0]``'s ``D`` and ``SI``, ``answer_data[8]``'s
``D``, and the two loads of each input's ``head_route[PORT_LOCAL]`` (the
current route's and the slot write's). The fence flop's ``QN`` carries
``~local_fence``, which is what the route terms' ANDs need. The top's patch
(``eco/rtr_fabric.eco``) is three spares of group ``root4`` (NAND2x1, OR2x2,
AND2x2) and one moved pin: it gates the inverted ``read_data[4]`` term of
``alloc_lane0[4]`` with ``access_addr != REG_ROOT_INFO``, so that a root read
of ``ROOT_INFO`` returns bit 4 set. No spare of the top was needed anywhere
else.

A few 1.3 nets were passed over for a copy of the same value that runs lower
or nearer: ``_01016_`` (``~register_addr[0]``, up to M6) for the inverter
output ``_09936_``, ``_01017_`` (``~register_op[0]``, M5) for ``_09932_``,
``net2835`` (the write enable, M5) for its buffer's input ``_09934_``, and
``net3013`` (``~register_addr[1]``, M6) for the register's own net.

``eco/apply_patch.py`` applies a patch to the routed base database. It
checks every edit first and stops on a net, pin or spare that is missing or
already used; ``make eco-cases``, part of ``make test``, runs it on eight
cases on the placed tile, one that applies and seven that must stop, and
each stops with its own message. The stage keeps every instance in place,
where the base's ECO stages take fill and decaps out and refill.

Routing and masks
-----------------

``eco/route_patch.py`` reads the patched DEF in a session of its own and
turns the wiring of every other routed net into obstructions (29,889 nets in
the tile, the DEF's patches included), so that the router keeps out of it,
and routes the touched nets on M2 to M4. ``eco/copy_routes.py`` copies the
new wiring into the patched database, so that everything else in it is
release 1.3's, and ``eco/check_patch.tcl`` runs the router's checker on the
result; ``eco/patch_faults.py`` lists any marker on the patch's nets
(``reports/6_9_faults.txt``).

The first builds held the other nets as special wiring. The router keeps
its spacing from special wiring but checks no corner spacing against it,
and M2 and M3 ask 20 nm between convex corners against 18 nm of spacing.
That routing, which the router reported clean, left 16 corner spacing
faults between new and held wires, each at a min-area patch of a new wire,
and failed T14's ``routing`` and ``drc`` checks and F15's ``drc``. These
trials with special wiring did not clear them:

================================== ================================================
trial                              outcome
================================== ================================================
route the 11 held nets of the      27 faults, in other places, with M5 lost on
first faults again with the patch  three of them
blockage over each fault, route    the router stopped with 3 to 18 faults of its
again (two margins)                own after 50 iterations
held shapes grown by 6 nm          1,100 faults between the grown shapes
a wider spacing rule on the new    1,100 faults at the pins
wires
keep held nets as routed nets      the router refuses a routed net on a port or
                                   the clock, and with those held it found 797
                                   faults of release 1.3's wiring and kept
                                   ripping it up
the router's ``-clean_patches``     the same 16 faults
each faulty patch moved to the far 58 faults: the corners stay, and the moved
end of its wire, or mirrored       patches break end-of-line, width and area
                                   rules at their new places
================================== ================================================

Held as obstructions, the wiring is checked with every rule: the router
met 27 faults of its own on the way and cleared them, and the checker then
found no marker on the patch's nets and the same 309 elsewhere as on T13,
which sign-off's checks judge as on T13.

A net whose pins change is routed again whole. Keeping the old wiring of a
net that only gains pins was tried as well: the router takes such a net as
routed, and left the fence flop's new clock pin open on the clock leaf that
kept its wiring, and with every such signal net kept it ended 40 iterations
with shorts. The leaf is therefore routed again whole; it ran on M2 to M4
before and does after.

.. Figures below come from T14 and F15's sign-off runs and the diffs of their final DEFs against T13's and F14's.

=========================== ============================== ==============================
figure                      T14 (tile)                     F15 (top)
=========================== ============================== ==============================
nets routed again           49 (22 new)                    8 (3 new)
wire of those nets          905 um (M2 267, M3 446, M4     150 um (M2 37, M3 69, M4 43)
                            192)
faults on them              none (309 markers elsewhere,   none
                            as T13)
layers held by ``[frozen]`` V4 and M5 to M9, with          V4 and M5 to M9
                            ``_05053_`` excepted
masks changed               M1 to M4 and V1 to V3, and M5  M1 to M4 and V1 to V3 of the
                            and V4 by ``_05053_``          root, and T14's
=========================== ============================== ==============================

``_05053_`` is the next state of ``answer_data[0]``. The ``TILE_CTRL`` read
data joins it through an OR, so it loses the register's pin and must be
routed again, and its only via stack to M5 (one VIA45 pair and an M5 jog at
x 55.8 um) goes. M5 and V4 therefore count as changed masks of the tile;
``[frozen]`` holds them for every other net. F15's ``[frozen]`` sees the
tiles as macros, so the fabric's changed masks are the root patch's (M1 to
M4 and V1 to V3) together with T14's.

The ECO stage took 5 minutes 16 s for the tile, from the patched database
to the final GDS (route 207 s on 8 threads, copy 6 s, check 81 s, final
layout 17 s), and about 2 minutes for the top, against 2 hours 58 minutes
for release run 1.3, which built and signed off both levels from an empty
``build/``. The tile's check takes about 31 GB and the top's about 17 GB,
so ``make signoff`` runs each ECO layout while no other layout runs.

Timing through the patch
------------------------

``eco/patch_timing.tcl`` reports the worst path at SS and FF through each
net that the patch made or joined, on T14's final database with sign-off's
extracted parasitics, in functional mode
(``runs/excerpts/eco_patch_timing_tile.txt``). The worst are the route terms
on the mesh inputs' head paths, where the AND adds to a path that starts at
the input port:

=================================== ============ ============
path through                        setup SS ps  hold FF ps
=================================== ============ ============
west route term (``_09685_``)       +27.8        +106.7
vert route term (``_09663_``)       +37.7        +104.8
east route term (``_09716_``)       +77.8        +105.1
``LOCAL_FENCE`` to its loads        +551.8       +52.9
``TILE_CTRL`` and ``TILE_ID`` reads +207.7       +76.9
worst of the tile's patch           +27.8        +20.3
worst of the top's patch            +143.0       +39.0
=================================== ============ ============

No path through the patch touches an architectural bound: the route terms
sit in the cycle in which a head is written into its buffer, and the read
data in the register node's answer register, as in release 1.3. The scan
select's inputs are held by case analysis in functional mode. In shift mode
the path from ``LOCAL_FENCE`` to ``answer_data[0]``'s ``SI`` holds by
51.3 ps at FF; its predecessor on the chain is a register of a gated slot,
whose clock OpenSTA stops under the shift mode's case analysis, so that
path is timed by sign-off's shift timing alone.

Each level's worst slack beside release 1.3's (sign-off, one corner a
session):

======= ========================= =========================
level   setup at SS               hold at FF
======= ========================= =========================
tile    +1.6 ps (T13 +1.7 ps)     +1.4 ps (T13 +1.4 ps)
top     +20.5 ps (F14 +21.2 ps)   +5.0 ps (F14 +5.2 ps)
======= ========================= =========================

The tile's worst setup path is an output port against its budget, as in
T13, and its data arrive as in T13 (section Sign-off).

The clock leaf
--------------

``LOCAL_FENCE`` takes its clock from ``clknet_leaf_12_clk_regs``. The leaves
whose buffers lie nearest the fence flop (``spare_g02_7``, at x 56.1 um,
y 10.5 um) were compared on T13 by the worst slack at any pin of their
registers (``D``, ``SI`` and ``QN``), from sign-off's functional timing with
its parasitics, one corner a session:

=========================== ========= ========= ======== ========= ========
leaf                        buffer    setup SS  hold SS  setup FF  hold FF
                            away
=========================== ========= ========= ======== ========= ========
``clknet_leaf_9_clk_regs``  7.9 um    +11.3 ps  +20.2 ps +95.0 ps  +5.9 ps
``clknet_leaf_10_clk_regs`` 22.0 um   +49.5 ps  +24.7 ps +427.9 ps +5.8 ps
``clknet_leaf_12_clk_regs`` 23.4 um   +15.9 ps  +20.2 ps +89.3 ps  +4.3 ps
``clknet_leaf_8_clk_regs``  24.5 um   +7.8 ps   +23.3 ps +93.8 ps  +5.6 ps
=========================== ========= ========= ======== ========= ========

Three of them were built:

=========================== ===================================================
leaf                        outcome
=========================== ===================================================
``clknet_leaf_9_clk_regs``  T14a: routed with no fault on the patch's nets,
                            and failed sign-off's ``slack``: the output
                            budgets' reference register moved (section
                            Sign-off), and the worst output missed by 1.1 ps
                            at SS; F15a on its views failed ``levels`` alone
``clknet_leaf_10_clk_regs`` 4 end-of-line faults on ``_10035_``, on M3 at
                            x 55.87 um, y 10.54 um, beside the fence flop
``clknet_leaf_12_clk_regs`` T14: routed with no fault on the patch's nets,
                            and T14 and F15 sign off
``clknet_leaf_8_clk_regs``  not built
=========================== ===================================================

The new load and the leaf's new wiring, which now reaches 23 um further to
the fence flop, move its registers' insertion as follows (propagated clock,
sign-off's parasitics, the capture clock of each register's worst path):

===== ============================ ============================
      T13                          T14
===== ============================ ============================
SS    173.1 ps (171.6 to 174.4)    176.6 ps (175.6 to 179.3)
FF    118.9 ps (116.7 to 120.7)    120.6 ps (119.4 to 123.7)
===== ============================ ============================

The leaf's mean insertion rises by 3.5 ps at SS and 1.7 ps at FF, where
leaf 9's rose by 1.4 and 1.0 ps. Its registers' worst setup at SS falls
from +15.9 to +11.7 ps, and their worst hold at FF from +4.3 to +1.7 ps, on
the input path from ``local_rx_valid`` to ``local_vn0_drop``, which is
timed against the local port's input budget. The tile's worst hold stays
+1.4 ps, elsewhere, as on T13.

The base
--------

``make eco-base-check`` compares T13's and F14's final DEF, the tile's
netlist, LEF and three Liberty views, the top's hand-off netlist, LEF and
Liberty views, and both GDS files with the digests in
``eco/base_release_1_3.sha256``, which ``eco/base_checksums.py write`` took
from release run 1.3's build. A GDS digest covers every record with the
dates of its BGNLIB and BGNSTR records left out, and the final databases,
whose internal order differs between rebuilds, are not compared. The working
build's base matches all 14 digests. Run on a copy of the tile's GDS with
other dates, the check passed; with one bit of one XY record changed, it
failed with ``build/rtr_tile/6_final.gds differs from release 1.3``.

Scan
----

``LOCAL_FENCE`` sits on the tile's chain 1 between
``u_vert_buffer.g_slot[0].data[50]`` and ``answer_data[0]``, behind the
AO22 select, so chain 1 has 1,207 flip-flops and inverts; chains 0, 2 and
3 are unchanged. ``scripts/scan_chains.py`` follows the select by
evaluating its cell with ``scan_en`` at 1, and ``scripts/check_floorplan.py``
accepts a used spare flip-flop only on a chain behind such a select
(``make spares-cases`` makes one that is off its chain and one whose chain
drives the select's functional side, and both fail). Scan shift on T14's
final netlist passed through all four chains.

Sign-off
--------

======================== ======================================= ========================================
check                    T14 (``signoff/rtr_tile_eco.toml``)     F15 (``signoff/rtr_fabric_eco.toml``)
======================== ======================================= ========================================
verdict                  ``SIGNOFF PASS``, 28 passed             ``SIGNOFF PASS``, 31 passed
routing, drc, lvs        pass                                    pass
frozen and goals         pass: V4 and M5 to M9 held but          pass: V4 and M5 to M9 held; 0 cells
                         ``_05053_``; 0 cells added, removed,    added, removed, resized or moved;
                         resized or moved; 49 nets routed again  8 nets routed again
levels                   not applicable (no hardened block)      pass (T14's run)
equiv, rtl, gatesim      pass                                    pass
bench, coverage, mutants pass (100% lines and branches; 100%     pass (99.4% lines, 98.5% branches;
                         of mutants, 90% of control)             93.3% of mutants, 100% of control)
timing                   +1.6 ps setup, +1.4 ps hold             +20.5 ps setup, +5.0 ps hold
power, ir                18.62 mW; 0.326% on VSS as T13          156.14 mW; 1.154% on VSS (F14 1.153%)
======================== ======================================= ========================================

The figures are those of the working build's runs (``signoff run
--record``, rows of ``runs/signoff.csv``). Release run 1.4
(``runs/release_1.4.rst``), ``make signoff`` from a clean checkout of
``47188d0`` with an empty ``build/``, built the base and both changes again,
with T14's and F15's final DEFs and databases equal to these byte for byte,
and repeated every figure.

T14's output paths are as long as T13's: ``local_tx_data[45]`` arrives at
409.5 ps in both, and it is the worst output again (+1.6 ps at SS). The
outputs' budgets count from one register's clock arrival: the SDC's
``at_mean_arrival`` picks the register whose arrival, midway between its
early and late arrival, lies nearest the mean of all registers, and OpenSTA
times each output against that register's late arrival. In T14's SS
timing the 100 registers nearest the mean lie within 0.14 ps of it, and
their late arrivals span 196.2 to 199.7 ps; about 90 of them are 197.6 ps
or later, which the worst output needs.

* T13's pick was ``u_vert_buffer.u_sum_slots.g_slot[0].data[56]``, whose
  late arrival is 199.1 ps at SS.
* With the fence flop on ``clknet_leaf_9_clk_regs`` the mean moved by
  0.07 ps (182.43 to 182.50 ps), the pick became
  ``u_merge_unit.entry_arrived[11]`` at 196.4 ps, every output budget
  tightened by 2.7 ps, and the worst output missed by 1.1 ps.
* With the fence flop on ``clknet_leaf_12_clk_regs`` the pick is
  ``u_merge_unit.entry_sum[17]`` at 199.1 ps. The next register in the
  ranking, ``u_merge_unit.entry_parent[0]``, lies 0.001 ps further from the
  mean and arrives at 196.6 ps.

The tile's output margins therefore follow which register the pick lands
on, and any later change of the tile's clock tree can move them by up to
3 ps either way. They were under 2 ps at release 1.3 already (README,
section Status), and no metal-only change can widen them here.

Own checks
----------

``make eco-own-checks`` runs the base's own checks on T14 and F15, with
their outputs in folders of their own (``build/*_eco``). All passed in the
working build on the final T14 and F15 (the clusters' flat hold at FF fell
from +7.8 to +4.1 ps with the leaf's later capture of ``local_rx_valid`` and
``local_rx_vn``):

=========================== =================================================
check                       result on T14 and F15
=========================== =================================================
scan shift                  all 4 chains of T14 and all 34 of F15; chain 1 of
                            each tile 1,207 flops, inverting
four-state reset            every control output known after reset, both
                            levels
flat timing                 every group and mode; tile copies +4.2 ps setup
                            and +4.0 ps hold at FF, root +20.5 ps setup and
                            +4.1 ps hold at FF, clusters +21.2 ps setup and
                            +4.1 ps hold at FF (F15a: +5.0 and +7.8 ps of
                            hold)
skew                        39.7 ps at SS and 40.3 ps at FF, root 2.3 ps
                            after the tiles at SS
layout figures              every figure within its limit
IR maps and budget          tile 0.292% and 0.326%, top 0.951% and 1.154%;
                            summed at 1.25 times the power 1.553% and
                            1.849%, against 3%
power-virus toggle rates    both levels above the specification's minimums
spare and decap reports     22 of the tile's spares and 3 of the top's used,
                            every other spare free; decaps as release 1.3
hand-off                    ``make eco-handoff``: 21 files in
                            ``build/handoff_eco``, each read back
views against flat timing   cluster ports through T14's views: at most
                            5.89 ps optimistic at SS setup (F14 3.39) and
                            4.69 ps at FF hold (F14 5.11)
=========================== =================================================

What was not checked
--------------------

* The default mutant draw holds no mutant of the tile's new logic. Seeds 1
  to 6 passed the bars, and seed 3 drew the new route term, which the config
  run caught; fourteen mutants of the new logic written by hand were all
  caught by the tile bench. Fabric seed 1 scores 83.3%, below 85%, with its
  nine survivors all on release 1.3 logic.
* The tile bench dates a ``TILE_CTRL`` write from its input's credit pulse,
  which is one cycle off for a write that leaves its buffer during the three
  credit pulses after reset. No run writes ``TILE_CTRL`` then.
* The Murphi models of the patched copy run in ``make eco-model``, outside
  CI as ``make model`` is. In the working build all 23 runs passed, among
  them ``message_fence`` (6,046,517 states, 280 s) and ``message_routes``
  (2,688,609 states).
* The timing of the builds with ``clknet_leaf_10_clk_regs`` was not
  measured, since their routing already failed, and
  ``clknet_leaf_8_clk_regs`` was not built.
* The output budgets' reference register is the one ``at_mean_arrival``
  picks, and T14's margins stand on that pick (section Sign-off).
* Mutant proofs read the RTL only and were not run on the patched copy.
