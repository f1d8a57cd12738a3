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

Open, and what was not checked
------------------------------

- T16 misses hold at FF by 0.18 ps on ``local_rx_valid`` to
  ``u_local_buffer.credits_owed[0]`` (``signoff/pending``). A delay cell on
  that input, placed by a scripted ECO on the routed tile as the flow's hold
  stage does, is the next step; the local inputs' cone was not rewritten.
- T16's utilization is 53.12%, 10.4 um\ :sup:`2` over the limit. The
  repair at 833 ps adds buffers and upsizes cells where T13 met 889 ps;
  the place stage's buffers alone grew by 3.6 um\ :sup:`2` and the hold
  buffers by about the rest. Area recovery on the non-critical paths was
  measured at placement (``repair_timing -recover_power``) and gave back
  only 14.8 um\ :sup:`2`, mostly by threshold swaps, so it was not added.
- F16 was not signed off: its layout was still in the flow's trim stage
  when this record was written. Flat timing and skew in both functional
  modes, the views against flat timing, the IR budget at 1.25 times the
  virus power at 833 ps, the virus toggle rates, scan shift through all 34
  chains, the four-state reset at the top and the hand-off views follow
  from it and were not run. T16's own checks were run: scan shift and the
  four-state reset pass, the drop-in check passes, the spare and decap
  reports were written, and the layout figures miss utilization alone.
- The top's setup repair on its routed database is still off in the flow,
  but its crash is explained. On F15's routed database read from disk,
  ``repair_timing -setup`` stopped in ``grt::GlobalRouter::addDirtyNet``
  under ``dbInst::swapMaster`` on its first threshold swap: with every net
  wired, ``repair_timing`` takes its parasitics from detailed routing and
  hooks the global router's callbacks onto the design without building the
  router, whose net map is then empty. ``global_route -start_incremental``
  ahead of the repair builds it, and the repair then runs. In a scratch copy
  of the repair stage on F15 (incremental routing started, parasitics from
  detailed routing, the cluster input cells held with ``set_dont_touch``,
  ``repair_timing -setup -setup_margin 15 -skip_buffering
  -skip_buffer_removal -skip_gate_cloning``, then the hold repair and the
  full reroute as now), 9 cells changed and, timed at 833 ps after the
  reroute, the merge gate enable went from -34.8 to +21.2 ps and
  ``m_axis_tready`` into the skid gate from -9.5 to +22.3 ps, with hold at
  FF still met. The reroute moved the root's clock 3.6 ps later at SS,
  which left the cluster inputs at -2.6 ps on 21 end points before the
  cluster input plan, which was not run on it. The change is not yet in
  ``flow/rtr_fabric/eco.tcl``: it needs a whole top run with the plan and
  the trim stage after it.
- Repeatability: a second run of T16's floorplan to tree stages from the
  same inputs gave 29,424 cells at the tree where the first gave 29,425, so
  the tile's flow is not yet exactly repeatable at that stage; the final
  layout signed off here is the first run's.
- The views do not depend on the grade, checked on T14 at SS only: with
  the func SDC's text under the 1g2 grade, ``flow/rtr_tile/views.tcl``
  wrote a view that differs from func's in four figures by under 0.1 fs.
  The 3-line ``func_1g2`` wrapper cannot be given to that script, because
  the script drops the port drivers and delays by their text and the
  wrapper hides them in the file it sources; written so, every clocked arc
  moved by the driver's delay (19 ps at SS), the trap that the views'
  filter exists for. The views are written from the func SDC. FF and TT
  were not compared, nor T16.
- Release run 2.0 (``make signoff`` from a clean checkout) was not made.
