First whole sign-off of both levels
===================================

Both levels were run whole by ``signoff run signoff/NAME.toml --record`` on
T6 and F3, with the project's own checks after them. The figures of each run
are in ``runs/signoff.csv``, and every miss is a row of ``signoff/pending``.

Tile (T6)
---------

The verdict is ``SIGNOFF OPEN``: 26 checks pass, ``slack`` is open, and
``levels``, ``macros``, ``antenna``, ``rebuilt``, ``frozen`` and ``faults``
have nothing to judge. The run took 13 minutes on 4 cores.

============================ ===================================================
item                         result
============================ ===================================================
setup, func, SS              -12.2 ps, 110 endpoints, ``local_rx_data`` to the sum slots
hold, func and shift, FF     -4.4 ps, 5 endpoints, ``local_rx_valid`` to the credit counters
output hold, FF              -6.5 ps, 81 of 554 mesh outputs
output setup                 met (it missed by 31.6 ps in T4)
power, workload at TT        12.97 mW
IR drop                      0.34% VDD, 0.29% VSS (limit 0.7%)
DRC, LVS                     pass (LVS traces the GDS's metal to the cells' pins)
clocks                       port skew 27 ps at SS (limit 44 ps), clock slew 48 ps
bench, coverage, mutants     pass; 100% of lines and branches
gatesim, equiv, rtl          pass
============================ ===================================================

Fabric (F3)
-----------

The first whole run read ``[power] workload`` without the fabric bench's seed
and stopped ``power`` and ``ir`` with an error. Run again on the same layout
with ``test=workload,seed=1`` and the pending rows in place, the verdict is
``SIGNOFF OPEN``: 26 checks pass, and ``ir``, ``slack``, ``electrical`` and
``levels`` are open. ``power`` reads 108.2 mW at TT, each tile counted with
its own 12.97 mW. The run took 27 minutes on 10 cores, 25 of them in DRC.

============================ ===================================================
item                         result
============================ ===================================================
setup, func, SS              -34.8 ps, 1,012 endpoints, cluster inputs to the tiles
hold                         +2.6 ps
slew                         13 to 29 scan enable pins of the root's result skid, up to 344 ps (limit 320 ps)
IR drop                      6.9% VDD, 5.9% VSS (limit 1.7%), edge strips and row channel
DRC, LVS                     pass
bench, coverage, mutants     pass; 99.4% of lines, 98.5% of branches
gatesim, equiv, rtl          pass
levels                       open: the tile is not signed off
============================ ===================================================

Own checks
----------

============================ ===================================================
check                        result
============================ ===================================================
scan shift, tile             4 chains of 1,206, every bit checked at ``scan_out``
four-state reset, tile       all 11 control outputs known from cycle -1
scan shift, fabric           34 chains (1,206 to 1,290), every bit checked
four-state reset, fabric     no control output unknown after reset
flat timing                  fails: cluster -11.0 ps setup at SS and -5.9 ps hold
                             at FF, root -15.2 ps hold at SS, tile -1.6 ps setup
                             at SS; mesh links pass
skew                         92.3 ps at SS and 42.1 ps at FF (limit 100 ps),
                             neighbours within 9.4 ps (limit 40 ps)
layout figures, tile         SLVT 9.9%, utilization 54.7% (missed, 52%), aspect 1.50
layout figures, top          SLVT 9.2%, channels 9.72 to 9.87 um, pins on their sides
============================ ===================================================
