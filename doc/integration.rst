Integrating the fabric
======================

``rtr_fabric`` is a hard block of 525.204 by 174.420 um. You place it in the
NPU with its west edge facing the global buffer and its north and south edges
facing the eight compute clusters. It runs on one clock, ``clk``, at 889 ps in
functional mode and 10 ns in scan shift mode, and it has one synchronous reset,
``rst_n``. The ports and their protocol are given in Interface of the fabric
and the tile. The specification (Bataan-RTR specification) derives the sizes
and budgets used here.

Every figure below names the run that made it. T8 is the routed tile and F5
the routed top built on it. "Flat" means the project's flat timing of F5 with
T8's netlist and parasitics in every tile (``make flat-timing clock-skew``).

Outline and pins
----------------

The block's origin is its lower left corner, and it is placed in orientation
N. Tile row 0 sits at y 92.112 um and row 1, mirrored, at y 4.092 um, with the
tile columns at x 26.064, 152.304, 278.544 and 404.784 um. The block's own
signals use M2 to M7 and its supply straps on M8 and M9 cover the whole
outline, so no layer is left for routing over it. Signal pins are 24 nm wide
and 300 nm deep. The east edge has no pins.

========== ===== ======================================================= =========================
edge       layer pins                                                    position (um)
========== ===== ======================================================= =========================
west       M4    ``scan_out[33]``                                        y 0.972
west       M4    ``m_axis_tdata``                                        y 6.540 to 79.692
west       M4    ``m_axis_tuser``, ``m_axis_tready``, ``m_axis_tvalid``  y 80.268 to 86.028
west       M4    ``scan_in[33]``                                         y 86.604
west       M4    ``clk``, ``rst_n``, ``scan_en``                         y 87.180, 87.804, 88.428
west       M4    ``scan_in[32]``                                         y 89.052
west       M4    ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``  y 89.676 to 90.924
west       M4    ``s_axis_tdata``                                        y 91.548 to 170.796
west       M4    ``scan_out[32]``                                        y 173.388
north      M5    ``cluster0_*`` to ``cluster3_*``                        x 30.300 to 137.820 for
                                                                         cluster 0, each next
                                                                         cluster 126.240 further
                                                                         east
north      M5    ``scan_in[0:15]``, ``scan_out[0:15]``                   within the span of the
                                                                         chain's tile
south      M5    ``cluster4_*`` to ``cluster7_*``, ``scan_in[16:31]``,   the same x as the
                 ``scan_out[16:31]``                                     north pins
========== ===== ======================================================= =========================

On the north and south edges the pins are on a 0.384 um pitch. Bit *i* of
``clusterN_tx_data`` sits beside bit *i* of ``clusterN_rx_data``, and the
valid, VN, sideband and credit pins sit in the middle of the cluster's span
(x 80.988 to 87.516 um for cluster 0). Cluster *N* + 4 has its pins at exactly
the x of cluster *N*, so a cluster placed against row 1 sees the same pin
order as one against row 0. On the west edge the pitch is 0.576 or 0.624 um.
The DEF (``build/rtr_fabric/6_final.def``) gives every pin's exact place.

Supply and bumps
----------------

The supply pins are the block's M9 straps. They are 1.6 um wide, run from
y 0.261 to 174.159 um and alternate between the nets every 5 um.

====== ======== ================================= ==============================
net    straps   x of the strap centres (um)       bumps
====== ======== ================================= ==============================
VDD    52       7.602 + 10 *k*, *k* = 0 to 51     33, on the 50 um grid centred
                                                  on the die: x 12.602 to
                                                  512.602, y 37.210, 87.210,
                                                  137.210
VSS    53       2.602 + 10 *k*, *k* = 0 to 52     40, the same grid moved 25 um
                                                  in x and y: x 37.602 to
                                                  487.602, y 12.210 to 162.210
====== ======== ================================= ==============================

Each bump is a 16 um square that covers two straps of its own net. The IR
drop sign-off of F5 fed each bump's two straps at five points along 16 um,
and read 0.58% on VDD and 0.80% on VSS against the top's share of 1.7%. The
feed points are in ``signoff/rtr_fabric_bumps.toml``, which
``flow/rtr_fabric/bumps.tcl`` writes from the power grid (``make
fabric-bumps``). If your bumps sit elsewhere, run the fabric's IR check again
with your own feed points, because the drop at the top depends on a bump of
each net near every tile.

The VDD and VSS pins of the DEF also carry the ends of the lower grid layers
(M1, M2, M4, M6 and M8) at the west and east edges. Connect the supply to the
M9 straps only, since the sign-off fed no other layer.

Clock
-----

``clk`` enters on the west edge halfway up (M4, y 87.180 um). The SDC drives
it from a ``BUFx4_ASAP7_75t_R``, which gives about 20 ps of slew at the pin at
SS, so you should drive it at least as strongly. Inside the block a trunk runs
along the channel between the rows to the centre and splits into equal
branches to the eight tiles. The root's branch is padded to the tiles'
insertion delay.

The insertion delay from ``clk`` to the registers was measured flat on F5
with T8. Scan shift mode uses the same tree and gives the same figures.

========================== ========== ==========
arrival at the registers   SS (ps)    FF (ps)
========================== ========== ==========
earliest                   515.5      278.4
mean of the root           554.7      291.3
mean of the tiles          555.3      302.4
latest                     587.9      327.9
skew                       72.3       49.5
========================== ========== ==========

Neighbouring tiles are within 11.6 ps of each other at SS, against 40 ps.
The port budgets below count from the mean arrival, so your tree must bring
the edge to the cluster and global buffer registers that face the fabric at
the fabric's mean arrival. Treat the ``clk`` pin as a sink with an insertion
delay of its own of about 555 ps at SS and 300 ps at FF. Note that a tree on
your side that matches this delay at SS need not match it at FF, and the
remainder then falls into your skew budget.

Port budgets
------------

Every budget is a delay outside the fabric, counted from the mean clock
arrival at the fabric's registers. The SDC sets it with
``set_input_delay`` or ``set_output_delay`` and ``-reference_pin``, through
``at_mean_arrival`` of the sign-off command's SDC helper. That procedure takes
the register clock pin whose arrival is nearest the mean at every corner, so
each delay is added to that pin's clock arrival and not to the edge at the
``clk`` pin.

=================================== ========== ========== ==========================
ports                               input      output     modes
                                    max / min  max / min
=================================== ========== ========== ==========================
``clusterN_*``                      578 / 0    578 / 0    both
``s_axis_*``, ``m_axis_*``          400 / 0    400 / 0    both
``rst_n``                           400 / 0               both
``scan_in``, ``scan_out``           400 / 0    400 / 0    functional
``scan_in``, ``scan_out``           5000 / 0   5000 / 0   scan shift
``scan_en``                         none                  held constant in each mode
=================================== ========== ========== ==========================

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
``u_root.u_merge.gen_entry[0].save_q[22]_reg/CLK`` at SS and
``u_root.beat_data[7]_reg/CLK`` at FF in F5's sign-off). Flat, the mean is
over every register, and the reference was a root register at SS and a tile
register at FF. The two means agree within 0.6 ps at SS, but at FF the root's
registers are 11.1 ps ahead of the tiles', so flat timing at FF counts the
budgets from a later point.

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
is reset. Reset a cluster only together with the fabric.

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
build/rtr_fabric/scan_chains.csv --def build/rtr_fabric/6_final.def`` on F5.
The chain list it reads gives every flip-flop of every chain in shift order
with the inversions up to it, and ``scripts/scan_chains.py`` writes it from
the final database (``make gatecheck-fabric``). The scan shift simulation
(``scripts/scan_shift.py``) shifted every bit of all 34 chains through to
``scan_out`` on F5's final netlist.

.. Generated by scripts/chain_table.py from build/rtr_fabric/scan_chains.csv; do not edit.

===== =============== ================ ======== ======== ===== ======= ===================
chain scan in         scan out         in at    out at   flops inverts content
===== =============== ================ ======== ======== ===== ======= ===================
0     ``scan_in[0]``  ``scan_out[0]``  north M5 north M5 1,206 no      tile (0, 0) chain 0
1     ``scan_in[1]``  ``scan_out[1]``  north M5 north M5 1,206 no      tile (0, 0) chain 1
2     ``scan_in[2]``  ``scan_out[2]``  north M5 north M5 1,206 no      tile (0, 0) chain 2
3     ``scan_in[3]``  ``scan_out[3]``  north M5 north M5 1,206 no      tile (0, 0) chain 3
4     ``scan_in[4]``  ``scan_out[4]``  north M5 north M5 1,206 no      tile (0, 1) chain 0
5     ``scan_in[5]``  ``scan_out[5]``  north M5 north M5 1,206 no      tile (0, 1) chain 1
6     ``scan_in[6]``  ``scan_out[6]``  north M5 north M5 1,206 no      tile (0, 1) chain 2
7     ``scan_in[7]``  ``scan_out[7]``  north M5 north M5 1,206 no      tile (0, 1) chain 3
8     ``scan_in[8]``  ``scan_out[8]``  north M5 north M5 1,206 no      tile (0, 2) chain 0
9     ``scan_in[9]``  ``scan_out[9]``  north M5 north M5 1,206 no      tile (0, 2) chain 1
10    ``scan_in[10]`` ``scan_out[10]`` north M5 north M5 1,206 no      tile (0, 2) chain 2
11    ``scan_in[11]`` ``scan_out[11]`` north M5 north M5 1,206 no      tile (0, 2) chain 3
12    ``scan_in[12]`` ``scan_out[12]`` north M5 north M5 1,206 no      tile (0, 3) chain 0
13    ``scan_in[13]`` ``scan_out[13]`` north M5 north M5 1,206 no      tile (0, 3) chain 1
14    ``scan_in[14]`` ``scan_out[14]`` north M5 north M5 1,206 no      tile (0, 3) chain 2
15    ``scan_in[15]`` ``scan_out[15]`` north M5 north M5 1,206 no      tile (0, 3) chain 3
16    ``scan_in[16]`` ``scan_out[16]`` south M5 south M5 1,206 no      tile (1, 0) chain 0
17    ``scan_in[17]`` ``scan_out[17]`` south M5 south M5 1,206 no      tile (1, 0) chain 1
18    ``scan_in[18]`` ``scan_out[18]`` south M5 south M5 1,206 no      tile (1, 0) chain 2
19    ``scan_in[19]`` ``scan_out[19]`` south M5 south M5 1,206 no      tile (1, 0) chain 3
20    ``scan_in[20]`` ``scan_out[20]`` south M5 south M5 1,206 no      tile (1, 1) chain 0
21    ``scan_in[21]`` ``scan_out[21]`` south M5 south M5 1,206 no      tile (1, 1) chain 1
22    ``scan_in[22]`` ``scan_out[22]`` south M5 south M5 1,206 no      tile (1, 1) chain 2
23    ``scan_in[23]`` ``scan_out[23]`` south M5 south M5 1,206 no      tile (1, 1) chain 3
24    ``scan_in[24]`` ``scan_out[24]`` south M5 south M5 1,206 no      tile (1, 2) chain 0
25    ``scan_in[25]`` ``scan_out[25]`` south M5 south M5 1,206 no      tile (1, 2) chain 1
26    ``scan_in[26]`` ``scan_out[26]`` south M5 south M5 1,206 no      tile (1, 2) chain 2
27    ``scan_in[27]`` ``scan_out[27]`` south M5 south M5 1,206 no      tile (1, 2) chain 3
28    ``scan_in[28]`` ``scan_out[28]`` south M5 south M5 1,206 no      tile (1, 3) chain 0
29    ``scan_in[29]`` ``scan_out[29]`` south M5 south M5 1,206 no      tile (1, 3) chain 1
30    ``scan_in[30]`` ``scan_out[30]`` south M5 south M5 1,206 no      tile (1, 3) chain 2
31    ``scan_in[31]`` ``scan_out[31]`` south M5 south M5 1,206 no      tile (1, 3) chain 3
32    ``scan_in[32]`` ``scan_out[32]`` west M4  west M4  1,290 no      root
33    ``scan_in[33]`` ``scan_out[33]`` west M4  west M4  1,289 yes     root
===== =============== ================ ======== ======== ===== ======= ===================

Views
-----

The tile's views are written from T8's final database by ``make tile-views``
into ``build/rtr_tile/views``. Each Liberty view is written in an OpenROAD
session that holds its corner alone, because with several corners loaded
every view would get the slow clock-to-output delays.

=========== ======================== =================== ===========================================
view        file                     corner              written by
=========== ======================== =================== ===========================================
LEF         ``rtr_tile.lef``                             ``write_abstract_lef``, with every occupied
                                                         layer blocked whole
netlist     ``rtr_tile.v``                               the final netlist without taps and fillers
SPEF        ``rtr_tile_SS.spef``,    SS, TT, FF          one extraction, because ASAP7 has one set
            ``_TT``, ``_FF``                             of extraction rules, so the three files
                                                         hold the same values
Liberty     ``rtr_tile_SS.lib``      SS, 0.63 V, 100 C   ``write_timing_model`` on the functional
                                                         SDC without its driving cells, with no
                                                         source latency
Liberty     ``rtr_tile_TT.lib``      TT, 0.70 V, 25 C    as SS
Liberty     ``rtr_tile_FF.lib``      FF, 0.77 V, 0 C     as SS
SDC         ``rtr_tile.sdc``                             a copy of ``constraints/rtr_tile_func.sdc``,
                                                         with the shift mode in
                                                         ``constraints/rtr_tile_shift.sdc``
=========== ======================== =================== ===========================================

The fabric's layout is F5 in ``build/rtr_fabric``, built by ``make
fabric-final``.

=========== ============================================ ================================================
view        file                                         note
=========== ============================================ ================================================
GDS         ``6_final.gds``                              with the tile's GDS merged in
DEF         ``6_final.def``                              pins, outline and supply straps
SPEF        ``6_final.spef``                             the top's own nets, one extraction for every
                                                         corner
netlist     ``build/flat/rtr_fabric.v``                  without physical-only cells, written by ``make
                                                         flat-timing``
SDC         ``constraints/rtr_fabric_func.sdc``,         one file per mode
            ``constraints/rtr_fabric_shift.sdc``
=========== ============================================ ================================================

The Makefile does not yet write a LEF or a Liberty view of the fabric itself.

Views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~

Timing through the tile's Liberty views reads the cluster inputs better than
flat timing does. On ``cluster0_rx_valid`` at SS, the top's sign-off through
T8's SS view read +0.69 ps on F5, and flat timing read -11.8 ps.

The cause is in ``write_timing_model``. It moves the SDC's timing derates
aside while it builds the model and restores them afterwards. Each input's
setup and hold arc is therefore the nominal difference between the tile's
internal data path and its internal capture clock, plus the register's own
check. At the top a check arc is not derated, so the arc misses 5% of the
internal data path and 5% of the internal capture clock. On the cluster
inputs the tile's clock reaches the capturing registers about 200 ps after
the tile's ``clk`` pin at SS, so the clock alone accounts for about 10 ps.
The clock-to-output arcs are delay arcs, and the top derates them by 5% like
any cell arc, so for setup the outputs agree within a few ps, on the safe
side. Each clock-to-output arc is built from the latest path to its output,
and the top uses that arc for hold too, so hold through the view is
optimistic on the outputs.

The differences below were measured port by port on every cluster port, in
flat sessions of F5 on T8 at SS and FF that load the design as ``make
flat-timing`` does. The view figures are those of F5's sign-off on T8's
views. A positive difference means that the views read better than flat
timing. Sign-off extracts the top's parasitics afresh while flat timing reads
the flow's SPEF, so a part of each difference can come from the extraction.

============ ========== ====== ========================= ================================== ================
check        ports      corner views minus flat          worst through the views            worst flat
============ ========== ====== ========================= ================================== ================
setup        inputs     SS     +12.4 to +18.6 ps         +0.7 ps, ``cluster0_rx_valid``     -11.8 ps, same
setup        outputs    SS     -6.4 to -2.4 ps           +18.7 ps, ``cluster0_tx_data[18]`` +21.9 ps, same
hold         inputs     FF     -1.8 to +0.9 ps           +2.3 ps, ``cluster0_rx_vn``        +2.6 ps, same
hold         outputs    FF     +22.1 to +26.0 ps         +82.2 ps,                          +57.3 ps, same
                                                         ``cluster2_tx_data[109]``
============ ========== ====== ========================= ================================== ================

The hold figures of the inputs agree at FF only because two offsets cancel.
The missing derates make the views optimistic, and flat timing counts the
budgets from the later mean of all registers (see `Port budgets`_). On the
outputs at FF the two offsets add up. Until the
views carry derated check arcs, add 19 ps to the setup requirement of every
cluster input when you time through the views, and take 26 ps from the hold
margin of every path that starts at a cluster output, or time the fabric
flat.

Open items
----------

The design is not signed off as a whole. Both levels end ``SIGNOFF PASS``
(T8 and F5), and these rows of ``signoff/pending`` stay open.

======================== ===========================================================
row                      figure
======================== ===========================================================
``flat_timing``          72 cluster end points short of setup at SS in flat timing of
                         F5 on T8, by up to 11.8 ps. They are the ``local_rx_valid``
                         and ``local_rx_vn`` paths of every tile and eight data bits
                         of row 0's east tiles. The top's sign-off passes them
                         through the tile's views (see `Views against flat
                         timing`_).
``rtr_tile_utilization`` 54.8% of the finished tile against 52% (T7 and T8). The
                         outline is fixed, so it does not change what you place.
======================== ===========================================================

The fabric's own LEF and Liberty views are not built yet, and the tile's
Liberty views still carry the nominal input check arcs described above.
