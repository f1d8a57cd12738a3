Release run 2.0, second attempt
===============================

The second release run of 2.0 is one ``make signoff`` from a clean checkout
of commit ``dd85e00`` with ``build/`` a link to an empty folder, started at
02:31:45 UTC on 2026-12-28 and ended at 07:25:35 UTC: 17,632 s, exit status
0. Both levels built from RTL sign off: ``SIGNOFF PASS rtr_tile: 27
passed`` and ``SIGNOFF PASS rtr_fabric: 30 passed``, each in ``func_1g2``,
``func`` and ``shift``. Every own check of both levels passes on the final
databases except flat timing across the hierarchy, which misses hold in
``shift`` at FF by 0.003 ps at one end point once its script judges the
timed slack (section Flat timing). Release 2.0 is therefore not signed off,
by that one own check.

The tile (T21) equals T20 in every figure that the two runs share, so the
tile flow now repeats from RTL: placement mirrors in a session of its own,
and the hold trim at 4 ps removed the same 241 buffers (17.57 um2). The top
(F22) is the first top of the 2.0 flow built by one ``make signoff``.

Verdicts
--------

======================== ============================================================
step                     verdict
======================== ============================================================
tile flow                RTL to views in 2 h 18 min (02:31 to 04:50), with a CI
                         run beside it for 17 minutes; routing read setup
                         -13.6 ps (TNS -133.3 ps) and hold -13.0 ps at FF, and
                         the first window plan setup -1.8 ps, as T18's did
tile sign-off            ``SIGNOFF PASS rtr_tile: 27 passed``; setup +1.16 ps at
                         SS (``func_1g2``), +1.39 ps (``func``), hold +1.16 ps
                         at FF in every mode; power 19.92 mW; drop 0.39%
tile own checks          scan shift through 4 chains and the four-state reset
                         pass on the final netlist; layout figures pass
                         (utilization 52.98%, SLVT 11.12%); ``make
                         drop-in-tile`` passes (1,117 pins); ``make
                         mutant-proofs`` proves tile 100 and 107 and fabric 31
                         and 34; ``make equiv-release-1-4`` passes; spares (400
                         in 20 groups) and decaps reported
top flow                 synthesis to ``6_final`` in 1 h 35 min (04:47 to 06:22); the repair stage's
                         balance swapped 13 trunk buffers and put the root
                         5.8 ps after the tiles at SS and 5.6 ps at FF, and
                         repaired hold with the cluster inputs' 5 ps allowance
                         (944 cells changed, 460 new, 0 DRC markers); the
                         cluster input plan removed no hold buffer and swapped
                         32 to SLVT; the flat hold stage swapped 276 cells in
                         two rounds
top sign-off             ``SIGNOFF PASS rtr_fabric: 30 passed``; setup +7.5 ps
                         at SS (``func_1g2``), +27.0 ps (``func``), hold
                         +7.0 ps at FF; power 167.25 mW; drop 1.23%
top own checks           scan shift through 34 chains and the four-state reset
                         pass on the final netlists; ``make drop-in-fabric``
                         passes (2,527 pins); layout figures pass (SLVT
                         10.38%); clock skew 55.8 ps at SS and 34.9 ps at FF
                         across the hierarchy; the hand-off wrote 21 files and
                         read each back; the IR budget passes at 1.25 times
                         the power (tile 24.90 mW, top 209.06 mW, 8 drops
                         within their limits), drop 1.23%; the virus rates
                         pass (data registers 28.2% a cycle in the tile,
                         17.6% in the root); spares (280 in 14 groups) and
                         decaps reported; ``make view-difference`` gives hold
                         at FF of +1.06 ps flat and +6.71 ps through the views
                         at the 2,168 cluster ports (up to 5.7 ps
                         optimistic). Flat timing printed PASS, and fails
                         with the corrected script (below)
======================== ============================================================

Flat timing
-----------

The run's own ``make flat-timing`` printed PASS in all six sessions. Its
script rounded each slack to 0.1 ps before it compared it with zero, and the
``shift`` session at FF printed the cluster group's worst hold as -0.0 ps
with 0 violators, while the path's report reads ``0.00 slack (VIOLATED)``.
The script now judges the timed slack (``0ec3b5e``), and the same layout
then fails (``make flat-timing FLAT_BUILD=build/flat_0ec3b5e`` on the run's
build)::

   shift,FF,cluster,hold,-0.003,1,4288,yes,FAIL
   timing: FAIL (1)

=========== ========= ============== ============= =============
mode        corner    cluster, ps    root, ps      tile, ps
=========== ========= ============== ============= =============
func_1g2    SS setup  +6.923         +13.459       +4.232
func        SS setup  +26.373        +44.309       +60.232
func_1g2    FF hold   +1.057         +3.166        +2.974
func        FF hold   +1.057         +3.166        +2.974
shift       FF hold   **-0.003**     +3.020        +2.974
=========== ========= ============== ============= =============

The one end point is ``cluster5_rx_data[14]`` into ``u_tile_r1c1``'s
``u_local_buffer.u_sum_slots.g_slot[1].data[14]_reg/D``: the input port, the
top's input buffer ``input1864`` (BUFx6f, RVT), four hold buffers and the
input buffer in the tile, against a capture clock whose early reference
(``u_tile_r0c0/sum_tag[15]_reg``, through ``clkcolumn_0``) and late capture
(through ``clkcolumn_1``) share the trunk with no reconvergence credit. The
flat hold stage had listed it at -1.7 ps after its second round and found
that slowing ``input1864`` to the next threshold would bring it to -0.0 ps
while keeping setup, which the last swap round applied.

Changes that this run tested
----------------------------

- Gate-level checks read the final databases only (``d882839``): scan shift
  and the reset ran on both levels' ``6_final.odb``.
- The cluster input hold allowance of 5 ps in the top's repair stage and
  cluster input plan (``da2a418``). The repair stage added hold buffers with
  it, but the plan then had none to remove, and flat hold at the tiles'
  local inputs in ``shift`` came out no better than F21's: the flat hold
  stage's first round listed the same end points as F21's worst (down to
  -2.5 ps, ``cluster5_rx_data[14]`` into ``u_tile_r1c1``'s
  ``g_slot[1].data[14]_reg``), and its second round left them at -1.7 ps
  with a swap of the input buffer that reaches -0.0 ps. On these inputs the
  top's own cells end in one RVT input buffer, and slowing it further costs
  setup at SS in ``func_1g2``, so the window there, not the hold repair's
  target, sets the flat figure.
- The pending row's key (``aa5dded``): ``make:flat-timing`` rows are the
  project's own, which signoff reads past.

Not checked in this run: whether the top's stages repeat byte for byte from
run to run (one top was built).
