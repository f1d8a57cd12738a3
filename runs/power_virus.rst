Power virus and IR drop at it
=============================

Release 1.1 signed off static IR at the power of each level's whole
``workload`` bench run. The tile's run lasted 1,982 cycles, of which every
port carried one flit per cycle in 1,200, and its payloads and partial sums
were random words. The top's run lasted 1,952 ns in the same way, and the top
counts each tile at the tile's own run's power. The tile's 10.79 mW and its
0.434% VSS drop were therefore a mean, not the worst case that the
specification's 3% limit is set against (design review, DR9).

Change
------

Both ``workload`` runs now end their throughput measurement with a power
virus and print its window as ``FIGURE virus_from_ns`` and ``FIGURE
virus_to_ns``. ``[power] from_ns`` and ``to_ns`` in both sign-off
configurations name those figures, so the power check reads only the virus.
The specification (section Power virus) defines it. In short, the tile runs an
8-cycle schedule of seven-flit requests that keeps every output at one flit
per cycle, complements every input's data and sideband in each cycle, and
answers each reduction with all ones and then 1 per lane. The top streams 40
descriptors of 28 flits with every beat the complement of the one before, and
its clusters answer with values that complement each other, so the root's
result adder carries from bit 3 to bit 31. The other runs of both benches are
unchanged line for line.

``scripts/virus_activity.py`` (``make virus-activity-tile`` and
``virus-activity-fabric``) reads the window's activity from the sign-off
folder, reports the toggle rate of the data registers and of the adders'
outputs by unit, and power by unit and kind, and fails when the run was not
windowed on the virus or a rate is under the specification's minimum.

Runs
----

Each run is sign-off's power and IR checks (``signoff run ... --only
power,ir``) on the released databases of T11 and F13, with the benches of
commit ``234b40b``.

===== ======================================== ========= ============ ============
run   activity                                 power mW  VDD drop %   VSS drop %
===== ======================================== ========= ============ ============
P0    tile, old workload, whole run (1.1)      10.79     0.419        0.434
P1    tile, old workload, steady window        11.82     0.460        0.483
      (474.3 to 1,541.2 ns)
P2    tile, virus window (1,200 cycles)        18.58     0.630        0.644
P3    top, virus window (1,045 cycles), each   155.85    0.955        1.151
      tile at P2's 18.58 mW
===== ======================================== ========= ============ ============

P1 is the statement of work's own description of the virus (every port busy,
random payloads) on the old bench, read with a window given in ns, because the
old bench prints no window. P3 ran from a copy of the top's configuration with
``macro_mw.rtr_tile = 18.58``, since the top reads each tile's power from the
tile's last recorded sign-off run, which was still release 1.1's.

Release run 1.2 (``runs/release_1.2.rst``) read the same drops on its
rebuilt T11 and F13, and 155.84 mW at the top, where its tile run's
18.579 mW replaced P3's 18.58. Summed at 1.25 times the power, the drops are
1.981% on VDD and 2.244% on VSS,
against 3%. Each level stays within its share (0.7% tile, 1.7% top), so the
grid was not changed.

Power by kind, from sign-off's power check at TT:

==================== ========= ========= ============ ============
mW                   tile P0   tile P2   top own, 1.1 top own, P3
==================== ========= ========= ============ ============
clock                1.97      2.12      1.54         1.66
sequential           4.37      6.68      1.31         2.01
combinational        4.46      9.77      1.58         3.54
leakage              0.06      0.06      0.03         0.03
total                10.79     18.58     4.42         7.21
window ns            1,762     1,067     1,952        929
==================== ========= ========= ============ ============

Power by unit of the tile, from ``virus_activity.py`` (logic cells take the
unit of their nearest register):

============================== ======= ========= =========
unit                           cells   P0 mW     P2 mW
============================== ======= ========= =========
crossbar and output registers  5,541   3.307     6.112
east input buffer              2,352   1.563     2.580
west input buffer              2,123   1.556     2.576
merge unit                     12,965  0.905     2.456
vertical input buffer          2,320   1.023     1.657
local input buffer             1,673   0.893     1.582
clock tree, reset and scan     324     1.074     1.074
register node                  1,264   0.381     0.410
switch allocator               277     0.091     0.132
============================== ======= ========= =========

At the top, the descriptor parser and row link outputs draw 1.894 mW at the
virus, the descriptor input 1.330 mW, the root's merge table and adders
0.257 mW, and the clock tree and link buffers 3.449 mW.

Toggle rates
------------

At P2, 25.6% of the tile's flip-flops switch in an average cycle and 28.2% of
its data registers; the crossbar's output registers switch 0.873 of their bits
per cycle and the merge adders' outputs 0.101. At P3 the root's figures are
15.7% and 17.6%, its parser and row link outputs 0.993, and its adders 0.011.

The check was run on P1's folder with the old workload's window added to a
copy of its log as FIGURE lines, against the minimums of the specification,
and failed on every one:

.. code-block:: text

   minimum                            measured  least  result
   registers                             0.145  0.250  FAIL
   data                                  0.158  0.270  FAIL
   adder                                 0.035  0.090  FAIL
   u_crossbar.data                       0.495  0.850  FAIL
   u_east_buffer.data                    0.162  0.240  FAIL
   u_west_buffer.data                    0.162  0.240  FAIL
   u_vert_buffer.data                    0.085  0.160  FAIL
   u_local_buffer.data                   0.166  0.320  FAIL
   u_merge_unit.adder                    0.035  0.090  FAIL
   virus_activity: FAIL (9 of 9 minimums missed: ...)

``make virus-activity-cases`` runs seven inputs meant to fail (no window, no
FIGURE lines, a window that disagrees with its figure, two minimums set too
high, a cut activity line and a missing power report), and each failed for its
expected reason.

Trials of the virus
-------------------

Two variants of the tile's virus were run through the same power check on
T11. A 10-cycle period gave 18.33 mW. Complementing each request flit against
the previous request flit rather than the previous flit on the link gave
18.72 mW (0.8% more), with the request slots then at 0.29 per cycle against
0.17. Periods of 6 and 7 cycles left the outputs at 0.562 and 0.749 flits per
cycle, because heads then wait for entries. The link rule was kept, since it switches every input bit
in every cycle. At the top, sixteen-flit payloads with 26-cycle answers gave
7.47 mW of the top's own power against 7.21 mW, but the tiles of column 3
never had more than three entries in use, so 28-flit payloads were kept.

Grid trial (T12)
----------------

At P2 the tile's worst drops lie along the east and north edges of the core
(up to 4.50 and 4.31 mV on VSS in 10 um squares, against 1.95 mV along the
west and south edges). The 5.4 um strap pitch leaves the last M5 pair 5.2 um
inside the east edge and the last M6 pair 4.8 um inside the north edge, while
the first pairs sit 0.3 um from the west and south edges. T12 adds one pair
of each on those edges, 0.55 um inside the core, after the regular straps in
``flow/rtr_tile/pdn.tcl``:

.. code-block:: tcl

   set edge_inset 0.55
   add_pdn_stripe -grid tile -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch \
     -offset [expr {$core_width - $edge_inset}] -number_of_straps 1
   add_pdn_stripe -grid tile -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch \
     -offset [expr {$core_height - $edge_inset - $m6_spacing - $m6_width}] -number_of_straps 1

The tile was then built from T11's floorplan through its views. The first
build stopped short without an error: the hold stage planned no edits, as in
T11, and its stamp did not hash the database it starts from, so it kept T11's
database and every later stage followed. Commit ``43182a6`` makes the window
and hold stages' stamps hash their source databases, and the second build
ran from the hold stage on.

============================ =========== ===========
figure                       T11         T12
============================ =========== ===========
power at the virus (mW)      18.58       18.61
VDD drop (%)                 0.630       0.310
VSS drop (%)                 0.644       0.357
worst VDD pin                east edge   clock buffer at (107.7, 61.8) um
worst VSS pin                east edge   clock buffer at (9.1, 61.0) um
setup at SS (ps)             +1.5        +1.3
hold at FF (ps)              +1.1        -1.9, output hold on two
                                         ``east_tx_data`` pins
cells, area (um2)            28,839,     28,871,
                             4,385.0     4,387.2
============================ =========== ===========

The two straps halve the tile's drop. T12 misses output hold by 1.9 ps, and
only its timing, power and IR were checked. Both levels meet their shares on
T11, so the grid of the release stays as it is, and T12's straps are the
first change to make when the tile is next closed.

Not checked
-----------

Activity comes from a simulation without cell delays, so glitch power is left
out at both levels. The top counts every tile at the tile's virus power,
although in the top's virus no tile sees the tile bench's traffic, so the top's
figure bounds its own virus from above. The virus descriptors' answers depend
on the phase alone, so the top's workload checks their results but not their
payload digests; the 100 descriptors before the virus still check digests.
