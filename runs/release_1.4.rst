Release run 1.4
===============

The release run is one ``make signoff`` from a clean checkout of commit
``47188d0`` with ``build/`` a link to an empty folder, started at 21:18:20
UTC on 2026-12-26 and ended at 02:12:10 UTC on 2026-12-27: 17,630 s
(4 hours 54 minutes), exit status 0. The checkout was not moved during the
run, and its tree was clean at the end but for ``runs/signoff.csv``: there
``--record`` replaced F15a's power figure, which ``47188d0`` still held,
and the file equals the one committed since from the working build's runs. It rebuilt release
1.3 (T13 and F14) from RTL to GDS with its hand-off views, signed both off
(``signoff`` 1.6d), ran every own check on them, then built release 1.4 on
that base (T14 and F15, ``runs/eco_1_4.rst``), held the base to release
1.3's digests, signed T14 and F15 off and ran every own check on them. The
commits after ``47188d0`` change documents and records, and add ``make
eco-patch-timing``, which the run does not use.

Verdicts
--------

======================== ============================================================
step                     verdict
======================== ============================================================
tile flow                rebuilt T13: the final DEF and database, the LEF, the
                         netlist and the three Liberty views are equal to the
                         working build's byte for byte; the GDS differs in
                         1,008 bytes, and is equal record by record with the
                         dates of its BGNLIB and BGNSTR records left out
tile sign-off            ``SIGNOFF PASS rtr_tile: 27 passed``; setup +1.7 ps,
                         hold +1.4 ps; power 18.61 mW; drop 0.326% VSS;
                         mutants 100% and 90%; its DRC took 642 s
top flow                 rebuilt F14: the final DEF and database are equal to
                         the working build's byte for byte, and the GDS
                         (1,218 bytes) only in the date fields of its BGNLIB
                         and BGNSTR records
top sign-off             ``SIGNOFF PASS rtr_fabric: 30 passed``; setup +21.2 ps,
                         hold +5.2 ps; power 156.08 mW; drop 1.153% VSS;
                         mutants 93.3% and 100%; its DRC took 1,817 s
base digests             ``make eco-base-check``: all 14 files are release
                         1.3's (``eco/base_release_1_3.sha256``)
T14 (tile change)        patch, routing, check and final layout in 5 minutes
                         19 s; 0 faults on the patch's nets, 307 markers
                         elsewhere as on T13; the patched synthesis, the
                         routed DEF, the final DEF and database, the LEF, the
                         netlist and the three Liberty views equal the working
                         build's byte for byte, the SPEF but for its ``*DATE``
                         line, and the GDS without its dates
T14 sign-off             ``SIGNOFF PASS rtr_tile_eco: 28 passed``; setup
                         +1.6 ps, hold +1.4 ps; 0 cells added, removed,
                         resized or moved, 49 nets routed again; power
                         18.62 mW; its DRC took 946 s
F15 (top change)         patch to final layout in about 2.5 minutes; 0 faults
                         on the patch's nets; the final DEF and database equal
                         the working build's, the SPEF but for its ``*DATE``
                         line, and the GDS without its dates
F15 sign-off             ``SIGNOFF PASS rtr_fabric_eco: 31 passed``; setup
                         +20.5 ps, hold +5.0 ps; 8 nets routed again; power
                         156.14 mW; drop 1.154% VSS; its DRC took 1,442 s
own checks, release 1.3  pass: scan shift and four-state reset at both levels
                         (34 chains at the top); layout figures; spares (400
                         and 280, all free) and decaps; flat timing and
                         clock skew, whose tables equal the working build's
                         byte for byte; hand-off, 21 files written and read
                         back, with checksums equal to the working build's
                         but for the two SPEFs and the fabric's GDS, which
                         hold dates; views against flat, equal byte for
                         byte; mutant proofs, all four, each check's setup
                         failing on its bad input; IR maps and budget;
                         power-virus rates
own checks, release 1.4  pass: scan shift through T14's 4 chains and F15's 34,
                         and the four-state reset; layout figures; spares
                         (22 of the tile's and 3 of the top's used) and
                         decaps; flat timing, clock skew and views against
                         flat, whose tables equal the working build's byte
                         for byte; hand-off, 21 files written and read back,
                         with checksums equal but for the two SPEFs and the
                         fabric's GDS; IR maps and budget; power-virus rates
======================== ============================================================

Every figure of ``runs/eco_1_4.rst`` and of the README's release 1.4 section
that sign-off gives was compared with this run and equals it.

Against release 1.3
-------------------

==================================== ===================== =====================
figure                               release 1.3           release 1.4
==================================== ===================== =====================
tile setup / hold (ps)               +1.7 / +1.4           +1.6 / +1.4
top setup / hold (ps)                +21.2 / +5.2          +20.5 / +5.0
tile power at TT (mW)                18.61                 18.62
top power at TT (mW)                 156.08                156.14
spares used, tile / top              none                  22 / 3
nets routed again, tile / top                              49 / 8
run time                             10,652 s              17,630 s, the base
                                                           and 1.4 together
==================================== ===================== =====================
