Timing views against flat timing
================================

Flat timing of F5 on T8 missed setup at SS by 11.8 ps on 72 cluster end
points, while the top's sign-off, which times each tile through its Liberty
view, passed them with +0.69 ps. ``runs/excerpts/rtr_fabric_F5_view_vs_flat.txt``
holds both paths of ``cluster0_rx_valid`` to tile r0c0's slot 2 gate enable.

Arc by arc
----------

Up to the tile's ``local_rx_valid`` pin both sessions agree within 1.3 ps:
the launch counts from the same root register (553.1 and 554.2 ps), the
external delay is 578 ps, and the strip (``hold4989``, ``input1136``) is
49.9 ps. The capture clock reaches the tile's ``clk`` pin at 1,163.8 ps flat
and 1,166.1 ps through the view, where the pin's load is the view's
capacitance. Inside the tile the flat path takes 130.1 ps from the pin to the
register (late derate) and the capture clock 194.8 ps from the pin (early
derate), so the register wants the data 32.4 ps after the pin's clock less the
uncertainty. The view's setup arc says 43.7 ps.

The 11.3 ps are OCV. ``write_timing_model`` moves the SDC's derates aside
while it builds a model (``MakeTimingModel::saveSdc``), so the arc is nominal,
124 ps of data against 205 ps of clock. The top derates the view's arcs only
as cell delays, and a check arc takes no cell derate. Reconvergence pessimism
plays no part (an input port shares no clock path with its register), and the
strip buffer and wire agree.

Two further differences showed on the outputs (per port, every cluster port,
worst path, F5 on T8):

=============== ======== ==================== ==================================
check           corner   views minus flat     cause
=============== ======== ==================== ==================================
input setup     SS       +12.4 to +18.6 ps    nominal check arcs
input hold      FF       -1.8 to +0.9 ps      nominal check arcs, offset by the
                                              reference below
output setup    SS       -6.4 to -2.4 ps      reference below
output hold     FF       +22.1 to +26.0 ps    clock-to-output from the latest
                                              path, and the reference below
=============== ======== ==================== ==================================

``write_timing_model`` builds each clock-to-output table from the latest path,
and the top reads the same table for hold. And ``at_mean_arrival`` picks the
budgets' reference register among the registers that the session sees: in
the top's sign-off only the root's, in flat timing every register of the
fabric. On F5 the root sat 0.6 ps before the tiles at SS and 11.1 ps before
them at FF, so at FF the top's budgets started 11 ps earlier than flat
timing's.

Fixes
-----

* ``flow/common/timing_view.tcl`` writes the model and then measures every
  input's setup and hold margin again with the derates, from an input delay of
  zero on the pin alone, and replaces the model's scalar check values. On
  T8's SS view the 1,114 inputs' setup arcs moved by +10.9 to +34.0 ps and the
  hold arcs by +14.1 to +20.9 ps. ``local_rx_valid`` went from -43.7 to
  -27.8 ps, 4.6 ps more cautious than flat timing's -32.4 ps.
* The FF view, which times hold at the top, takes each output's earliest path
  from the clock edge to the pin, with the derates off as the model's own
  delays are: on T8 the 1,108 tables moved by -7.3 to -12.4 ps. SS and TT keep
  the latest path. A Liberty arc has one table for both checks, so the SS view
  stays optimistic for hold and the FF view for setup, by about the same
  shift. Both checks have tens of ps at those corners.
* The tile's local budget is re-derived with the trunk's OCV, which the plan
  had left out (specification, section Local port): 650 ps.

The root's place against the tiles is left as F5 set it. LVT pads, tried on a
placement of the fabric with T8's corrected views, put the root 20.6 ps before
the tiles at SS and 30.6 ps before at FF by the tree stage's estimate, against
26.0 and 22.9 ps with F5's SLVT pads, and routing moved F5's root by +25.4 ps
at SS and +11.8 ps at FF. LVT pads would have left it about 19 ps early at FF.

After the fixes
---------------

F7 on T11, every cluster port, worst path through it, the views' slack less
flat timing's (``make view-difference``, ``scripts/view_ports.tcl``)::

   check       ports  flat_worst  views_worst  optimistic_max  pessimistic_max
   setup SS     2168      -32.92        -0.40           35.31            42.21
   hold FF      2168        2.63       -31.88           38.79            34.76

Inputs are the 1,088 ``rx`` ports and ``tx_credit``, outputs the other 1,080.

=========== ======== ============== ===============
corner      ports    mean, inputs   mean, outputs
=========== ======== ============== ===============
setup, SS   2,168    +33.6 ps       -40.3 ps
hold, FF    2,168    -33.8 ps       +38.3 ps
=========== ======== ============== ===============

The inputs and the outputs move in opposite directions by about the same
amount, which is the budgets' reference and not the views: on F7 the root's
registers sat about 30 ps before the tiles' (flat skew), and the top's
sign-off counts the cluster budgets from the root alone. Half the sum of the
two columns is what the views themselves add: -3.4 ps at SS (the views
slightly cautious) and +2.3 ps at FF. On F5 with T8's old views the inputs'
setup read 12.4 to 18.6 ps better through the views with the root level with
the tiles at SS. The reference's part goes once the root sits level with the
tiles at both corners, which is the next run's aim.
