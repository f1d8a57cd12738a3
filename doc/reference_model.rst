Reference model
===============

``model/rtr_reference.py`` is a transaction-level model of ``rtr_fabric`` and
``rtr_tile``, written from the interface description of the fabric and the
tile. For each descriptor it gives the row shares, every tile that the packet
crosses with the input it arrives on and the outputs it takes, the clusters
and register nodes that it reaches, and the result beat with its tag and error
flag. The root, the eight tiles and their register nodes keep their state from
one descriptor to the next, so you can follow merge entries, tags, counters and
error bits over a whole sequence. The model uses only the Python 3.11 standard
library.

Running the tests
-----------------

Run the unit tests from the repository root:

.. code-block:: sh

   python3 -m unittest discover -s tests -p 'test_*.py'

Each test prints one line with what it checked as it finishes. The full set
takes a few seconds. The tests check the model against formulations of their
own rather than against the model's code.

============================ ===================================================
test class                   what it checks
============================ ===================================================
``HeaderFormatTest``         head fields, sideband and lane packing
``RouteTableTest``           route compute at all 8 tiles from the west, east
                             and vertical inputs for 1002 masks and every op,
                             against a search over all X-then-Y move sequences
``FabricRoutingTest``        the links that every ``rows`` choice uses for 1004
                             masks, against paths built per cluster, and the
                             rule that config ops ignore ``rows``
``MergeTest``                results as lane-wise sums modulo 2^32, config
                             reads over several tiles, flit counters
``RootTest``                 tag rotation, stalls with every entry held,
                             ``op`` 3, empty masks, the root register node, the
                             order of its events and drops at the root
``RegisterTest``             register maps, RW1C, WC, saturation, wrapping and
                             events that fall in the cycle of a write
``TileErrorTest``            unknown tag, unexpected and repeated child, VN0 on
                             ``local_rx``, empty route set, silent children
``LateDuplicateTest``        a late answer that meets a reused tag
============================ ===================================================

The config order test covers two config writes to one tile with different
``rows`` choices. Both enter the target's own row at column 0 and reach it
through west inputs only, so they take the same path and arrive in descriptor
order. The same test shows that a reduce to a row 1 cluster takes a different
path for ``rows`` 1 and 2.

Using the model
---------------

================================= =============================================
name                              use
================================= =============================================
``Header``                        head flit fields, with ``encode`` and
                                  ``decode`` of the 128-bit word
``route(row, col, port, head)``   outputs of one head at one tile
``deliver(header)``               links, hops, clusters and register tiles of
                                  one descriptor, with no state
``Fabric.submit(header, ...)``    runs one descriptor and returns its tag,
                                  delivery, cluster requests and result
``Fabric.answer(n, tag, lanes)``  sends one flit on cluster *n*'s ``local_rx``
``Tile``, ``Root``                one unit with its merge table and register
                                  node
``RegisterNode``                  ``read``, ``write``, ``event`` and ``cycle``
                                  access registers outside the traffic
================================= =============================================

``Fabric.submit`` takes an answer function that is called once per cluster
request with the cluster number, the head and the tag. It returns four lanes,
or ``None`` to keep the cluster silent. The default answers zero. A silent
cluster leaves the reduction in flight, and you can answer it later (or a
second time) with ``Fabric.answer``. ``submit`` returns ``None`` while the root
has no free entry, which is the case in which the header waits.

.. code-block:: python

   import sys
   sys.path.insert(0, "model")
   import rtr_reference as ref

   fabric = ref.Fabric()
   header = ref.Header(mask=0x000F_00F0, rows=ref.ROWS_ROW0, id=3)
   done = fabric.submit(header, lambda n, head, tag: (n, 0, 0, 0), payload=16)
   print(done.tag, done.result, sorted(done.delivery.clusters))

``RegisterNode.cycle`` applies one cycle of events together with at most one
read and one write. The read returns the value before the events, and the
write suppresses every event on the register that it writes. ``event`` is the
same with no access.

Modelling choices
-----------------

The interface description leaves a few orders open. The model makes these
choices, and a testbench that compares against it must either follow them or
avoid the case.

- Every descriptor takes a merge entry and a tag, including one that sends
  nothing (``op`` 3, a root config op or an empty mask), and it waits like any
  other header when no entry is free.
- ``op`` 3 is decided first, then the root bit of a config op, then an empty
  mask. A root config op therefore reaches the root register node whatever its
  mask.
- The root executes its own accesses, counts ``DESCRIPTORS`` and sets
  ``ERR_STATUS`` bit 1 in descriptor order, as each header takes its entry.
  The count and the access of one descriptor fall in one register cycle, so a
  root read of ``DESCRIPTORS`` returns the count of the descriptors before it,
  and a read straight after a clearing write returns 0.
- At a tile, a config op reads or writes the register node before the flits of
  its own packet are counted there. In the RTL the order of the access and the
  packet's own ``*_FLITS`` events depends on cycle timing.
- Answers are returned after the request has reached every tile, register
  nodes first and then clusters in the order in which they were reached.

What the model leaves out
-------------------------

The model has no cycles. It does not give latencies, the 4-cycle and 5-cycle
bounds, switch allocation, wormhole ownership, the VN priority bit or the
interleaving of flits at a local output. Several descriptors are in flight
only when clusters are kept silent, and results then leave in the order in
which you answer them.

Credits are not modelled beyond the number of pulses that a received packet
returns (one per flit taken from a link, a dropped VN0 flit on ``local_rx`` included).
Credit counters, the initial credit pulses after reset, back-pressure from a
cluster and the AXI4-Stream handshake and skid registers are left out. So are
reset timing, scan and payload data, which the model counts but does not carry.
