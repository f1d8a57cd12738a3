Release run 1.2
===============

The release run is one ``make signoff`` from a clean checkout of commit
``234b40b`` with ``build/`` a link to an empty folder, started at 02:42:08 UTC
and ended at 05:47:06 UTC: 11,098 s (3 hours 5 minutes), exit status 0. The
checkout was not moved during the run. It rebuilt both levels from RTL to
GDS, the hand-off views, ``signoff run --record`` of both levels and every
own check of the project, the power-virus toggle rates among them. The
commits after ``234b40b`` change the stamps of the tile's window and hold
stages (``43182a6``), which run the same commands from an empty ``build/``,
and records and documents.

Release 1.2 signs off static IR at the power virus (``runs/power_virus.rst``).
Each level's ``workload`` bench run ends with the virus, and sign-off's power
check reads only its window.

Verdicts
--------

======================== ============================================================
step                     verdict
======================== ============================================================
tile flow                rebuilt T11: the final DEF, the LEF, the netlist and the
                         three Liberty views are equal to T11's byte for byte
tile sign-off            ``SIGNOFF PASS rtr_tile: 27 passed``; power 18.58 mW over
                         the virus window (179.578 to 1,246.378 ns), drop 0.630%
                         VDD and 0.644% VSS; mutants 30 of 30 and 18 of 20
top flow                 rebuilt F13: the final DEF and database are equal to
                         F13's byte for byte, the SPEF differs only in its
                         ``*DATE`` line, and the GDS files have the same size
                         and differ in 1,408 bytes, where GDS keeps its dates
                         (not traced further)
top sign-off             ``SIGNOFF PASS rtr_fabric: 30 passed``; power 155.84 mW
                         over the virus window (1,661.986 to 2,590.991 ns), each
                         tile at 18.58 mW, drop 0.955% VDD and 1.151% VSS;
                         mutants 28 of 30 and 20 of 20
scan shift, reset-X      pass at both levels (34 chains at the top)
layout figures           pass at both levels (tile 51.23%, SLVT 10.36% and 6.55%)
flat timing              pass, every group in both modes at SS and FF
clock skew               pass: 59.7 ps at SS, 34.8 ps at FF
hand-off views           21 files written and read back
views against flat       written; its table equals F13's byte for byte
mutant proofs            pass, all four
IR maps, IR budget       pass: summed at 1.25 times the power 1.981% on VDD and
                         2.244% on VSS, against 3%
power-virus rates        pass at both levels: tile 25.6% of flip-flops and 28.2%
                         of data registers a cycle, root 15.7% and 17.6%
======================== ============================================================

The flat timing and skew tables (``build/flat/flat_timing.csv``,
``build/flat/clock_skew.csv``) and the views-against-flat table are equal byte
for byte to those of the F13 build. ``runs/signoff.csv``, as ``--record``
wrote it, differs from release 1.1's only in power and in the benches' cycle
counts and virus windows. Every figure of the README was compared with this
run and equals it. The four IR pictures (``doc/images/ir_*.png``) are this
run's.

Against release 1.1
-------------------

Release 1.1 (``runs/release_1.1.rst``, ``284e7f3`` to ``7687e1d``) built the
same layouts and read power over the whole ``workload`` runs.

==================================== ===================== =====================
figure                               release 1.1           release 1.2
==================================== ===================== =====================
tile power at TT (mW)                10.79, whole run      18.58, virus window
top power at TT (mW)                 90.76                 155.84
top's own cells (mW)                 4.42                  7.21
tile drop VDD / VSS (%)              0.419 / 0.434         0.630 / 0.644
top drop VDD / VSS (%)               0.485 / 0.668         0.955 / 1.151
sum at 1.25 times, VDD / VSS (%)     1.131 / 1.378         1.981 / 2.244
tile bench cycles (workload)         1,982                 1,634
top bench cycles (workload)          2,196                 3,443
slacks, flat timing, skew            as F13                as F13
run time                             10,864 s              11,098 s
==================================== ===================== =====================
