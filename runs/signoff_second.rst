Second whole sign-off of both levels
====================================

Both levels were run whole again by ``signoff run signoff/NAME.toml
--record``, on T7 and on F4 built on it, with the project's own checks after
them. The figures of each run are in ``runs/signoff.csv``, and every miss is
a row of ``signoff/pending``. The first whole runs (T6 and F3) are in the
record of the first sign-off.

Tile (T7)
---------

The verdict is ``SIGNOFF OPEN``: 26 checks pass and ``slack`` is open. Five
registers fed by ``local_rx_valid`` miss hold at FF; every other item of the
tile passes, setup at SS by 0.2 ps.

============================ ===================================================
item                         T7
============================ ===================================================
setup, func, SS              +0.2 ps (T6: -12.2 ps on 110 endpoints)
hold, func and shift, FF     -1.8 ps on 5 endpoints (T6: -4.4 ps on 5)
output hold, FF              met (T6: -6.5 ps on 81 mesh outputs)
power, workload at TT        12.98 mW
IR drop                      0.34% VDD, 0.29% VSS (limit 0.7%)
DRC, LVS                     pass
bench, coverage, mutants     pass; 100% of lines and branches
gatesim, equiv, rtl          pass
============================ ===================================================

Fabric (F4)
-----------

The verdict is ``SIGNOFF OPEN``: 28 checks pass, and ``slack`` and
``levels`` are open. The cluster inputs miss setup at SS, and the tile is not
signed off. The run took 39 minutes on 8 cores, 31 of them in DRC.

============================ ===================================================
item                         F4
============================ ===================================================
setup, func, SS              -23.1 ps on 451 endpoints, cluster inputs to the tiles (F3: -34.8 ps on 1,012)
hold                         +0.08 ps at FF, after the swap stage (F3: +2.6 ps)
slew                         met (F3: up to 344 ps against 320 ps)
IR drop                      0.58% VDD, 0.80% VSS (limit 1.7%; F3: 6.9% and 5.9%)
power, workload at TT        108.4 mW, each tile counted with its own 12.98 mW
DRC, LVS                     pass; the deck ran on 191 of the die's 954 windows
bench, coverage, mutants     pass; 99.4% of lines, 98.5% of branches
levels                       open: the tile is not signed off
============================ ===================================================

Own checks
----------

============================ ===================================================
check                        result
============================ ===================================================
scan shift, tile             4 chains of 1,206, every bit checked at ``scan_out`` (T7)
four-state reset, tile       all 11 control outputs known from cycle -1 (T7)
scan shift, fabric           all 34 chains, every bit checked at ``scan_out`` (F4)
four-state reset, fabric     pass (F4)
flat timing                  fails on the cluster inputs only: setup -39.6 ps at SS (2,800 endpoints); mesh links, root, tile and ports pass, root hold +0.1 ps at FF
skew                         72.3 ps at SS, 52.5 ps at FF (limit 100 ps); neighbours within 11.6 ps (limit 40 ps)
layout figures, tile         utilization 54.8% against 52% (miss), core aspect 1.50, SLVT 10.0%, pin sides pass
layout figures, fabric       channels 9.72 to 9.87 um, SLVT 6.0%, pin sides pass
IR maps                      both rails at both levels, ``doc/images/ir_*.png``
============================ ===================================================

The top's first F4 run missed hold at FF by 1.3 ps on one root scan path,
which the swap stage on the routed top then closed (see the record of the
fabric's back end). The figures above come from the run after it.
