Bataan-RTR specification
========================

Bataan-RTR is the multicast and partial-sum reduction fabric of an edge vision
NPU. It joins the NPU's global buffer to eight compute clusters of four cores
each. The global buffer sends a request as one descriptor. The fabric delivers
it as a multicast packet to every cluster whose cores the request names, and
every named cluster answers with one partial sum of four INT32 lanes. The
partial sums are added on their way back, so the global buffer receives exactly
one result for each descriptor.

The fabric is built in ASAP7 for 1.125 GHz (889 ps) at the slow corner (SS,
0.63 V, 100 C). It consists of one hardened router tile, ``rtr_tile``, placed
eight times as a two-by-four mesh, and the top level ``rtr_fabric``, which holds
the root unit and the wiring between the tiles. The ports, formats, registers
and cycle timing are given in the interface document (Interface of the fabric
and the tile); this document gives the architecture behind them and derives the sizes,
budgets and floorplan.

Topology
--------

Tiles sit in row ``r`` (0 north, 1 south) and column ``c`` (0 west to 3 east).
Cluster ``n = 4r + c`` sits against tile (r, c), and its cores own destination
mask bits ``4n`` to ``4n + 3``. The root sits west of column 0 and drives the
west port of both tiles of that column, one link per row. The east ports of
column 3 are not connected: their inputs are tied idle and they return no
credits. Row 1 is placed mirrored about the x axis, so every local port faces
the block edge and every vertical port faces the channel between the rows.

.. code-block:: text

          cluster 0     cluster 1     cluster 2     cluster 3
             |             |             |             |
   root ==  (0,0) ====== (0,1) ====== (0,2) ====== (0,3)
    ||       |             |             |             |
    ||      (1,0) ====== (1,1) ====== (1,2) ====== (1,3)
    ======/  |             |             |             |
          cluster 4     cluster 5     cluster 6     cluster 7

Links and flow control
----------------------

Every port of a tile has one link in each direction, and a link carries one
flit per cycle on two virtual networks. VN0 carries requests outwards and VN1
carries partial sums back. Flow control is by credits: a receiver returns one
credit pulse for each freed slot, and a sender spends one credit for each flit.
Credit counters reset to zero. After reset, every receiver returns its buffer
depth as pulses, one per cycle and VN.

A mesh input holds three flits per VN. Route compute runs on the arriving head
before it is written, and the route is stored with the flit, so every flit can
leave its slot in the cycle after its write. A credit that arrives on a mesh
link is used by the switch allocator in the same cycle. The loop from a flit's
departure at the sender to the reuse of its slot is therefore three cycles
(send, write and leave, credit), so three slots sustain one flit per cycle.

The local link is asymmetric. The cluster only receives requests and only sends
partial sums, so ``local_tx`` carries VN0 and ``local_rx`` VN1. The cluster's
credits are registered in the tile before they are used, because the local
budget leaves no time to use them in their cycle of arrival. That adds one
cycle to the loop, so the cluster needs four VN0 slots for one flit per cycle.
The merge unit takes every partial sum in the cycle after it is written, so the
tile returns the ``local_rx`` credit on the write, and its three VN1 slots
sustain the cluster's rate.

Packets
-------

A request is a head flit and zero or more payload flits on VN0. The head
carries the destination mask, the operation (reduce, config write, config
read), the register address and write data of a config op, and the root's
``rows`` choice. The tag, which identifies the reduction, travels in the
sideband of every flit. A partial sum is one flit on VN1 with four INT32 lanes
and the tag. Every request is answered by exactly one flit from each child of
each tile that it reaches, so one merge rule serves data and configuration.

Routing and reduction
---------------------

Route compute runs once per head and routes X then Y, relative to the tile's
own ``tile_row`` and ``tile_col`` pins. A head that enters from the west goes
east if the mask names a cluster in a column east of the tile, vertical if it
names the other row's cluster of the same column, and local if it names this
tile's cluster. A head that enters from the vertical port goes local only. A
head from the east follows the same rule mirrored, so the mesh ports are
general although the fabric injects only from the west. A config op goes to
the tile's register node in place of the local port.

When a head leaves its input, the merge unit allocates an entry with the tag,
the parent port and the expected children. Each partial sum that arrives is
matched on its tag and port and added lane by lane, and once every child has
arrived the entry sends one flit to its parent. A partial sum that matches no
entry, comes from a port that is not an expected child, or repeats a child, is
dropped, and the register node counts it. A head whose route set is empty is
consumed with its payload and answered at once with a zero partial sum.

The root chooses the entry rows from the descriptor's ``rows`` field. With both
rows, each row's share of the mask goes down that row and the root adds the
two rows' sums. With one row, the whole mask goes down that row and the other
row is reached by vertical turns. A config op for the tiles always takes the
split path, whatever ``rows`` says, so every access to a tile enters it through
its own row's west input, and accesses to one register execute in descriptor
order. No packet is sent on a link whose share is empty, and an empty mask
completes at once with a zero result.

Arbitration and deadlock freedom
--------------------------------

Requests move as wormholes on the mesh outputs. A multicast head acquires its
east, west and vertical outputs on VN0 in that fixed order and keeps each until
its tail has left. The local output and the register node are never owned.
They are granted flit by flit, round robin, among the inputs whose next flit is
otherwise ready to leave, so flits of two packets can interleave at a cluster,
which tells them apart by the tag. All copies of a flit leave in the same
cycle. Where an output has a flit on each network, a tile-wide priority bit
that changes every cycle decides, so neither network can starve the other.

The request network is free of deadlock for three reasons. In the fabric only
west inputs own mesh outputs, and each west input serves its packets in order.
A vertical input feeds only the local output. The local output is never held
by a waiting packet, so a packet that entered on row 0 and one that entered on
row 1 can share a cluster without waiting on each other, whatever the ``rows``
choices in flight. The response network is a reverse tree, the merge unit never
refuses a partial sum, and the root drains its results as long as
``m_axis_tready`` does not wait for ``s_axis_tready``.

Tile units and pipeline
-----------------------

=================== ==========================================================
unit                content
=================== ==========================================================
input buffers       per port and VN three flit slots, each behind its own clock
                    gate, with the stored route (``local_rx`` VN1 only)
route compute       output set of the arriving head
switch allocator    mesh output owners, per-flit local and register grants, VN
                    priority, credit counters, merge entry allocation
crossbar            per output a one-hot select of three inputs and the merge
                    unit, into registered outputs
merge unit          ``MERGE_ENTRIES`` entries of tag, parent, expected and
                    arrived children and four 32-bit sums, with own adders
register node       tile id, error status and counts, flit counters, scratch,
                    cluster fence (release 1.4)
=================== ==========================================================

A head crosses a tile in two cycles: the buffer write with route compute, then
switch allocation with the crossbar into the output register. The credit
counter, the arbiter and the crossbar select form one cycle, and this path
starts at the mesh credit inputs. A head that wins its outputs takes a merge
entry from a free list that is computed from the registered entry state, so
heads that win in the same cycle each get their own entry.

A partial sum is written into its input buffer, accumulated into its entry in
the next cycle, and the completed entry competes for its parent output in the
cycle after that. A reduction therefore leaves three cycles after its last
child, and up to three reductions that complete together for one parent leave
within the five-cycle limit when the parent output has no request traffic.
With request traffic, the priority bit gives the result the output within one
more cycle, so a single result still leaves within the limit. The merge unit
accepts one partial sum per input port per cycle, and sums for one entry that
arrive together are added in the same cycle, so it never stalls.

``MERGE_ENTRIES`` is the number of entries in every tile and in the root, so no
tile ever holds more reductions than the root allows and no head waits for an
entry in the fabric. The value was set after the first synthesis to bring the
tile nearest its planned size (see `Size`_).

Root unit
---------

The root takes descriptors on ``s_axis`` (128-bit AXI4-Stream, a header beat
and payload beats) and returns one result beat per descriptor on ``m_axis``,
with the descriptor's id and an error flag on ``m_axis_tuser``. It holds skid
registers on both AXI sides, the two row-link ports with VN1 input buffers, a
merge table of ``MERGE_ENTRIES`` entries with two children, and its own
register node, which config descriptors reach with the root bit set.

The root gives each descriptor a free tag, in rotation over all sixteen
values, so a late partial sum seldom meets a reused tag. Results leave in the
order in which they complete. A reduction that a child never answers holds its
entries until reset, and after ``MERGE_ENTRIES`` such losses the root accepts
no more descriptors.

Throughput of the root
~~~~~~~~~~~~~~~~~~~~~~

A descriptor with a payload of *P* flits takes *P* + 1 cycles at the root input.
Its entry is held for the round trip to the farthest cluster, which is about
30 cycles plus the payload plus the cluster's answer time *A*. With *E* entries
the input holds one beat per cycle while *E* (*P* + 1) is at least 30 + *P* + *A*.
With *E* = 4 (the value chosen, see `Size`_) and *A* = 8 cycles this needs
*P* of at least 12 flits. The rate holds while consecutive descriptors reach
each cluster along the same path. Where the ``rows`` choice moves a cluster
between its own row and a vertical turn, packets meet at its local output and
the input loses cycles, down to 0.85 beats per cycle with sixteen-flit
payloads, every cluster named and ``rows`` 1 and 2 alternating. The workload
measures the rate with split descriptors of sixteen payload flits, four more
than the rule needs. Its power virus uses 28 flits and answers after 60
cycles, so that every entry stays in use (see `Power virus`_). Shorter
payloads run at *E* (*P* + 1) / (30 + *P* + *A*) beats per cycle.

Changes in release 1.4
----------------------

Release 1.4 adds a cluster fence and revision fields. The NPU must be able to
fence off a compute cluster that failed test or is held in reset, so that the
fabric neither sends requests to it nor waits for its answer. In release 1.3
every reduction that names such a cluster holds its merge entries until the
fabric is reset. Software must also tell a fabric with the fence from one
without it, and reads ``REVISION`` for that.

===================== ========================================= ==============
item                  release 1.4                               release 1.3
===================== ========================================= ==============
``TILE_CTRL`` (0x09)  RW, bit 0 ``LOCAL_FENCE``, reset 0         unmapped
``TILE_ID`` 11:8      ``REVISION``, reads 1                     reads 0
``ROOT_INFO`` 7:4     ``REVISION``, reads 1                     reads 0
===================== ========================================= ==============

While ``LOCAL_FENCE`` is set, route compute drops the local term of every
reduce head (``op`` 0 or 3), so the packet is not sent to the cluster and its
merge entry expects no answer from it. A head that names only the fenced
cluster has an empty output set and is answered at once with a zero partial
sum by the existing rule. Config ops still reach the register node, so the
fence can be cleared. The root is unchanged apart from ``REVISION``. Interface
of the fabric and the tile, section Cluster fence, gives the cycle at which
the fence applies, the ordering rule for software and how a cluster rejoins.

The change is made after the base layers of release 1.3 are fixed, in metal
alone with the spare cells (see `Spare cells`_). It is therefore a small delta
on the 1.3 logic, which stays in place: a flop for ``LOCAL_FENCE``, an AND
gate on the local route term of each of the three mesh inputs, and ORs into
the read data bits of the two register nodes. The frozen RTL stays as it was
at release 1.3, and the change is kept as patches applied to a copy of it.

The fence adds one case to the protocol. A fenced head is answered when it
leaves its input buffer, before its tail, so a reduction whose named clusters
are all fenced can complete at the root while the root is still sending its
payload. In release 1.3 a reduce is answered only by clusters, after the
tail, and the message model, which has no config ops, flagged an earlier
completion as an error. The early completion is harmless: the root's parser
keeps the packet's tag and row shares itself until the tail, tiles route
payload flits by the packet in progress at their input and never by tag, and
the next descriptor is given a new tag. The message model now allows it for
a reduction with a fenced head only and checks the fence in its own run
(Protocol models).

Clocks, reset, test and modes
-----------------------------

There is one clock, ``clk``, with no asynchronous crossing.

========= ========== ============ ==============================================
mode      period     ``scan_en``  use
========= ========== ============ ==============================================
func      889 ps     0            normal operation at 1.125 GHz
func_1g2  833 ps     0            normal operation at the 1.2 GHz speed grade
shift     10 ns      1            scan shift
========= ========== ============ ==============================================

``rst_n`` is synchronous and active low. The top registers it twice and drives
one registered copy to each tile and to the root, and each of them registers
it twice more, so every unit enters and leaves reset four cycles after
``rst_n`` changes. Only control state is reset, never flit or sum data.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset must clear the four pipeline stages from any start state and then hold
every unit in reset for at least one common cycle. ``rst_n`` must therefore be
sampled low at five consecutive rising edges at the fabric (three at a tile
alone). Every control register is cleared by one cycle of reset, and no state
needs more. The reset stages are on the scan chains, so after a shift they
hold the shifted data, and ``rst_n`` must be held low for the minimum length
before the outputs are valid again.

Reset rule for the clusters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The initial credit pulses are sent once. A cluster that is still in reset when
the tile sends its three ``local_rx`` credits loses them for good and can never
send a partial sum, so every reduction that names it would hang. A cluster
must be out of reset and counting credits by the cycle in which the fabric
leaves reset, and must not send its own initial credits before that cycle. The
interface document gives both cycles.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Every flip-flop is a scan flip-flop (ASAP7 SDFH, swapped in by the flow's own
script). SDFH has only an inverted output, so chains may invert, and the scan
chain list says where. The tile has four balanced chains and the root two, and
the top brings all 34 out. Clock gates are ``ICGx1_ASAP7_75t_R`` behind one RTL
wrapper, with the test enable on ``scan_en``, so every gate is open during a
shift. No chain ends on a reset stage's first flip-flop.

A gate's enable must settle before the gate's own clock, which runs about
150 ps ahead of the registers' clock. A gate's enable therefore never depends
on a local input, which arrives 650 ps into the cycle. The VN1 slots of
``local_rx`` and of the vertical port open the gate of the slot that the write
pointer names in every cycle, and the slot takes the link whether or not a
flit comes. Only the slot written in the previous cycle is read.

Budgets
-------

=============================== ======================= =======================
path                            func (889 ps)           func_1g2 (833 ps)
=============================== ======================= =======================
top ``clusterN_*`` ports        578 ps                  541.45 ps (65%)
top ``s_axis_*``, ``m_axis_*``  400 ps                  374.85 ps (45%)
tile ``local_*``                650 ps                  613.6 ps
tile mesh inputs                300 ps                  270 ps
tile mesh outputs               680 ps                  624 ps
=============================== ======================= =======================

The figures are input and output delays, the same each way unless the row
says otherwise. Hold budgets are the same in both modes: the top's ports hold
from 0 ps, the tile's local port from -15 ps, its mesh inputs from 15 ps and
its mesh outputs for 55 ps (``-min -55``). Both modes share these limits:

=============================== ==============================================
item                            limit
=============================== ==============================================
neighbouring tiles' clocks      within 40 ps of each other
uncertainty                     27 ps setup, 8 ps hold, 5% OCV
skew                            100 ps across the hierarchy
SLVT                            at most 28% of the cells of each level
=============================== ==============================================

Port delays count from the mean clock arrival at the registers of the level
that they constrain. The SDCs compute every delay of a mode from its period
(``constraints/rtr_tile_func.sdc`` and ``constraints/rtr_fabric_func.sdc``),
and the flow closes func_1g2, whose budgets are each at least as tight as
func's. The section Speed grade derives the func_1g2 column.

Local port
~~~~~~~~~~

The cluster drives and samples its port straight from its accumulators, so the
top gives it 578 ps each way. Three things lie between that budget and the
tile's own, which counts from the tile's mean arrival one trunk later:

* the strip buffer and its wire, 21 ps at SS with derate on the east columns
  of F5 and 50 ps on the west column, where the top's hold repair added a
  buffer;
* OCV on the trunk, which acts twice, since the top's budget starts from a
  register that is 5% late and the tile's capture clock is 5% early. That is
  10% of the trunk's nominal latency to the tile's ``clk`` pin, 30 ps on F5
  (296 ps at SS);
* the offset of the tile's mean arrival from the top's, from 7 ps early on the
  east columns to 13 ps late on the west column of F5 (flat skew report).

The sum of the three was at most 50 + 30 - 13 = 67 ps on F5 (cluster 0), and
the tile's local budget is 578 + 67 + 5 = 650 ps, which leaves
889 - 27 - 650 = 212 ps inside the tile for the first register or the last
one. Flat timing of F5 on T8, closed to the plan's 630 ps, which left the
trunk's OCV out, missed setup by 11.8 ps on these inputs. For hold, the top
lets the cluster's data change 0 ps after the edge, and the tile's clock can be
15 ps late, so the tile assumes -15 ps on both directions.

Mesh links
~~~~~~~~~~

A tile's mesh output must be valid 680 ps before the next edge, so the sender
has 889 - 27 - 680 = 182 ps from its clock to its pin. The receiver assumes
300 ps at its pin and so closes its input path in 889 - 27 - 300 = 562 ps. Of
the cycle, 889 - 27 - 182 - 562 = 118 ps are left for the link wire, the skew
between the two tiles and clock OCV. With neighbouring clocks within 40 ps and
about 27 ps of OCV on 270 ps of clock path, about 50 ps remain for the wire
across a channel of at most 10 um.

The sender's window is set by hold. Its output must also hold for 55 ps at
FF, and the same path is about twice as slow at SS, so an output path of 66 ps
at FF takes about 132 ps at SS. With 162 ps (a 700 ps output delay) the
window left about 20 ps for the flip-flop's clock offset and a hold buffer's
step, and the first routed tile missed both setup (-32 ps) and hold (-12 ps)
on its mesh outputs. The output delay is therefore 680 ps, and the 20 ps come
from the link's allowance, not from the receiver, whose input paths through
the credit logic had no margin.

For hold, a tile's output holds for at least 55 ps after its edge, and a
tile's input is safe when its data changes at least 15 ps after its own edge.
The difference of 40 ps is the allowed clock skew between neighbours.

Speed grade
-----------

Release 2.0 adds a speed grade to release 1.4: the same function at 1.2 GHz
(833 ps at SS with the same 5% OCV and uncertainty), in one layout that also
signs off func at 889 ps and shift at 10 ns. The throughput stays one flit per
cycle, 153.7 Gb/s per port at the faster grade. No port, credit or result
moves by a cycle, and ``REVISION`` still reads 1.

======= ========= ========= ===================================================
grade   mode      period    port budgets at the top
======= ========= ========= ===================================================
1g125   func      889 ps    the statement of work's, 578 ps and 400 ps
1g2     func_1g2  833 ps    65% of the period at the cluster ports, 45% at the
                            root port
======= ========= ========= ===================================================

The top's budgets keep their share of the period, because the clusters and
the global buffer speed up with the fabric. The statement of work gives the
root port as 400 ps, which is 45% of 889 ps; the 45% at 833 ps is the grade's
assumption, stated in the integration notes.

**Local port.** The strip buffer and wire, the trunk's OCV and the tile's
clock offset do not scale with the period. At 889 ps they and the margin take
650 - 577.85 = 72.15 ps (section Local port), so the tile's local budget is
0.65 x 833 + 72.15 = 613.6 ps at 833 ps, which leaves 833 - 27 - 613.6 =
192.4 ps inside the tile, against 212 ps in func.

**Mesh links.** The sender keeps its 182 ps from clock to pin, so its output
delay is 833 - 27 - 182 = 624 ps. Flat timing of release 1.3's top (F14)
shows 138 ps of slack on the links at 889 ps, so the link gives up 30 ps: it
keeps 88 ps for wire, neighbour skew and OCV, against 118 ps in func, and the
receiver's input delay is 182 + 88 = 270 ps, which leaves
833 - 27 - 270 = 536 ps inside the receiving tile (562 ps in func). ABC's
delay target in the tile's synthesis is that 536 ps.

**Hold.** Hold budgets do not change, since hold does not depend on the
period.

**Floorplan.** The grade is a drop-in replacement for release 1.4. The tile
keeps release 1.4's core of 2,105 sites by 281 rows (113.670 by 75.870 um in
a die of 115.830 by 78.030 um), and the top keeps its 26 um root column and
so its die of 523.044 by 173.880 um. The floorplan scripts read these from
their settings, not from the synthesized area, and the pins, which they place
from the die, land on release 1.4's tracks. Utilization stays at 52% within
one point, which leaves about 51 um\ :sup:`2` of cells below 53% in the tile,
and SLVT at most 28% of each level.

Floorplan
---------

The tile holds about 25,000 cells at synthesis, 3,631 um\ :sup:`2`, and the
scan flip-flops add 352 um\ :sup:`2`. The 52% utilization applies to the
finished layout (cells and taps over the core), so the core is sized from the
scan netlist's growth through the clock tree, repair and closure. T6 to T8 were
sized for 12% and grew by 20% (T8 finished at 4,765 um\ :sup:`2` with its
taps, 54.8%), most of it in a clock tree of 808 buffers and 470 dummy loads.
With the clock gates cloned next to their registers (see `Clock tree`_), the
tree stage left 4,409 um\ :sup:`2` on T8's placement, and routing and closure
added 1.5% on T8, so the core is sized for 11% growth, about 114 by 76 um.

The die-area goals are ceilings taken from T8. Its finished cells and taps at
52% need a core of about 117.2 by 78.2 um at 3:2, which with the 1.08 um die
margin gives a die of about 9,590 um\ :sup:`2`. The ceiling of
9,650 um\ :sup:`2` covers row and site rounding. The fabric's ceiling of
96,300 um\ :sup:`2` is F5's die with four such tiles across, two high and
channels of at most 10 um. A tile with fewer cells than T8 comes out below its
ceiling, and the fabric with it.

East and west links sit on the short edges, the local port on the outer long
edge and the vertical link on the inner one. ``east_tx`` bit *i* sits at the
height of ``west_rx`` bit *i*, so each link between columns crosses its channel
straight. The vertical port's transmit and receive bits sit one track apart, so
that they pair up across the mirror of row 1 with one track of jog. ``clk``,
``rst_n``, ``scan_en`` and the id pins sit at the middle of the inner edge, and
the scan pins on the outer edge. The data flows from the four edges into the
input buffers along them, through the crossbar and merge adders in the middle,
and back out to the output registers at the edges. Tile signals use M2 to M6.

The top is the root column at the west end, about 26 um wide and the full
height, and then the four tile columns, with channels of at most 10 um between
columns and between the rows. A strip about 4 um deep along the north and
south edges holds the local ports' buffers. The fabric is therefore about 530
by 175 um, computed from the tile's die rather than its core. The root port and
the root's scan pins sit on the west edge, and each tile's scan ports on the
north or south edge next to it. Top signals use M2 to M7.

Clock tree
~~~~~~~~~~

The clock enters at the middle of the west edge and runs along the channel
between the rows to the centre of the fabric, where it splits into branches of
equal length to the eight tiles' ``clk`` pins, which all sit on that channel.
The root's branch leaves the trunk at one of its buffers and runs back
along the channel to the root column (see below). Inside a tile the tree
starts at the middle of the inner edge.

The tile's gates each drive 128 to 248 registers in the RTL. The flow gives
every group of up to 16 of them a clone of the gate (ICGx4), placed at the
group's centre, and builds the tree of ``clk`` alone, so each clone drives its
registers straight and the tree reaches the clones and the ungated registers.
Built this way, T8's placement had 188 ps of insertion at SS instead of 258 ps,
and a tree of 160 buffers instead of 808. OCV takes 5% of every picosecond of
insertion on each path that enters or leaves the tile, so the shorter tree
also narrows the spread between SS and FF on the local port.

The root's own tree is built first from the port, so that its clock gates'
branches are balanced against its other registers, and its first buffer is
then fed from the trunk. Each tile's reset register stands in the root
column beside the clock entry, not next to its tile, so the root's tree never
reaches across the die. The reset wire to a tile has most of the cycle, since
the tile's ``rst_n`` budget is 600 ps.

The root's registers are the reference of every port budget in the top's
sign-off, which times a tile by its view: the cluster inputs' hold at FF and
setup at SS, the cluster outputs', and the paths between the root and the
tiles all depend on where the root's clock sits against the tiles'. Up to F7
the root's branch left the trunk at its first buffer, next to the port, and
was padded with BUFx4 to the tiles' insertion delay. Such a reference shares
no clock path with the tiles, so on-chip variation takes 5% of the whole
trunk, early against late, from every window, and the trunk's routed wires
move the tiles against the root: on F7 the cluster inputs' setup at SS plus
hold at FF was -3 ps at the worst port, so that no pad could meet both. The
clock tree stage now measures those windows (the worst slack of each group,
on placement estimates) with the root's branch fed from each trunk buffer in
turn and with 0 to 12 SLVT pads, and keeps the best. On F9's placement it
chose the trunk's fourth buffer, ``clktrunk_3``, with no pad; the cluster
inputs' setup plus hold then came to 34 to 35 ps at every tile in the top's
sign-off timing, since the shared trunk earns its reconvergence credit.

Routed and extracted, F9's clock came 37 ps sooner at the root's registers
and 11 to 33 ps sooner at the tiles' ``clk`` pins than on global routing's
estimates, the east columns most, so the west tiles' cluster inputs missed
hold at FF by up to 11 ps while the east tiles' kept 20 ps of setup. The
last stage before filling therefore repairs on extracted parasitics (slew,
setup by sizing, hold with a 5 ps margin) and routes the top again, and the
cluster input plan and the trim stage then take out the hold buffers that
turn out spare (F11: 802 added, 290 taken out). F11 passes the top's
sign-off with +19.9 ps of setup at SS and +2.0 ps of hold at FF, and flat
timing and skew across both levels, with the root's registers 8.2 ps before
the tiles' at SS and 0.8 ps after at FF. The branches to the columns are
equal in buffers and length but not in routed delay, so F11's west tiles'
cluster windows were 23.7 ps where the east tiles' were 34.7 to 36.4 ps.

The routed clock still moved the root against the tiles from one placement
to the next, by about 15 ps at both corners between F11 and the release
build of 1.0, whose flat hold then missed by 4.5 ps, since the top's repairs
count from the root and flat timing from the tiles. The trunk's nets are
therefore routed at double spacing (except the column nets, whose rule at
the tiles' pins slowed global routing a hundredfold), and the repair stage on
extracted parasitics levels the routed clock before it repairs: each trunk
buffer may be swapped to its RVT or SLVT twin, which has the same layout, and
the stage takes the set of swaps with the least lateness of the root at FF
plus earliness at SS, then widens its hold margin and the setup a hold buffer
must leave by what is left. The tree stage scores each tap by the least
cluster window as the top's sign-off and as flat timing read it. On F13 the
stage swapped seven buffers to SLVT, the root then sat within 1.5 ps of the
tiles in flat timing at both corners, every tile's cluster window is 32.5
to 36.4 ps, and neighbouring tiles are within 1 ps.

Spare cells
-----------

Both levels carry groups of tied-off spare cells, so that a functional fix
after the base layers are fixed can be made in metal alone. Each group holds
one cell of every function that a fix in this design is likely to need, in
LVT like the registers:

================================ ====================================== ===========
function                         cells                                  use
================================ ====================================== ===========
inverter and buffer              INVx1, INVx2, BUFx2                    polarity, drive, hold delay
NAND, NOR                        NAND2x1, NAND2x2, NOR2x1, NOR2x2        control terms
AND, OR                          AND2x2, OR2x2                          enables
AOI, OAI                         AOI21x1, OAI21x1, AOI22x1               control terms
2-to-1 select                    AO22x1 (with a spare inverter)         data select
XOR, XNOR                        XOR2x1, XOR2x2, XNOR2x1, XNOR2x2        merge adders, tag compare
flip-flop                        DFFHQNx1, DFFHQNx2                     a register or a retime
clock gate                       ICGx1                                  a gated register
tie                              TIELOx1                                ties the group's inputs
================================ ====================================== ===========

The kit has no two-input mux cell, so AO22 with a spare inverter on the select
serves, as in the synthesized netlist. A group is 20 spares and its tie cell,
2.90 um\ :sup:`2` in three rows of about 3.6 um. Every input of a spare, the
flip-flops' ``CLK`` and ``D`` and the clock gate's ``CLK``, ``ENA`` and
``SE`` included, is tied low through the group's ``TIELOx1`` (net
``spare_<group>_low``), every output is left open, and no clock or reset
reaches a spare. Instances are named ``spare_<group>_<n>`` and
``spare_<group>_tie``.

The spare flip-flops are plain ``DFFHQN`` and sit on no scan chain while they
are free. A fix that uses one puts it on the chain that passes nearest,
through a select on ``scan_en`` built from spare gates, and restitches that
chain in metal, as release 1.4 did (steps below). The spares are LVT, the registers' flavour, so that
they are neither the slowest nor counted against the 28% SLVT share.

The tile has 20 groups on a 5 by 4 grid over its core, at the centres of
cells 22.7 um wide and 19.0 um high, so every point of the core lies within
14.8 um of a group's centre. The top has six groups up the middle of the root
column, 29.0 um apart, and eight along the channel between the tile rows,
61.6 um apart, where the vertical links' buffers and the clock trunk run. The
channels between tile columns have no rows, since the east and west links
cross them without buffers.

The spares are placed before global placement at their grid points and fixed
(``FIRM``), so that the placer fills around them and no later stage moves
them. The gates and the tie nets are marked ``dont_touch``, which keeps them
out of repair, resizing, threshold swaps and the ECO stages. The flip-flops
and the clock gate carry no ``dont_touch``, because a ``dont_touch``
sequential cell stops the clock tree builder; no timing path reaches them, so
no repair does either. At the top the first legalization moves each spare to
its nearest legal site, because the detailed placer bars the cells that use
M2 (the flip-flops, the clock gate and the x1 XOR and XNOR) from some sites
under the top's grid, and the spares are fixed again after it. ``flow/common/spares.tcl`` places the
groups, and each level's placement check counts them and holds every input
tied and every output open.

A fix that uses a spare must first clear ``dont_touch`` on the spare and on
its tie net, since the database refuses a new connection to either. You can
list the nearest free spares of a function with
``scripts/spares.py near --def build/rtr_tile/6_final.def --at X Y --cell NAND2``
(coordinates in um, ``--count`` for more than three). ``make spares-tile`` and
``make spares-fabric`` report the spares of the final layouts by group and by
function.

Release 1.4 was made on the spares in metal alone, and ``make eco-final``
at commit ``47188d0`` repeats it from release 1.3's final databases. The
patches and ECO scripts named below were retired with release 2.0, whose
sources hold release 1.4's change; a new metal-only change starts from those
scripts at ``47188d0``. A change is made as follows:

#. Patch a copy of the RTL (``eco/*.patch``, applied by ``make eco-src``)
   and synthesize it. This netlist is ``files.synth`` of the ECO's sign-off,
   whose ``equiv`` check proves the patched layout against it.
#. Find the nets of the 1.3 netlist that carry the inputs of each new term.
   The registers are SDFH cells with only a ``QN`` pin, so a register's own
   net carries its inverted value. Prefer nets that run on M4 and below,
   and a buffered copy near the spares to a long net: ``scripts/spares.py
   near ... --nets NET ...`` gives each candidate's highest metal and cut
   and ranks them, lowest first. Release 1.4 broke ``_05053_``, which
   reached M5 through VIA45, and so changed V4 and M5 for one net.
#. Pick each gate's spare with ``scripts/spares.py near`` at the pins it
   joins, and write the patch, one edit a line, each naming the RTL term it
   implements: ``cell SPARE PIN=NET ...`` connects a free spare, its outputs
   to new nets, and ``move CELL/PIN NET`` moves an input of an existing cell
   (``eco/rtr_tile.eco``, ``eco/rtr_fabric.eco``).
#. ``eco/apply_patch.py`` checks every edit against the routed database
   before it changes anything, and stops on a net, pin or spare that is
   missing or already used (``make eco-cases`` shows each case). It clears
   ``dont_touch`` on the spares it uses, connects them and moves the pins,
   and removes the wiring of every net whose pins changed.
#. ``eco/route_patch.py`` reads the patched DEF in a session of its own,
   turns the wiring of every other routed net into obstructions, patches
   included, so that the router keeps out of it with every spacing rule,
   and routes the touched nets whole on M2 to M4. Held as special wiring
   instead, the nets were kept at their spacing but not at M2's and M3's
   corner spacing. A net left with its wiring counts as routed: the router
   left the new pin of a clock leaf kept so open, and kept signal nets left
   it with shorts that it did not clear.
#. ``eco/copy_routes.py`` copies the new wiring into the patched database,
   so that everything else in it stays release 1.3's, and
   ``eco/check_patch.tcl`` checks the result with the router's checker
   (``eco/patch_faults.py`` lists any marker on the touched nets).
   ``eco/finish.tcl`` writes the final database, DEF, GDS and SPEF. Every
   cell keeps its place, so fill and decaps stay as they are.
#. A spare flip-flop joins a scan chain through a select on ``scan_en`` built
   from an AO22 and an inverter in front of its ``D``, with its ``QN`` driving
   the next element's ``SI``. The chain list then gains one element and one
   inversion.
#. Clock a spare flip-flop from a leaf of the register tree whose registers
   have several ps of slack both ways at SS and FF, near the flop, and
   route the leaf again whole. Its new load moves the leaf's insertion (by
   3.5 ps at SS for ``LOCAL_FENCE`` on ``clknet_leaf_12_clk_regs``), and
   with it the mean register arrival, so the register that the port
   budgets count from (``at_mean_arrival``) may change; among the registers
   nearest the mean, the late arrivals spread by about 3 ps, and every
   output budget moves with the pick. Build the change and read sign-off's
   output slack before choosing; the first leaf of release 1.4,
   ``clknet_leaf_9_clk_regs``, moved the pick and missed output setup by
   1.1 ps.
#. Sign the change off with its own configuration
   (``signoff/rtr_tile_eco.toml``, ``signoff/rtr_fabric_eco.toml``). Its
   ``[frozen]`` table starts from the 1.3 final DEF, keeps the base layers,
   pins, outline and ports, and holds every layer above the patch's wiring.

``runs/eco_1_4.rst`` records the change of release 1.4 made this way.

Power
-----

The tile's grid has M1 and M2 rails, M5 and M6 straps that are denser over the
middle half of the core in each axis, one more M5 pair at the east edge and one
more M6 pair at the north edge of the core, and M7 straps that are the tile's
supply pins. The regular 5.4 um pitch starts at the west and south edges,
whose outer straps lie 0.24 and 0.37 um inside the core, and would leave the
last pairs 5.1 and 4.6 um inside the east and north edges. The edge pairs end
0.36 um inside the east edge and 0.66 um inside the north edge, since each is
set from the offset of the first pair's lower strap. The
top has M8 and M9 straps over the whole block, joined to the tiles' M7 and to
the root's own grid. VDD bumps lie on a 50 um grid centred on the die, and VSS
bumps on the same grid offset by 25 um in both axes, so each rail has bumps
near every edge. Each bump feeds the M9 straps within a 16 um square centred on
it.

Power virus
~~~~~~~~~~~

Static IR drop is signed off at the power of a power virus, the stimulus that
gives the most switching the architecture allows. Each level's ``workload``
bench run contains one, after its throughput measurement, and prints the
window in which it runs as ``FIGURE virus_from_ns`` and ``FIGURE
virus_to_ns``. The sign-off power check of each level reads only that window.
The statement of work describes the virus with random payloads. A random word
switches half of its bits on average and a complemented one all of them, so
the virus below draws more than random payloads would. The tile's old
workload, with random payloads and every port busy, drew 11.82 mW in its
steady window against 18.58 mW at this virus (T11).

At the tile, the virus holds every output at one flit per cycle on both
virtual networks, for 1,200 cycles:

* West requests of six payload flits go east and local, east requests of six
  go west and vertical, and a one-flit vertical request to local fills the
  cycle in which the west stream gives way. The schedule repeats every 8
  cycles, the shortest period at which four merge entries keep every output
  full. Two to four entries are in use in every cycle, all four in 450 of the
  1,200.
* Every input that the bench drives, ``local_rx`` included, carries in each
  cycle the complement of its previous data and sideband, in idle cycles too.
  Heads keep their route, op and tag fields, and every other mask bit follows
  the complement.
* The first partial sum of each reduction is all ones in every lane and each
  later one is 1, so every entry goes from zero to all ones and back, and the
  adder that resolves the entry's sum and carry words carries the full 32 bits.

At the top, the virus streams 40 descriptors of 28 payload flits to every
cluster on both rows, at one ``s_axis`` beat per cycle with
``m_axis_tready`` held high, for 1,045 cycles. Each beat is the complement of
the one before it in every bit that the descriptor format leaves free (127.6 of
128 bits a beat), and the mask alternates between ``32'h5555_5555`` and
``32'haaaa_aaaa``, so it still names every cluster. Each cluster answers 60
cycles after the tail, and alternates between a value and its complement
(clusters 0 to 2 send 0 and all ones, cluster 3 ``32'hffff_fffc`` and 3,
clusters 4 to 6 all ones and 0, cluster 7 7 and ``32'hffff_fff8``). The tiles
of columns 0 to 2 then add a small value to all ones, the root adds
``32'hffff_fffc`` and 4, and its result adder carries from bit 3 to bit 31.
The results alternate between 0 and ``32'hffff_fff8``. The payload length and
the answer time are chosen so that every merge entry is in use: the root holds
3.8 of its four descriptors on average, and the tiles of column 3 hold all four
entries in 144 of the 1,045 cycles. Sixteen-flit payloads give the top 0.26 mW
more of its own power, but their entries never fill in column 3.

No legal traffic switches more, for these reasons. An output carries at most
one flit per cycle, and the complement switches every free bit of an input in
every cycle. A port writes its three slots of a virtual network in turn, so a
slot register loads at most once in three cycles. The local input carries one
partial sum for each reduction that names the cluster, and the vertical input
of a tile feeds only the local output, which the west stream already fills, so
both take 0.25 flits per cycle. A result is the sum of its children, so it
alternates with the flits around it only as far as the sums allow, and the
east and west outputs switch 75% of their bits. At the top, every partial sum
is one flit for a whole descriptor, so the clusters' links and the root's
adders switch once in 29 cycles.

Some logic stays quiet by design. Clock gates hold every slot that is not
being written, the register nodes see no access, ``scan_en`` is low, the
skid registers of the root's ports never load because neither stream stalls,
and the vertical links at the top carry nothing because split descriptors
never turn. At the tile 25.6% of the flip-flops switch in an average virus
cycle, and 28.2% of the data registers. At the root the figures are 15.7% and
17.6%. The tile's workload of release 1.1 gave 14.5% and 15.8% in its steady
window, with random payloads.

You can run ``make virus-activity-tile`` and ``make virus-activity-fabric`` to
read these rates from the last sign-off run of each level. The script fails when
the run was not limited to the virus window, or when a rate is below the
minimum in this table. The toggle rate counts the transitions of a register's
output per clock cycle, and an adder's output is read at the D pins of the
registers that it loads, because the adder cells carry no names after
synthesis.

=================================== ======= ============
registers                           minimum T13 and F14
=================================== ======= ============
tile, all flip-flops                0.25    0.256
tile, data registers                0.27    0.282
tile, crossbar output registers     0.85    0.873
tile, east and west input buffers   0.24    0.249
tile, vertical input buffer         0.16    0.166
tile, local input buffer            0.32    0.331
tile, merge adders                  0.09    0.101
root, all flip-flops                0.15    0.157
root, data registers                0.17    0.176
root, parser and row link outputs   0.95    0.993
root, descriptor input              0.45    0.497
root, merge and result adders       0.01    0.011
=================================== ======= ============

Power at the virus
~~~~~~~~~~~~~~~~~~

The table compares the virus window of release run 1.2 with the whole
``workload`` run of release 1.1, both at TT from sign-off's power check. The top counts every tile at the
tile's own power, so its total is eight tiles and its own cells.

==================== ============= ========== ============= ==========
mW                   tile, 1.1     tile,      top's own     top's own,
                     whole run     virus      cells, 1.1    virus
==================== ============= ========== ============= ==========
clock                1.97          2.12       1.54          1.66
sequential           4.37          6.68       1.31          2.01
combinational        4.46          9.77       1.58          3.54
leakage              0.06          0.06       0.03          0.03
total                10.79         18.58      4.42          7.21
window (ns)          1,762         1,067      1,952         929
==================== ============= ========== ============= ==========

The fabric draws 155.84 mW at the virus, eight tiles at 18.58 mW and 7.21 mW
of its own, against 90.76 mW in release 1.1. By unit the tile draws 6.11 mW in
the crossbar and its output registers (32.9%), 2.58 mW in each of the east
and west input buffers, 2.46 mW in the merge unit, 1.66 mW in the vertical
and 1.58 mW in the local input buffer, 1.07 mW in the clock tree, reset and
scan, 0.41 mW in the register node and 0.13 mW in the switch allocator. Logic
cells are counted with the unit of the nearest register. At the top, the
descriptor parser and row link outputs draw 1.89 mW and the descriptor input
1.33 mW, and the clock tree and link buffers 3.45 mW.

IR drop
~~~~~~~

The static drop limit is 3% per rail at 1.25 times the power-virus power. Drop
scales with current, so at the measured power the limit is 3 / 1.25 = 2.4%. It
is shared as 0.7% inside the tile (from its M7 pins) and 1.7% at the top (from
the bumps to the tiles' pins), because a block's own drop in this kit is about
0.2% while a 50 um bump grid over thin M9 reads above 1% at this block's power
density.

The drops of the two levels add. You can run ``make ir-budget``, which reads
the worst drop of each rail from the last sign-off reports of both levels,
adds them and scales the sum to 1.25 times the power. It fails when a report
is missing or cannot be read, when the top's run drew the tiles at another
power than the tile's own run, or when a drop is over its limit. The sum of two
worst drops is an upper bound, because the tile's worst point need not lie in
the tile where the top reads its worst. The figures below are for T13 and F14
at the virus (tile 18.61 mW, top 156.08 mW) from sign-off in the working
build of 2026-12-26, in % of the 0.7 V supply. Release 1.2 read 0.630% and
0.644% in the tile (T11, without the edge pairs) and 0.955% and 1.151% at the
top (F13).

======== ========= ======== =============== ======================
rail     tile, T13 top, F14 sum at measured sum at 1.25 x power
======== ========= ======== =============== ======================
limit    0.7       1.7      2.4             3.0
VDD      0.292     0.951    1.242           1.553
VSS      0.326     1.153    1.479           1.848
======== ========= ======== =============== ======================

The table gives the worst drop (mV) within 10 um of each edge of the tile's
die, which ``make ir-maps`` prints for each rail. Without the edge pairs (T11)
the rails along the east and north edges reached a strap only through up to
5 um of M1 and M2, and those bands read about twice the others.

======== ======= ======= ======= ======= =======
rail     west    east    south   north   middle
======== ======= ======= ======= ======= =======
T11 VDD  2.26    4.41    2.05    3.61    2.09
T11 VSS  2.85    4.50    1.94    4.31    2.11
T13 VDD  1.83    2.00    1.99    1.67    2.04
T13 VSS  2.15    2.11    1.70    2.28    2.03
======== ======= ======= ======= ======= =======

With the edge pairs no band stands out, and the drop is about half T11's. The
worst VDD pin is at (15.7, 61.3) um and the worst VSS pin at (96.0, 76.7) um
on the north edge (T13). At the top, the worst VDD drop is on an output buffer at the root's north edge, (77.0, 173.3) um, and the worst VSS drop is over tile (1, 3), at (461.0, 43.1) um (F14), where they were on F13.

Decap fill
~~~~~~~~~~

Every empty site that a decap fits takes one, before detailed routing and
ahead of the plain fillers, in order of distance from the registers that
switch most under the virus: the crossbar's output registers and the east and
west input buffers' registers in the tile, and the root's registers at the
top. The order matters only where the fill is cut short
(``decap_share`` in each level's settings), and both levels fill every site,
because a decap leaks a few pW (the leakage figures come from ngspice runs of
the kit's extracted cell netlists, ``make decap-cells``, since the kit's
Liberty has no decap cells). Each ECO stage takes the decaps out with the
fillers and fills again before it routes. T13 holds 21,068 decaps over
3,735.9 um\ :sup:`2` (58.3 pF at TT), which leak 0.247, 0.207 and 0.244 uW at
SS, TT and FF, and F14's own cells add 23,837 decaps over 6,105.3 um\ :sup:`2` (100.0 pF), which leak 0.394, 0.330 and 0.390 uW. Dynamic drop is not
analysed, so the fill's effect on it is not measured, and sign-off's power and
static drop count no decap current.

Size
----

The tile is planned at about 27,000 cells and the top at about 14,000 of its
own. The merge table moves the size most, so ``MERGE_ENTRIES`` may be set from
4 to 10 after the first synthesis. ``make tile-entries TILE_ENTRIES="4 5 6 8
10"`` synthesizes each count (run of 2026-12-26 on the RTL of the release):

======= ======== =========== ======= ======
entries cells    area (um2)  flops   SLVT
======= ======== =========== ======= ======
4       24,749   3,631.2     4,824   15.1%
5       28,875   4,155.8     5,094   13.7%
6       32,967   4,662.3     5,364   18.4%
8       41,260   5,691.3     5,904   16.2%
10      50,094   6,750.4     6,444   16.3%
======= ======== =========== ======= ======

Each entry adds about 4,100 cells and 270 flip-flops. At synthesis five
entries come nearest the planned 27,000 (1,875 over, against 2,251 under for
four), but the plan counts placed instances, and scan, the clock tree, repair,
hold buffers and the spare cells add about 4,100 cells to the synthesized
netlist (T13: 24,749 synthesized, 29,763 in the finished layout). Four
entries therefore finish near the planned size and five would finish near
33,000, so ``MERGE_ENTRIES`` stays 4, which the root's throughput also allows
(1.00 beat a cycle, section Throughput of the root).

Verification
------------

The reference model (``model/rtr_reference.py``) gives routing, merge, the
root's split and merge, the register nodes and the error outcomes at the level
of transactions. Two Murphi models check the link and reduction protocol
(see Protocol models). Each level has a self-checking testbench written from
this specification and the interface document, with a workload that measures
the throughput and gives the activity for power. The review of the plan and
the test or run that covers each finding are listed in the design review
(Design review of the plan).
