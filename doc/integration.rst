Integrating the fabric
======================

``rtr_fabric`` is a hard block of 523.044 by 173.880 um. You place it in the
NPU with its west edge facing the global buffer and its north and south edges
facing the eight compute clusters. It runs on one clock, ``clk``, at 889 ps in
functional mode and 10 ns in scan shift mode, and it has one synchronous reset,
``rst_n``. The ports and their protocol are given in Interface of the fabric
and the tile. The specification (Bataan-RTR specification) derives the sizes
and budgets used here.

Every figure below names the run that made it. T14 and F15 are release 1.4's
metal-only change on T13 and F14, and section Cluster fence and revisions
and the views' last part describe it. T13 is the routed tile and F14
the routed top built on it, with spare cells and decap fill at both levels
and two more supply straps in the tile. T11 and F13 are the pair of release
1.2 before them. F14, F13 and F11 keep F7's floorplan, pins, power grid
and bumps (the stages before placement did not change), so the figures of
those that name F7 or F11 for these hold for F14. The clock, the port
budgets, the scan chains and the views were measured again on T13 and F14;
figures there that name T11, F13 or an earlier run are kept for comparison.
T8 and F5 are an earlier pair, and their
figures stay only where the new pair has not been measured, as the text says.
"Flat" means the project's flat timing of a top with the tile's netlist and
parasitics in every tile (``make flat-timing clock-skew``).

Outline and pins
----------------

The block's origin is its lower left corner, and it is placed in orientation
N. The tile is 115.830 by 78.030 um (T11 and T13). Tile row 0 sits at y 91.824 um in
orientation N and row 1, mirrored (FS), at y 4.074 um, with the tile columns
at x 26.064, 151.776, 277.488 and 403.200 um (F7). The block's own signals use
M2 to M7 and its supply straps on M8 and M9 cover the whole outline, so no
layer is left for routing over it. Signal pins are 24 nm wide and 300 nm deep.
The east edge has no pins. The positions below are pin centres in F7's DEF.

========== ===== ======================================================= =========================
edge       layer pins                                                    position (um)
========== ===== ======================================================= =========================
west       M4    ``scan_out[33]``                                        y 1.020
west       M4    ``m_axis_tdata``                                        y 6.300 to 79.452
west       M4    ``m_axis_tuser``, ``m_axis_tready``, ``m_axis_tvalid``  y 80.028 to 85.788
west       M4    ``scan_in[33]``                                         y 86.364
west       M4    ``clk``, ``rst_n``, ``scan_en``                         y 86.940, 87.564, 88.188
west       M4    ``scan_in[32]``                                         y 88.812
west       M4    ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``  y 89.436 to 90.684
west       M4    ``s_axis_tdata``                                        y 91.308 to 170.556
west       M4    ``scan_out[32]``                                        y 172.860
north      M5    ``cluster0_*`` to ``cluster3_*``                        x 30.012 to 137.532 for
                                                                         cluster 0, each next
                                                                         cluster 125.712 further
                                                                         east
north      M5    ``scan_in[0:15]``, ``scan_out[0:15]``                   within the span of the
                                                                         chain's tile
south      M5    ``cluster4_*`` to ``cluster7_*``, ``scan_in[16:31]``,   the same x as the
                 ``scan_out[16:31]``                                     north pins
========== ===== ======================================================= =========================

On the north and south edges the pins are on a 0.384 um pitch. Bit *i* of
``clusterN_tx_data`` sits beside bit *i* of ``clusterN_rx_data``, and the
valid, VN, sideband and credit pins sit in the middle of the cluster's span
(x 80.700 to 87.228 um for cluster 0). Cluster *N* + 4 has its pins at exactly
the x of cluster *N*, so a cluster placed against row 1 sees the same pin
order as one against row 0. On the west edge the pitch is 0.576 or 0.624 um.
The DEF (``build/rtr_fabric/6_final.def``) gives every pin's exact place.

Supply and bumps
----------------

The supply pins are the block's M9 straps. They are 1.6 um wide, run from
y 0.261 to 173.619 um and alternate between the nets every 5 um (F7).

====== ======== ================================= ==============================
net    straps   x of the strap centres (um)       bumps
====== ======== ================================= ==============================
VDD    52       6.522 + 10 *k*, *k* = 0 to 51     33, on the 50 um grid centred
                                                  on the die: x 11.522 to
                                                  511.522, y 36.940, 86.940,
                                                  136.940
VSS    53       1.522 + 10 *k*, *k* = 0 to 52     40, the same grid moved 25 um
                                                  in x and y: x 36.522 to
                                                  486.522, y 11.940 to 161.940
====== ======== ================================= ==============================

Each bump is a 16 um square that covers two straps of its own net. The bumps
above are those that ``flow/rtr_fabric/bumps.tcl`` (``make fabric-bumps``)
places on F7's power grid. It feeds each bump's two straps at five points
along 16 um, and the fabric's IR check reads these feed points from
``signoff/rtr_fabric_bumps.toml``. If your bumps sit elsewhere, run the
fabric's IR check again with your own feed points, because the drop at the top
depends on a bump of each net near every tile.

Plan the supply for the power virus of the specification (section Power
virus), 156.08 mW at TT (F14 on T13): 18.61 mW in each of the eight tiles
and 7.21 mW in the top's own cells, which is 223 mA at 0.7 V. The
specification's limit is 3% per rail at 1.25 times that power, 195.1 mW or
279 mA. The whole ``workload`` run of release 1.1 gave 90.76 mW, so a
supply sized from an average workload is too small. The static drop at the
virus, with the bumps above as the only sources, is:

====== ============ ============ ================= ========================
rail   tile (T13)   top (F14)    sum at the virus  sum at 1.25 times
====== ============ ============ ================= ========================
limit  0.7%         1.7%         2.4%              3.0%
VDD    0.292%       0.951%       1.242%            1.553%
VSS    0.326%       1.153%       1.479%            1.848%
====== ============ ============ ================= ========================

The top's worst VDD drop (6.65 mV) is on an output buffer at the root's north edge, and its worst VSS drop (8.07 mV) over tile (1, 3) (F14). The tile's drop is about even over its core since the
edge straps (T13). The sums add the worst point of each level, so they bound
the drop at any one pin from above.

The VDD and VSS pins of the DEF also carry the ends of the lower grid layers
(M1, M2, M4, M6 and M8) at the west and east edges. Connect the supply to the
M9 straps only, since the sign-off fed no other layer.

Spare cells and decap
---------------------

Each tile holds 20 groups of spare cells for metal-only changes, at the
centres of a 5 by 4 grid over its core (x 12.9 to 103.8 um in steps of
22.7 um and y 10.7 to 67.4 um in steps of 18.9 um, tile coordinates of
T13), and the top holds 14 more: six up the root column at x 14.5 to 14.8 um,
about 29 um apart, and eight along the channel between the tile rows at y 87.0
to 87.1 um, about 61.6 um apart (group centres in F14, after legalization). A group holds INVx1, INVx2, BUFx2, NAND2x1, NAND2x2, NOR2x1,
NOR2x2, AND2x2, OR2x2, AOI21x1, OAI21x1, AOI22x1, AO22x1 (the 2-to-1 select),
XOR2x1, XOR2x2, XNOR2x1, XNOR2x2, DFFHQNx1, DFFHQNx2 and ICGx1, all LVT, with
every input on the group's ``TIELOx1`` and every output open. The spare
flip-flops are on no scan chain. ``make spares-tile`` and ``spares-fabric``
list them by group, and ``scripts/spares.py near`` finds the free spares of a
function nearest a point (specification, section Spare cells). A change that
uses one must clear ``dont_touch`` on the spare and its tie net first.

Every empty site that a decap fits takes one, placed before detailed routing
and ahead of the plain fillers. The kit's Liberty has no decap cells, so their
leakage comes from ngspice runs of the kit's extracted cell netlists
(``make decap-cells``), and sign-off's power and drop checks count none of it:

======= ======== =========== ========== ========== ========== ============
level   decaps   area (um2)  leak SS    leak TT    leak FF    C at TT
======= ======== =========== ========== ========== ========== ============
tile    21,068   3,735.9     0.247 uW   0.207 uW   0.244 uW   58.3 pF
top     23,837   6,105.3     0.394 uW   0.330 uW   0.390 uW   100.0 pF
======= ======== =========== ========== ========== ========== ============

The whole fabric, eight tiles and the top's own cells, holds 192,381 decaps
over 35,993 um\ :sup:`2`, 566 pF at TT, leaking 1.99 uW at TT (T13 and F14).
Dynamic drop was not analysed.

Clock
-----

``clk`` enters on the west edge halfway up (M4, y 86.940 um). The SDC drives
it from a ``BUFx4_ASAP7_75t_R``, which gives 19.7 ps of slew at the pin at
SS and 9.3 ps at FF (sign-off of F11), so you should drive it at least as
strongly. Inside the block a trunk runs along the channel between the rows to
the centre and splits into branches to the eight tiles. The root's branch
leaves the trunk at its fourth buffer, ``clktrunk_3``, and runs back along
the channel to the root column, so that the root's registers, which the port
budgets count from, share most of the trunk with the tiles. The trunk's nets
are routed at double spacing, and after routing the flow levels the root
against the tiles by swapping trunk buffers between threshold voltages.

The insertion delay from ``clk`` to the registers was measured by flat timing
of F14 on T13 (``make clock-skew``, ``build/flat/skew_*.txt``). The SS figures
are the latest arrivals and the FF figures the earliest, as setup and hold
use them. Scan shift mode uses the same tree and gives the same figures.

========================== ========== ==========
arrival at the registers   SS (ps)    FF (ps)
========================== ========== ==========
earliest                   435.4      236.3
mean of the root           453.8      252.7
mean of the tiles          451.5      244.9
latest                     475.0      276.6
skew                       39.6       40.3
========================== ========== ==========

Neighbouring tiles are within 3.3 ps of each other at SS and 2.6 ps at FF,
against 40 ps, and the global skew is within the specification's 100 ps at
both corners. The root's registers arrive 2.3 ps after the tiles' at SS and
7.8 ps after them at FF (F13: 1.5 ps and 0.0 ps after; F11: 8.2 ps before and
0.8 ps after; F7: 28.5 and 33.4 ps before).

The port budgets below count from the mean arrival, so your tree must bring
the edge to the cluster and global buffer registers that face the fabric at
the fabric's mean arrival. Treat the ``clk`` pin as a sink with an insertion
delay of its own of about 452 ps at SS and 245 ps at FF, which is where flat
timing of F14 finds the mean of all registers (451.6 and 245.5 ps, the
tiles' and the root's means weighted by their register counts). Note that a
tree on your side that matches this delay at SS need not match it at FF, and
the remainder then falls into your skew budget.

Port budgets
------------

Every budget is a delay outside the fabric, counted from the mean clock
arrival at the fabric's registers. The SDC sets it with
``set_input_delay`` or ``set_output_delay`` and ``-reference_pin``, through
``at_mean_arrival`` of the sign-off command's SDC helper. That procedure takes
the register clock pin whose arrival is nearest the mean at every corner, so
each delay is added to that pin's clock arrival and not to the edge at the
``clk`` pin.

=================================== =========== =========== ==========================
ports                               input       output      modes
                                    max / min   max / min
=================================== =========== =========== ==========================
``clusterN_*``                      578 / 0     578 / 0     func and shift
``clusterN_*``                      541.45 / 0  541.45 / 0  func_1g2
``s_axis_*``, ``m_axis_*``          400 / 0     400 / 0     func and shift
``s_axis_*``, ``m_axis_*``          374.85 / 0  374.85 / 0  func_1g2
``rst_n``                           400 / 0                 every mode
``scan_in``, ``scan_out``           400 / 0     400 / 0     func
``scan_in``, ``scan_out``           374.85 / 0  374.85 / 0  func_1g2
``scan_in``, ``scan_out``           5000 / 0    5000 / 0    shift
``scan_en``                         none                    held constant in each mode
=================================== =========== =========== ==========================

All delays are in ps. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and
every output carries 4 fF. The uncertainty is 27 ps for setup and 8 ps for
hold, with 5% OCV. For a cluster input, the cluster's launching register must
get its value to the pin within 578 ps of the fabric's mean arrival, and must
not change it before that arrival. For a cluster output, you have 578 ps from
the pin to the capturing register's setup, which is clocked at the fabric's
mean arrival of the next edge. The output does not change before the mean
arrival of the edge that launches it.

Which registers make the mean depends on how the fabric is timed. In the top's
own sign-off the tiles are Liberty cells, whose registers the helper does not
see, so the mean is the root's (reference pin
``u_root.row1_tx_data[87]_reg/CLK`` at SS and
``u_root.u_merge.gen_entry[2].save_q[25]_reg/CLK`` at FF in F14's sign-off).
Flat, the mean is over every register, of which 94% are the tiles'. On F14
the root's registers arrive 2.3 ps after the tiles' at SS and 7.8 ps after
them at FF (see `Clock`_), so the two references differ by up to 7.8 ps, and
both the top's sign-off and flat timing pass the cluster ports: the least
cluster port slack in flat timing of F14 is +24.1 ps for setup at SS and
+6.2 ps for hold at FF (see `Views against flat timing`_). F7, with the root
about 30 ps early, failed both; the release build of 1.0, with the root
8.7 ps late at FF, failed flat hold.

Speed grades
------------

One layout serves two speed grades. Choose the grade by the clock you give
``clk``; nothing else in the fabric changes.

======= ========= ========= ================== ==================
grade   mode      period    cluster ports      root port
======= ========= ========= ================== ==================
1g125   func      889 ps    578 ps each way    400 ps each way
1g2     func_1g2  833 ps    541.45 ps (65%)    374.85 ps (45%)
======= ========= ========= ================== ==================

At 1.2 GHz the cluster and the global buffer must also run at 833 ps, and the
budgets keep their share of the period. The statement of work gives the root
port as 400 ps, which is 45% of 889 ps. The 374.85 ps at 1.2 GHz assumes that
the global buffer's side of the port speeds up with the fabric; if it does
not, the root port at 1.2 GHz needs its own budget. ``rst_n`` keeps 400 ps in
every mode.

The tile's hand-off views are written from the func SDC, without its port
drivers and delays. Their arcs are the tile's own delays from ``clk`` and to
its registers, so the same views serve both grades: written from the
func_1g2 budgets on release 1.4's tile at SS, the view differed from func's
in four figures, each by less than 0.1 fs.

Reset
-----

``rst_n`` is synchronous and active low. It passes two registers at the top
and two more in every tile and in the root, so every unit leaves reset in the
same cycle, *D* = 4 cycles after edge 0, the first edge at which ``rst_n`` is
sampled high. ``rst_n`` must be sampled low at no fewer than five
consecutive edges. Hold it
low for the same length after every scan shift, because the reset registers
are on the chains. Interface of the fabric and the tile, section Reset, gives
the cycle table.

A cluster must be out of reset in the fabric's cycle *D*. From that cycle it
counts ``clusterN_rx_credit`` pulses, and it sends its four initial
``clusterN_tx_credit`` pulses no earlier than that cycle. Before it,
``clusterN_rx_valid`` and ``clusterN_tx_credit`` stay low. The simplest way is
to derive each cluster's reset from the fabric's ``rst_n`` through four
registers on ``clk``, so that the cluster leaves reset in the same cycle as
the fabric. The fabric's testbench does the same. The fabric sends its
initial credits once after its own reset. A cluster that leaves reset later,
or is reset on its own while the fabric runs, loses them and can never send a
partial sum, and every reduction that names it hangs until the whole fabric
is reset. A request to a cluster that has sent no credits also holds up every
later packet through its tile's input (Interface of the fabric and the tile,
section Cluster fence). Reset a cluster only together with the fabric.

Cluster fence and revisions (release 1.4)
-----------------------------------------

Release 1.4 adds one tile register and two revision fields; nothing else at
the ports or in the timing changes (section Views).

==================== ======== ======= ============================================
register             access   reset   use
==================== ======== ======= ============================================
``TILE_CTRL`` (0x09) RW       0       bit 0 ``LOCAL_FENCE``: the tile's cluster is
                                      fenced off; other bits read 0
``TILE_ID`` 11:8     RO       1       ``REVISION``, 0 in release 1.3
``ROOT_INFO`` 7:4    RO       1       ``REVISION``, 0 in release 1.3
==================== ======== ======= ============================================

Read ``ROOT_INFO`` to tell the releases apart before you use the fence. Set
the fence with a config write to the tile and wait until the write's result
has left ``m_axis`` before you send a descriptor that the fence must govern.
A head takes the fence as it stands in the cycle it arrives at the tile, and
requests to one tile can overtake each other through the other row (a
``rows`` 1 reduction through the vertical turn, for example), so a
descriptor sent before that result may still reach the cluster and wait for
its answer. Interface of the fabric and the tile, section Cluster fence,
gives the cycle at which the fence applies and the early completion of a
reduction whose named clusters are all fenced.

Clear the fence only for a cluster whose link state was kept, such as one
that was fenced while it stayed out of reset. A cluster that was reset or
powered down on its own has lost the tile's initial ``local_rx`` credits
(section Reset), so it rejoins only through a reset of the whole fabric,
which also clears ``TILE_CTRL``.

Scan
----

The fabric has 34 chains, with ``scan_in[k]`` and ``scan_out[k]`` at its
ports. With ``scan_en`` high every chain shifts one bit per rising edge of
``clk``, which is also the shift clock, at 10 ns in scan shift mode. A high
``scan_en`` also opens every clock gate. Chains 0 to 31 run through the tiles
and chains 32 and 33 through the root. Every scan flip-flop has an inverted
output, so a chain of odd length inverts. A full load takes 1,290 shift
cycles. Both modes hold ``scan_en`` constant, so no path from it is timed.
Change it while ``clk`` is stopped, or time that path in your own
constraints.

The table below is the output of ``python3 scripts/chain_table.py --chains
build/scan_sim_eco/rtr_fabric_scan_chains.csv --def
build/rtr_fabric_eco/6_final.def`` on F15, release 1.4. Each tile's chain 1
holds the ``LOCAL_FENCE`` flip-flop, a spare behind a select on
``scan_en``, so it has 1,207 flip-flops and inverts, where release 1.3's
had 1,206 and did not; every other chain is as in release 1.3 (F14). The
chain list it reads gives every flip-flop of every chain in shift order with
the inversions up to it, and ``scripts/scan_chains.py`` writes it from the
final database (``make gatecheck-fabric``, and ``make eco-gatecheck-fabric``
for release 1.4). The scan shift simulation (``scripts/scan_shift.py``)
shifted every bit of all 34 chains through to ``scan_out`` on F15's final
netlist, and on F14's before it, each with its expected inversion, and the
outputs were as expected after the reset of five edges that follows the
shift.

.. Generated by scripts/chain_table.py from build/scan_sim_eco/rtr_fabric_scan_chains.csv; do not edit.

===== =============== ================ ======== ======== ===== ======= ===================
chain scan in         scan out         in at    out at   flops inverts content
===== =============== ================ ======== ======== ===== ======= ===================
0     ``scan_in[0]``  ``scan_out[0]``  north M5 north M5 1,206 no      tile (0, 0) chain 0
1     ``scan_in[1]``  ``scan_out[1]``  north M5 north M5 1,207 yes     tile (0, 0) chain 1
2     ``scan_in[2]``  ``scan_out[2]``  north M5 north M5 1,206 no      tile (0, 0) chain 2
3     ``scan_in[3]``  ``scan_out[3]``  north M5 north M5 1,206 no      tile (0, 0) chain 3
4     ``scan_in[4]``  ``scan_out[4]``  north M5 north M5 1,206 no      tile (0, 1) chain 0
5     ``scan_in[5]``  ``scan_out[5]``  north M5 north M5 1,207 yes     tile (0, 1) chain 1
6     ``scan_in[6]``  ``scan_out[6]``  north M5 north M5 1,206 no      tile (0, 1) chain 2
7     ``scan_in[7]``  ``scan_out[7]``  north M5 north M5 1,206 no      tile (0, 1) chain 3
8     ``scan_in[8]``  ``scan_out[8]``  north M5 north M5 1,206 no      tile (0, 2) chain 0
9     ``scan_in[9]``  ``scan_out[9]``  north M5 north M5 1,207 yes     tile (0, 2) chain 1
10    ``scan_in[10]`` ``scan_out[10]`` north M5 north M5 1,206 no      tile (0, 2) chain 2
11    ``scan_in[11]`` ``scan_out[11]`` north M5 north M5 1,206 no      tile (0, 2) chain 3
12    ``scan_in[12]`` ``scan_out[12]`` north M5 north M5 1,206 no      tile (0, 3) chain 0
13    ``scan_in[13]`` ``scan_out[13]`` north M5 north M5 1,207 yes     tile (0, 3) chain 1
14    ``scan_in[14]`` ``scan_out[14]`` north M5 north M5 1,206 no      tile (0, 3) chain 2
15    ``scan_in[15]`` ``scan_out[15]`` north M5 north M5 1,206 no      tile (0, 3) chain 3
16    ``scan_in[16]`` ``scan_out[16]`` south M5 south M5 1,206 no      tile (1, 0) chain 0
17    ``scan_in[17]`` ``scan_out[17]`` south M5 south M5 1,207 yes     tile (1, 0) chain 1
18    ``scan_in[18]`` ``scan_out[18]`` south M5 south M5 1,206 no      tile (1, 0) chain 2
19    ``scan_in[19]`` ``scan_out[19]`` south M5 south M5 1,206 no      tile (1, 0) chain 3
20    ``scan_in[20]`` ``scan_out[20]`` south M5 south M5 1,206 no      tile (1, 1) chain 0
21    ``scan_in[21]`` ``scan_out[21]`` south M5 south M5 1,207 yes     tile (1, 1) chain 1
22    ``scan_in[22]`` ``scan_out[22]`` south M5 south M5 1,206 no      tile (1, 1) chain 2
23    ``scan_in[23]`` ``scan_out[23]`` south M5 south M5 1,206 no      tile (1, 1) chain 3
24    ``scan_in[24]`` ``scan_out[24]`` south M5 south M5 1,206 no      tile (1, 2) chain 0
25    ``scan_in[25]`` ``scan_out[25]`` south M5 south M5 1,207 yes     tile (1, 2) chain 1
26    ``scan_in[26]`` ``scan_out[26]`` south M5 south M5 1,206 no      tile (1, 2) chain 2
27    ``scan_in[27]`` ``scan_out[27]`` south M5 south M5 1,206 no      tile (1, 2) chain 3
28    ``scan_in[28]`` ``scan_out[28]`` south M5 south M5 1,206 no      tile (1, 3) chain 0
29    ``scan_in[29]`` ``scan_out[29]`` south M5 south M5 1,207 yes     tile (1, 3) chain 1
30    ``scan_in[30]`` ``scan_out[30]`` south M5 south M5 1,206 no      tile (1, 3) chain 2
31    ``scan_in[31]`` ``scan_out[31]`` south M5 south M5 1,206 no      tile (1, 3) chain 3
32    ``scan_in[32]`` ``scan_out[32]`` west M4  west M4  1,290 no      root
33    ``scan_in[33]`` ``scan_out[33]`` west M4  west M4  1,289 yes     root
===== =============== ================ ======== ======== ===== ======= ===================

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff`` and
reads each one back with the tool that uses it. It copies the tile's views
from ``build/rtr_tile/views``, which ``make tile-views`` writes from T13's
final database, and writes the fabric's own from F14's final database. Each
Liberty view is written in an OpenROAD session that holds its corner alone,
because with several corners loaded every view would get the slow
clock-to-output delays. ``SHA256SUMS`` lists the checksum of every view, and
it is written only once every read-back has passed.

=========== ================================ ================================== ======================================
view        tile                             fabric                             written by
=========== ================================ ================================== ======================================
LEF         ``rtr_tile.lef``                 ``rtr_fabric.lef``                 ``write_abstract_lef``, with every
                                                                                occupied layer blocked whole
GDS                                          ``rtr_fabric.gds``                 the final GDS, with the tile's GDS
                                                                                merged in
netlist     ``rtr_tile.v``                   ``rtr_fabric.v``                   the final netlist without taps and
                                                                                fillers
SPEF        ``rtr_tile.spef``                ``rtr_fabric.spef``                one extraction for every corner,
                                                                                because ASAP7 has one set of
                                                                                extraction rules. The fabric's holds
                                                                                the top's own nets.
Liberty     ``rtr_tile_SS.lib``,             ``rtr_fabric_SS.lib``,             ``write_timing_model`` on the
            ``_TT``, ``_FF``                 ``_TT``, ``_FF``                   functional SDC without its port
                                                                                drivers and delays, with no source
                                                                                latency, then corrected (below)
SDC         ``rtr_tile_func.sdc``,           ``rtr_fabric_func.sdc``,           copies of the files in
            ``rtr_tile_shift.sdc``           ``rtr_fabric_shift.sdc``           ``constraints/``
scan chains ``rtr_tile_scan_chains.csv``,    ``rtr_fabric_scan_chains.csv``,    every flip-flop of every chain in
            ``.txt``                         ``.txt``                           shift order with its inversions,
                                                                                traced from the final database and
                                                                                compared with the stitch report
=========== ================================ ================================== ======================================

The Liberty corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF
(0.77 V, 0 C). The read-back checks that each LEF and its Liberty views give
the same signal pins, that each netlist links and holds no physical-only
cell, that each SPEF annotates every driver that has a load, that the SDC of
each mode matches its objects on the netlist, that each chain list names
every scan flip-flop of the netlist once, and that the GDS places the tile
eight times and has shapes in every cell. The fabric's read-back links its
netlist to the tile's LEF and Liberty view. The final DEF
(``build/rtr_fabric/6_final.def``) is not copied into ``build/handoff``.

``make handoff`` was run on T13 and F14 and every read-back passed:

=========== ====================================== ======================================
read-back   tile (T13)                             fabric (F14)
=========== ====================================== ======================================
LEF         115.830 by 78.030 um, 1,115 signal     523.044 by 173.880 um, 2,525 signal
            pins, VDD and VSS                      pins, VDD and VSS
Liberty     SS, TT and FF, each with the LEF's     SS, TT and FF, each with the LEF's
            pins                                   pins
netlist     1,115 ports, 29,763 cells              2,525 ports, 17,577 cells
SPEF        every driver with a load annotated     every driver with a load annotated
SDC         both modes match their objects         both modes match their objects
scan chains 4 chains, 4,824 flip-flops             34 chains, 41,171 flip-flops
GDS                                                175 cells, the tile placed 8 times
=========== ====================================== ======================================

The tile's SDC gives its local port 650 ps each way, which is the fabric's
578 ps with the strip buffer, the trunk's OCV and the tile's clock offset
added (specification, section Local port). Time the cluster ports against the
fabric's own budgets (see `Port budgets`_), never against the tile's.

Release 1.4's views
~~~~~~~~~~~~~~~~~~~

``make eco-handoff`` writes release 1.4's views into ``build/handoff_eco``
in the same way, from T14 and F15. T14's LEF equals T13's byte for byte, so
the top sees the same tile. Its Liberty views moved where the patch adds to
a path at the ports or a port's path ends on the fence flop's clock leaf,
and nowhere else by more than 1.2 ps:

=================================== ============= =============
arcs of ``rtr_tile_*.lib``          SS (ps)       FF (ps)
=================================== ============= =============
setup of ``west_rx_data``           up to +41.0   up to +21.1
setup of ``east_rx_data``           up to +33.3   up to +17.3
setup of ``vert_rx_data``           up to +27.6   up to +12.9
setup and hold of ``tile_col``,     up to +42.1   up to +22.4
``tile_row``
hold of ``local_rx_vn``             up to +6.4    up to +1.3
hold of ``local_rx_valid``          up to +0.7    up to +2.6
clock to ``west_tx_valid``          up to +4.1    up to +1.2
=================================== ============= =============

The data inputs' setup grows where a head's mask reaches the local route
term, which now passes the fence's AND gate; the largest figures are at the
tables' largest slews and loads. ``local_vn0_drop``, which ``local_rx_vn``
and ``local_rx_valid`` reach, and ``west_tx_valid``'s register are on the
clock leaf that the fence flop joined, whose insertion rose by 3.5 ps at SS
and 1.7 ps at FF (``runs/eco_1_4.rst``, section The clock leaf).
``tile_row`` and ``tile_col`` are tied in the top, so their arcs time
nothing there.

Corrections to the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A view that ``write_timing_model`` writes unchanged reads the fabric's
cluster ports differently from flat timing. ``flow/common/timing_view.tcl``
therefore corrects every Liberty view of both levels, and
``flow/rtr_tile/views.tcl`` gives the tile's ``clk`` pin the trunk's slew.
``runs/views_and_flat.rst`` records the measurements on T8 and F5 that led to
the three corrections.

* The input check arcs are derated. ``write_timing_model`` moves the SDC's
  timing derates aside while it builds the model, so its setup and hold arcs
  are nominal, and the level above applies no derate to a check arc. The
  script measures the setup and hold margin of every input again with the
  derates, from an input delay of zero on that pin alone, and writes them
  into the check arcs. On T8's SS view the setup arcs moved by +10.9 to
  +34.0 ps and the hold arcs by +14.1 to +20.9 ps. Each of T13's three views
  carries 2,228 derated check values.
* The FF view carries the earliest clock-to-output. The model builds each
  clock-to-output table from the latest path to the output, and the level
  above reads the same table for hold. The FF view, which times hold, moves
  every table to the earliest path from the clock edge to the pin, with the
  derates off as they are for the model's own delays. On T8 this moved the
  1,108 tables by -7.3 to -12.4 ps, and T13's FF view has its 1,108 tables
  moved the same way. The SS and TT views keep the latest path. A Liberty arc
  has one table for both checks, so the SS view is optimistic for hold and
  the FF view for setup, by about the same shift. Time setup at SS and hold
  at FF through the views.
* The tile's ``clk`` pin gets the trunk's slew. The model's tables are
  indexed by output load alone, so the clock slew that the model is written
  with stays in every arc. Without a driver the pin's edge would be ideal,
  which clocks the tile's first buffers early and moves every check and
  clock-to-output arc a few ps away from flat timing. T13's views are written
  with 29.0 ps at SS, 24.0 ps at TT and 18.5 ps at FF on ``clk``, which are
  the slews of F5's trunk at the eight tiles' ``clk`` pins (26 to 32 ps at SS,
  18 to 19 ps at FF).

The fabric's own views are written with an ideal edge on its ``clk`` pin,
because the slew there comes from your tree, so they leave out the effect of
that slew on the first trunk buffer. Its size was measured on F14 by writing
the SS and FF views once more with the slew of the SDC's driver on ``clk``
(19.7 ps at SS, 9.3 ps at FF, see `Clock`_), in sessions run for this
reading only, and comparing them table by table with ``make handoff``'s:

============================== ================= =================
arcs of ``rtr_fabric_*.lib``   SS                FF
============================== ================= =================
clock-to-output (8,827 tables) +5.73 ps          +2.11 ps
clock tree path (insertion)    +5.73 to +6.03 ps +2.11 to +2.49 ps
setup checks (2,492 values)    -5.47 ps          -2.00 ps
hold checks (2,492 values)     +6.02 ps          +2.22 ps
output transitions             unchanged         unchanged
============================== ================= =================

Every arc of a kind moves by the same amount, so the slew only delays the
whole tree. With a ``clk`` slew like the SDC's, add about 6 ps at SS and
2 ps at FF to the views' insertion and clock-to-output delays, and take them
from the setup checks and add them to the hold checks; with a sharper edge
the shift is smaller.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

The differences below were measured port by port on all 2,168 cluster ports
by ``make view-difference`` on F14 with T13 (``build/flat/view_difference.txt``,
split into inputs and outputs from its two port tables). The flat figures
come from sessions at SS and FF that load the design as ``make flat-timing``
does, and the view figures from the sessions of F14's sign-off, which time
every tile through T13's views. A positive difference means that the views
read better than flat timing. Sign-off extracts the top's parasitics afresh
while flat timing reads the flow's SPEF, so a part of each difference can
come from the extraction.

============ ========== ====== ========================= ==================================== ===================================
check        ports      corner views minus flat          worst through the views              worst flat
============ ========== ====== ========================= ==================================== ===================================
setup        inputs     SS     +1.1 to +3.4 ps           +26.2 ps, ``cluster0_rx_data[75]``   +24.1 ps, same
setup        outputs    SS     -9.5 to -5.9 ps           +40.0 ps, ``cluster1_tx_data[45]``   +47.2 ps, same
hold         inputs     FF     +4.5 to +5.1 ps           +11.3 ps, ``cluster1_rx_valid``      +6.2 ps, same
hold         outputs    FF     -1.5 to -0.5 ps           +58.7 ps, ``cluster3_tx_data[115]``  +59.4 ps, same
============ ========== ====== ========================= ==================================== ===================================

Each difference lies in a band 1 to 4 ps wide, and inputs and outputs move
in opposite directions, as on F13 (setup +5.3 to +8.0 ps on the inputs and
-14.7 to -10.6 ps on the outputs there, hold inputs -3.1 to -1.9 ps and
outputs +5.9 to +7.1 ps) and F11. That is the effect of the budgets'
reference (see `Port budgets`_): the top's sign-off counts from a root
register and flat timing from the mean of all registers, and the two clock
paths share the trunk to different points, so on-chip variation and its
reconvergence credit differ too. From F13 to F14 the root moved from 0.0 to
7.8 ps after the tiles at FF, and the hold bands moved by about 7.5 ps, the
inputs towards the views; at SS the root moved by 0.8 ps and the setup bands
by about 4.5 ps, so most of that change lies in the shared trunk and its
derate, which were not split further. With the reference taken out, the
views themselves differ from flat timing by a few ps
(``runs/views_and_flat.rst``, section After the fixes). On F7, whose root
came about 30 ps early, the bands were about 34 ps at SS and FF.

The clock slew that the tile's views assume was compared with F7's trunk and
with F14's. In flat timing of F7 the worst slew at the first clock buffers
inside the tiles is 37.3 to 38.0 ps at SS and 27.2 to 27.7 ps at FF, and in
flat timing of F14 on T13 (a session of ``make flat-timing``'s loading, run
for this reading only) 38.1 to 38.9 ps at SS and 28.2 to 29.2 ps at FF, at
``clkbuf_0_clk/A`` in each tile. A session of T11 alone, with the views' slew
on ``clk``, gives 39.9 ps and 30.5 ps at the same buffers; that session was
not repeated on T13.

Both readings pass on F14. If you clock the cluster registers at the tiles'
mean arrival, as flat timing assumes, read the cluster ports from flat
timing: through the views the cluster inputs read up to 3.4 ps better for
setup at SS and up to 5.1 ps better for hold at FF than flat timing has
them.

Open items
----------

T13 and F14 end ``SIGNOFF PASS``, and flat timing passes every group of F14
on T13 (``runs/base_layers.rst``). Release run 1.3 (``runs/release_1.3.rst``)
rebuilt both from an empty ``build/`` and passed every check. What stays
open:

* The top's hold at FF is its tightest sign-off figure, +5.2 ps, on a path
  inside the root (F14); in flat timing the root's own hold (+3.7 ps at FF)
  is the least.
* The tile's own margins are under 2 ps (setup +1.7 ps, hold +1.4 ps, T13).
* The root's clock is levelled on the first routing's extracted wires, and
  the routings after it can move the root; on F14 the final stage reports
  it 0.4 ps after the tiles at SS and 6.3 ps after them at FF. Read the
  root's offset from the build you take (``make clock-skew``).
* The fabric's views are written with an ideal edge on ``clk``; a slew
  like the SDC's driver's delays every clocked arc by about 6 ps at SS and
  2 ps at FF (see `Views`_).
* Dynamic drop is not analysed, and the static drop counts no decap current.
