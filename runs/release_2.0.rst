Release run 2.0
===============

The release run is one ``make signoff`` from a clean checkout of commit
``64b514e`` with ``build/`` a link to an empty folder, started at 14:40:06
UTC on 2026-12-27 and ended at 17:10:07 UTC: 9,001 s, exit status 2. It did
**not** sign release 2.0 off. The tile it built from RTL failed sign-off on
one hold end point (-0.05 ps) and on the slew of seven clock-gate enables
(by up to 5.8 ps), and its utilization of 53.04% missed the specification's
52% within one point. The top's repair stage stopped on its clock balance,
so no top layout was built and nothing of the top's was signed off. Release
1.4 stays the release.

The cause of the tile's misses is that the tile's placement does not repeat
from run to run (section Placement that did not repeat). The flow changes
made since, and the runs that test them, are in section After the run.

Verdicts
--------

======================== ============================================================
step                     verdict
======================== ============================================================
tile flow                RTL to views in 1 h 40 min (14:40 to 16:20); the last swap
                         round's reports read setup +0.4 ps at SS, hold -0.05 ps
                         at FF
tile sign-off            ``SIGNOFF FAIL rtr_tile (not signed off): 25 passed;
                         failed: slack, electrical``. ``slack``: hold at FF
                         -0.052 ps in ``func_1g2``, ``func`` and ``shift``, from
                         ``local_rx_valid`` to
                         ``u_local_buffer.u_sum_slots.g_slot[1].u_gate.enable_reg/D``,
                         1 of 9,930 end points; setup +0.43 ps. ``electrical``:
                         slew at SS over the 0.32 ns limit on 7 pins in every
                         mode, worst ``u_crossbar.g_link[2].u_gate.u_icg/ENA``
                         at 0.3258 ns. Power 19.93 mW; DRC passed in 730 s;
                         mutants, bench, equiv, gatesim and lock passed
tile own checks          scan shift through 4 chains and the four-state reset
                         pass; ``make drop-in-tile`` passes (1,117 pins and
                         release 1.4's outline); ``make mutant-proofs`` passes
                         (tile 100 and 107, fabric 31 and 34, each check's
                         setup failing on its bad input); ``make
                         equiv-release-1-4`` passes, and fails on its flipped
                         copy; spares (400 in 20 groups, all free, 20 ties) and
                         decaps written; IR map 0.345% (VDD) and 0.391% (VSS);
                         virus rates pass (25.6% of registers, 28.2% of data
                         registers a cycle). The layout figures **fail**:
                         utilization 53.04% against 52% within one point
top flow                 synthesis to routing ran; the repair stage (6_3)
                         stopped with ``balance: 13 buffers to search, at most
                         12``, where the tops on T16 and T17 had 10 and 11.
                         No later stage ran
top sign-off             ``SIGNOFF FAIL rtr_fabric: 7 passed``, every layout
                         item failing for want of the final database
top own checks           scan shift through 34 chains and the four-state reset
                         pass on the placed top; flat timing, skew, views
                         against flat, layout figures, drop-in, spares, decaps,
                         hand-off, the IR budget and the top's virus rates
                         could not run
======================== ============================================================

Placement that did not repeat
-----------------------------

A clean checkout of ``69f1031``, whose tile flow is the release's, had
built the tile from RTL earlier the same day (``runs/speed_grade.rst``,
section Open). Its synthesis, floorplan, grid and scan databases equal the
release run's byte for byte; its placement does not. Of the two, only one
register differs: ``u_merge_unit.entry_sum[443]_reg`` stands at the same
place, unmirrored (R0) in the earlier checkout and mirrored (MY) in the
release run, so that ``optimize_mirroring`` reported 10,348 and 10,349
mirrored cells. Nine placements from that ``4_scan.odb`` (two in the
earlier checkout, the release run's, and six in this session) gave 10,348
four times and 10,349 five times; the database written just before the
mirroring was equal byte for byte in the five runs that wrote it. The one register then changes the routing and every stage
after it:

=========================== ======================== ========================
figure                      clean checkout (10,348)  release run (10,349)
=========================== ======================== ========================
routing, setup at SS        -13.6 ps, TNS -133.3 ps  -14.1 ps, TNS -212.8 ps
routing, hold at FF         -13.0 ps                 -13.1 ps
first window plan, setup    -1.8 ps                  -5.5 ps
last swap round, setup      +1.79 ps                 +0.43 ps
last swap round, hold at FF +1.24 ps (+0.57 shift)   -0.05 ps
sign-off                    ``SIGNOFF PASS``,        ``SIGNOFF FAIL``, slack
                            26 passed                and electrical
utilization                 53.03%                   53.04%
=========================== ======================== ========================

The clean checkout's layout was taken through its final stage, views and
sign-off in this session (``SIGNOFF PASS rtr_tile: 26 passed``, with
``lock`` not applicable there: setup +1.79 ps, hold +1.24 ps at FF, power
19.92 mW, electrical 19 of 19). Its layout figures fail utilization too, at
53.03%.

The release run's three tile misses, read on its final database:

- Hold at ``g_slot[1].u_gate.enable_reg/D``. Two branches from the same
  input reach the gate ahead of the register: setup runs through
  ``_29816_`` (INV), ``_29818_`` (OR3), ``place2946`` and ``_29821_/A2``
  with +0.43 ps at SS, and hold through ``_29820_`` (AO21) and
  ``_29821_/B1`` with -0.05 ps at FF. The window at that pin is 0.38 ps
  wide. The hold branch keeps 14.2 ps of setup at SS, less than the SLVT
  hold buffer is planned to cost (15 ps) plus the 1 ps margin, and a swap
  of a shared cell moves both branches alike; the plans try one swap or one
  buffer at a time, so none of them found a way.
- Slew on the seven enables of ``u_crossbar.g_link[2].u_gate``: their
  driver ``_42004_`` is an INVx1 at SLVT already, and the slew stage only
  swaps threshold voltages (``electrical: _42004_ (INVx1_ASAP7_75t_SL) has
  no faster flavour``).
- Utilization: the hold stage's trim of spare hold buffers ran out of
  buffers that keep 5 ps of hold without their delay (176 removed,
  12.83 um\ :sup:`2` of the 42.21 um\ :sup:`2` over 52.7%), in both
  layouts.

The top's balance search tries every flavour of each clock buffer that moves
the units apart, and was capped at 12 such buffers for run time. On the
release run's tile the top's tree left the root 67.6 ps after the tiles at
SS (42.5 ps on T17), and 13 buffers moved the units apart.

After the run
-------------

These changes follow the run; release run 2.0 has to be made again with
them. The layouts are named as in ``runs/index.rst``: T19 and F19 are the
release run's, T18 the earlier clean checkout's tile.

- **Mirroring in a session of its own** (``164ff95``,
  ``flow/rtr_tile/mirror.tcl``): the placement session writes the legal
  placement, and a second session reads it back and mirrors first thing.
  Three runs of it gave 10,348 mirrored cells and a ``5_place.odb`` equal
  byte for byte to T18's, so the flow now places the tile as T18 was
  placed. (With the Liberty files and constraints read before the
  mirroring, two runs gave 10,349: the outcome depends on what the session
  holds, which the script keeps fixed.) That the stages after placement
  repeat was not tested again here; release run 1.4 rebuilt its layouts
  byte for byte.
- **The trim of spare hold buffers goes down to 4 ps** (``d4cf933``). T20
  is T18 from its hold stage on with that floor: 241 buffers removed
  (17.57 um\ :sup:`2`) instead of 176, and ``SIGNOFF PASS rtr_tile:
  26 passed`` with setup +1.16 ps, hold +1.16 ps at FF and 19.92 mW, and
  ``lock`` not applicable in that checkout. Its layout figures pass (52.98%
  utilization), as do ``make drop-in-tile``, scan shift through its 4
  chains and the four-state reset. The hold stage's settings from make are
  now part of its stamp.
- **The top's balance search takes up to 14 buffers** (``b7b0a5b``), and
  beyond that leaves out those that move the units least. On F19's routed
  database and T19's views the repair stage then ran to its end (F19r):
  all 13 buffers swapped (the root's ``clkroot_0`` to SLVT, the 12 others
  to RVT), the root 7.2 ps after the tiles at SS and 7.0 ps at FF, and
  after the repairs setup +4.54 ps and hold +5.49 ps in the stage's
  two-corner summary. F19r was not taken further.

- **Tops on T18 and T20.** F20 and F21 are the top built from F19's
  placed database by ``make fabric-final`` with the flow of ``b7b0a5b`` on
  the views of T18 and of T20. Both ran through every stage; the repair
  stage's balance swapped all 13 buffers, and the flat hold stage made 272
  and 299 swaps in its two rounds.

  ============================ ===================== =====================
  figure                       F20 (on T18)          F21 (on T20)
  ============================ ===================== =====================
  sign-off                     ``SIGNOFF PASS``,     ``SIGNOFF PASS``,
                               29 passed             29 passed
  setup at SS, worst mode      +4.2 ps               +4.3 ps
  hold, worst corner           +7.9 ps               +7.1 ps
  power at the virus, TT       167.29 mW             167.27 mW
  flat timing                  **fails**: cluster    **fails**: cluster
                               hold in ``shift`` at  hold in ``shift`` at
                               FF -0.5 ps (6 end     FF -0.9 ps (6 end
                               points); +0.4 ps in   points); +0.1 ps in
                               the functional modes  the functional modes
  ============================ ===================== =====================

  ``lock`` was not applicable in those checkouts, which stand apart from
  the lock. Every other own check of the top was run on F21 and passes:
  scan shift through all 34 chains and the four-state reset, the layout
  figures (SLVT 10.16%), ``make drop-in-fabric`` (2,527 pins), clock skew
  (51.7 ps at SS and 37.3 ps at FF across the hierarchy), the spare and
  decap reports, the hand-off (21 files written and read back), the IR maps
  and budget (1.25 times the power: tile 24.90 mW, top 209.09 mW, 8 drops
  within their limits) and the virus rates (root 15.7% of its registers a
  cycle); its drop is 1.23%. ``make view-difference`` gives, at the 2,168
  cluster ports, hold at FF of +0.06 ps flat and +7.11 ps through the
  views (up to 7.1 ps optimistic). The flat misses are on the tiles' local inputs: the
  worst of F21's is ``cluster4_rx_data[14]`` into ``u_tile_r1c0``'s
  ``u_local_buffer.u_sum_slots.g_slot[1].data[14]_reg``, behind the top's
  input buffer ``input1731``, which is RVT already, and the flat stage's
  unresolved list names that end point and the sum slots' gate enables on
  the column-0 tiles, where no slower flavour keeps setup. They are what the
  speed grade's notes leave open: the tile keeps 1 to 3 ps of hold of its
  own on those inputs, and flat timing takes more (``runs/speed_grade.rst``,
  section Open). The trim down to 4 ps takes a little more of it (F21's
  miss is 0.4 ps deeper than F20's).

Not fixed in the flow: the two kinds of tile miss that T19 showed. The hold
stage plans one swap or one buffer at a time, so a register whose setup
and hold branches leave a window narrower than a buffer's cost has no
remedy there, and the slew stage cannot resize a driver that is already at
SLVT. T18 and T20 have neither miss; should a later change bring one back,
the flow will end short by it.
