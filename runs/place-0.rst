place-0: first placement, planned outline
=========================================

The first full-size netlist (determinant still in the lanes, ``-noabc``,
120,844 cells) was placed in the planned 2380 x 1115 um core.

::

    setup at ss_100C_1v60: wns -1.465 ns, tns -51.399 ns
    utilization 73.3% (target 46%), band density 77.5% (at most 65%)

The worst path was the turn decision's load of the next hypothesis into the
layer predictor (``u_turn/hyp_t`` to ``u_hyp/g_lane[2].p1_z``), 12.18 ns
against 10.71 required, and 0.95 ns of it was the setup of
sky130_fd_sc_hd__sedfxbp_1, the scan flop that enable flops become. An
earlier synthesis with the stock adder map placed at -11.7 ns, with ripple
adders of fa_1 cells at about 1.1 ns a bit.

Cause and fix: the outline was derived from a planned 0.52 mm2 of cells,
and the netlist held 0.71 mm2. The outline is derived again from the placed
area (``doc/specification.rst``, Floorplan). Enable flops are barred in
synthesis so that scan replacement gives sdfxtp. The determinant moved into
the solver (R-15 in the design review).

Not checked: hold, clock tree, routing.
