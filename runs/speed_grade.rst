Speed grade at 1.2 GHz
======================

Release 2.0 signs off release 1.4's function at 833 ps (mode ``func_1g2``)
in the same layout as 889 ps (``func``) and 10 ns (``shift``), with release
1.4's outline and pins (specification, section Speed grade). This record
follows the grade from release 1.4's layouts timed at 833 ps to the layouts
built for it.

Release 1.4 at 833 ps
---------------------

Release 1.4's routed tile and top, T14 and F15, were timed in ``func_1g2``
before anything was changed. The sign-off command's own sessions
(``signoff run --only timing`` on configurations that name T14's and F15's
files, with ``func_1g2`` added as in ``signoff/*.toml``) extracted the
parasitics and timed each mode and corner with the built clock trees.
``scripts/grade_paths.tcl`` then listed every failing end point from the
same databases and parasitics, setup at SS and hold at FF, and
``scripts/grade_classes.py`` sorted them (``make grade-tile grade-fabric``
with the databases and parasitics named). Flat timing across both levels
(``make flat-timing clock-skew`` on F15 with T14's views) gives the paths
across the tile's edge.

============ ============================================================
level        sign-off's ``slack`` in ``func_1g2`` (T14, F15)
============ ============================================================
tile (T14)   setup -53.7 ps at SS, 1,122 of 9,929 end points, TNS
             -19.4 ns; output setup -18.0 ps, 60 of 554; hold passes
top (F15)    setup -35.5 ps at SS, 3 of 9,323 end points; hold passes
============ ============================================================

``func`` and ``shift`` kept release 1.4's verdicts in the same sessions,
and the other timing checks (``clocks``, ``sdc``, ``constrained``,
``electrical``, ``corners``, ``exceptions``) passed in all three modes.

Classes of the tile's failing end points (T14, setup at SS; no hold miss at
FF):

======================== ========= ========== ================================================
class                    end       worst ps   paths
                         points
======================== ========= ========== ================================================
input buffer heads       267       -53.7      ``read_pointer`` of the west and east buffers
                                              through the head flit's route and the
                                              allocator to the crossbar, the register node
                                              and the link registers
merge entry add          451       -53.4      entry and arrival tags through the tag match,
                                              the hit's fanout of 128 and the data gating
                                              into the 6:2 carry-save adder
merge result to links    69        -51.8      ``entry_sum`` and ``entry_carry`` through the
                                              lane add, the result select and the crossbar
                                              to the link registers
mesh inputs              53        -18.5      ``*_tx_credit`` and ``tile_col`` at 270 ps
local outputs            60        -18.2      ``local_tx_*`` registers to their pins at
                                              613.6 ps
local inputs             274       -13.3      ``local_rx_data`` through hold buffers to the
                                              VN1 slots, ``local_rx_valid`` to the slots'
                                              write, the credit and the VN0 drop
other                    5         -11.6      the register node's drop counter, one
                                              ``local_tx_valid`` count
======================== ========= ========== ================================================

The top's own failing end points (F15 with T14's views):

======================== ========= ========== ================================================
class                    end       worst ps   paths
                         points
======================== ========= ========== ================================================
root merge gates         2         -35.5      ``u_root.u_merge.valid[0]`` to the clock gate
                                              enables of merge entries 2 and 3
root port                1         -7.1       ``m_axis_tready`` to the result skid's gate
======================== ========= ========== ================================================

Flat timing of F15 with T14's views in ``func_1g2``:

========= ============== ============== ==========================================
group     setup SS ps    hold FF ps     note
========= ============== ============== ==========================================
mesh      +82.2          +44.2          +138.5 and +44.2 in ``func``
cluster   +1.8           +4.1           the tile's local classes are the tile's
                                        budget, which flat timing does not see
root      -35.5 (3)      +4.1           the root merge gates above
tile      -51.8 (5,908)  +4.0           the tile's internal classes, in eight
                                        copies
port      +188.6         +5.4
========= ============== ============== ==========================================

Clock skew across the hierarchy is 39.7 ps at SS and 40.3 ps at FF in
``func_1g2``, as in ``func``, since the clock trees are the same.

The plan's classes are all there, and two more. The merge result to links
(the plan's ``entry_sum`` to ``west_tx_data``) reads -51.8 ps, near the
plan's -52 ps: the lane add came out of synthesis as a chain of 14 OA211
and OA31 gates, about 420 ps, since ABC mapped it for the 562 ps target
that it met. The input buffer heads and the merge entry add, which the plan
did not name, fail by as much: T14 met 889 ps with 2 ps to spare on them,
and their cells stayed where 889 ps needed them (RVT cells, an ``INVx1``
driving ten loads at 102 ps of slew on the tag match). The mesh inputs lose
26 ps of their window to the new split, the local port 19.6 ps on each
side, and the root's paths 56 ps of period. The tile uses 9.9% SLVT of the
28% allowed.

The flat cluster group passes by +1.8 ps while the tile alone fails its
local inputs by up to 13.3 ps: the tile's 72.15 ps allowance for the top's
strip, trunk variation and clock offset is 15 to 20 ps more than F15 uses.
The allowance is kept, so that the tile's budget holds for any top that
meets its own.

T15: the flow at 833 ps on release 1.4's RTL
---------------------------------------------

The first attempt changed only the constraints: the flow SDCs close
``func_1g2``, ABC's delay target is 536 ps, and the floorplan is release
1.4's. T15 is that tile, built by ``make tile-final`` on release 1.4's
folded RTL at ``59249bd``. It was judged stage by stage and stopped after the
swap stage, because it missed both timing and area.

========== ======== ========= ============ ============ ========== ===========
stage      cells    util.     setup SS     hold FF      SLVT       source
========== ======== ========= ============ ============ ========== ===========
place      27,973   50.2%     +1.9 ps      -15.6 ps     9.9%       flow estimate
tree       30,189   52.9%     -0.6 ps      -4.5 ps                 flow estimate
route      30,434   53.3%     -52.3 ps     -10.8 ps                extracted
closure               53.4%   +0.1 ps      -6.5 ps                 flow, two corners
window                        -26.2 ps     +0.3 ps                 ``func_1g2``, one corner
swap                  53.6%   -16.6 ps     +0.1 ps                 ``func_1g2``, one corner
========== ======== ========= ============ ============ ========== ===========

Utilization counts cells and taps over the core. ``func`` read +2.4 ps at SS
after the swaps.

At the window stage (``scripts/grade_paths.tcl`` on the window database and
the plan's extraction), 200 end points missed setup at SS:

======================== ========= ========== ==============================================
class                    end       worst ps   note
                         points
======================== ========= ========== ==============================================
merge entry add          57        -26.2      ``sum_tag`` and ``entry_tag`` to the sums
merge result to links    11        -24.0      the lane add's chain, as in T14
local inputs             84        -21.8      ``local_rx_valid`` to a slot's write pointer,
                                              ``local_rx_data`` through hold buffers
input buffer heads       38        -10.9
mesh inputs              6         -4.1
others                   4         -2.7
======================== ========= ========== ==============================================

The flow's own repair took the internal classes from about -53 ps to
-26 ps, but at a cost in area: the placement's repair buffers grew from
T13's 2,364 cells (211.1 um\ :sup:`2`) to 3,123 (273.7 um\ :sup:`2`), and
the tile ended 52.9 um\ :sup:`2` over 53% (4,590.8 um\ :sup:`2` of cells).
The lane add cannot be repaired by sizing, since it is 14 gates long. The
window stage of T15 still planned its swaps in ``func``; the plans read
``func_1g2`` from commit ``3dff733``, which T15's swap stage used.

T16: the lane adder and windows planned at 833 ps
--------------------------------------------------

T16 adds the two fixes that T15 called for: the merge unit's lane add as a
Sklansky prefix tree (``rtl/rtr_lane_adder.sv``, ``d37637c``), and window,
swap and hold plans that read ``func_1g2`` (``3dff733``). The lane adder keeps
its 4-bit group terms as mapping boundaries, since without them ABC folded
the tree back into a chain of 19 gates. On the synthesized tile (OpenSTA at
SS, no wires) the path from ``entry_sum`` to the link registers fell from 18
gates to 9 and gained 82 ps, and ABC, which now met its 536 ps target, mapped
the tag paths about 55 ps faster. The tile grew by 202 cells and
37.4 um\ :sup:`2` at synthesis. ``make equiv-release-1-4`` proves the merge
unit equal to release 1.4's at its ports (11,921 equivalences) and fails as
meant on a copy with a flipped lane bit. The result select was left behind
the adds: the result arbiter's pick reaches the select at 649 to 736 ps on
T14, while the stored pairs launch at about 288 ps, so a select ahead of the
add would put pick, select and add in series.

========== ======== ========= ============ ============ ========== ===========
stage      cells    util.     setup SS     hold FF      SLVT       source
========== ======== ========= ============ ============ ========== ===========
place      27,394   50.0%     +1.0 ps      -15.5 ps     10.7%      flow estimate
tree       29,425   52.5%     -10.8 ps     -4.8 ps                 flow estimate
route      29,749   53.0%     -13.6 ps     -13.0 ps                extracted
closure               53.1%   0.0 ps       -9.0 ps                 flow, two corners
window                        -0.7 ps      +0.2 ps                 ``func_1g2``, one corner
swap                          +0.0 ps      +0.0 ps                 ``func_1g2``, one corner
final      29,918   53.1%     +0.9 ps      -0.2 ps      10.8%      ``func_1g2``, one corner
========== ======== ========= ============ ============ ========== ===========

At routing, before the closure stages, 116 end points missed. The merge
classes had all but gone (7 end points at up to -8.1 ps, none from the lane
add), and the mesh inputs were the worst, ``west_tx_credit`` into
``west_tx_data`` at -18.3 ps on 15 end points, with the local inputs and the
mesh outputs short of hold by up to 8.6 ps. The closure and window stages
took those to the table's last row.

T16's sign-off run (``make signoff-tile``) passed 26 checks and failed
``slack`` alone:

============================ ==================== ==================== ==================
figure                       func_1g2             func                 release 1.4 (T14)
============================ ==================== ==================== ==================
setup at SS                  +0.8 ps              +2.2 ps              +1.6 ps (func)
hold at FF                   -0.18 ps             -0.18 ps             +1.4 ps (func)
hold at SS and TT            +12.6 and +7.1 ps    +12.6 and +7.1 ps
power at the virus, TT       19.98 mW                                  18.62 mW
static drop in the tile      0.39%                                     0.33% (VSS)
clock skew                   37.0 ps
============================ ==================== ==================== ==================

The bench and its power virus run at 833 ps, so the power is the 1.2 GHz
figure; T14's was taken at 889 ps.

The hold miss is two end points, ``local_rx_valid`` to
``u_local_buffer.credits_owed[0]``, by 0.18 ps at FF in every mode (hold
does not depend on the period). The window plans left it unresolved with
6.6 ps of setup to spare: no threshold swap on the path gives the delay, and
the hold buffer that would need a routing change was not planned for a
fraction of a picosecond. ``signoff/pending`` lists it. The layout figures
give 53.12% utilization, 10.4 um\ :sup:`2` over the 53% limit, and 10.8%
SLVT; the pins and outline equal release 1.4's (``make drop-in-tile``).

F16: the top at 833 ps on T16
-----------------------------

F16 is the top built by ``make fabric-final`` on T16's views, with the
flow SDC at ``func_1g2`` and the root column of release 1.4. Its own cells
came to 15,030 at placement (2,236 um\ :sup:`2`, 7.6% SLVT), within the
26 um column. The route stage's repair on global routing left setup at
-10.2 ps and hold at +3.2 ps in the flow's two-corner estimate. The repair
stage on the extracted layout, whose setup moves are still off, balanced the
clock (root +0.2 ps from the tiles at SS and +5.8 ps at FF, against +13.8
and +11.4 ps as routed) and added 496 cells, after which the flow read
+4.2 ps of setup and +7.3 ps of hold. The cluster input plan then took 8
hold buffers out and swapped 13 to SLVT, for about +18.4 ps of setup on
the cluster inputs at SS, up from +6.3 ps.

F16's sign-off run (``signoff run signoff/rtr_fabric.toml -j 6``, into its
own folder, without ``--record``) passed 29 checks and failed two: ``levels``,
because T16's run says FAIL, and ``record``, whose figures are still release
1.4's at 889 ps (period, power, bench times, timed end points). Its own
timing passed at 833 ps: setup +4.5 ps and hold +5.9 ps, with power
167.62 mW at the virus.

T17: spare hold buffers out, swaps tried on the timer
------------------------------------------------------

T16 left two misses that the window plans' estimates could not mend. The
hold stage and the last swap round were changed (``9d17aba``), and T17 is
T16's swapped layout (``6_5_swap.odb``) taken through the changed stages to
the final layout and views, with the commands of ``flow/backend.mk``.

- **Area.** The two-corner hold repairs had left 1,971 hold buffers
  (143.7 um\ :sup:`2`) in T16, and by its last reports 780 of them sat on
  paths with over 15 ps of hold at FF. ``flow/rtr_tile/hold_trim.tcl``
  removes, on the timer at FF in ``func_1g2``, those that keep 5 ps of hold
  without their delay, also by ``shift``'s FF report and ``func_1g2``'s SS
  and TT reports (the FF delay taken 2.4 and 1.7 times there), most spare
  first, with each removal charged to the hold buffers chained to it, until
  the cell area is at 52.7%. On T16 it found 265 and removed 176
  (12.83 um\ :sup:`2`). A first version judged FF alone; it removed 209 and
  left an input buffer (``input3543``) at -0.13 ps of hold at SS, so the
  other corners are part of the rule.
- **Hold on local_rx_valid.** The plan took a threshold swap's cost at SS
  to be its FF delay, about twice the timer's figure on this path, and so
  found no swap for 0.18 ps. ``flow/rtr_tile/trial.tcl`` times each
  candidate swap, with the routed parasitics in sessions of one corner
  (setup at SS, hold at FF in ``func_1g2`` and ``shift``), and the plan
  takes those figures. On T16, ``_29827_`` to RVT gave that end point
  +1.3 ps of hold at FF and left 1.1 ps of setup on every pin that it
  changes, and ``_29816_`` to RVT was the swap kept after the rounds. A
  hold miss may also take a faster driver of its capture clock. For three
  slot registers the faster gate gave about 4 ps of hold but left other
  registers of the gate 2.4 to 3.2 ps short of setup, so the plan passed
  it over; one gate, ``g_slot[0]``'s clone 3, passed and was taken.
- **The reroute's hold.** The hold stage routes every signal net again, and
  on T16 that took 1 ps of hold from ``g_slot[2].data[19]`` (+0.9 ps
  planned, -0.07 ps routed), a path of RVT buffers that no swap can slow.
  The stage now plans hold to 3 ps, and the SLVT hold buffer takes the
  figures measured on T16 (12.8 ps of setup at SS, 6.8 ps of hold at FF,
  against 22 and 8 ps estimated).
- The incremental router stops on the net that a removed buffer merges
  (GRT-0703, on T17's first ECO run), so the ECO applies the removals
  before it starts the router and destroys those nets' wires; the stage
  routes every net again in any case.

=================== ============================================================
stage of T17        result
=================== ============================================================
hold plan (6_6)     176 hold buffers removed; 12 swaps and 12 SLVT hold
                    buffers in three rounds; its reports: setup +0.03 ps at
                    SS, hold +0.71 ps at FF (15 end points left under 3 ps
                    with under 16 ps of setup to pay for a buffer)
hold ECO            210 cells changed, all 29,436 signal nets routed again,
                    0 DRC markers, 1,310 s
slew swaps (6_7)    3 drivers swapped faster, as on T16
last swaps (6_8)    11 swaps, all tried on the timer; its reports: setup
                    +1.20 ps (``func_1g2``) and +1.52 ps (``func``) at SS,
                    hold +0.92 ps at FF and +0.48 ps in ``shift``
final               29,753 cells, 52.98% utilization, 10.87% SLVT
=================== ============================================================

T17's sign-off run (``make signoff-tile``, with ``signoff/pending`` empty):

============================ ==================== ==================== ==================
figure                       func_1g2             func                 release 1.4 (T14)
============================ ==================== ==================== ==================
setup at SS                  +1.2 ps              +1.5 ps              +1.6 ps (func)
hold at FF                   +0.9 ps              +0.9 ps              +1.4 ps (func)
hold at SS and TT            +7.6 and +7.7 ps     +7.6 and +7.7 ps
power at the virus, TT       19.86 mW                                  18.62 mW
static drop in the tile      0.39%                                     0.33% (VSS)
clock skew                   37.2 ps
============================ ==================== ==================== ==================

It ended ``SIGNOFF PASS rtr_tile: 27 passed``, with ``func_1g2``, ``func``
and ``shift`` in the same run; its DRC took 1,119 s on 36 of the die's 96
windows. The mutant draw leaves tile mutants 15, 100 and 107 (96.7% of all
and 90% of control mutants), as on T16. ``shift`` holds +4.79 ns of setup
at SS and the same hold as the functional modes.

``func`` at 889 ps gains nothing over release 1.4: the binding end points
are the port windows, whose budgets are shares of the period, so they tighten
with it, and the flow closes ``func_1g2``'s windows to the same 1 ps margin.

T17's own checks: scan shift through its 4 chains and the four-state reset
pass (``make gatecheck-tile``); the layout figures pass (52.98%
utilization, 10.87% SLVT, pins on their edges); ``make drop-in-tile``
passes (1,117 pins and the outline of release 1.4); the spare and decap
reports were written. The views do not depend on the grade: written from
the func SDC under the 1g2 grade (``set ::rtr_grade 1g2`` ahead of its
text, ``build/view_grade``), T17's three timing views differ from the
hand-off views in 2, 2 and 1 figures, by at most 1.0 fs at SS, 0.06 fs at TT
and 0.05 fs at FF. ``make mutant-proofs`` and ``make equiv-release-1-4``
read only the sources, which have not changed since ``d37637c``, where both
passed; they were not run again on T17.

F17: the top at 833 ps on T17
-----------------------------

F17 is the top built by ``make fabric-final`` on T17's views
(``TILE_ABSTRACT``, ``TILE_FINAL_GDS`` and ``TILE_REPORTS`` pointing at a
copy of them), with the repair stage of ``69f1031``. Before that stage the
extracted top read -23.6 ps of setup and -0.4 ps of hold in the flow's
two-corner estimate, with the root 42.5 ps later than the tiles at SS. The
clock balance swapped ten trunk and column buffers to RVT (tiles at
459.8 ps, root -0.6 ps from them at SS), after which the setup repair, now
running on the routed database, found no end point under its 15 ps margin
and changed nothing; the hold repair added 590 buffers, and the stage left
+8.9 ps of setup and +8.5 ps of hold, with 0 DRC markers after the reroute.
On F16p the same stage repaired one end point. The cluster input plan then
found the cluster inputs at +22.3 ps at SS and planned no edit, so the trim
stage kept the routing. The final summary reads setup +3.3 ps at SS and
hold +9.2 ps at FF (F16: +4.5 and +6.9 ps; F16p: +16.9 and +6.6 ps).

F17's sign-off run (``make signoff-fabric``, on T17's passing run) ended
``SIGNOFF PASS rtr_fabric: 30 passed``, with the three modes in one run:

============================ ==================== ==================== ==================
figure                       func_1g2             func                 release 1.4 (F15)
============================ ==================== ==================== ==================
setup at SS                  +10.1 ps             +41.8 ps             +20.5 ps (func)
hold at FF                   +5.5 ps              +5.5 ps              +5.0 ps (func)
hold at SS and TT            +10.5 and +8.9 ps    +10.5 and +8.9 ps
power at the virus, TT       166.73 mW                                 156.14 mW
static drop                  1.23%                                     1.15% (VSS)
clock skew, own registers    32.2 ps
============================ ==================== ==================== ==================

The fabric's mutant draw leaves survivor 35 alone (96.7% of all and 100%
of control mutants), ``hit[6]`` of the root's match held at 0: that is
entry 3 on row 0, fabric mutant 31's change, drawn under a new number.

F17's own checks (``build/`` holding T17 and F17; the make calls name the
copies of T17's views, and ``-o`` keeps make from rebuilding either level):

- Pass: scan shift through all 34 chains (1,206 to 1,290 flops) and the
  four-state reset (``make gatecheck-fabric``); the layout figures (SLVT
  10.17%, channels 9.72 um); ``make drop-in-fabric`` (the die and 2,527
  pins of release 1.4); clock skew across the hierarchy in every session;
  the spare and decap reports were written.
- **Fail: flat timing, hold at FF.** Setup passes in every group and mode
  (``func_1g2`` at SS: clusters +16.4 ps, root +21.9 ps, tile copies
  +4.6 ps, links +102.2 ps, ports +177.7 ps), and so does hold at SS, but
  at FF the cluster group misses by 1.0 ps on 8 end points and the root by
  0.4 ps on 3 in ``func`` and ``func_1g2``, and by 1.7 ps on 26 and 1.0 ps
  on 8 in ``shift``. The cluster misses are the tiles' local inputs
  (``cluster1_rx_data[107]`` into ``u_tile_r0c1``'s sum slot 0, through the
  top's input buffer and the tile's hold buffers); the root misses are
  ``s_axis_tdata`` into the descriptor skid. The input delays count from a
  reference register's clock pin, which flat is a tile's register: its
  early clock and the capture register's late clock share the trunk to the
  column buffer, about 25 ps at FF of on-chip variation with no
  reconvergence credit in the report, and T17's local inputs keep only 1 to
  3 ps of hold of their own. The tile alone and the top on the tile's views
  both pass.
- ``make view-difference`` on F17: at the cluster ports the views read
  setup at SS up to 7.4 ps above flat (flat worst +35.9 ps, views +41.4 ps)
  and hold at FF up to 6.4 ps above flat (flat -1.0 ps, views +5.1 ps),
  which is why the top's own sign-off passed hold where flat timing did
  not. ``make virus-activity-fabric`` and ``make ir-budget`` passed
  (1.25 times the power: tile 24.83 mW, top 208.42 mW, 8 drops within
  their limits). ``make virus-activity-tile`` failed at first on a register
  that its unit table did not name, ``local_fence_reg`` (release 1.4's
  ``TILE_CTRL.LOCAL_FENCE``, folded in at 2.0); with the table naming it
  (``5723784``) it passes (registers 25.6%, data 28.2% of a cycle).

F18: flat hold mended at the top
--------------------------------

F18 is F17's trimmed top through a new stage, 6_5, and the final stage
(``5723784``). The stage times the trimmed top flat, loaded as the flat
timing check loads it, lists every hold end point under 3 ps at FF in
``func_1g2`` and ``shift``, and tries each of the top's own cells on those
paths one threshold slower, at FF in both modes and at SS for setup on
every pin that the swap changes (``flow/rtr_fabric/flat_trial.tcl``). It
keeps, for each end point, the swap that leaves the most hold with 3 ps of
setup left, and runs twice, so that a cell can take two steps
(``flow/rtr_fabric/flat_hold.sh``). Registers and clock gates keep their
flavour, and a tile's cells are inside its hardened copy. Swaps keep every
wire.

On F17 the first round found 200 end points under 3 ps and made 107
swaps, the second found 113 and made 45. The final summary reads setup
+3.3 ps at SS and hold +10.2 ps at FF in the flow's two-corner estimate.
Flat timing (``make flat-timing`` on F18's final database and SPEF, in a
folder of its own) passed in every mode and corner:

========== ================== ================== ================== ==================
mode       clusters           root               tile copies        links
========== ================== ================== ================== ==================
func_1g2   +10.3 / +1.4 ps    +21.9 / +1.5 ps    +4.6 / +3.1 ps     +102.2 / +45.5 ps
func       +29.7 / +1.4 ps    +57.1 / +1.5 ps    +60.6 / +3.1 ps    +158.2 / +45.5 ps
shift      pass / +0.8 ps     pass / +0.9 ps     pass               pass
========== ================== ================== ================== ==================

Each cell gives setup at SS / hold at FF. One round alone (107 swaps) left
the clusters at -0.2 ps in ``func`` and -0.9 ps in ``shift`` at FF.

F18's sign-off run (``make signoff-fabric``) ended ``SIGNOFF PASS
rtr_fabric: 30 passed``, with the three modes in one run; its DRC took
1,880 s on 191 of the die's 954 windows:

============================ ==================== ==================== ==================
figure                       func_1g2             func                 release 1.4 (F15)
============================ ==================== ==================== ==================
setup at SS                  +10.1 ps             +35.9 ps             +20.5 ps (func)
hold at FF                   +8.0 ps              +8.0 ps              +5.0 ps (func)
hold at SS and TT            +16.2 and +11.3 ps   +16.2 and +11.3 ps
power at the virus, TT       166.73 mW                                 156.14 mW
static drop                  1.23%                                     1.15% (VSS)
clock skew, own registers    32.2 ps
============================ ==================== ==================== ==================

The mutant draw leaves survivor 35 alone, as on F17. F18's own checks all
pass: scan shift through all 34 chains and the four-state reset, the layout
figures (SLVT 10.17%, channels 9.72 um), ``make drop-in-fabric``, clock skew
(45.7 ps at SS and 41.5 ps at FF across the hierarchy, neighbours within
2.7 ps), flat timing as above, the IR budget (1.25 times the power: tile
24.83 mW, top 208.41 mW, 8 drops within their limits), the virus rates
(tile: 25.6% of registers and 28.2% of data registers a cycle; root: 15.7%
and 17.6%), the spare and decap reports, and the hand-off (``make handoff``:
21 files written and read back). ``make view-difference`` on F18 gives,
at the 2,168 cluster ports, setup at SS of +29.7 ps flat and +35.5 ps
through the views (the views up to 7.9 ps above flat, and up to 14.3 ps
below), and hold at FF of +1.4 ps flat and +7.7 ps through the views (up
to 6.5 ps above, 4.6 ps below). The views stay optimistic at the cluster
ports by about 6 ps of hold, which is what the flat hold stage takes up.

The fabric's views do not depend on the grade either. Written from F18's
final database and SPEF with the func SDC under the 1g2 grade (``set
::rtr_grade 1g2`` ahead of its text, ``build/view_grade_fabric``, one corner
a session as ``make handoff`` writes them), its three timing views differ
from F18's hand-off views in 2, 1 and 1 figures (the clock pin's
clock-tree path: its ``max_clock_tree_path`` in each, and at SS its
``min_clock_tree_path`` too), by at most 0.06 fs at SS,
0.06 fs at TT and 0.07 fs at FF.

Open, and what was not checked
------------------------------

- Flat hold at FF is met at F18 by the top's own cells, with +1.4 ps at
  the clusters and +0.8 ps in ``shift``. The tile's local inputs keep only
  1 to 3 ps of hold of their own: T17 plans them to 3 ps before its last
  reroute and to 1 ps after it, while the sign-off command's notes on
  closing (``signoff help closing``, ASAP7 at 20,000 cells and more) give
  hold inside a block as 4 to 6 ps worse flat than alone. A larger hold
  margin on the tile's local inputs, whose setup at SS keeps 11 to 15 ps in
  the tile, would leave the top's stage less to do; it was not tried. On
  the tiles of the flow after release run 2.0 (T18 and T20) the top's flat
  stage falls short: F20 and F21 sign off but miss flat cluster hold in
  ``shift`` at FF by 0.5 and 0.9 ps, behind top input buffers that are RVT
  already (``runs/release_2.0.rst``, section After the run).
- Tile mutant 15 (a carry merge of the lane adder) survives the locked
  bench; ``tests/bench_patches/tile_lane_carry.patch`` is the test that
  catches it, for the lock to take up. The fabric's draw on F16 left one
  survivor, 35 (``hit[6]`` of the root's match held at 0, entry 3 on row
  0), which is fabric mutant 31's change drawn under a new number and is
  proven by ``make mutant-proofs``.
- ``make mutant-proofs`` and ``make equiv-release-1-4`` read only the
  sources. Both passed in release run 2.0 on the sources of ``64b514e``
  (tile mutants 100 and 107 and fabric 31 and 34 proven, each check's setup
  failing on its bad input; the rewritten units equal release 1.4, and the
  proof fails on its flipped copy).
- Repeatability: T17 is T16's layout from its swap stage on, and T16's
  stages up to the tree could not be rebuilt byte for byte in the working
  build (a rerun gave one flop a mirrored orientation at placement and one
  buffer more at the tree). Release run 2.0 (``runs/release_2.0.rst``)
  found the cause: the mirroring after repair in the placement session
  flips one register differently from run to run, and the run's tile (T19)
  failed sign-off where an earlier clean checkout's (T18) passed. The flow
  now mirrors in a session of its own, which repeats and gives T18's
  placement byte for byte, and trims hold buffers to 4 ps of hold, which
  takes T18 from its hold stage on to 52.98% utilization (T20,
  ``SIGNOFF PASS``). T17 and F18 stay working-build layouts that the flow
  does not rebuild.
- The views do not depend on the grade at either level (T17 and F18, all
  three corners, sections T17 and F18).
- Release run 2.0 (``make signoff`` from a clean checkout of ``64b514e``)
  did not sign release 2.0 off: its tile failed sign-off and its top's
  repair stage stopped (``runs/release_2.0.rst``). It has to be made again
  with the flow of ``d4cf933`` or later.
