Spare cells, edge straps and decap
==================================

Release 1.2 (T11 and F13) held no spare cell, so a functional fix after the
base layers would have needed every mask again, and the tile's drop at the
power virus came within 0.056% of its share, worst along the east and north
edges of the core (design review, DR10 and DR11). T13 and F14 change the base
layers for both at once. The RTL and the benches are those of release 1.2.

Changes
-------

* Spare cells (specification, section Spare cells): 20 groups of 20 spares and
  a tie cell on a 5 by 4 grid over each tile's core, and 14 groups in the
  top's root column and row channel, placed before global placement and
  fixed. ``flow/common/spares.tcl`` places them, the placement checks of both
  levels count them, and ``scripts/spares.py`` reports them and finds the
  nearest free ones.
* Edge straps: one more M5 pair at the east edge and one more M6 pair at the
  north edge of the tile's core (``flow/rtr_tile/pdn.tcl``).
* Decap fill: every empty site that a decap fits takes one before detailed
  routing, in order of distance from the crossbar's and the east and west
  input buffers' registers in the tile and from the root's registers at the
  top (``flow/common/decap.tcl``). Each ECO stage takes them out with the
  fillers and fills again before it routes.
* Port window plan: the last resort for a hold miss is now an SLVT buffer on
  the path's own input of any cell on the path, where T12's fix allowed it on
  an output port's buffer only (``flow/rtr_tile/window_plan.py``).
* Top repair stage: it repairs slew and hold only, and the top's routing
  keeps off the M4 track inside each strap pair, see below
  (``flow/rtr_fabric/eco.tcl``, ``route.tcl``).

T12's output hold
-----------------

T12 (T11 with the two edge pairs only) missed output hold at FF by 1.91 ps on
``east_tx_data[21]`` and 0.11 ps on ``east_tx_data[22]``, where T11 had +6.06
and +3.45 ps. Sign-off's own timing was repeated on both builds, and the
stage delays of both paths added up to 0.01 ps.

The straps moved no cell before routing: all 29,396 instances had the same
place and master in both builds at placement and after the clock tree. The
east M5 pair drops M2 to M5 via stacks onto every row's rails right over the
column of east port buffers (``output35xx`` at x 114.37 to 114.64 um). In T12
the M3 track that T11's net from ``_29271_`` to ``output3536`` used lay next to
the VSS via column, so the pin's access point moved and the net ran beside
``east_tx_data[22]``'s. Its load rose from 1.92 to 2.14 fF, and ``[21]``'s
setup room at SS in the port window plan fell from 32.63 to 30.93 ps. The
plan swaps an output's launch flop to RVT only with 31 ps of room at that
stage, so T11 got the swap (about +9 ps of hold at FF) and T12 got an RVT
output buffer instead (about +2 ps). No later stage had an edit that fits an
output port with 26 to 27 ps of setup room: an RVT hold buffer needs 35 ps
and the SLVT one was offered to register pins only. The last swaps (6_7) then
moved the budgets' reference register by 1.24 ps, which took both pins
negative.

The straps only moved the route, so the fix is in the plan that lost the
margin: an SLVT buffer (about 11 ps of hold at FF for 18 ps of setup at SS)
may now go on the path's own input of any cell, an output port's buffer
included, where no swap or RVT buffer fits.

Runs
----

T13a is the first build with all four changes but the planner's earlier
form, which allowed the SLVT buffer on an output port's buffer only. Its last
swap round left one hold miss of -1.6 ps at FF (flow estimate) on
``u_local_buffer.u_sum_slots.g_slot[2].u_gate.enable_reg/D``, a local input
path whose input buffer, inverter and OR3 also feed a path with 4.3 ps of
setup at SS, while the OAI22 input that the miss enters had 24.1 ps. The
general rule puts the SLVT buffer on that OAI22 input, so T13 is T13a built
again from the port window plan (6_4) on. T11 had the same path: its hold
plan left ``enable_reg/D`` of slots 1 and 2 at +0.7 and +0.8 ps in shift mode,
inside the 1 ps margin, and sign-off passed it. Replayed on T11's stored plan
inputs, the general rule adds the SLVT buffer on the same OAI22 input
(``_30228_/A2``) and a few on local input registers in the window plan, and
leaves T11's swap plans unchanged. Sign-off's placement, structure,
LVS, equivalence, electrical, routing, grid, gate-level simulation and DRC
checks passed on T13a's layout, with the spares and decaps in it.

F14 is the top built on T13. Trial F14t ran the top's flow on T11's views
to try the spares and decaps at the top before T13 was final. Its repair
stage (6_3) crashed with SIGSEGV in ``repairSetup`` whenever an endpoint came
within the stage's 5 ps setup margin (seven cluster inputs there, none in
F13). The stack ends in ``grt::GlobalRouter::addDirtyNet`` under
``dbInst::swapMaster``: a threshold swap marks its nets dirty in a global
router that holds no routes of the database read from disk. The crash
followed the same path with the decaps kept, with the decaps taken out first,
with the spares deleted, and with the repair restricted to threshold swaps or
to sizing. With ``global_route -start_incremental`` before the repairs, F14t's
stage passed, but what that does to the extracted parasitics of the nets that
a move touches was not checked, and the first F14 build (below) was taken at
first for such a failure. The stage now repairs slew and hold only. Its setup
margin served the cluster inputs, which the cluster input plan and the trim
stage after it mend with their own swaps and hold buffer removals, and the
top's other paths kept more than 20 ps at F13.

F14's first build then stopped in the same stage at the resizer's buffer
limit: it read 5,177 hold misses of up to 26.6 ps and widened its hold margin
to 51.3 ps, because the routed root came 64 ps after the tiles at both
corners (after global routing it was 5 to 7 ps off). It stopped the same way
with and without the incremental global routing. The trunk net
``clktrunk_3_clk``, whose branch runs back along the row channel to the root
column, had been put on the one M4 track between the channel's VDD and VSS
M4 straps, where the grid's M3 to M4 via pads sit. With its double spacing
the detailed router left that track 60 times for M2 and M3 (27.2 and 11.3 um
of its 278 um), and ``clkroot_0`` read 130 ps at FF. F13 ran the same net at
y 88.43 um and F14t at 87.85 um, wholly on M4. The route stage now blocks M4
in the gap of each strap pair (three gaps: the channel and the two edge
strips) for its own and the later routings, and the final stage takes the
blockages out. F14 is the top rebuilt from the route stage with it.

======================== ============ ============ ============ ============
figure                   T11          T13          F13          F14
======================== ============ ============ ============ ============
setup at SS (ps)         +1.5         +1.7         +21.5        +21.2
hold at FF (ps)          +1.1         +1.4         +3.6         +5.2
cells (placed)           28,839       29,763       19,957       20,657
cell area (um2)          4,385.0      4,487.2      2,435.1      2,505.6
utilization              51.2%        52.4%
spares and ties          0            420          0            294
decaps                   0            21,068       0            23,837
power at the virus (mW)  18.58        18.61        155.84       156.08
VDD drop                 0.630%       0.292%       0.955%       0.951%
VSS drop                 0.644%       0.326%       1.151%       1.153%
SLVT share               10.4%        9.9%         6.6%         6.1%
======================== ============ ============ ============ ============

The top's power counts each tile at T13's 18.61 mW. Slacks, power and drop
are sign-off's (the targets of ``make signoff`` in the working build,
2026-12-26), the cell counts are the finished layouts' (the tile's without
taps, the top's own with taps), and the drops are at the virus in % of
0.7 V. Summed at 1.25 times the power, the drops are 1.553% on VDD and
1.848% on VSS (release 1.2: 1.981% and 2.244%). F14's worst hold is inside
the root (``u_root.row1_tx_data[61]_reg`` to ``u_root.slot_data[58]_reg``).
Its decaps take 6,105.3 um\ :sup:`2` and T13's 3,735.9 um\ :sup:`2`; they
leak 0.330 and 0.207 uW at TT.

Sign-off and own checks
-----------------------

Both levels were judged by the targets of ``make signoff`` in the working
build, in its groups but not in one call: the tile's group on T13, then the
top's flow, sign-off and own checks on F14. Three own checks first failed on
the spares and were fixed in the scripts, not in the design, and then passed
on the same layouts:

* ``gatecheck-tile`` and ``-fabric``: the gate-level models
  (``tests/models/asap7_sequential.v``) had no plain ``DFFHQN``, which only the
  spares use.
* ``flat-timing``, shift mode: the check that every clock gate's test enable
  is left unknown read the spare clock gates, whose enables are tied low.
  ``scripts/flat_load.tcl`` now leaves them out.
* ``virus-activity-fabric``: the spare flip-flops had no unit of the root.
  ``scripts/virus_activity.py`` counts the spares with the physical cells, as
  it already did in the tile.

After these builds the tile route stage's summary was changed to leave the
decaps out of its utilization, and two comments of the top's repair and trim
stages were corrected; neither touches a database.

Results: ``SIGNOFF PASS`` at the tile (27 checks) and the top (30 checks);
scan shift through all 34 chains and the four-state reset simulation on both
final netlists; flat timing in every group and mode; skew 39.6 ps at SS and
40.3 ps at FF with neighbours within 3.3 ps; layout figures of both levels;
``make ir-budget``; the toggle rates at both levels (unchanged from release
1.2, since the RTL and benches are); the hand-off with its 21 views read back;
the views against flat timing; the spare and decap reports; and the four
mutant proofs. ``make spares-cases`` and ``decap-cases`` pass, and a CI run of
``.ci/run`` on a clean copy of this tree passed in 760 s.

Drop along the tile's edges
---------------------------

Worst drop (mV) within 10 um of each edge of the tile, from ``make ir-maps``
on sign-off's voltage files (``scripts/ir_map.py``):

====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
rail   west            east            south           north           middle
------ --------------- --------------- --------------- --------------- ---------------
\      T11     T13     T11     T13     T11     T13     T11     T13     T11     T13
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======
VDD    2.26    1.83    4.41    2.00    2.05    1.99    3.61    1.67    2.09    2.04
VSS    2.85    2.15    4.50    2.11    1.94    1.70    4.31    2.28    2.11    2.03
====== ======= ======= ======= ======= ======= ======= ======= ======= ======= =======

The edge pairs take the east and north bands from up to 4.50 mV down to the
level of the middle. T13's worst pins are no longer on an edge band alone:
VDD's is at (15.7, 61.3) um and VSS's at (96.0, 76.7) um, on the north edge.

Timing margins
--------------

T13's worst setup is the output ``local_tx_data[45]`` (+1.7 ps at SS) and its
worst hold the output ``west_tx_data[62]`` (+1.4 ps at FF, then
``west_tx_data[77]``, ``[59]`` and ``[96]`` within 2.3 ps). Both sit against
their port budgets: the hold paths already carry one RVT hold buffer before
an RVT output buffer, and each further step of buffer or swap is larger than
the setup they have left. The four hold buffers in series on the
``local_rx_data`` inputs of T11 no longer set the tile's worst hold. No cheap
cause of the margins under 2 ps was found, so they stay an open finding.

Not checked
-----------

Release run 1.3 (``runs/release_1.3.rst``), one ``make signoff`` from a
clean checkout of ``e14ef2f`` with an empty ``build/``, rebuilt T13 and F14
and passed every check after this record was written. Dynamic drop was not analysed, so the decaps' effect is not measured. Their
leakage is from ngspice runs of the kit's extracted cell netlists, since the
kit's Liberty has none, and sign-off's power and IR checks count no decap
current. F14t's later stages were used only to try the flow.
