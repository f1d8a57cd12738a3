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
