pin-mend-1: one buffer beside an SRAM output on mend-3's routed database
========================================================================

``flow/pin_mend.tcl`` with ``PIN_MEND_REROUTE = changed`` on mend-3's
routed database (``build/flow/mend.odb``), with sign-off's parasitics of
its final database (``build/signoff/welland_tf_mend/parasitics``), at
three threads. It was run outside ``make``, since a thread count other
than ``ROUTE_THREADS`` marks every routed stage stale, and wrote to a
folder of its own. The stage's figures before the change equal signoff-8's:

::

    pin_mend before, slow: setup wns -0.026 ns; hold wns 0.189 ns
    pin_mend before, typical: setup wns 3.255 ns; hold wns 0.111 ns
    pin_mend before, fast: setup wns 3.962 ns; hold wns 0.059 ns
    pin_mend: 1 macro output pins over their capacitance limit
    pin_mend: u_bank_6/u_sram/pin_mend_buffer_016136 (sky130_fd_sc_hd__buf_4) asked at 1617.73 461.2 for u_bank_6/u_sram/u_macro/dout1[28]
    pin_mend: 0 cells of the base moved by the legalization
    pin_mend: u_bank_6/u_sram/pin_mend_buffer_016136 placed at 1623.80 478.72
    pin_mend: 6 nets to route again (4 of them only for wires over the new cells)

The pin ``dout1[28]`` lies on the SRAM's top edge at x = 1617.7 um. Its
net's only gate (the clkbuf_2 ``u_bank_6/wire16106``) and a diode stood
83 um east of it, reached by about 95 um of met1 and met2 wire: 29.18 fF
against the pin's 27.56 fF limit at ss. With the buffer 23 um above the
pin no pin was left over its capacitance limit on the estimated new nets
(``pin_mend_capacitance_after.rpt`` empty), and setup and hold read the
same as before at every corner.

The route among the kept wires did not converge. Detailed routing stopped
twice with DRT-1231 on RESET_B pins of bank flops far from the buffer
(``u_bank_0/valid_q[65]``, ``u_bank_6/valid_q[225]``, then
``u_bank_0/valid_q[88]`` and ``u_bank_1/valid_q[119]``), so the wires of
those reset nets and of the nets over their cells were removed as well
(``droute_incremental``, ``flow/droute.tcl``). The third try ran its 64
passes and ended with 103 markers (85 shorts and 18 spacing markers on
met1), every one of them among the reset nets routed again and their
neighbours in ``u_bank_0``, ``u_bank_1`` and ``u_bank_6``, none at the new
buffer. The stage took 4,063 s and still wrote its database, since it did
not yet read the router's report. It now stops on any marker left, and
fails on this run's report (103 markers) and passes on an empty one. The
database was not used further.

The stage's default is now ``PIN_MEND_REROUTE = guides``: the whole die
routed again along its kept global routes, as the mend stages route, which
took 3 h 35 min in mend-3. It has not been run.
