Third whole sign-off of both levels
===================================

Both levels were run whole by ``signoff run signoff/NAME.toml --record``, on
T8 and on F5 built on it, with the project's own checks after them. Both end
``SIGNOFF PASS``. Flat timing across the hierarchy, one of the project's own
checks, still fails on 72 cluster end points, so the design is not signed
off as a whole. The figures of each run are in ``runs/signoff.csv``.

Tile (T8)
---------

T8 is T7 with four threshold swaps on the local port's hold window (see the
record of the tile's routing and closure). The first run failed only on the
pending row for the hold that it now met. With the row removed, and again
after the testbench gained a test of back-to-back local partial sums, it
read::

   SIGNOFF PASS rtr_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

============================ ===================================================
item                         T8
============================ ===================================================
setup, func, SS              +0.7 ps (T7: +0.2 ps)
hold, func and shift, FF     +0.9 ps (T7: -1.8 ps on 5 endpoints)
power, workload at TT        12.98 mW
IR drop                      0.34% VDD, 0.29% VSS (limit 0.7%)
DRC, LVS                     pass; the deck ran on 36 of the die's 96 windows
bench, coverage              pass; 100% of 288 lines and 114 branches
mutants                      all 30 of 30 caught, control 18 of 20
gatesim, equiv, rtl          pass
============================ ===================================================

The two control mutants that survive are invisible at the tile's ports.
Mutant 100 holds a merge entry's clock gate open while the entry is idle,
and the carry-save step with zero inputs then keeps sum plus carry, so every
result is unchanged. Mutant 107 holds bit 0 of the sum slots' write pointer
at 1, so slot 0 takes the link in every cycle and two or three slots can be
marked written at once, but each of them loaded the same flit on the same
edge, and the OR of equal copies is the flit. A probe bench outside the
repository counted 6,129 cycles with more than one slot gate open under
mutant 107, with every result matching the model. The new test drives
partial sums in consecutive cycles over all three slot phases and checks
their entry cycles. It passes, and it does not kill either mutant. A bench
assertion on the gate enables would need hierarchical references, which the
bench check refuses.

Fabric (F5)
-----------

F5 is F4 with the cluster inputs' spare hold buffers removed and the top
routed again (see the record of the fabric's back end). The first run failed
only on the pending rows for the setup and the tile's sign-off, which it
now met. With them removed, and again after the bench gained the test
below, it read::

   SIGNOFF PASS rtr_fabric: 30 passed; not applicable: frozen, antenna, faults, record

============================ ===================================================
item                         F5
============================ ===================================================
setup, func, SS              +0.7 ps (F4: -23.1 ps on 451 endpoints)
hold, func and shift, FF     +1.5 ps (F4: +0.08 ps)
IR drop                      0.58% VDD, 0.80% VSS (limit 1.7%)
power, workload at TT        108.4 mW
DRC, LVS                     pass; the deck ran on 191 of the die's 954 windows (24 to 29 min)
bench, coverage              pass; 99.4% of lines, 98.5% of branches
mutants                      all 28 of 30 caught, control 20 of 20 (first run: 27 and 19)
levels                       pass, on T8's sign-off
============================ ===================================================

Four mutants survived this bench: 20 (the register port's ready term in
tile r0c0's switch allocator), 31 (a root merge entry's hit bit held at 0),
34 (the register arbiter's third requester held eligible) and 109 (the
root's row-0 slot valid inverted). The reset run then gained a scan shift
of one cycle inside a reset, held for the minimum length after it, followed
by a config-like result sent up tile (1,0)'s vertical link and a burst of
four answers from cluster 0 and then cluster 4 whose results must leave
``m_axis`` at the answers' rate. The shift leaves chain data in registers
that no reset reaches, and with it mutant 109 holds back a credit (the
fourth result leaves three cycles late) and mutant 20 grants the register
node from an empty slot, which repeats the last access (a repeated
``PSUM_DROPS`` clear hides the next dropped flit). Both kills rest on that
shift, and the kill of 20 on the seed of the run.

Mutants 31 and 34 stay. Tile r0c0's register node only ever gets requests
from its west input, so ``eligible[2]`` is 1 in every cycle after reset and
mutant 34 changes nothing. ``hit[6]`` matters only when a second row-0 flit
with entry 3's tag arrives in the cycle after the first, and the root hands
out a tag again only after its row-0 result has matched, while the tiles
drop repeated or stray answers, so no port stimulus reaches mutant 31.

Own checks
----------

============================ ===================================================
check                        result
============================ ===================================================
flat timing                  fails on the cluster inputs only: setup -11.8 ps at SS on 72 end points (F4: -39.6 ps on 2,800); mesh links +134.0 ps setup, +43.4 ps hold at FF; root +9.4 ps setup, +1.5 ps hold at FF; tile copies +3.7 ps setup, +3.4 ps hold at FF; cluster hold +2.6 ps at FF
skew                         72.3 ps at SS, 49.5 ps at FF (limit 100 ps); neighbours within 11.6 ps (limit 40 ps); the root 0.6 ps before the tiles at SS and 11.1 ps before them at FF
scan shift, tile             4 chains, every bit checked at ``scan_out`` (T8)
four-state reset, tile       pass (T8)
scan shift, fabric           all 34 chains, every bit checked at ``scan_out`` (F5)
four-state reset, fabric     pass (F5)
layout figures, tile         utilization 54.8% against 52% (miss), core aspect 1.50, SLVT 10.0%, pin sides pass
layout figures, fabric       channels 9.87 um, SLVT 7.7%, pin sides pass
IR maps                      both rails at both levels, ``doc/images/ir_*.png``
============================ ===================================================

The 72 cluster end points are the ``local_rx_valid`` and ``local_rx_vn``
paths of every tile to the sum slots' gate enables and the credit counters,
and eight data bits of row 0's east tiles by at most 1.1 ps. Flat timing
reads these inputs 12 to 17 ps worse than the top's sign-off does through
the tile's Liberty view. Their flat hold at FF is 3 to 7 ps, so the top's
side of them has no buffer left to give, and the tile's own window on these
registers is under 1 ps on each side. They stay as the row ``flat_timing``
of ``signoff/pending``.
