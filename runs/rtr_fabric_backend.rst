Clock tree and routing of the fabric
====================================

The top's back end is built by ``make fabric-final`` on the routed tile's
views (``build/rtr_tile/views``): the clock tree (``6_1_cts``), global and
detailed routing with repair (``6_2_route``), fill and the GDS with the tile
merged (``6_final``). The root's branch is padded until its mean arrival
meets the tiles' registers, which the stage reads from the routed tile's
final summary.

Trial on the T4 views
---------------------

The stage scripts were first run on T4's views in a scratch folder. Three
faults showed up there:

- The views written from the placed tile (T3) gave each tile ``clk`` pin
  about 280 fF, since the placed tile's clock net is not yet buffered. A
  column buffer then took 256 ps. The top now reads only the routed tile's
  views.
- Built with ``clock_tree_synthesis -clk_nets``, the root's gated branches
  were not balanced against the rest, and the first hold repair met a 190 ps
  miss on a scan path. The root's tree is now built by the stock builder from
  the port before the trunk is put ahead of it.
- Each tile's reset register stood next to its tile pin, so the root's tree
  reached across the die. After routing, root paths read 120 ps of skew, and
  hold repair took the kit's delay cells (``HB4xp67``, up to 140 ps a stage
  at SS), which broke setup by 145 ps::

     Startpoint: u_root.access_addr[7]_reg   clock network delay 588.9
     Endpoint: u_root.u_registers.err_status[1]_reg   clock network delay 468.1
     -145.6   slack (VIOLATED)

  The reset registers now sit in the root column beside the clock entry, and
  the top bars the same cells as the tile. At the tree stage the root's
  registers then spread over 28 ps (534.8 to 562.6 ps at SS).

F3, the top on the T6 tile
--------------------------

======================================= ===================================
figure                                  F3
======================================= ===================================
own cells (without taps and fill)       19,905
pad buffers on the root branch          11 (BUFx4)
root and tiles' mean at the tree stage  546.7 and 548.0 ps at SS, 317.6 and
                                        337.0 ps at FF
router markers                          0, in 1,313 s on 8 threads
flow's own setup at SS, hold at FF      -34.9 ps (TNS -14.3 ns), +2.6 ps
======================================= ===================================

After routing, flat timing reads the root 42 ps later than the tiles at SS
(576.7 against 534.6 ps), because the pad was set on placement estimates.
Global skew is 92.3 ps at SS and 42.1 ps at FF, under the 100 ps limit, and
neighbouring tiles differ by 9.4 ps at most (between columns 1 and 2, the
two sides of the centre split). The late root gives the hold misses of root
paths at SS in flat timing (-15.2 ps on 124 endpoints). The pad should be
set from routed parasitics, or two pad buffers fewer.

Setup at SS misses on the cluster inputs (-34.8 ps at sign-off, 1,012
endpoints), which carry the tile's own miss on ``local_rx_data`` (T6,
-12.2 ps) plus the strip buffer. Sign-off also finds 13 to 29 scan enable
pins of the root's result skid over the 320 ps slew limit (up to 344 ps at
FF), which the routing stage's repair did not reach. Neither cause was examined further in this run.

F4, the new grid and the root's pad on the T7 tile
--------------------------------------------------

F4 rebuilds the top from the power grid on T7's views with three changes:

- The grid feeds the edge strips and the row channel by a pair of 0.408 um
  M4 straps in each, tied to the rails by M3 straps every 2.16 um, and M5 is
  blocked only over each tile end's pin span.
- The root's pad aims 16 ps after the tiles at SS less the 43 ps that F3's
  routed root ran later than its estimate. The pads are SLVT, whose delay
  changes less from FF to SS than the tiles' tree, and the last steps swap
  pads to LVT (about 4 ps each at SS).
- Routing repairs slew to 15% inside the limit, since F3's extracted wires
  gave the root's scan enable branch 7% more slew than the estimates.

======================================= ================== ==================
figure                                  F3                 F4
======================================= ================== ==================
own cells (without taps and fill)       19,905             21,335
pad buffers on the root branch          11 LVT             11 (8 SLVT, 3 LVT)
root minus tiles, flat, SS / FF (ps)    +42.1 / +4.0       -2.5 / -12.3
global skew, flat, SS / FF (ps)         92.3 / 42.1        72.3 / 52.5
router markers                          0, 1,313 s         0, 1,283 s
static IR drop, VDD / VSS               6.9% / 5.9%        0.58% / 0.80%
======================================= ================== ==================

Static IR drop is 0.58% on VDD and 0.80% on VSS (limit 1.7%), worst at the
tiles' M7 pins, so the strips and the row channel no longer set it. The root
now sits level with the tiles at SS, and flat timing no longer
misses hold on root paths at SS (-15.2 ps in F3, +15.1 ps in F4). The slew
misses on the root's scan enable are gone.

The cluster inputs still miss setup at SS, by -23.1 ps at sign-off and
-39.6 ps in flat timing. The worst path runs through two hold buffers that
the top's hold repair put on each cluster input and five more inside the
tile::

   578.00 1130.63 v input external delay
    29.73 1161.55 v hold5511/Y (BUFx2_ASAP7_75t_R)
    21.71 1183.26 v input1540/Y (BUFx2_ASAP7_75t_L)
    28.70 1211.97 v hold5512/Y (BUFx2_ASAP7_75t_R)
    ... five hold buffers in u_tile_r0c3 ...
     0.95 1361.81 ^ u_tile_r0c3/u_local_buffer.u_sum_slots.g_slot[2].data[9]_reg/CLK
   -39.60   slack (VIOLATED)

The sum slots' gated clock branches run 43 ps before the tile's mean
arrival at SS and 25 ps after it at FF (T6 and T7). A local input then needs
its hold buffers at FF and loses the same slot's setup at SS, and the top,
whose budgets count from the root's registers, adds its own. The next step
is the tile's tree: give the slots' gated branches the same SS to FF ratio
as the rest of the tree, for example with LVT clock gates and delay buffers
of one flavour, and rebuild both levels.

That diagnosis did not hold. Measured one corner a session on T7's own
layout, the local buffer's slot branches sit within 4 ps of the tile's mean
at both corners, and the early branches of the diagnosis were the ungated
registers' clock net that the closure stage had chosen for early inputs.

F5, spare hold buffers removed on the T8 tile
---------------------------------------------

The route stage's hold repair inserted 1,432 hold buffers in F4, most of
them on cluster inputs. When it ran, the root's registers, from which the
cluster budgets count, sat 23 ps before the tiles at FF by the estimate
(``6_1_cts_summary.txt``), because the pad leaves room for the 43 ps that
the routed root runs later. Routed, the root is only 12 ps before them, and
F4's sign-off read up to 37 ps of hold left behind those buffers at FF.

F5 adds two stages after the swap stage. ``6_4_plan`` extracts the routed
top, times every cluster input one corner and mode a session (func at SS,
func and shift at FF) and writes the plan (``flow/rtr_fabric/window.sh``,
``window.tcl``, ``window_plan.py``). A hold buffer outside the tiles is
removed where every mode keeps 3 ps of hold at FF, slowest first, and where
an input's setup at SS then stays under 20 ps its other buffers go to SLVT
while hold keeps 0.5 ps. ``6_4_trim`` (``trim.tcl``) removes the buffers,
applies the swaps and routes the top again from its unchanged placement.
Incremental global routing stopped on this database with GRT-0703 (a pin
that no segment of the old routing reaches), so the whole top is routed
again, in 24 minutes on 8 threads with 0 markers.

The plan was made on T8's views. On T7's it removed the same 1,034 buffers
and swapped 212 buffers, and T8's earlier ``local_rx_valid`` clock took
about 4 ps more of the column-0 tiles' setup, which 13 more swaps gave back. The
top's clock tree was not built again for T8, whose mean insertion is 0.2 ps
under T7's at SS and equal at FF.

======================================= ================== ==================
figure                                  F4                 F5
======================================= ================== ==================
setup WNS at SS, sign-off (ps)          -23.1 (451)        +0.7
hold WNS at FF, sign-off (ps)           +0.1               +1.5
flow's own, setup SS / hold FF (ps)     n/a                +5.3 / -1.2
flat cluster setup at SS (ps)           -39.6 (2,800)      -11.8 (72)
flat cluster hold at FF (ps)            +1.1               +2.6
own cells (without taps and fill)       21,335             20,301
global skew, flat, SS / FF (ps)         72.3 / 52.5        72.3 / 49.5
root minus tiles, flat, SS / FF (ps)    -2.5 / -12.3       -0.6 / -11.1
router markers                          0                  0
======================================= ================== ==================

Flat timing still misses setup on 72 cluster end points. They are the
``local_rx_valid`` and ``local_rx_vn`` paths of every tile to the sum
slots' gate enables and credit counters (-11.8 ps for cluster 0 and 4,
-8.3 ps for cluster 1 and 5, -2.7 ps for the east columns) and eight data
bits of row 0's east tiles by at most 1.1 ps. Flat timing reads these inputs
12 to 17 ps worse than the top's sign-off does through the tile's Liberty
view (``cluster0_rx_valid``: +0.7 ps at the top, -11.8 ps flat), so a plan
made from the views leaves them short. Their hold at FF in flat timing is
3 ps for clusters 0 and 4 and 7 ps for the rest, so no buffer on the top's
side of these inputs can give the setup back.

F6 and F7, the top on the T9 to T11 tiles
-----------------------------------------

F6 was the top rebuilt on T9's views, the first with derated check arcs, and
was stopped in its cluster input ECO once T10 and T11 replaced T9. Its plan
read cluster setup at SS -8.6 ps before and about -0.2 ps after its edits.
F7 is the top rebuilt on T11 (``make fabric-final``, 48 minutes with the
tile sign-off beside it), with the flow changes of this round: hash stamps
for every stage, the root swap found by query in the plan's sessions, and
the routing settings shared with the route stage. The fabric's die is
523.0 by 173.9 um (90,947 um2, under the 96,300 um2 ceiling), with channels
of 9.72 to 9.88 um. The plan removed 10 hold buffers, moved 496 strip
buffers to SLVT and 164 root registers that launch a hold miss at FF to
RVT, and the trim ECO routed the top again with 0 markers.

Sign-off of F7 failed (``signoff run signoff/rtr_fabric.toml --record``)::

   fail setup/func/SS: -0.017883 ns, u_tile_r1c0/west_rx_credit[0] to u_root.u_descriptor_skid.u_out_gate.u_icg/ENA; 1 of 9323 endpoints miss
   fail output_setup/func/SS: -0.000689 ns, u_tile_r1c1/local_tx_data[23] to cluster5_tx_data[23]; 4 of 1261 endpoints miss
   fail hold/func/TT: -0.014438 ns, cluster4_rx_valid to u_tile_r1c0/local_rx_valid; 90 of 9323 endpoints miss
   fail hold/func/FF: -0.031444 ns, cluster5_rx_data[61] to u_tile_r1c1/local_rx_data[61]; 838 of 9323 endpoints miss
   fail slew/func/SS: 33 pins over; worst u_root.slot_data[126]_reg/SE 0.3854 ns (at most 0.32)

Flat timing of F7 on T11 fails setup at SS on the cluster ports (-32.9 ps,
2,456 end points) and on two root paths (-27.1 ps), and passes every hold
(cluster +2.6 ps, root +0.7 ps at FF) and the tile copies (+3.6 ps setup,
+2.2 ps hold). The clock skew report gives the cause: the root's registers
sit 28.5 ps before the tiles' at SS and 33.4 ps before at FF (F5: 0.6 and
11.1 ps). The cluster ports' budgets count from the root's mean arrival in
the top's sign-off, so every cluster input read about 31 ps short of hold at
FF there; the route stage's repair and the plan kept the strips' hold
buffers for it, and in flat timing, where the budgets count from all
registers, those buffers cost the inputs' setup.

The root's pad was aimed with the allowance that F3 to F5 measured (routing
put the root about 25 ps later against the tiles than the tree stage's
estimate). On F7 the estimate put the root 25.3 ps before the tiles and the
routed root came 28.5 ps before them in flat timing, so the shift was about
-3 ps, not +25. The tree stage counts each tile's registers at its clk pin
plus the tile's own mean insertion, 185.4 ps at SS for T11 with the flow
SDC's driving cell on ``clk``, and in the fabric the tile's registers come
about 18 ps sooner after the pin. Two trials from F7's placement with smaller allowances (22 and 13 ps in
place of 43, run by hand outside make) put the root 4.6 ps before and 3.1 ps
after the tiles at the tree stage, and both stopped in the route stage's
repair on global routing with the same error at the same place::

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (56, 153) usage=65535 limit=3300

F7's route stage passed the same repair from the same placement, so the
error follows the changed tree. Neither trial reached detailed routing, and
the flow keeps F7's allowance of 43 ps.

The root's scan enable pins break the 320 ps slew limit after the trim ECO's
second routing (385 ps at SS): the route stage repairs slew on its global
route, and the trim stage, which routes the top again, does not.

========================================== ================== ==================
figure                                     F5 (on T8)         F7 (on T11)
========================================== ================== ==================
sign-off verdict                           PASS, 30           FAIL, slack and electrical
setup WNS at SS, sign-off (ps)             +0.7               -17.9
hold WNS at FF, sign-off (ps)              +1.5               -31.4 (838)
flat cluster setup at SS (ps)              -11.8 (72)         -32.9 (2,456)
flat root setup at SS (ps)                 +9.4               -27.1 (2)
flat holds at FF, worst group (ps)         +1.5               +0.7
root minus tiles, flat, SS / FF (ps)       -0.6 / -11.1       -28.5 / -33.4
global skew, flat, SS / FF (ps)            72.3 / 49.5        81.0 / 64.4
die (um2)                                  91,595             90,947
own cells (with taps, without fill)        20,301             21,912
router markers                             0                  0
========================================== ================== ==================
