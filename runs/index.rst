Runs
====

Each row is one flow run that decided something. Slacks are at SS with 5% OCV
and the setup and hold uncertainty of the specification; hold is the worst of
SS and FF. Overflow and DRC are counted once a run reaches routing. Area is
the placed cell area without taps. The record of each run names its cause and
what followed.

===== ======= ========= ======= ======== ========= ========= ======== ===== ============ ===========================
run   level   entries   stage   WNS ps   TNS ns    hold ps   overflow DRC   area um2     record
===== ======= ========= ======= ======== ========= ========= ======== ===== ============ ===========================
T1    tile    6         place   -325.1   -277.6    -15.4     n/a      n/a   5,442.6      First synthesis of the tile
T2    tile    6         place   +3.4     0         -15.6     n/a      n/a   5,366.6      First synthesis of the tile
T3    tile    4         place   +2.0     0         -15.6     n/a      n/a   4,099.7      First synthesis of the tile
T4    tile    4         route   -56.4    -0.201    -12.3     0        0     4,634.3      Routing and closure of the tile
T5    tile    4         route   -30.4    -0.521    -20.2     0        0     4,702.9      Routing and closure of the tile
T6    tile    4         final   -12.2    -0.318    -6.5      0        0     4,725.8      Routing and closure of the tile
T7    tile    4         final   +0.2     0         -1.8      0        0     4,730.8      Routing and closure of the tile
T8    tile    4         final   +0.7     0         +0.9      0        0     4,730.8      Routing and closure of the tile
T9    tile    4         swap    +1.0     0         -1.6      0        0     4,382.3      Routing and closure of the tile
T10   tile    4         final   +1.2     0         +1.3      0        0     4,385.0      Routing and closure of the tile
T11   tile    4         final   +1.5     0         +1.1      0        0     4,385.0      Routing and closure of the tile
T12   tile    4         final   +1.3     0         -1.9      0        0     4,387.2      Power virus and IR drop at it
T13a  tile    4         final   +1.6     0         -1.6      0        0     4,487.1      Spare cells, edge straps and decap
T13   tile    4         final   +1.7     0         +1.4      0        0     4,487.2      Spare cells, edge straps and decap
T14a  tile    4         final   -1.1     -0.002    +1.6      0        0     4,487.2      Metal-only change of release 1.4
T14   tile    4         final   +1.6     0         +1.4      0        0     4,487.2      Metal-only change of release 1.4
T15   tile    4         swap    -16.6    n/a       +0.1      0        0     4,590.8      Speed grade at 1.2 GHz
T16   tile    4         final   +0.8     0         -0.2      0        0     4,548.3      Speed grade at 1.2 GHz
T17   tile    4         final   +1.2     0         +0.9      0        0     4,536.3      Speed grade at 1.2 GHz
T18   tile    4         final   +1.8     0         +1.2      0        0     4,540.5      Release run 2.0
T19   tile    4         final   +0.4     0         -0.05     0        0     4,541.6      Release run 2.0
T20   tile    4         final   +1.2     0         +1.2      0        0     4,536.4      Release run 2.0
T21   tile    4         final   +1.2     0         +1.2      0        0     4,536.4      Release run 2.0, second attempt
F1    fabric  6         place   -606     n/a       n/a       n/a      n/a   n/a          First synthesis of the fabric top
F2    fabric  4         place   +43.8    0         +0.1      n/a      n/a   2,204        First synthesis of the fabric top
F3    fabric  4         final   -34.8    n/a       +2.6      0        0     2,454.8      Clock tree and routing of the fabric
F4    fabric  4         final   -23.1    -3.634    +0.1      0        0     2,538.6      Clock tree and routing of the fabric
F5    fabric  4         final   +0.7     0         +1.5      0        0     2,463.2      Clock tree and routing of the fabric
F6    fabric  4         plan    n/a      n/a       n/a       0        n/a   n/a          Clock tree and routing of the fabric
F7    fabric  4         final   -17.9    -0.018    -31.4     0        0     2,583.6      Clock tree and routing of the fabric
F8    fabric  4         route   n/a      n/a       n/a       n/a      n/a   n/a          Clock tree and routing of the fabric
F9    fabric  4         final   -7.3     -0.007    -16.1     0        0     n/a          Clock tree and routing of the fabric
F10   fabric  4         final   -3.6     -0.044    +2.3      0        0     n/a          Clock tree and routing of the fabric
F11   fabric  4         final   +19.9    0         +2.0      0        0     2,472.8      Clock tree and routing of the fabric
F12   fabric  4         final   +18.6    0         +1.7      0        0     2,439.6      Release run 1.0
F13   fabric  4         final   +21.5    0         +3.6      0        0     2,435.1      Clock tree and routing of the fabric
F14t  fabric  4         trim    n/a      n/a       n/a       0        0     n/a          Spare cells, edge straps and decap
F14a  fabric  4         eco     -46.0    n/a       -43.8     0        0     n/a          Spare cells, edge straps and decap
F14   fabric  4         final   +21.2    0         +5.2      0        0     2,505.6      Spare cells, edge straps and decap
F15a  fabric  4         final   +20.5    0         +5.0      0        0     2,505.6      Metal-only change of release 1.4
F15   fabric  4         final   +20.5    0         +5.0      0        0     2,505.6      Metal-only change of release 1.4
F16   fabric  4         final   +4.5     0         +5.9      0        0     2,538.1      Speed grade at 1.2 GHz
F16p  fabric  4         final   +16.9    0         +6.6      0        0     n/a          Speed grade at 1.2 GHz
F17   fabric  4         final   +10.1    0         +5.5      0        0     2,560.4      Speed grade at 1.2 GHz
F18   fabric  4         final   +10.1    0         +8.0      0        0     2,560.4        Speed grade at 1.2 GHz
F19   fabric  4         route   +3.0     n/a       -11.8     0        0     n/a          Release run 2.0
F19r  fabric  4         eco     +4.5     n/a       +5.5      0        0     n/a          Release run 2.0
F20   fabric  4         final   +4.2     0         +7.9      0        0     2,596.3      Release run 2.0
F21   fabric  4         final   +4.3     0         +7.1      0        0     2,600.6      Release run 2.0
F22   fabric  4         final   +7.5     0         +7.0      0        0     2,572.4      Release run 2.0, second attempt
===== ======= ========= ======= ======== ========= ========= ======== ===== ============ ===========================

T1 and F1 ran on RTL that has since changed and can't be rebuilt from this
repository. T3 and F2 are rebuilt by ``make tile-place`` and
``make fabric-place`` from the commit that adds this table. Hold at placement
is before any hold repair, which the clock tree stage makes. F2 times the tiles
by views written from T3's placed database with an ideal clock, so its slack
is an estimate.

T4 to T6 are the tile's back end (``make tile-final``), with slacks from
sign-off (one corner a session, parasitics extracted by sign-off) and the
router's own marker count in the DRC column. Sign-off's DRC deck passes the
GDS of T5 to T8 and F3 to F5. T6 to T8 and F3 to F5 are rebuilt by ``make
tile-final tile-views`` and ``make fabric-final`` from the commit that adds
them, and the record of each gives the flow's own figures beside these. The
whole sign-off runs of T6 and F3, of T7 and F4, and of T8 and F5 have
records of their own. T9's slacks are its swap round's single-corner
estimates, since it was not signed off; T10's sign-off met every slack and
failed on slew. F6 was stopped in its cluster input ECO
when T10 replaced T9, whose views it was built on. F7's sign-off failed on
slack and slew, and its record gives the cause. F8 is two trials of a smaller
root pad allowance from F7's placement, run by hand, which stopped in the
route stage with GRT-0228. F9 and F10 are timed by sign-off's timing
check alone (``signoff run ... --only timing``); F9 is the first top with
the root's branch tapped from the trunk and F10 the first with the repair on
extracted parasitics. F11, the same flow with that repair ahead of the
cluster input plan, passed its whole sign-off run. F12 is the top of the release run
(``make signoff`` at ``e68a4b7`` from an empty ``build/``), whose global
placement parted from F11's; its tile is T11 again, rebuilt exactly. F12's
sign-off met every slack and failed on a stale pending row and on slew. F13
balances the routed clock of the root against the tiles, repeats its global
placement on one thread and mends the last routing's slew; it passed its
whole sign-off run and every own check run on its build, and its record
also gives its two stopped trials (a root tapped through four pads, and a
slew swap written from the extracted session). Release run 1.1
(``runs/release_1.1.rst``) rebuilt T11 and F13 byte for byte from an empty
``build/`` and passed both sign-offs and every own check, the mutant proofs
too. Release run 1.2 (``runs/release_1.2.rst``, ``234b40b``) rebuilt them
again with the power-virus benches and passed both sign-offs and every own
check with power and IR taken at the virus.

T12 is a trial of the tile's power grid with one more strap pair on the
east edge (M5) and on the north edge (M6) of the core, built from T11's
floorplan with the flow of ``43182a6`` by ``make tile-final tile-views``
and judged by sign-off's ``timing``, ``power`` and ``ir`` checks alone. At
the power virus its drop is 0.310% on VDD and 0.357% on VSS, against
T11's 0.630% and 0.644%; its setup slack is +1.3 ps and it misses output
hold at FF by 1.9 ps on two ``east_tx_data`` outputs. Both levels meet
their IR shares on T11, so T12 was not taken further. The power and IR
runs at the virus (``runs/power_virus.rst``) are sign-off runs on T11 and
F13 and have rows of their own there.

T13a, T13, F14t, F14a and F14 carry the spare cells, the tile's edge straps and
the decap fill (``runs/base_layers.rst``). T13a's slacks are its last swap
plan's single-corner estimates, since only its layout checks were run; its
hold miss led to the port window plan's general SLVT buffer, and T13 is T13a
built again from the port window stage with it. F14t is a trial of the top's
flow on T11's views, stopped after its cluster input ECO; its repair stage
crashed in ``repairSetup``, which led to that stage's repairing slew and
hold only. F14a is F14's first build on T13, which stopped in the repair
stage (its slacks are that stage's two-corner figures before any repair)
because the routed clock trunk wove down to M2 on the track inside the row
channel's M4 strap pair and put the root 64 ps after the tiles; F14 is built
again from the route stage with M4 blocked there. T13 and F14 passed their whole sign-off
runs and every own check, run by the targets of ``make signoff`` in the
working build. Release run 1.3 (``runs/release_1.3.rst``, ``e14ef2f``)
rebuilt T13 and F14 from an empty ``build/`` (the final DEFs, the top's
database and the tile's views byte for byte) and passed both sign-offs and
every own check.

T14 and F15 are release 1.4's metal-only change on T13 and F14
(``runs/eco_1_4.rst``): 22 spares of the tile and 3 of the top connected by
netlist patches, with no cell added, removed, moved or resized. T14a is the
first build, with the fence flop clocked from ``clknet_leaf_9_clk_regs``,
and F15a the top on its views: T14a's output paths are as long as T13's,
and its WNS comes from a move of the outputs' budget reference, so F15a
failed sign-off's ``levels`` alone. T14 takes the fence flop's clock from
``clknet_leaf_12_clk_regs`` and passed its whole sign-off run, as did F15 on
its views; both passed every own check. They were built in the working
build by ``make eco-final`` and signed off by the ECO configurations.
Release run 1.4 (``runs/release_1.4.rst``, ``47188d0``) rebuilt T13, F14,
T14 and F15 from an empty ``build/`` (the final DEFs and databases byte for
byte) and passed all four sign-offs and every own check.

T15 and T16 are release 2.0's tiles, timed in ``func_1g2`` at 833 ps
(``runs/speed_grade.rst``). T15 is the flow at 833 ps on release 1.4's RTL,
stopped after its swap stage over the area limit; its slacks are the swap
plan's single-corner reports. T16 adds the Sklansky lane adder and plans its
windows at 833 ps; its slacks are sign-off's, and its sign-off run failed
only ``slack``, on two hold end points at FF. T17 is T16's swapped layout
through the changed hold stage and last swap round, signed off
(``SIGNOFF PASS``, 27 passed). F16 is the top on T16; its sign-off run
passed its own timing and failed ``levels`` (T16) and ``record``. F16p is
F16's routed top through the repair stage with its setup repair, the
cluster input plan and the trim stage, with 4 threads; its slacks are the
flow's final two-corner summary, and it was not signed off. F17 is the top
on T17, built with that repair stage; its slacks are sign-off's, and its
sign-off run passed (``SIGNOFF PASS``, 30 passed), while its flat timing
misses hold at FF by up to 1.0 ps (1.7 ps in ``shift``). F18 is F17's
trimmed top through the flat hold stage (152 threshold swaps of the top's
own cells) and the final stage; its flat timing passes, and its slacks are
sign-off's.

T18 to T20, F19 and F19r come from release run 2.0 and the runs that traced
its failure (``runs/release_2.0.rst``). T19 and F19 are the release run's
own, from a clean checkout of ``64b514e``: T19's sign-off failed ``slack``
and ``electrical`` (hold -0.05 ps, slew at seven clock-gate enables), and
F19's repair stage stopped on its clock balance, so its figures are the
routing stage's two-corner summary. T18 is the tile of an earlier clean
checkout of ``69f1031`` (the same tile flow), whose placement differs from
T19's by one mirrored register; it was taken through its final stage and
signed off (``SIGNOFF PASS``, 26 passed), and missed utilization at
53.03%. T20 is T18 from its hold stage on with the trim floor at 4 ps
(``d4cf933``): ``SIGNOFF PASS``, 26 passed, and 52.98%. F19r is F19's
routed top through the repair stage with the balance search of
``b7b0a5b``; its figures are that stage's two-corner summary, and it was
not taken further. F20 and F21 are the top from F19's placed database
through every later stage of ``b7b0a5b``, on T18's and on T20's views; both
signed off (``SIGNOFF PASS``, 29 passed), and both fail flat timing on
cluster hold in ``shift`` at FF (-0.5 and -0.9 ps). T20 and F21 are the
pair that the flow of ``d4cf933`` should build from RTL, since it repeats
T18's placement byte for byte; that the later stages repeat was not tested
here, and the pair was not built by one ``make signoff``.

T21 and F22 are the second release run of 2.0, one ``make signoff`` from a
clean checkout of ``dd85e00`` (``runs/release_2.0_second.rst``). T21 equals
T20 in every figure the two share. Both sign off (27 and 30 passed); F22
misses flat hold in ``shift`` at FF by 0.003 ps at one end point, which the
flat timing script showed only once it judged unrounded slacks
(``0ec3b5e``).
