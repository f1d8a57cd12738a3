Routing and closure of the tile
===============================

The tile's back end is built by ``make tile-final tile-views``: the clock
tree (``6_1_cts``), global and detailed routing with repair (``6_2_route``),
the closure stage on the routed layout (``6_3_closure``), then fill, GDS and
the hand-off views. Slacks below are sign-off's (``signoff run --only
parasitics,slack``, one corner a session, parasitics extracted by sign-off)
unless marked as the flow's own, which loads SS and FF in one session.

T4, the first routed pass
-------------------------

T4 ran on the placed database of T3. Sign-off failed three groups of paths::

   fail setup/func/SS: -0.056388 ns, local_rx_valid to
     u_local_buffer.u_sum_slots.g_slot[2].u_gate.u_icg/ENA; 12 of 9678 endpoints miss
   fail output_setup/func/SS: -0.031628 ns, west_tx_data[33]_reg/QN to west_tx_data[33]
   fail output_hold/func/FF: -0.012263 ns, east_tx_data[3]_reg/QN to east_tx_data[3];
     265 of 554 endpoints miss

The gate of each local sum slot took ``local_rx_valid`` as its enable. The
input arrives 630 ps after the mean register clock, and a gate's own clock
runs about 150 ps ahead of its registers (124 ps against 270 ps at SS), so the
gate's 70 ps setup could not be met by any placement. The RTL now opens the
gate of the slot that the write pointer names in every cycle, and reads only
the slot written in the previous cycle (specification, section Scan and
clock gating).

The mesh outputs had 889 - 27 - 700 = 162 ps from the clock to the pin at SS,
and had to hold 55 ps at FF. An output path (SDFH, inverter, output buffer) is
about twice as slow at SS as at FF, so the window between the two was about
20 ps, less than one hold buffer. Repair either left the hold miss or broke
setup with three buffers. The output delay is now 680 ps (specification,
section Mesh links), which keeps 118 ps of the cycle for the link.

T5, the new RTL and budgets
---------------------------

T5 rebuilt the tile from synthesis with both changes. Sign-off::

   fail setup/func/SS: -0.030367 ns, west_tx_credit[1] to west_tx_data[81]_reg/D; 75 endpoints
   fail output_setup/func/SS: -0.006633 ns; 6 endpoints
   fail hold/func/FF: -0.02017 ns, local_rx_valid to
     u_local_buffer.u_sum_slots.written[2]_reg/D; 15 endpoints
   fail output_hold/func/FF: -0.007415 ns; 77 endpoints

The hold misses sat at the local port's input registers (``written``, the
write pointer, the credit counters and ``sum_valid``). The local input may
change 15 ps before the mean edge, and OCV adds about 13 ps at FF. The tree
clocks the 477 ungated registers 8 ps later than the gated ones at FF but not
at SS (its delay buffers are LVT, the clock gates RVT), and these registers
were 7 ps later still. Their setup at SS left no room for a hold buffer.
Building the tree with ``-balance_levels`` changed nothing, and LVT clock
gates moved the gated registers earlier at both corners and widened the gap.

T6, the closure stage
---------------------

The closure stage (``flow/rtr_tile/eco.tcl`` with
``flow/rtr_tile/eco_early_clock.tcl``) moves each input register that misses
hold at FF, and lacks the setup for a buffer, to the nearest net of its own
tree driven 5 to 20 ps before the mean. Nine registers moved, to nets at
131.6 and 134.1 ps against a mean of 146.3 ps at FF. One round of setup
repair (sizing only) and hold repair followed on extracted parasitics.

Read back from disk, the detailed router routed every net again from the
incremental guides. With the old wires in place it marked over a million
shorts and crashed, so the stage now clears every signal wire first. The
second attempt routed 31,471 nets to 0 markers in 39 minutes on 8 threads.

===================================== ========== ========== ==========
figure                                T4         T5         T6
===================================== ========== ========== ==========
cells (without taps and fill)         30,891     31,886     32,197
utilization (cells and taps)          53.4%      54.5%      54.7%
setup WNS, flow's own, SS (ps)        -59.6      -20.4      -3.7
hold WNS, flow's own, FF (ps)         -15.3      -24.1      -8.6
router markers after detailed route   0          0          0
mean clock insertion SS / FF (ps)     248 / 143  254 / 146  255 / 146
===================================== ========== ========== ==========

The checker run after fill marks 350 to 409 spacing markers in every run,
and sign-off's DRC deck passes T5's GDS, so the checker's count is kept as an
upper bound only.

T7, the port window stage
-------------------------

T6 missed setup at SS on ``local_rx_data`` to the sum slots (-12.2 ps) and
hold at FF on 81 mesh outputs (-6.5 ps), though the flow's last report read
both as nearly met. The budgets count from the register nearest the mean
clock arrival, and with both corners in one session that register is chosen
for both at once, while sign-off chooses it at each corner alone. On T6 the
difference moved the port paths' slack by several ps, so the flow's hold
repair left the mesh outputs and its setup repair the slot inputs.

Two stages now follow the closure stage. Stage 6_4 extracts the layout and
times it in one session a corner and mode, like sign-off
(``flow/rtr_tile/window.sh``, ``window.tcl``), and
``flow/rtr_tile/window_plan.py`` plans edits for every path within 3 ps of a
miss. Setup misses get faster threshold flavours where hold at FF has room.
Hold misses get, in order, an RVT capture flop (shorter hold time), one
buffer, an RVT launch flop and slower flavours, each only where setup at SS
has room. Each round is timed again with the earlier edits applied, and three
rounds ran. ``eco.tcl`` then applies the edits without repair of its own and
routes every net again. Stage 6_5 plans swaps alone on the rerouted layout,
because routing moved the slack by up to 2.6 ps, and applies them with no new
routing, since every flavour of a cell has the same outline and pins.

============================== =============== ===============
stage                          swaps           buffers
============================== =============== ===============
6_4, rounds 1 to 3             333 (91 flops)  68
6_5, rounds 1 to 3             62 (2 flops)    0
============================== =============== ===============

The reroute of 6_4 took 35 minutes on 8 threads and left 0 router markers.
Sign-off of T7 (``signoff run signoff/rtr_tile.toml --record``)::

   fail hold/func/FF: -0.001773 ns (at least 0), local_rx_valid to
     u_local_buffer.u_sum_slots.g_slot[1].u_gate.enable_reg/D; 5 of 9678 endpoints miss

================================= ============ ============
figure                            T6           T7
================================= ============ ============
setup WNS at SS, sign-off (ps)    -12.2        +0.2
hold WNS at FF, sign-off (ps)     -4.4         -1.8
output hold at FF, sign-off (ps)  -6.5         met
setup WNS at SS, flow's own (ps)  -3.7         -7.9
hold WNS at FF, flow's own (ps)   -8.6         -7.2
cells (without taps and fill)     32,197       32,265
utilization (cells and taps)      54.7%        54.8%
power, workload at TT (mW)        12.97        12.98
================================= ============ ============

The flow's own two-corner figures are shown to record how far they are from
sign-off's. They are not used for any decision.

The five registers left are two gate enable registers of the sum slots, two
write flags and one credit counter, all fed by ``local_rx_valid`` through
three to six cells. The same cells carry 5 to 9 ps of setup slack at SS, and
every swap or buffer that the plan tried for the hold at FF costs more than
that at SS. They need an input register on ``local_rx_valid`` or an earlier
clock for these five registers, which this run did not try.

T8, four listed swaps
---------------------

T8 is T7 with four threshold swaps after the port window plan's own, listed
in ``flow/rtr_tile/swaps.tcl`` and applied by the same swap stage (6_5), so
every wire of T7 stands. They were found by trying every Vt and drive of the
45 cells on the five failing paths and on their clock paths, one corner and
mode a session on T7's parasitics, with the SDC read after each clock edit so
that the budgets' reference register is chosen again as sign-off chooses it.
No data-path edit had a positive window. A faster driver for the ungated
branch that holds the five registers (``clkbuf_2_3_0_clk_regs`` in SLVT)
gives them hold at FF and costs setup at SS, since it moves the budgets'
reference too. SLVT flops for the two credit counters and an LVT gate enable
in place of RVT then give that setup back.

================================= ============ ============
figure                            T7           T8
================================= ============ ============
setup WNS at SS, sign-off (ps)    +0.2         +0.7
hold WNS at FF, sign-off (ps)     -1.8         +0.9
flow's own, setup at SS (ps)      -7.9         -5.7
flow's own, hold at FF (ps)       -7.2         -3.7
mean clock insertion, SS and FF   254.7, 146.4 254.5, 146.4
IR drop, VDD and VSS              0.34%, 0.29% 0.34%, 0.29%
power, workload at TT (mW)        12.98        12.98
================================= ============ ============

Sign-off of T8 (``signoff run signoff/rtr_tile.toml --record``) first failed
only on the pending row for the hold that it now met, and with the row
removed it read::

   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Both margins are under 1 ps. The window on these registers is set by the
local port's 630 ps and -15 ps budgets, the 5% OCV on a 250 ps tree and the
depth of the slot allocation logic behind ``local_rx_valid``, so any later
change to the tile's tree or to this logic must be timed against it again.

T9, cloned clock gates and the 650 ps local budget
--------------------------------------------------

T9 rebuilt the tile from synthesis with four changes: the clock gates cloned
next to their registers (``flow/rtr_tile/clone_gates.tcl``, up to 16
registers a clone, ICGx4, only ``clk`` built by the tree builder), the core
sized for 11% growth, the local budget at 650 ps (specification, section
Local port) and the timing views with derated input checks (run record Timing
views against flat timing). T8's four listed swaps were dropped.

The gate clones were chosen on T8's placement at the tree stage, one trial a
setting (estimated wires, the flow's own two-corner figures):

============================== ================= ======== ======== ===========
tree                           insertion SS, FF  skew SS  cells    utilization
============================== ================= ======== ======== ===========
T8 as built                    258.4, 147.2 ps   81.4 ps  31,395   54.0%
clones of 24, full tree        213.8, 126.2 ps   80.9 ps  29,975   53.0%
clones of 24, clustering 24    213.3, 125.8 ps            29,850   52.8%
clones of 16, clustering 16    224.1, 131.2 ps            29,807   53.7%
clones of 16, clk only         193.2, 111.8 ps   72.5 ps  28,384   50.6%
clones of 16, clk only, 30/60  192.7, 111.4 ps   64.2 ps  28,286   50.4%
clones of 24, clk only         188.7, 109.2 ps   84.3 ps  28,664   50.5%
clones of 16, clk only, 30/60,
gates clustered 8/40           188.0, 108.3 ps   60.8 ps  28,662   50.7%
============================== ================= ======== ======== ===========

The last row is the flow's setting. Built from T9's own placement the tree
had 59 buffers and 4 dummy loads (T8: 808 and 470) and 187.0 ps of insertion
at SS, 107.4 ps at FF. The sign-off equivalence and structure checks passed
on the cloned netlist before the run. Routing took 22 minutes (T8: 42).

By class (``scripts/cell_classes.py``), T8's finished tile against T9's after
closure:

=============== ============= ============= ============= =============
class           T8 cells      T8 um2        T9 cells      T9 um2
=============== ============= ============= ============= =============
scan flops      4,824         1,758.3       4,824         1,758.3
clock gates     30            7.9           280           85.7
clock buffers   1,297         256.8         66            12.2
hold buffers    4,446         324.1         2,186         159.4
port buffers    1,110         81.2          1,110         81.0
repair buffers  2,107         190.6         1,834         170.1
logic           18,451        2,111.8       18,451        2,111.9
taps            1,132         33.0          1,128         32.9
all             33,397        4,763.8       29,879        4,411.5
=============== ============= ============= ============= =============

The hold buffers halved: with each clone next to its group, the sum slots'
registers no longer sit three buffer levels below their gate, and T6's five
hold buffers in series on every local data bit are gone.

T9 came out of its window and swap rounds with setup +1.0 ps at SS and hold
-1.6 ps at FF in the plan's single-corner reports. The hold miss sat on two
sum-slot data registers of ``local_rx_data[58]``, with 27.5 ps of setup at
the endpoint but 14 ps at the shared driver, which was the room the plan
allowed for an RVT hold buffer (34 ps at SS). Single-corner trials of every
threshold on the path and its clock driver gave at most +0.5 ps, since the
path's cells were RVT already. T9 was not signed off.

T10, SLVT hold buffers
~~~~~~~~~~~~~~~~~~~~~~

T10 is T9 again from the window plan (6_4), whose plan now buffers an
endpoint alone with an SLVT BUFx2 where the RVT one costs too much setup,
with the endpoint's own setup as the room. The rounds planned 200 swaps and
88 hold buffers, 37 of them SLVT::

   window_plan: round 1, setup -9.4 ps at SS, hold -4.8 ps at FF
   window_plan: round 2, setup -3.8 ps at SS, hold -2.4 ps at FF
   window_plan: round 3, setup -3.5 ps at SS, hold 0.5 ps at FF

The reroute left setup -1.7 ps at SS, and the swap round on the routed layout
(now at a 1 ps margin, since its reports are exact but for the swaps' own
estimates) brought it to +1.2 ps, with hold +0.7 ps at FF in func mode and
+0.72 ps in shift. The new hold stage (6_6) planned no buffer and kept the
layout; the stages after it found nothing to do. The remaining setup end
points are the two sum-slot gate enable registers fed by ``local_rx_valid``,
which hold their FF hold at +0.7 ps as well: their window is about 2 ps wide.

The first sign-off of T10 stopped in ``crossings``, because 88 window hold
buffers and their nets shared names (``window_1_06362``), which the final
Verilog netlist cannot hold. The finish stage now renames such nets.

T10's sign-off (``signoff run signoff/rtr_tile.toml --record``) then passed
every slack item and failed two slew items::

   fail slew/func/SS: 10 pins over; worst u_vert_buffer.u_sum_slots.g_slot[0].u_gate.u_icg/ENA 0.3374 ns (at most 0.32)
   fail slew/func/TT: 60.467 ps (at most 60), u_switch_allocator.owner[5]_reg/CLK; 4 of 4824 pins over

The ten enable pins share one net, the fanout of one slot enable to the
original gate and its seven clones, driven by an RVT INVx1. The four clock
pins hang on ``clkbuf_leaf_1_clk_regs``, a BUFx8 of the ungated registers'
tree with 27 fF of load, which also clocks the two sum-slot gate enable
registers whose setup window is 2 ps wide.

T11, slew repair by swaps
~~~~~~~~~~~~~~~~~~~~~~~~~

T11 is T10 from the stage after the hold ECO. A new stage (6_7,
``flow/rtr_tile/electrical.tcl``) finds the driver of every pin over its
limit, clock pins at TT against a 58 ps goal and the others at SS against
their Liberty limit, and swaps it to SLVT, which keeps every wire. It found
the INVx1 and the leaf buffer. Single-corner trials on T10 had shown the
INVx1 bringing the enables to 308 ps with no slack moved, and the SLVT leaf
bringing its pins to 57.7 ps at TT at a cost of 6.1 ps of setup at SS on the
two enable registers. The swap round after it (6_8) gave that back::

   window_plan: round 1, setup -5.2 ps at SS, hold 1.1 ps at FF
   window_plan: round 2, setup 1.5 ps at SS, hold 1.1 ps at FF
   window: final_func_SS max 1.47 min 11.00
   window: final_func_FF max 86.35 min 1.08
   window: final_shift_FF max 9198.40 min 3.57

Sign-off of T11 (``signoff run signoff/rtr_tile.toml --record``)::

   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... die_area_um2=9038.2 core_area_um2=8624.1 cell_area_um2=4385 ... power_mw=10.793 ...
     setup_slack_ns=0.001473 hold_slack_ns=0.001081 ...

================================= ============ ============
figure                            T8           T11
================================= ============ ============
setup WNS at SS, sign-off (ps)    +0.7         +1.5
hold WNS at FF, sign-off (ps)     +0.9         +1.1
local port budget                 630 ps       650 ps
mean clock insertion, SS and FF   254.5, 146.4 185.4, 108.9
tree buffers and dummy loads      808, 470     59, 4
hold buffers (``hold*``)          4,446        2,186
cells routed, without taps        32,265       28,839
cell area with taps (um2)         4,763.8      4,417.9
utilization (layout figures)      54.8%        51.2%
die (um2)                         9,111.8      9,038.2
SLVT share                        10.0%        10.4%
power, workload at TT (mW)        12.98        10.79
================================= ============ ============

The worst paths of T11 are in ``runs/excerpts/rtr_tile_T11_worst_paths.txt``:
setup at SS ends on ``local_tx_data[23]`` (+1.5 ps), hold at FF in both
modes on a sum-slot data register of ``local_rx_data[61]`` (+1.1 ps). Both
margins are still under 2 ps, because the local port's window is set by its
budgets and 5% OCV on both sides of a 185 ps tree.
