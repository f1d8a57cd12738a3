Release run 1.0
===============

The release run is one ``make signoff`` from a clean checkout of commit
``e68a4b7``, with ``build/`` a link to an empty folder, started at
13:33:14 UTC and ended at 16:35:53 UTC: 10,959 s (3 hours 3 minutes), exit status 2, from the two
targets that failed (``signoff-fabric`` and ``flat-timing``). It rebuilt
both levels from RTL to GDS, the hand-off views, ``signoff run --record`` of
both levels and every own check of the project. The commits after
``e68a4b7`` change records, documents, ``signoff/pending`` and
``scripts/cluster_windows.py``, and no flow, constraint or RTL file.

Verdicts
--------

======================== ============================================================
step                     verdict
======================== ============================================================
tile flow                rebuilt T11: the final summary's figures equal T11's,
                         and the LEF, the netlist and the three Liberty views
                         are equal to T11's byte for byte
tile sign-off            ``SIGNOFF PASS rtr_tile: 27 passed``
top flow                 routed with 0 markers; a different layout from F11 (below)
top sign-off             ``SIGNOFF FAIL rtr_fabric (not signed off): 28 passed;
                         failed: slack; open: electrical``
scan shift, reset-X      pass at both levels (34 chains at the top)
layout figures           pass at both levels (tile 51.2%, SLVT 10.4% and 6.6%)
flat timing              FAIL: hold at FF, cluster -3.5 ps (62 end points), root
                         -3.9 ps (16), ports -2.9 ps (4) in mode func, and -4.1,
                         -4.5 and -3.5 ps in mode shift; every setup and the tile
                         copies pass
clock skew               pass: 71.6 ps at SS, 46.7 ps at FF; the root 0.0 ps from
                         the tiles at SS and 8.7 ps after them at FF
hand-off views           21 files written and read back
views against flat       written: setup at SS +19.5 ps through the views and
                         +13.6 ps flat, hold at FF +1.4 and -3.5 ps; the views
                         read up to 8.0 ps better at SS and 5.7 ps at FF
mutant proofs            pass, all four
IR budget                pass: top 0.485% VDD and 0.668% VSS, summed with the
                         tile at 1.25 times the power 1.131% and 1.378%
======================== ============================================================

The top's ``slack`` check met every slack (setup +18.6 ps at SS, hold
+1.7 ps at FF) and failed only its ``pending/*`` item: at ``e68a4b7``
``signoff/pending`` still held the row ``rtr_fabric:slack`` from F7, and
sign-off fails a row under which nothing fails. The ``electrical`` check is
open under the row ``rtr_fabric:electrical``: 18 scan enable pins of the
root's parser registers at up to 362 ps of slew at SS against 320 ps, all on
one net of 75 loads driven by a ``BUFx16f_ASAP7_75t_R`` (``load_slew401``)
that the extracted repair added; its ``repair_design`` ran on the routed
top's extracted wires, and the second routing after it lengthened them.

Why the top differs from F11
----------------------------

The stages up to the power grid gave the same databases as the build that
made F11 (equal ``1_synth.v``, ``2_floorplan.odb``, ``3_scan.odb`` and
``4_pdn.odb``), and ``5_place.odb`` differs. The two placement logs agree to
the digit up to global placement's iteration 200 and part in the seventh digit
of the wire length from iteration 210 on, with the same inputs and 8 threads:
global placement of the top does not repeat exactly. The tile's placement,
with the same thread count, did. From there the clock tree stage chose the
same tap (``clktrunk_3``, no pad), but the routed clock put the root 8.7 ps
after the tiles at FF where F11's was 0.8 ps after, and flat timing, whose
budgets count from the mean of all registers, then misses hold at FF by up
to 4.5 ps. The extracted repair added 20 cells here (F11: 804), and no hold
buffer was spare, so the trim stage kept the routing and did not repair
slew on new global routes as it did on F11.

Figures against the README
--------------------------

==================================== ===================== =====================
figure                               README (T11, F11)     release run
==================================== ===================== =====================
tile setup / hold (ps)               +1.5 / +1.1           +1.5 / +1.1
tile power (mW), die (um2)           10.79, 9,038          10.79, 9,038
tile utilization                     51.2%                 51.2%
top setup at SS / hold at FF (ps)    +19.9 / +2.0          +18.6 / +1.7
top slew                             met                   18 pins over 320 ps
top power (mW)                       90.85                 90.79
top own cell area (um2)              2,472.8               2,439.6
flat cluster hold at FF (ps)         +3.0                  -4.1
flat root hold at FF (ps)            +3.5                  -4.5
flat skew SS / FF (ps)               80.9 / 45.5           71.6 / 46.7
root minus tiles, SS / FF (ps)       -8.2 / +0.8           0.0 / +8.7
IR drop VDD / VSS, top (%)           0.485 / 0.668         0.485 / 0.668
==================================== ===================== =====================

Release 1.0 is therefore not signed off at the top. F11, built by the same
flow from another placement, passed its sign-off and every own check
(``runs/rtr_fabric_backend.rst``).

What to do next
---------------

* Balance the root against the tiles on the routed top, at FF as well as SS,
  by a clock ECO that measures the routed arrivals, so that flat timing's
  reference and the top's sign-off reference agree whatever the placement.
* Repair slew on the final routing: split the root's scan enable nets with
  a fanout limit and more margin, or check slew once more after the second
  routing.
* Run the top's global placement so that it repeats exactly (fewer threads
  for that command, or a fixed seed of its own), and time it.
