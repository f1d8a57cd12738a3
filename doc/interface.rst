Interface of the fabric and the tile
====================================

This document gives everything that can be seen at the ports and registers of
``rtr_fabric`` and ``rtr_tile``: the signals, the flit and descriptor formats,
the register maps, the cycle timing of reset and credits, and the outcome
wherever two requests can meet on one resource. You can verify either level
from it alone. The specification (Bataan-RTR specification) derives these rules.

There is one clock, ``clk``, and every port is sampled or launched on its
rising edge. The fabric comes in two speed grades that share one layout:
1.125 GHz (889 ps) and 1.2 GHz (833 ps). Every cycle count in this document
holds in both. "Cycle *n*" is the clock period that begins at rising edge *n*.
A signal "in cycle *n*" is the value that is sampled at edge *n* + 1.

Links
-----

A link carries at most one flit per cycle in one direction, on one of two
virtual networks (VN). VN0 carries requests from the root towards the clusters.
VN1 carries partial sums back. A flit is 128 data bits and a 6-bit sideband.

Mesh ports of the tile
~~~~~~~~~~~~~~~~~~~~~~

Each of the ports ``east``, ``west`` and ``vert`` has these signals (``P`` is the
port name).

================ ===== ====== ==================================================
signal           width dir    meaning
================ ===== ====== ==================================================
``P_rx_valid``   1     in     a flit is on ``P_rx_data`` in this cycle
``P_rx_vn``      1     in     its virtual network (0 or 1)
``P_rx_data``    128   in     flit payload
``P_rx_side``    6     in     sideband (see `Flit formats`_)
``P_rx_credit``  2     out    bit *v* pulses once for each freed VN *v* slot
``P_tx_valid``   1     out    a flit is on ``P_tx_data`` in this cycle
``P_tx_vn``      1     out    its virtual network
``P_tx_data``    128   out    flit payload
``P_tx_side``    6     out    sideband
``P_tx_credit``  2     in     bit *v* returns one VN *v* credit for ``P_tx``
================ ===== ====== ==================================================

Every output is driven straight from a register. A sender must hold a credit
for the flit's VN before it sends; the tile's input buffer holds three flits per
VN, so a sender starts with three credits on each VN.

Local port of the tile
~~~~~~~~~~~~~~~~~~~~~~

The local port joins the tile to its cluster. The cluster only receives
requests and only sends partial sums, so ``local_tx`` carries VN0 alone and
``local_rx`` VN1 alone, and each direction has a single credit wire.

===================== ===== ====== =============================================
signal                width dir    meaning
===================== ===== ====== =============================================
``local_rx_valid``    1     in     a flit from the cluster is on ``local_rx_data``
``local_rx_vn``       1     in     its VN; must be 1 (a VN0 flit is dropped)
``local_rx_data``     128   in     partial sum, four INT32 lanes
``local_rx_side``     6     in     sideband
``local_rx_credit``   1     out    one pulse for each flit taken from the link
``local_tx_valid``    1     out    a request flit to the cluster
``local_tx_data``     128   out    flit payload
``local_tx_side``     6     out    sideband
``local_tx_credit``   1     in     one pulse for each freed VN0 slot of the cluster
===================== ===== ====== =============================================

The tile registers ``local_tx_credit`` before it counts it, because the 650 ps
budget leaves no time to use it in the cycle of arrival. A credit that pulses in
cycle *n* can therefore release a flit onto ``local_tx`` in cycle *n* + 2 at the
earliest, and the cluster needs four VN0 slots to receive one flit per cycle.
The tile returns a ``local_rx`` credit in the cycle after it writes the flit,
since the merge unit always takes the flit one cycle after the write. The
cluster holds one credit count for the link, so every flit that it sends takes
a credit. A cluster must answer a request only after it has received the
request's tail, so that the result of a reduction that reaches a cluster leaves
``m_axis`` only after the last beat of its descriptor was taken. The cluster
models of both testbenches and both protocol models answer only after the
tail. A VN0 flit on ``local_rx`` is dropped and counted, and its credit is
returned in the same cycle as a written flit's would be, so a cluster that
sends one loses nothing. While the three initial credits are
still being sent after reset, a credit for a written flit waits behind them,
one pulse per cycle, so that no pulse is lost.

Other tile pins
~~~~~~~~~~~~~~~

================= ===== ====== =================================================
signal            width dir    meaning
================= ===== ====== =================================================
``clk``           1     in     the clock
``rst_n``         1     in     synchronous reset, active low
``scan_en``       1     in     scan shift enable; also the clock gates' test enable
``scan_in``       4     in     scan chain inputs
``scan_out``      4     out    scan chain outputs
``tile_row``      1     in     row of this tile (0 north, 1 south); static
``tile_col``      2     in     column of this tile (0 west to 3 east); static
================= ===== ====== =================================================

``tile_row`` and ``tile_col`` must not change after reset. ``scan_en`` must be
0 in functional operation.

Fabric ports
~~~~~~~~~~~~

Cluster *N* (0 to 7) connects to the local port of tile (*N* / 4, *N* % 4)
through ``clusterN_rx_*`` (into the fabric, the tile's ``local_rx_*``) and
``clusterN_tx_*`` (out of the fabric, the tile's ``local_tx_*``), with the same
widths and meaning as the local port above.

===================== ===== ====== =============================================
signal                width dir    meaning
===================== ===== ====== =============================================
``clk``               1     in     the clock
``rst_n``             1     in     synchronous reset, active low
``scan_en``           1     in     scan shift enable
``scan_in``           34    in     scan chain inputs; see `Scan`_
``scan_out``          34    out    scan chain outputs
``s_axis_tvalid``     1     in     descriptor beat valid
``s_axis_tready``     1     out    descriptor beat accepted when both are high
``s_axis_tdata``      128   in     descriptor beat
``s_axis_tlast``      1     in     last beat of the descriptor
``m_axis_tvalid``     1     out    result beat valid
``m_axis_tready``     1     in     result beat taken when both are high
``m_axis_tdata``      128   out    result, four INT32 lanes
``m_axis_tuser``      9     out    bit 8 error, bits 7:0 descriptor id
===================== ===== ====== =============================================

Both AXI4-Stream ports follow the usual rule: a beat moves in a cycle in which
valid and ready are both high, and valid, once high, stays high with its data
unchanged until the beat moves. ``s_axis_tready`` and every ``m_axis`` output is
driven straight from a register. A result is always one beat, so ``m_axis`` has
no ``tlast``.

Flit formats
------------

Sideband
~~~~~~~~

======= ========= ===========================================================
bits    field     meaning
======= ========= ===========================================================
5       head      first flit of a packet
4       tail      last flit of a packet (a one-flit packet has both)
3:0     tag       the reduction's tag, carried by every flit of the packet
======= ========= ===========================================================

Request packets (VN0)
~~~~~~~~~~~~~~~~~~~~~

A request is a head flit followed by zero or more payload flits, the last of
which has ``tail`` set. The head flit's data is the descriptor's header beat,
with the mask cut to the share of the row it travels on:

======== ============ ==========================================================
bits     field        meaning
======== ============ ==========================================================
31:0     ``mask``     destination cores; bits 4n to 4n+3 are cluster n's cores
33:32    ``op``       0 reduce, 1 config write, 2 config read, 3 reserved
35:34    ``rows``     the root's row choice (see `Root unit`_); tiles ignore it
36       ``root``     config target is the root's register node; tiles ignore it
47:40    ``addr``     register address of a config op
55:48    ``id``       descriptor id; tiles ignore it
95:64    ``wdata``    write data of a config write
others   reserved     carried unchanged, ignored
======== ============ ==========================================================

Tiles treat ``op`` 3 like a reduce. Payload flits are 128 bits of data that the
fabric does not read.

Partial sums (VN1)
~~~~~~~~~~~~~~~~~~

A partial sum is one flit with the request's tag. Its data holds four INT32
lanes, lane *k* in bits 32k+31 to 32k. The merge unit reads only the VN and the
tag, so ``head`` and ``tail`` of a VN1 flit are ignored (senders set both).
Lanes add modulo 2^32.

Routing and reduction at a tile
-------------------------------

Route compute runs on each arriving VN0 head and gives the set of outputs that
the packet takes. For a tile at (``tile_row``, ``tile_col``) = (r, c), and with
cluster n = 4 row + col named when any of mask bits 4n to 4n+3 is set:

============ ===================================================================
input        outputs
============ ===================================================================
``west``     ``east`` if a cluster in any column greater than c is named;
             ``vert`` if cluster 4(1-r)+c is named; ``local`` if cluster 4r+c is
             named
``east``     ``west`` if a cluster in any column less than c is named; ``vert``
             and ``local`` as for ``west``
``vert``     ``local`` if cluster 4r+c is named, nothing else
============ ===================================================================

For a config op (``op`` 1 or 2), the tile's register node takes the place of
``local``: the packet goes to the register node and not to the cluster.

From release 1.4, while ``LOCAL_FENCE`` in the tile's ``TILE_CTRL`` register is
set, ``local`` is left out of the output set of every reduce head (``op`` 0 or
3). Config ops still reach the register node. See `Cluster fence`_ for when the
fence applies.

When the head leaves its input buffer, the merge unit allocates an entry that
holds the tag, the parent (the input the head came from), the expected children
(the outputs that the packet was sent to, with the register node in place of
``local`` for a config op) and four 32-bit sums, cleared. The head waits in its
buffer while no entry is free.

Each VN1 flit is taken by the merge unit in the cycle after it is written. It
is added, lane by lane, to every valid entry that has its tag, expects a child
at the port it came from, and has not yet had that child's flit. Such a flit
"hits". A flit that hits no entry is dropped, and the register node counts it.
This covers an unknown tag, a port that is not an expected child, and a second
flit from one child. The tile returns the credit of a dropped flit as of any
other.

Once every expected child of an entry has delivered, the entry sends one VN1
flit to its parent with the four sums and the tag, and is freed when that flit
enters the output register. A head whose output set is empty (for example a
head from ``vert`` that does not name this tile's cluster) takes an entry with
no expected children, so the tile answers it with a zero partial sum, and every
flit of that packet is consumed up to its tail.

Arbitration
~~~~~~~~~~~

A multicast head acquires its outputs among ``east``, ``west`` and ``vert`` on
VN0 in that order, and the packet owns each acquired output until its tail has
left. When two inputs ask for the same free output in one cycle, a round robin
between them decides. The ``local`` output and the register node are never
owned. Each of them is granted flit by flit, round robin among the inputs whose
next flit is otherwise ready to leave, so flits of different packets can
interleave at a cluster (tell them apart by their tag). All copies of one flit
leave in the same cycle.

When one output has a VN0 flit and a VN1 result ready in the same cycle, a
priority bit that is shared by the whole tile and changes every cycle decides
between them. The bit decides only against the packet that holds the output.
A free output goes to a waiting result that has a VN1 credit, ahead of a head
that would take it, whatever the bit. Results waiting for one parent leave in
round robin order.

Cycle timing of a tile
~~~~~~~~~~~~~~~~~~~~~~

The nominal timing without contention is:

=========================================== =========================================
event in cycle 0                            consequence
=========================================== =========================================
head flit on ``P_rx`` (any VN0 flit alike)  flit on each routed ``tx`` in cycle 2
VN0 flit leaves a mesh input buffer         ``P_rx_credit`` pulse in the next cycle
VN1 flit on a mesh ``P_rx``                 credit pulse in cycle 2
VN1 flit on ``local_rx``                    ``local_rx_credit`` pulse in cycle 1
last child's partial sum on its ``rx``      result on the parent ``tx`` in cycle 3
credit pulse on a mesh ``P_tx_credit``      may release a flit onto ``P_tx`` in cycle 1
credit pulse on ``local_tx_credit``         may release a flit onto ``local_tx`` in cycle 2
=========================================== =========================================

The bounds that the tile guarantees are:

- Without contention, a head flit appears on every routed output at most 4
  cycles after it was on its input. "Without contention" means that every
  output in its set has a credit, no other packet owns or is granted one of
  them, no VN1 result competes for one of them, a merge entry is free when the
  packet expects answers, and no earlier flit waits in the same input buffer.
  Both testbenches and both protocol models assume this definition, and the
  tile testbench and the pipeline model check the bound with it.
- A completed reduction leaves (its result is on the parent ``tx``) at most 5
  cycles after its last child's flit was on its input, provided the parent link
  has a VN1 credit throughout, and either it is the only result for that parent
  in those cycles or no request packet holds the parent output in those
  cycles, in which case up to three results that complete in one cycle all
  leave within the bound. A packet that holds the output, has a flit waiting
  and has a VN0 credit on that output wins every second cycle by the priority
  bit, even if another of its outputs keeps the flit from leaving, so two
  results that complete together behind such a packet can take up to 6
  cycles.

Register node of a tile
-----------------------

Config ops reach a tile's register node when the mask names the tile's
cluster. A write updates the register and is answered with a zero partial sum;
a read is answered with the register's value in lane 0 and zeros in lanes 1 to
3. The answer is merged like any child's, so a read that names several tiles
returns the sum of their values. The register node takes one flit per cycle
and discards payload flits. It answers a config head in the cycle after it
executes it, before the tail, so a config op with payload can complete while
the root still sends its payload (see `Cluster fence`_).

======== ===================== ======== =======================================
address  name                  access   content
======== ===================== ======== =======================================
0x00     ``TILE_ID``           RO       bits 2:0 {``tile_row``, ``tile_col``};
                                        bits 7:4 ``MERGE_ENTRIES``;
                                        bits 11:8 ``REVISION``
0x01     ``ERR_STATUS``        RW1C     bit 0 partial sum dropped; bit 1 VN0
                                        flit dropped on ``local_rx``
0x02     ``PSUM_DROPS``        WC       dropped partial sums, 16 bits, saturating
0x03     ``LOCAL_VN0_DROPS``   WC       dropped ``local_rx`` VN0 flits, 16 bits,
                                        saturating
0x04     ``EAST_FLITS``        WC       flits sent on ``east_tx``, 32 bits
0x05     ``WEST_FLITS``        WC       flits sent on ``west_tx``, 32 bits
0x06     ``VERT_FLITS``        WC       flits sent on ``vert_tx``, 32 bits
0x07     ``LOCAL_FLITS``       WC       flits sent on ``local_tx``, 32 bits
0x08     ``SCRATCH``           RW       32 bits
0x09     ``TILE_CTRL``         RW       bit 0 ``LOCAL_FENCE``; bits 31:1 read
                                        0 and ignore writes (release 1.4)
others   none                           reads return 0, writes are ignored
======== ===================== ======== =======================================

``REVISION`` reads 1 from release 1.4 and 0 in release 1.3, in which address
0x09 is unmapped. Software tells the two releases apart by this field.

RW1C bits are cleared where the write data has a 1. WC registers are cleared
by any write, whatever the data. Flit counters wrap. Every register resets to
0. When a write and an event that changes the same register fall in one cycle,
the write wins and the event is not counted. A read returns the value before
any event of its cycle. A partial sum that is dropped after it was on its
``rx`` in cycle *n* is an event of cycle *n* + 2. A VN0 flit dropped on
``local_rx`` in cycle *n* is an event of cycle *n* + 1. Every flit dropped in
one cycle is counted, up to four in a cycle (one from each input).

Cluster fence
~~~~~~~~~~~~~

Release 1.4 lets you fence off a cluster that failed test or is held in reset,
so that the fabric neither sends it requests nor waits for its answers. Write
1 to ``TILE_CTRL`` of its tile with a config write. Set the fence before any
descriptor names a cluster that has sent no credits. A request to such a
cluster waits in its tile's input, every later packet through that input
waits behind it, the fence write included, and only a fabric reset recovers.
While ``LOCAL_FENCE`` is set:

- a reduce head (``op`` 0 or 3) that names the cluster is not sent on
  ``local_tx``, and its merge entry does not expect the cluster;
- a head that names only this tile's cluster has an empty output set and is
  answered at once with a zero partial sum (see `Routing and reduction at a
  tile`_);
- the other named clusters are sent the packet and awaited as usual, so a
  result holds the sum of every named cluster that is not fenced;
- config ops still reach the register node, so reads, writes and the clearing
  of the fence work as usual;
- partial sums that the cluster still sends on ``local_rx`` hit no entry
  unless they answer a head that arrived before the fence. They are dropped,
  counted in ``PSUM_DROPS`` and ``ERR_STATUS`` bit 0, and credited as usual.

A fenced head is answered when it leaves its input buffer, before its tail.
A reduce that names only fenced clusters can therefore complete, and its
result leave ``m_axis``, while the root is still sending its payload, as for a
descriptor that sends nothing.

Route compute reads ``LOCAL_FENCE`` in the cycle in which a head is on its
``rx`` input, and the route is stored with the flit, so the fence applies by
the head's arrival cycle and not by when its entry is allocated. Every flit of
a packet follows its head's route. Let cycle *W* be the cycle in which the
write's head flit is at the register node. Without contention this is two
cycles after the write's head was on ``west_rx``, as for a flit on a routed
``tx``. The write executes in cycle *W*, and ``LOCAL_FENCE`` holds the new
value from cycle *W* + 1:

=========================================== ==================================
reduce head on a mesh ``rx`` in cycle       output set
=========================================== ==================================
up to *W*, write sets the fence             with ``local``, as before the write
*W* + 1 and later, write sets the fence     without ``local`` (first fenced)
up to *W*, write clears the fence           without ``local``
*W* + 1 and later, write clears the fence   with ``local`` (first unfenced)
=========================================== ==================================

A head that arrived before the boundary keeps its route. Its merge entry still
expects the cluster and takes the cluster's answer, so a cluster must answer
every request that it received before the fence, or the reduction hangs. Let
those reductions complete before you reset or power down the cluster.

Requests to one tile can overtake each other through the other row. A config
write to a row-1 tile travels along row 1, while a ``rows`` 1 reduce that is
sent after it travels along row 0 and turns at the tile's column, so the reduce
can reach the tile first. The fence therefore governs only descriptors sent
after the write's result has left ``m_axis``. A descriptor that was sent
earlier can arrive on either side of the boundary. The same holds for
clearing.

Clearing the fence is meant for a cluster whose link state was kept: one that
was neither reset nor powered down while it was fenced, so that its credit
counts and the tile's still agree. A cluster that was reset or powered down on
its own cannot rejoin by clearing the fence, because the tile sends its
``local_rx`` credits only after its own reset (see `Reset`_, and Integrating
the fabric, section Reset). Such a cluster rejoins only through a fabric
reset, which also clears ``TILE_CTRL``.

Root unit
---------

Descriptors
~~~~~~~~~~~

A descriptor is a header beat on ``s_axis`` followed by zero or more payload
beats, with ``s_axis_tlast`` on its last beat. The header beat has the head
flit's fields above. The root answers each descriptor with exactly one result
beat on ``m_axis``, with the descriptor's ``id`` in ``m_axis_tuser[7:0]``.

=========================== ====================================================
header                      action
=========================== ====================================================
``op`` 3                    nothing is sent; result zero with the error flag
``op`` 1 or 2, ``root`` 1   the root's own register node, whatever the mask;
                            nothing is sent
empty mask (``op`` 0 to 2)  nothing is sent; result zero, error flag clear
``op`` 0, ``rows`` 0 or 3   each row's share of the mask (bits 0 to 15 for row
                            0, 16 to 31 for row 1) goes down that row's link
``op`` 0, ``rows`` 1        the whole mask goes down row 0; row 1 clusters are
                            reached by vertical turns
``op`` 0, ``rows`` 2        the whole mask goes down row 1
``op`` 1 or 2, ``root`` 0   as ``rows`` 0, whatever ``rows`` says, so every
                            access to a tile enters it through its west input
=========================== ====================================================

The first row of the table that matches a header decides its action.

No packet is sent on a link whose share is empty. When both rows are sent, each
flit goes out on both row links in the same cycle. Payload beats follow as
payload flits; a descriptor that sends nothing has its payload beats consumed.
The result is the lane-wise sum of the rows' partial sums (and so of every
named cluster's answer). ``m_axis_tuser[8]`` is set only for ``op`` 3.

Without contention the head flit is on the row links 2 cycles after its header
beat moved on ``s_axis``, and a result is on ``m_axis`` 4 cycles after the last
row's partial sum was on its row link.

Entries, tags and order
~~~~~~~~~~~~~~~~~~~~~~~

The root holds ``MERGE_ENTRIES`` reductions in flight. Once no entry is free,
a header waits, and ``s_axis`` takes only that header and one more beat before
``s_axis_tready`` falls. Each descriptor gets a tag that no reduction in
flight holds, chosen in rotation over all sixteen values: the first free tag at
or after the one that follows the last tag given. The first tag after reset
is 0. Results leave in the order in which the reductions complete; results
that complete in one cycle leave in any order. A descriptor
whose answer never comes (a cluster that never answers) holds its entry until
reset, and once all entries are held the root accepts no more headers.

Completed results that cannot leave ``m_axis`` hold their entries, beyond three
that wait in the result registers, so ``s_axis_tready`` can stay low until
``m_axis`` moves. ``m_axis_tready`` must not wait for ``s_axis_tready``.

A partial sum that reaches the root with a tag that is in flight, from a row
that was sent the packet and has not yet answered, is added into that
reduction, even if it is a late answer to an earlier use of the tag. Any other
flit on a row link is dropped and counted.

Root register node
~~~~~~~~~~~~~~~~~~

======== ===================== ======== =======================================
address  name                  access   content
======== ===================== ======== =======================================
0x00     ``ROOT_INFO``         RO       bits 3:0 ``MERGE_ENTRIES``; bits 7:4
                                        ``REVISION``
0x01     ``ERR_STATUS``        RW1C     bit 0 flit dropped at the root; bit 1
                                        reserved op received
0x02     ``PSUM_DROPS``        WC       flits dropped at the root, 16 bits,
                                        saturating
0x03     ``DESCRIPTORS``       WC       descriptors that have taken an entry,
                                        32 bits; a read does not count itself
0x08     ``SCRATCH``           RW       32 bits
others   none                           reads return 0, writes are ignored
======== ===================== ======== =======================================

Results of root config ops are returned like any other: zero for a write, the
value in lane 0 for a read. ``REVISION`` reads 1 from release 1.4 and 0 in
release 1.3, as in ``TILE_ID``. The root has no ``TILE_CTRL``.

The root executes its own accesses, counts ``DESCRIPTORS`` and sets
``ERR_STATUS`` bit 1 as each header takes its entry, so they follow descriptor
order. A write to ``DESCRIPTORS`` does not count itself either, so a read
straight after it returns 0.

Reset
-----

``rst_n`` is synchronous and active low. Only control state is reset; flit
data and sums are not. Let edge 0 be the first rising edge at which ``rst_n``
is sampled high after a reset. The reset reaches the logic through a pipeline
of *D* registers, with *D* = 4 at ``rtr_fabric``'s pin (two at the top, two in
each tile, two in the root) and *D* = 2 at ``rtr_tile``'s pin.

===================================== =========================================
cycle                                 what is seen at the ports
===================================== =========================================
up to *D* - 1                         outputs at their reset values: no valid,
                                      no credit, ``s_axis_tready`` low
*D*                                   first cycle out of reset; first initial
                                      credit pulse on every ``rx_credit``;
                                      ``s_axis_tready`` high
*D* + 1, *D* + 2                      second and third initial credit pulses
===================================== =========================================

The minimum reset is ``rst_n`` sampled low at *D* + 1 consecutive edges: five
at the fabric, three at the tile. It clears the reset pipeline from any start
state, and so is also needed after a scan shift before outputs are valid again.

Every unit of the fabric leaves reset in the same cycle, so the initial credit
pulses of the mesh links meet counters that are already counting. A cluster
must obey the same timing:

- it must count ``clusterN_rx_credit`` pulses from cycle *D* (it is out of
  reset by then);
- it must send its four initial ``clusterN_tx_credit`` pulses no earlier than
  cycle *D*.

A cluster that leaves reset later than cycle *D* loses the fabric's initial
credits for good and can never answer. Inputs are ignored up to cycle *D* - 2.
The logic samples its inputs at edge *D* already, so every sender must keep
its valid and credit outputs low up to and including cycle *D* - 1: a flit or
credit pulse in cycle *D* - 1 is taken, and one in an earlier cycle is lost. No port accepts a flit or beat in a
cycle in which the logic behind it is in reset, because no sender holds a
credit then and ``s_axis_tready`` is low.

Scan
----

Every flip-flop is a scan flip-flop. With ``scan_en`` high, each chain shifts
one bit per clock from ``scan_in[k]`` to ``scan_out[k]``. The scan cell's
output is inverted, so a chain may invert; the scan chain list gives each
chain's length and whether it inverts. At ``rtr_fabric``, chains 0 to 31 are
tile *t* = k / 4's chain k % 4 (tile *t* at row *t* / 4, column *t* % 4), and
chains 32 and 33 are the root's. Clock gates are open while ``scan_en`` is
high. After shifting, hold ``rst_n`` low for the minimum reset before you use
the fabric.
