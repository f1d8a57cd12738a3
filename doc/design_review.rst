Design review of the plan
=========================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. They worked concrete cases through
it (areas and pin counts against the floorplan, budgets across boundaries and
corners, the clock and power plans, and the design's own hazards) and reported
only faults that they could show with a failing case. A second review of the
plan added three cases (R1 to R3), DR9 was found on release 1.1, and DR10 and
DR11 on release 1.2, DR12 to DR14 on release 1.3, E1 to E4 in the
review of release 1.4's change, and G1 to G9 at release 1.4 and in the
review of the speed grade. The
plan was fixed for each finding. The table gives each finding's failing case,
its severity, the fix or the reason for none, and the test or run that covers
it. The result column gives the outcome of that test or run on the design as
it stands. BT and BF are the sign-off bench runs of the tile and the fabric,
and T3, T6, T7, T8, T11, T13, T14, F2, F3, F4, F5, F13, F14 and F15 are runs
of the run table.

Serious findings
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 24 24 16

   * - id
     - failing case
     - fix
     - covered by
     - result
   * - DR1
     - Packets from row 0 and row 1 with the same clusters meet at a local
       output from the vertical and west inputs. With the local output owned
       from head to tail and round robin granting it in opposite orders at two
       tiles, each packet waits on the other for good.
     - The local output is granted flit by flit and never owned, packets
       interleave at a cluster and are told apart by their tag. Only west
       inputs own mesh outputs in the fabric.
     - Fabric bench runs ``test=mixed_rows`` (random ``rows`` choices and a
       cluster withholding credits); Murphi message model (both entry rows in
       flight).
     - Fabric runs pass (BF). Message model: see Protocol models.
   * - DR2
     - The root left reset two or three cycles before tiles (r, 0), so its
       initial VN1 credits reached counters still held at zero and the row's
       result link kept one or two credits for good.
     - Every unit enters and leaves reset four cycles after ``rst_n`` changes,
       through equal stage counts. The interface gives the cycle from which a
       cluster may return credits.
     - Tile bench run ``test=reset`` and fabric bench run ``test=reset``
       (initial credit pulses counted on every link, reset in mid-traffic at
       the minimum length, an access in the first allowed cycle); Murphi
       message model (reset return of credits).
     - Tile and fabric reset runs pass (BT, BF).
   * - DR3
     - A cluster that sends a VN0 head with a tag already in flight creates
       two entries with one tag, and its own answers then match undefined
       entries.
     - ``local_rx`` carries VN1 only. A VN0 flit there is dropped and counted,
       and the cluster is given no VN0 credits. The link has one credit count,
       so a dropped VN0 flit returns its credit like any other flit.
     - Tile bench run ``test=errors`` (VN0 flits on ``local_rx``: dropped,
       counted, credited, traffic unharmed); fabric bench run
       ``test=misuse``.
     - Pass at both levels (BT, BF).
   * - DR4
     - With route compute after the buffer write, a head holds its slot a
       fourth cycle, so three credits give (k+1)/(k+2) flits per cycle for
       packets of k+1 flits (0.9 at nine flits).
     - Route compute runs on the arriving head and its result is stored with
       the flit, so every flit can leave in the cycle after its write.
     - Tile bench ``test=workload`` (``port_flits_per_cycle``, seven-flit
       packets in the power-virus window) and fabric bench ``test=workload``
       (``axis_beats_per_cycle``, sixteen-flit payloads back to back), both
       1.0.
     - 1.000 and 1.00 (BT, BF).
   * - DR5
     - A 600 ps tile budget on the local port against 578 ps at the top left
       22 ps, less than one BUFx2 at SS, before any clock offset.
     - The tile's local budget was 630 ps each way (578 + 37 + 15). Flat
       timing of F5 on T8 showed that it left out the trunk's OCV, and it is
       now 650 ps (578 + 67 + 5, specification, section Local port).
     - Tile timing at 650 ps; flat timing on every ``clusterN_*`` path at SS.
     - Met. The tile meets its 650 ps budget with +1.7 ps of setup at SS and
       +1.4 ps of hold at FF (T13, sign-off). Flat timing of F14 on T13 meets
       every cluster path with +24.1 ps of setup at SS and +6.2 ps of hold at
       FF (F13 on T11: +15.7 and +6.3 ps), once the top's clock tree
       levelled the root with the tiles. F7
       missed cluster setup by up to 32.9 ps at SS, because its root came
       about 30 ps before the tiles. The tile's Liberty views carry derated
       input checks (``runs/views_and_flat.rst``), which removed the 12 to
       17 ps by which the top read these inputs better than flat timing on
       F5.
   * - DR6
     - A clock trunk tapped along the west edge gives about 210 ps between
       column 0 and column 3 at SS, and the root's registers at the entry sit
       far ahead of the tiles' port registers.
     - The trunk runs to the fabric's centre and splits into equal branches
       to the eight tiles' ``clk`` pins. The root's branch leaves the trunk
       at the buffer, and with the pads, that give the cluster ports'
       windows the most slack (up to F7 it left at the first buffer and was
       padded to the tiles' insertion delay).
     - The project's skew script across the hierarchy at every corner; the
       top's ``clocks`` check; the cluster windows by tile
       (``scripts/cluster_windows.py``).
     - F14: flat skew 39.6 ps at SS and 40.3 ps at FF, neighbours within
       3.3 ps; the root's registers 2.3 ps after the tiles' at SS and 7.8 ps
       after them at FF, after the repair stage's threshold swaps of four
       trunk buffers (F13: 59.7 and 34.8 ps, the root within 1.5 ps). The root's branch leaves at ``clktrunk_3`` with
       no pad. On F13 the cluster inputs' setup at SS plus hold at FF was at
       least 32.5 ps on every tile (F11: 23.7 ps; F7: -2.8 ps); on F14 flat
       timing gives the cluster paths +24.1 ps of setup and +6.2 ps of hold. The top's
       ``clocks`` check passes.
   * - DR7
     - With 300 ps in and 650 ps out, the mesh link kept 88 ps for wire, skew
       and OCV, below the 100 ps skew allowed, and with no hold budget the
       shortest FF path (about 68 ps) failed once the receiver's clock was
       43 ps late.
     - 680 ps output and 300 ps input delay, ``-min -55`` on outputs and
       ``-min 15`` on inputs, neighbouring tiles' clocks within 40 ps.
     - Flat timing setup at SS and hold at SS and FF on every mesh link; the
       tile's own timing with these budgets.
     - Flat timing passes every mesh link: setup +127.9 ps at SS, hold
       +111.2 ps at SS and +43.4 ps at FF over 21,136 endpoints, and
       neighbouring tiles' means within 11.6 ps (F4). The 700 ps output delay
       first chosen left a 20 ps window between SS setup and FF hold (T4), so
       it is 680 ps. The tile alone meets output hold since the port window
       stages (T7).
   * - DR8
     - The kit reads 1.3% of drop for a 50 um bump grid at 1.6 W/mm2 and
       about 0.2% inside a block, so a 1.2% and 1.2% split starved the top,
       and a bump grid anchored at (25, 25) left one-sided bands along the
       edges over the local-port buffers and the root.
     - 0.7% in the tile and 1.7% at the top (2.4% at the measured power, 3% at
       1.25 times), and both rails' bump grids centred on the die.
     - The ``ir`` check at both levels with the bumps as sources; IR maps for
       both rails.
     - Met at the power virus. Tile 0.292% on VDD and 0.326% on VSS (T13,
       18.61 mW). Top 0.951% on VDD and 1.153% on VSS (F14, 156.08 mW), and
       the sum at 1.25 times the power 1.553% and 1.848% (T11 and F13:
       1.981% and 2.244%). F3 read 6.9% and
       5.9% in the edge strips and the row channel, so M4 straps run along
       those bands, tied to the rails by M3 straps
       (``doc/images/ir_rtr_fabric_*.png``).
   * - DR9
     - Release 1.1 signed off IR at the power of the whole ``workload`` run
       (10.79 mW for the tile), of which only 1,200 of 1,982 cycles kept every
       port busy, with random payloads and partial sums that switch a data bit
       on about half the cycles. The tile's 0.434% VSS drop would reach its
       0.7% share at about 1.6 times that power.
     - A power virus in each level's ``workload`` run (specification, section
       Power virus), whose window the power check reads through
       ``FIGURE virus_from_ns`` and ``virus_to_ns``.
     - Sign-off's ``power`` and ``ir`` at both levels on the virus window;
       ``make ir-budget``; ``make virus-activity-tile`` and
       ``virus-activity-fabric``, which fail on the old workload.
     - Met. The tile draws 18.61 mW (T13) and reads 0.326% on VSS, within
       0.7%. The old workload fails all nine of the tile's toggle-rate
       minimums.

   * - DR10
     - Release 1.2 holds no spare cell at either level, so a functional fix
       after the base layers are fixed would need every mask again.
     - Groups of 20 tied-off spares and a tie cell on a 5 by 4 grid over each
       tile's core and in 14 groups along the top's root column and row
       channel, placed before global placement and fixed (specification,
       section Spare cells).
     - The placement checks of both levels (``make tile-check``,
       ``fabric-check``), which count the groups and hold every input tied
       and every output open; ``make spares-tile`` and ``spares-fabric`` on
       the final layouts; ``make spares-cases``.
     - Met. T13 holds 400 spares and 20 tie cells in 20 groups, 1.4% of its
       29,763 cells, and F14 holds 280 and 14 in 14 groups (1.4% of
       its own cells). Both placement checks pass, and every spare is free and
       tied in both final layouts.
   * - DR11
     - The tile's drop at the virus came within 0.056% of its 0.7% share
       (T11, 0.644% on VSS), worst along the east and north edges of the
       core, where the last M5 and M6 pairs sit 5.2 and 4.8 um inside the
       edge. The trial with a pair on each edge (T12) then missed output
       hold by 1.9 ps.
     - One more M5 pair at the east edge and one more M6 pair at the north
       edge, 0.3 um inside the core like the west and south pairs, and an
       SLVT hold buffer on a path's own input as the port window plan's last
       resort.
     - Sign-off's ``ir`` and timing at both levels; the IR maps and the
       drop within 10 um of each edge (``make ir-maps``).
     - Met. T13 reads 0.292% on VDD and 0.326% on VSS at 18.61 mW, within
       0.7%, and no band along an edge stands out (at most 2.28 mV within
       10 um of an edge, against 4.50 mV on T11). T13 meets output hold at
       FF with +1.4 ps.
   * - DR12
     - The spare flip-flops of release 1.3 sit on no scan chain, so a change
       that uses one would leave a register out of full scan.
     - A select on ``scan_en`` built from spares in front of the flop's
       ``D``, its ``QN`` to the next element's ``SI``, and the chain scripts
       taught that element (specification, section Spare cells).
     - Scan shift through all 34 chains of F15 and the chain list of T14
       (``make eco-own-checks``); ``make spares-cases``, whose case with the
       flop off its chain and with the chain on the select's functional side
       must fail.
     - Pass: scan shift through T14's chains, chain 1 with 1,207 flops and
       inverting, and the floorplan and chain cases (``make spares-cases``).
       F15's 34 chains: see ``runs/eco_1_4.rst``.
   * - DR13
     - The ECO stages of release 1.3 take fill and decaps out and fill again,
       which a change in metal alone must not.
     - A separate ECO stage (``eco/apply_patch.py``, ``route_patch.py``,
       ``copy_routes.py``) that keeps every instance where it is.
     - ``[frozen]`` ``base_layers`` at both levels, with goals of no cell
       added, removed, resized or moved.
     - Pass: ``frozen`` and ``goals`` pass at T14 and F15 (0 cells added,
       removed, resized or moved).
   * - DR14
     - The ECO's base must be the frozen sources' own build, not a working
       database.
     - ``make signoff`` rebuilds T13 and F14 from the frozen sources, and the
       ECO stages start from those.
     - ``make eco-base-check``: T13's and F14's final DEF, netlist, LEF and
       Liberty files and GDS (dates left out) against the committed digests
       of ``eco/base_checksums.py``.
     - The working build's base matches all 14 digests; a GDS with other
       dates passes and one with one bit changed fails.

Minor findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 36 32 32

   * - case and fix
     - covered by
     - result
   * - The local input's four slots contradicted three flits per VN. The
       ``local_rx`` credit is returned on the write, since the merge unit
       always takes the flit in the next cycle.
     - Tile bench credit checks (every run).
     - Pass (BT).
   * - An optional match stage could push simultaneous completions past five
       cycles. Accumulation is in the cycle after the write, and the
       interface states the latency bound's conditions.
     - Latency assertions in the tile bench (every run).
     - Pass (BT).
   * - A late duplicate partial sum can be added into a reissued tag. Tags
       rotate over all sixteen values, and the interface states the outcome.
     - Tile bench ``test=errors`` (duplicate answer after tag reuse).
     - Pass (BT).
   * - A head with an empty route set left its payload blocking the input.
       The whole packet is consumed to its tail and answered with zero.
     - Tile bench ``test=errors``.
     - Pass (BT).
   * - A reduction that a child never answers holds its entries until reset,
       and after ``MERGE_ENTRIES`` losses the root stalls. The interface states
       this outcome.
     - Fabric bench ``test=misuse``.
     - Pass (BF).
   * - The reset stages are scan flip-flops, so outputs can move for a few
       cycles after a shift even with ``rst_n`` low. The specification
       requires the minimum reset after a shift.
     - The scan shift simulation, followed by a reset.
     - Pass on the final netlists of both levels (T7, F4). The pattern left the
       reset stages low, so a reset one edge short also passed.
   * - The vertical port's transmit and receive bits cannot both cross the
       mirror straight. One track of jog is allowed.
     - The floorplan check (pin sides and offsets).
     - Pass (T3).
   * - 52% utilization applies to the finished layout, so the core is sized
       from the expected final area.
     - The floorplan check, and the utilization script on the final layout.
     - Missed: 54.8% of the finished layout (T7). Scan, the tree and repair
       added 30% to the synthesized area against the 18% allowed for.
   * - The top's size must come from the tile's die, not its core.
     - The top floorplan script (computed from the tile's abstract).
     - Die 525.2 by 174.4 um from the routed tile's 116.4 by 78.3 um die (F3).
   * - The root's input rate depends on the cluster's answer time, which is
       now stated with the workload's payload length.
     - Fabric bench ``test=workload``.
     - 1.00 with four entries, sixteen-flit payloads and 8-cycle answers (BF).
   * - Release 1.3's record said "the GDS (1,008 bytes)" where it meant the
       bytes that differ. The record now says so.
     - ``runs/release_1.3.rst``.
     - Fixed.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 30 16 16

   * - id
     - case
     - fix or rule
     - covered by
     - result
   * - R1
     - A cluster whose reset pipeline is longer than the fabric's leaves reset
       after the tile has sent its three initial ``local_rx`` credits. The
       pulses are never repeated, so the cluster can never answer.
     - Each cluster must be out of reset and counting credits by the cycle in
       which the fabric leaves reset, and must not send its own initial
       credits earlier (interface, section Reset).
     - Tile run ``test=cluster_limit``; fabric run ``test=reset_limit``.
     - Pass (BT, BF).
   * - R2
     - Two config writes to one register of tile (1, 0), the first with
       ``rows`` = row 0 and the second with ``rows`` = row 1, reach the
       register node through different inputs, and the first arrives last.
     - Config ops always take the split path, so every access to a tile
       enters through its own row's west input and executes in descriptor
       order.
     - Fabric run ``test=config_order``; the reference model's config order test.
     - Pass (BF).
   * - R3
     - The local port had no hold budget, so a plain 630 ps input delay also
       applied to hold, and hold misses would first appear in top or flat
       timing, where the routed tile has only 232 ps of setup room.
     - ``-min -15`` on the tile's local inputs and outputs, from the top's
       0 ps and the 15 ps clock offset, before synthesis.
     - The tile's functional SDC and its hold timing; flat timing on every
       ``clusterN_*`` path.
     - Pass. The tile meets hold at FF by 1.4 ps (T13, sign-off), and flat
       timing meets hold on every cluster path by 6.2 ps at FF (F14).

Review of release 1.4
---------------------

.. list-table::
   :header-rows: 1
   :widths: 6 32 30 16 16

   * - id
     - case
     - fix or rule
     - covered by
     - result
   * - E1
     - A reduce head that arrives at a tile before the fence is set keeps
       the cluster in its route, and its merge entry waits for the cluster.
     - The fence applies by a head's arrival cycle, and a head that arrived
       earlier keeps its route (interface, section Cluster fence).
     - Tile run ``test=fence`` (a held head before the boundary, and the
       boundary cycle on each input both ways).
     - Pass (T14's bench).
   * - E2
     - A descriptor sent to a fenced cluster's tile through the other row
       (``rows`` 1 through the vertical turn) overtakes the fence write.
     - The fence governs only descriptors sent after the write's result has
       left ``m_axis``; the bench and the reference model wait for it.
     - Fabric run ``test=fence``; the reference model's fabric fence test.
     - Pass (F15's bench).
   * - E3
     - A cluster reset on its own while fenced cannot rejoin when the fence
       is cleared, since it lost the tile's initial ``local_rx`` credits.
     - It rejoins only through a fabric reset, which clears ``TILE_CTRL``;
       clearing is for a cluster whose link state was kept (integration
       notes, section Cluster fence and revisions).
     - Tile and fabric runs ``test=fence`` (reset with the fence set, then
       traffic).
     - Pass (T14's and F15's benches).
   * - E4
     - The fence flop's clock load on a leaf with under 2 ps of slack could
       break the tile's timing, which has +1.7 ps at release 1.3.
     - The flop takes ``clknet_leaf_12_clk_regs``, whose registers had
       +15.9 ps of setup at SS and +4.3 ps of hold at FF at their worst pin
       on T13. On ``clknet_leaf_9_clk_regs`` (T14a) the tile's output
       setup missed by 1.1 ps, since the output budgets' reference register
       moved by 2.7 ps; ``clknet_leaf_10_clk_regs`` left 4 end-of-line
       faults.
     - Sign-off's timing of T14 and the leaf's insertion and slack before
       and after (``runs/eco_1_4.rst``, sections The clock leaf and
       Sign-off).
     - Pass. T14 signs off with +1.6 ps of setup and +1.4 ps of hold, as
       T13. The leaf's insertion rose by 3.5 ps at SS and 1.7 ps at FF, and
       its registers keep +11.7 ps of setup and +1.7 ps of hold; the output
       margins stand on the budgets' reference register
       (``runs/eco_1_4.rst``).

Found at release 1.4 and in the review of the speed grade
---------------------------------------------------------

G1 to G3 were found at release 1.4, G4 to G9 in the review of the plan for
release 2.0. T14 and F15 are release 1.4's layouts; ``runs/speed_grade.rst``
holds the grade's runs.

.. list-table::
   :header-rows: 1
   :widths: 6 32 30 16 16

   * - id
     - case
     - fix or rule
     - covered by
     - result
   * - G1
     - Release 1.4 broke ``_05053_`` to join the ``TILE_CTRL`` read data, and
       the net ran up to M5, so V4 and M5 changed in the tile for one net.
     - The spare-cell procedure ranks candidate join nets by their highest
       layer; ``scripts/spares.py near --nets`` reports it (specification,
       section Spare cells).
     - ``make spares-cases``: ``routed.def`` with a net through VIA45.
     - Pass. The case ranks the M5 net last; on T13 ``_05053_`` reaches M5
       and V4, on T14 M4.
   * - G2
     - The 1.4 mutant draw held no mutant of the new logic, and the mutant
       proofs were not run on the patched copy.
     - The draw and ``make mutant-proofs`` run on the folded 2.0 sources.
     - The ``mutants`` check and ``make mutant-proofs`` in release run 2.0.
     - Open. T16's sign-off draw holds a mutant of the new lane adder
       (15, which survives) and ``make mutant-proofs`` passed on the 2.0
       text; release run 2.0 has not been made.
   * - G3
     - Minor: the README's opening paragraph still said release 1.3.
     - The README names the signed-off release and the one in work.
     - The README.
     - Pass.
   * - G4
     - The mesh ports' window has no width at 833 ps: with release 1.4's
       partition entries (no ``modes``), ``west_tx_data[62]`` keeps 680 ps
       out and -55 ps hold, 126 ps at SS for a path that must hold 63 ps at
       FF.
     - ``func_1g2`` entries with their own modes; the link split again
       (sender 182 ps, link 88 ps, receiver 270 ps in); ABC's delay target
       536 ps.
     - Flat timing and skew in ``func_1g2``.
     - Pass at F18. On F15 (T14's 889 ps budgets) the links read
       +82.2 ps at SS and +44.2 ps hold at FF. Flat on F17 (T17's views)
       the links read +102.2 ps of setup at SS in ``func_1g2`` and
       +45.5 ps of hold at FF, and skew is 45.7 ps at SS and 41.5 ps at
       FF, but the cluster and root inputs missed hold at FF by up to 1.0
       and 0.4 ps. F18's flat hold stage mends them, and flat timing
       passes in every mode and corner (``runs/speed_grade.rst``, section
       F18).
   * - G5
     - The local inputs lose 19.5 ps on cones whose windows are 2 to 4 ps
       (``local_rx_valid`` to ``local_vn0_drop``, the OR3 into a sum slot's
       gate enable).
     - Close the cone at 833 ps, and rewrite it so that the pins select at
       the last gate if the layout cannot.
     - ``func_1g2`` timing at SS and FF on those registers.
     - Pass at T17. T14 misses by up to 13.3 ps on 274 end points. T16
       met setup on them at 833 ps and missed hold at FF by 0.18 ps on
       ``local_rx_valid`` to ``credits_owed[0]``; T17's hold stage, with
       each threshold swap tried on the timer, closes it, and T17 signs off
       with setup +1.2 ps and hold +0.9 ps at FF. The cone was not
       rewritten.
   * - G6
     - Restructuring allowed by cycle bounds alone would break the statement
       of work and the bench (a merge add in its own stage leaves a
       reduction at 6 cycles).
     - Only restructuring within the cycle, each module proven equal to
       release 1.4's at its ports.
     - ``make equiv-release-1-4`` and the locked bench.
     - Pass for the lane adder: 11,921 equivalences proven, and the proof
       fails on a copy with a flipped lane bit; the bench passes.
   * - G7
     - Folding 1.4 and the new lock break release 1.4 and CI (``eco-src``
       on patched sources, the base check, ECO configurations without
       ``func_1g2``).
     - Fold, copy the lock, add the mode and retire ``eco/`` in one landing;
       the README says which commit builds each release.
     - CI on that landing.
     - Pass. ``.ci/run`` passed in 926 s on ``aac0758``.
   * - G8
     - A locked bench gives no way to answer new mutant survivors.
     - A survivor is proven equal at the ports or listed open with its
       catching test as a patch to the bench outside ``tb/``.
     - The ``mutants`` check and ``make mutant-proofs`` on the 2.0 sources.
     - Open. Mutant 15 (a carry merge of the new lane adder) survives; the
       bench passes with ``tests/bench_patches/tile_lane_carry.patch``,
       which catches it. ``make mutant-proofs`` on the new text proves the
       four old survivors again (``runs/mutant_proofs.rst``).
   * - G9
     - Minor: the root port's 45% assumes the global buffer speeds up; 65%
       of 833 ps is 541.45 ps; the flow sizes the core from the synthesized
       area, which would move the outline and pins.
     - The integration notes state the assumption; the SDCs compute every
       budget from the period; the floorplans read release 1.4's core.
     - The SDCs as read by sign-off, and ``make drop-in-cases``.
     - Pass. The placed 2.0 tile keeps release 1.4's 1,117 pins and outline.
