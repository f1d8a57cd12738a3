Protocol models
===============

The link and reduction protocol of the fabric is checked by two Murphi models
before and beside the RTL. The message model follows requests and partial sums
through a reduced fabric one message at a time. The pipeline model follows one
tile cycle by cycle, with every table that its pipeline reads and writes. Both
are written from Interface of the fabric and the tile and from the
specification, not from the RTL, and both are checked by rumur.

Running the models
------------------

Run ``model/run_models.sh`` from the top of the checkout. The ``make model``
target calls the same script. It does not run in CI.

For each run the script copies the model to ``build/model/``, sets the run's
constants, generates the checker with rumur, compiles it with
``cc -O2 -mcx16`` and runs it with a limit of 300 s. Passing runs use two
threads. Fault runs use one thread, so that the counterexample is the same
every time. The script prints one line per run and ends with ``MODELS PASS``
or ``MODELS FAIL``. A run fails when its checker reports an error that it
should not report, misses the error that it must report, cannot be built, or
has no verdict within the limit.

Each run leaves ``NAME.log`` with the checker's output in ``build/model/``.
For a counterexample it also leaves ``NAME.trace``, the sequence of rules that
leads to the error. The full trace with every changed variable is in the log.

Message model
-------------

The message model (``model/message.m``) holds the root, the four tiles of
columns 0 and 1, their four clusters and every link between them.

================= ============================================================
part              as modelled
================= ============================================================
tiles             (0,0), (0,1), (1,0) and (1,1), with column 1 as the east
                  edge
clusters          one per tile, owning mask bit 2r + c in place of its four
                  core bits
tags              2, handed out in rotation
merge entries     2 per tile, 2 at the root
input buffers     3 slots per VN on mesh links, 4 VN0 slots at each cluster
credits           one counter per link and VN that carries traffic
reset             every unit separately, with the initial credit pulses
packets           4 flits (head, two payload flits, tail) or 1 flit
================= ============================================================

A rule is one event: a reset release, one cycle of initial credit pulses, a
descriptor starting at the root, a flit leaving the root on its rows, a head
acquiring its outputs, a flit leaving an input with all of its copies, an
entry forwarding its result, a cluster answering, and the root completing a
reduction. Every cluster answers with its own mask bit, so a correct result
at any entry equals the mask bits of the clusters below it, and a correct
result at the root equals the descriptor's mask.

The model makes four abstractions. Each one adds behaviour or removes only
states that have a counterpart in the model.

- The merge units of the tiles and the root take a partial sum when it
  arrives and return its credit in the same step, because neither ever stalls
  a partial sum.
- A cluster takes every request flit when it arrives. A slow cluster only
  makes the tile wait, and the tile may always wait in the model.
- The root starts its first descriptor once every unit is out of reset and
  the initial credits are back. Starting earlier only has fewer credits.
- The root sends descriptors in groups of two and starts the next group when
  both have completed. No state repeats inside a group, so a reduction that
  can never complete leaves a state in which no rule is enabled, and rumur
  reports that state as a deadlock.

The model checks these properties.

============== ================================================================
property       check
============== ================================================================
ownership      a request flit on a mesh output belongs to the packet that owns
               the output, the output is released when the tail leaves, and no
               output is still owned when no reduction is in flight
data           every entry's result equals the sum of the clusters below it,
               and every root result equals the descriptor's mask
order          on every mesh link the flits of a packet arrive in order and
               never interleave with another packet, and at every cluster the
               flits of each tag arrive in order
deadlock       no reachable state has no enabled rule
credits        when no reduction is in flight, every counter holds the
               receiver's depth, and no counter ever rises above it
messages       a partial sum that hits no entry or two entries, a request on an
               input that carries none, a flit to a unit in reset, a flit into
               a full buffer, and a head that finds the merge table full are
               errors
============== ================================================================

Two covers show that the collisions under test are reached: packets from both
entry rows wait at one row-1 tile at the same time, and flits of two packets
interleave at one cluster.

The message model has two passing runs.

===================== =========================================================
run                   configuration
===================== =========================================================
``message_collision`` masks 12 (the two row-1 clusters, which both entry rows
                      reach) and 15 (every cluster), every ``rows`` choice,
                      4-flit packets
``message_routes``    all 15 masks, every ``rows`` choice, 1-flit packets
===================== =========================================================

The message model leaves out:

- columns 2 and 3, and so routes that cross more than one east link.
- config ops and the register nodes.
- VN0 flits from a cluster, unknown tags, late or duplicate partial sums, and
  clusters that never answer.
- tag reuse while another reduction is in flight, because of the groups of
  two.
- masks other than 12 and 15 with multi-flit packets, and packets longer than
  four flits.
- the AXI4-Stream side of the root and the order of results on ``m_axis``.
- all cycle timing, which the pipeline model covers.

Pipeline model
--------------

The pipeline model (``model/pipeline.m``) is one tile, cycle by cycle. The
neighbours and the cluster around it are nondeterministic environments that
respect credits. It starts after reset with every counter at its depth, since
the message model covers the reset sequence.

=================== ============================================================
table               as modelled
=================== ============================================================
input buffers       3 slots per VN0 input, first in first out, each flit with
                    the route stored at its write
VN1 inputs          the partial sum written at the last edge, merged in the
                    current cycle
mesh owners         east, west and vertical, each with its owning input
local grant         round robin over the inputs, flit by flit
VN priority bit     shared by the tile, toggles every cycle
credit counters     VN0 for east, west and vertical (3) and local (4, with the
                    register of ``local_tx_credit``), VN1 for east, west and
                    vertical (3)
merge table         ``ENTRIES`` entries with tag, parent, expected and arrived
                    children and sum
free list           a register, computed a cycle ahead
=================== ============================================================

The model has exactly the stalls and bypasses of the interface and the
specification:

- route compute runs on the arriving head, so every flit can leave in the
  cycle after its write.
- a credit pulse on a mesh ``P_tx_credit`` is used in the cycle it arrives.
- a pulse on ``local_tx_credit`` is registered and used in the next cycle.
- an input returns a VN0 credit in the cycle after the flit leaves, a mesh
  VN1 credit in the cycle after the merge, and a ``local_rx`` credit in the
  cycle after the write.
- a partial sum is merged in the cycle after its write, and a completed entry
  competes for its parent output in the cycle after that.
- a head that leaves takes an entry from the free list of its cycle.
- an owned output is released at the edge at which the tail enters the
  output register.

A parent returns a VN1 credit two cycles after the result is on its input, as
a tile or the root does. The environment behaves as follows.

- Each sender uses the tile's credit pulses as a tile would and sends packets
  of ``FLITS`` flits with the lowest free tag. A west head takes a route from
  a list that starts with local, vertical and local, east and vertical and
  local, and vertical. A vertical head goes to local or nowhere.
- A child answers only after the tail has left towards it, its lowest owed
  tag first.
- In every cycle every child with an owed answer answers and every receiver
  that owes credits returns one, except that one child may hold its answer
  and one receiver its credit. A late child or a starved output can therefore
  last any number of cycles.
- One group of ``PACKETS`` packets is sent after reset.

Besides ownership, data, order and credits as in the message model, the
pipeline model checks deadlock as a liveness property (from every reachable
state the tile can become idle) and the two bounds of Interface of the fabric
and the tile, section Cycle timing of a tile.

- A head that met no contention while it waited at the front of its buffer
  appears on every routed output at most 4 cycles after it was on its input.
  Contention is as the interface defines it, which includes a missing merge
  entry (see the findings).
- A completed reduction leaves at most 5 cycles after its last child's flit
  was on its input, unless its parent link ran out of VN1 credits, or another
  result for the same parent waited while a request flit left on the parent
  output.

Local covers show that the pipeline's hazards are reached: two inputs ask for
the local output in one cycle, a result wins an output over a request flit
and the reverse, a head waits for a merge entry, two heads take entries in one
cycle, two partial sums reach one entry in one cycle, two results wait for
one parent, a head with an empty route takes an entry, a mesh credit is used
in the cycle it arrives, and a local credit is used from its register.

===================== =========================================================
run                   configuration
===================== =========================================================
``pipeline_fabric``   west and vertical inputs, 2 packets of 2 flits, 2 entries,
                      first 4 west routes
``pipeline_long``     as fabric, packets of 3 flits, so the local credits run
                      out
``pipeline_single``   as fabric, 3 packets of 1 flit and 3 tags
``pipeline_entry``    as fabric, 1 merge entry, so heads wait for it
``pipeline_routes``   as fabric, all 7 west routes
``pipeline_east``     as fabric, with an east input as well, first 3 routes on
                      each, so two heads compete for one mesh output
===================== =========================================================

The pipeline model leaves out:

- the register node and config ops.
- the drop paths (VN0 flits on ``local_rx``, unknown tags, duplicate answers)
  and the drop counters.
- reset, scan and the clock gates.
- more than two merge entries, more than three packets, and later groups of
  packets, which would start with the round robin pointers away from their
  reset values.
- two receivers, or two children, holding back in the same cycle.
- children that answer out of tag order.
- the routes at the end of the route list in the runs that use a shorter list.

Results
-------

These are the figures of the last complete run of ``model/run_models.sh`` on
two threads. A fault run passes when its checker stops with the listed error.

======================= ========== ============ ============ ========
run                     verdict    states       rules fired  seconds
======================= ========== ============ ============ ========
``message_collision``   no error   3,921,070    20,258,203   116.5
``message_routes``      no error   2,688,609    10,244,697   64.6
``message_fault1``      error      36,547       127,508      1.8
``message_fault2``      error      5,532        6,420        0.1
``message_fault3``      error      2,280        3,129        0.1
``message_fault4``      error      32           32           0.0
``message_fault5``      error      70           94           0.0
``message_fault6``      error      114          170          0.0
``message_fault7``      error      13,190       40,095       0.6
``message_fault8``      error      805          1,803        0.0
``pipeline_fabric``     no error   258,805      651,590      31.7
``pipeline_long``       no error   746,502      2,055,942    95.7
``pipeline_single``     no error   1,068,414    2,726,405    148.8
``pipeline_entry``      no error   84,626       199,086      10.2
``pipeline_routes``     no error   500,019      1,284,080    62.9
``pipeline_east``       no error   2,079,388    3,994,868    151.7
``pipeline_worded``     error      113,958      232,381      6.3
``pipeline_fault1``     error      3,281        3,375        0.1
``pipeline_fault2``     error      60,579       101,412      2.7
``pipeline_fault3``     error      641          641          0.0
``pipeline_fault4``     error      660          661          0.0
``pipeline_fault5``     error      53,918       130,278      15.4
======================= ========== ============ ============ ========

A state of the message model is 1,500 bits and one of the pipeline model 551
bits. The whole script takes about 12 minutes.

The fault runs break one rule each, so that every check is seen to fail once.

================== ================================================= ==========================================
run                rule broken                                       error reported
================== ================================================= ==========================================
message_fault1     the local output is owned from head to tail        deadlock
message_fault2     a cluster leaves reset after the fabric            credit counter short of the receiver's
                                                                      depth
message_fault3     a cluster leaves reset before the fabric           credit counter short of the receiver's
                                                                      depth
message_fault4     the root leaves reset before the tiles             credit counter short of the receiver's
                                                                      depth
message_fault5     a mesh output is released when the head leaves     flit on an output that its packet does not
                                                                      own
message_fault6     the vertical input issues from any slot            flit out of order at a cluster
message_fault7     an entry overwrites its sum instead of adding      result is not the sum of its children
message_fault8     a cluster answers as soon as it has the head       reduction completes while the root still
                                                                      sends its request
pipeline_worded    the head bound without the free merge entry        head crossed later than its bound
pipeline_fault1    a mesh output is released when the head leaves     packets interleave on a mesh output
pipeline_fault2    an entry adds one partial sum per cycle            result is not the sum of its children
pipeline_fault3    the free list keeps the entries taken this cycle   head takes an entry that is in use
pipeline_fault4    a local credit counts on arrival and again from    output credits are conserved
                   its register
pipeline_fault5    freed entries never return to the free list        every reduction can complete (liveness)
================== ================================================= ==========================================

Findings
--------

The specified rules pass every check in every run. The models found the
following.

1. Design review finding DR1 is reproduced. With the local output owned from
   head to tail, as the plan had it, the message model deadlocks after 36,547
   states. The cycle it finds also runs through the root, which sends both
   rows of a split descriptor in the same cycle, so a flit whose row-0 copy is
   stuck also holds back its row-1 copy. With the local output granted flit
   by flit, the same descriptors and 3,921,070 states give no deadlock.
2. Design review finding DR2 is reproduced. A cluster one cycle late or one
   cycle early, or a root ahead of the tiles, leaves a credit counter short
   for good. With every unit leaving reset in the same cycle, as Interface of
   the fabric and the tile, section Reset requires, every counter is full at
   every idle point.
3. The head bound of Interface of the fabric and the tile, section Cycle
   timing of a tile, does not hold as worded. A head whose outputs are free
   and have credits waits while no merge entry is free, and in
   ``pipeline_worded`` it appears on its output 5 cycles after its input. The
   interface's definition of "without contention" now adds that a merge entry
   is free and that no earlier flit waits in the same input buffer.
4. In the fabric a head never finds the merge table full, because the root
   holds no more reductions than a tile has entries. The message model checks
   this as an error and never reaches it.
5. The documents do not say when a cluster may answer. If a cluster answers as
   soon as it has the head, the root can complete a reduction while it is
   still sending the request's payload (``message_fault8``). Interface of the
   fabric and the tile, section Local port of the tile, now requires that a
   cluster answers only after it has received the request's tail. Both models
   assume this.

Decisions
---------

The documents leave these rules open. The models use the choices below, and
the RTL and the benches should follow them or the interface should state
others.

- A head that finds one of its mesh outputs owned keeps the outputs that it
  already holds and waits for the rest. It takes all free outputs in the same
  cycle, so an uncontended head crosses in 2 cycles.
- An output that a tail leaves in cycle n is free for another head from cycle
  n + 1.
- Two inputs that ask for the same free mesh output are served round robin in
  the order east, west, vertical after the last winner.
- Heads that can leave in the same cycle take merge entries in the order
  east, west, vertical. A head for which the free list has no entry left
  waits, and so does not take part in the local grant.
- The free list of cycle n holds the entries that were free at the start of
  cycle n - 1, less those taken in cycle n - 1. An entry whose result leaves
  in cycle n - 1 can therefore be taken again in cycle n + 1.
- The VN priority bit decides between a waiting result and the packet that
  holds its mesh output. When it favours VN1, a request flit whose mesh output
  has a waiting result leaves on none of its outputs. When it favours VN0, the
  result waits whenever the packet that holds the output has a flit waiting
  and a VN0 credit on that output, even if another of its outputs keeps the
  flit from leaving (Interface of the fabric and the tile, section Cycle
  timing of a tile). The pipeline model differs in the VN0 cycles. There a
  result waits only for a request flit that leaves on its output in that
  cycle. It therefore takes the output when the holder's flit cannot leave,
  where the RTL leaves the output idle, and it waits for a head that takes a
  free output in that cycle, where the RTL sends the result first.
- Partial sums for one entry that arrive on several inputs in one cycle are
  all added in the next cycle.
- The root sends a flit of a split descriptor only when both row links have a
  credit, so that both copies leave in the same cycle.

Two rules that the models first had to choose are now part of Interface of the
fabric and the tile: a cluster answers only after it has received the tail
(section Local port of the tile), and the head bound also needs a free merge
entry and no earlier flit waiting at the same input (section Cycle timing of a
tile).

Counterexamples and tests
-------------------------

Each counterexample below is a proposed bench test. Cluster numbers are those
of the fabric. The model's tiles (0,0), (0,1), (1,0) and (1,1) are clusters 0,
1, 4 and 5, so the model's mask 12 is fabric mask ``0x00110000`` and mask 15 is
``0x00110011``.

Mixed rows at a cluster (message_fault1)
   At the top, send descriptor A (reduce, ``rows`` 1, mask ``0x00110000``, three
   payload beats) and at once descriptor B (reduce, ``rows`` 0, mask
   ``0x00110011``, three payload beats). All clusters take flits at once. In
   the counterexample the flits of A fill the vertical buffers of tiles (1,0)
   and (1,1) while B's heads hold both local outputs, A's tail waits at tile
   (0,0) and blocks B's third flit on both rows. Expected outcome: both results
   leave ``m_axis`` (A the sum of clusters 4 and 5, B of clusters 0, 1, 4 and
   5), and clusters 4 and 5 each receive the flits of both tags interleaved,
   each tag in order. Repeat with clusters 4 and 5 withholding credits for 20
   cycles.

Cluster late or early from reset (message_fault2, message_fault3)
   At the top, release ``rst_n`` and record every ``clusterN_rx_credit`` pulse.
   Expected outcome: exactly one pulse in each of cycles D, D + 1 and D + 2
   with D = 4, and none before. Then let cluster 5 return its four initial
   pulses from cycle D and check that the fabric sends it four request flits
   back to back with no further credit, and no fifth. In a second run let
   cluster 5 send its first pulse in cycle D - 1. Expected outcome: the fabric
   holds three credits for it and sends no more than three flits without a
   further credit, which is the outcome that the interface states.

Root against tiles at reset (message_fault4)
   At the tile, drive ``west_tx_credit`` VN1 pulses in cycles D to D + 2 after
   reset and complete three reductions whose results leave on ``west_tx``.
   Expected outcome: the three results leave in consecutive cycles with no
   further credit, and a fourth waits for a credit. At the top, run full-rate
   reductions from the first cycle after reset and check that both row links
   reach one result per cycle.

Early release of a mesh output (message_fault5, pipeline_fault1)
   At the tile, put a 2-flit packet on ``west_rx`` in cycle 0 routed vertical
   and local, and hold its tail until cycle 4. Put a 2-flit packet on
   ``east_rx`` in cycle 1 routed vertical and local. Expected outcome:
   ``vert_tx`` carries the first packet's head and tail before the second
   packet's head, and the second head appears on ``vert_tx`` no earlier than
   cycle 7.

Order at a cluster (message_fault6)
   At the tile, send a 4-flit packet on ``vert_rx`` routed local while
   ``local_tx_credit`` is withheld, so that all of it waits in the buffer, and
   a 4-flit packet on ``west_rx`` routed local. Then return credits one per
   cycle. Expected outcome: ``local_tx`` carries each tag's flits head first
   and tail last, in order.

Partial sums in one cycle (message_fault7, pipeline_fault2)
   At the tile, send a 2-flit packet on ``west_rx`` routed east, vertical and
   local. After its tail has left, drive partial sums with distinct lane
   values on ``east_rx``, ``vert_rx`` and ``local_rx`` in the same cycle n.
   Expected outcome: ``west_tx`` carries one result with the lane-wise sum of
   the three in cycle n + 3.

Answer before the tail (message_fault8)
   At the top, let the cluster model answer in the cycle after each request's
   tail, the earliest that the rule allows, with descriptors of sixteen
   payload beats. Expected outcome: every result leaves ``m_axis`` after the
   last ``s_axis`` beat of its descriptor was accepted, and the bench's
   cluster model asserts that it never answers a tag before its tail.

Entries taken in consecutive cycles (pipeline_fault3)
   At the tile, put a head on ``vert_rx`` in cycle 0 whose mask does not name
   this tile's cluster, so its route is empty, and a head on ``west_rx`` in
   cycle 1 routed vertical and local. Expected outcome: a zero result with the
   first tag on ``vert_tx``, and after the children answer a result with the
   second tag and the correct sum on ``west_tx``.

Registered local credit (pipeline_fault4)
   At the tile, let the bench cluster return a ``local_tx_credit`` pulse in the
   cycle after every flit on ``local_tx`` and send more than four local flits.
   Expected outcome: flits on ``local_tx`` less pulses returned never exceed 4,
   and a pulse in cycle n releases a flit in cycle n + 2 at the earliest.

Entry reuse (pipeline_fault5)
   At the tile, complete more than ``MERGE_ENTRIES`` reductions one after
   another, each routed local. Expected outcome: every reduction completes.

Head waiting for an entry (pipeline_worded)
   At the tile, fill every merge entry with reductions whose cluster holds its
   answer, then put a head on ``vert_rx`` routed local and release one answer.
   Expected outcome: the head does not leave while no entry is free, and it
   appears on ``local_tx`` at most 2 cycles after the result that frees the
   entry appears on its parent output. The bench's 4-cycle head assertion must
   not count the cycles spent waiting for an entry.
