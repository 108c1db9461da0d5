repair-5, antenna-2, antenna-3 and resize-1: closing the layout of RTL 86bd32f
==============================================================================

All runs below are on RTL 86bd32f, laid out by place-19, cts-12, groute-18
and route-8 (``runs/groute-18.rst``), twelve threads each unless a run says
otherwise.

repair-5
--------

``make repair`` at commit 9256569 (``REPAIR_REROUTE = all``), 4,523 s, on
the parasitics that sign-off extracted from route-8's final database
(``build/signoff/welland_tf_route/parasitics``). The stage's timer read what
the sign-off probe of route-8 read:

::

    before repair, slow: setup wns -0.833 ns, tns -19.689 ns; hold wns 0.171 ns
    before repair, typical: setup wns 3.903 ns, tns 0.000 ns; hold wns 0.112 ns
    before repair, fast: setup wns 4.350 ns, tns 0.000 ns; hold wns 0.066 ns

280 clock pins were over 0.13 ns at tt below 27 drivers, of which 22 were
upsized and five were already clkbuf_16 (their pins at 0.130 to 0.143 ns).
``repair_design`` found 281 slew and 31 capacitance violations, resized 184
cells and added 54 buffers; ``repair_timing`` resized 55, cloned 3 and
swapped pins on 6, and found no hold violation:

::

    after repair, on the extracted parasitics and estimates for new wires, slow: setup wns 0.113 ns, tns 0.000 ns; hold wns 0.171 ns

316 cells were added or resized, every signal wire was removed, and the die
was routed again from global routing, with antenna repair on the global
routes (no overflow; met1 59.97%, met2 40.78%, met3 45.51%, met4 15.18% of
the adjusted capacity). On global-route parasitics setup read -0.290 ns
(tns -2.258 ns). Detailed routing ended without a marker after pass 14:

::

    pass  markers  elapsed
       0   100706    9.9 min
       1    72581    9.4 min
       2    70038    9.9 min
       3    22445   11.9 min
       4     6997    4.5 min
       5     3014    2.9 min
       6     1675    2.2 min
       7     1082    2.6 min
       8      673    3.1 min
       9      503    5.0 min
      10       83    1.7 min
      11       27    0.4 min
      12        9    0.1 min
      13        9    0.1 min
      14        0    1.5 min

``check_antennas`` then found 166 nets over the rule (253 pins). Of those,
37 are over twice the ratio, up to 12.4 times on rd_word[233]; these nets
took no diode on the global routes.

Sign-off probe of repair-5
~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/welland_tf.toml -D final=build/final_repair --only
parasitics,slack,electrical,clocks --out build/signoff/probe_repair5 -j 3``
on the final database filled from repair-5 (not recorded): ``clocks`` and
``parasitics`` pass, and

::

    OPEN  slack        setup/func/ss_100C_1v60: -0.33685 ns (at least 0), u_ingest/inc_seed_accept$_DFF_PN0_/Q to u_hyp/ctx_kappa[1][8]$_DFFE_PP_/D; 24 of 17391 endpoints miss, by 2.639 ns in all
    OPEN  electrical   slew/func/ss_100C_1v60: 1 pins over; worst u_bank_6/u_sram/u_macro/din0[29] 1.525 ns (at most 1.5)

Hold reads +0.051 ns, capacitance passes (route-8 had three pins over).
The worst path runs from the ingest's seed-accept register through a
buf_16 that drives 555 fF and a second buf_16 1.1 ns further on, into the
kappa context's select and a 14-cell add, to ctx_kappa; the second family
runs from the write base to bank 3's csb0. The route of the whole die again
moved setup from +0.113 ns (repair's own figure) to -0.337 ns.

antenna-2 and antenna-3
-----------------------

``make antenna`` on repair-5. Round 1 placed 631 diodes on the detailed
wires of the 166 nets with every placed cell locked. The incremental
detailed route then stopped with DRT-1231 (a pin without an access point)
on RESET_B of u_cfg/count_q[73], and again on u_bank_4/valid_q[53],
u_bank_1/valid_q[59], u_cfg/g_eloss[5].eloss_q[3] and
u_cfg/g_layer[1].shift_q[1] (sdfrbp_1 flops on reset nets that took no
diode). The stage removed the wires of each named net and routed again;
the fourth attempt ran 64 passes and stalled:

::

    pass  markers
       0     8345
       1    12308
       2     7149
       3     6780
       4     6020
       5    12437
       6     7161
       7     6614
       8     6123
       ...
      15     5943
      16     5941   (and 5941 in every pass to 63)

The 5,941 markers were 4,572 shorts, 860 spacing and 508 recheck markers
spread over the die. The run was stopped in its fifth attempt.

antenna-3 changed two things: the wires of other nets that pass over a new
diode were removed too (1,012 nets), and a DRT-1231 removed the wires of
the nets over the named pin's cell as well as the named net's. It met the
same pins in the same order (7, 8 and 9 nets removed) and was stopped in
its fourth attempt. A look at repair-5's database showed no diode beside
these flops, and ``pin_access`` on it, with and without a site of padding
around the diodes, found the same four pins without an access point.

Decided: incremental routes read from a saved database do not converge on
this layout, so antennas and the last setup misses are mended in one stage
that routes the whole die in detail along its kept global routes, and then
repairs antennas in the same session, where the router keeps the access
points that its own full route found (``flow/resize.tcl``,
``RESIZE_REROUTE = guides``). The antenna stage stays in the flow but out
of the chain.

resize-1
--------

The sizing stage (``flow/resize.tcl``) on repair-5 with sign-off's
parasitics of repair-5's final database. A look with ``RESIZE_STOP=repair``
(three threads, nothing written) read the same figures as the probe,
-0.337 ns and -2.639 ns in all, and with sizing alone:

::

    resize before: 57 pins over the slew limit
    resize: slew round 1, 7 drivers upsized
    resize after, slow: setup wns 0.013 ns, tns 0.000 ns; hold wns 0.164 ns
    resize after, typical: setup wns 3.846 ns, tns 0.000 ns; hold wns 0.091 ns
    resize after, fast: setup wns 4.321 ns, tns 0.000 ns; hold wns 0.051 ns
    resize after: 17 pins over the slew limit

with 19 cells upsized for setup. The 57 and 17 pins are over 1.4 ns, the
limit the stage sizes for (``RESIZE_SLEW_TARGET``), since sign-off read
1.525 ns on a pin that the flow's timer put under 1.5 ns on the same
parasitics; the 17 left are below drivers that have no larger cell
(buf_16, o21ai_4, sdfxtp_4).

The stage itself (``make resize`` at commit 8fcedf0, ``RESIZE_REROUTE =
guides``) read and sized as the look did (26 cells resized, 15 of them moved
in legalization), placed 633 diodes on the detailed wires with every other
cell locked, and routed the die again along its kept global routes (107,634
nets with guides), to no marker after pass 21:

::

    pass  markers  elapsed
       0    99120   10.8 min
       1    72657    9.5 min
       2    69876    9.3 min
       3    22061   11.3 min
       4     7213    4.9 min
       5     3501    2.9 min
       6     2134    3.4 min
       7     1600    3.2 min
       8     1285    4.5 min
       9      922    5.8 min
      10      382    5.9 min
      11      115    5.0 min
      12       53    2.6 min
      13       12    0.1 min
      14-20   4 to 1
      21        0    0.5 min

``check_antennas`` then found 109 nets over the rule: as in repair-4, the
diodes had been sized for wires that the new route does not keep. The first
antenna round in the same session placed 450 diodes and routed without a
pin-access error, to no marker after its pass 18 (18,414 markers after its
pass 0, 650 after pass 9, 27 after pass 13, 0 after pass 18, 70 min in
all). The second round found 16 nets over the rule and placed 80 diodes.
Its route stood at 124 markers after its pass 9 (1,469 after pass 3, 616
after pass 4, 227 after pass 7) when the run was stopped, 3 h 9 min after
it started, so resize-1 wrote no database and was not timed after its
route. The stage is to run again from repair-5; no whole sign-off run of
this layout exists.

resize-2
--------

The same stage from the same inputs (``make resize`` at commit b0cb804, 12
threads) repeated resize-1 pass for pass: 26 cells resized, 633 diodes, the
full route along kept global routes at 99,120 markers after pass 0 and none
after pass 21 (83 min), then the antenna rounds in the same session:

.. list-table::
   :header-rows: 1

   * - round
     - nets over the rule
     - diodes placed
     - markers after passes 0, 3, 6, 9 and the last
     - elapsed
   * - 1
     - 109
     - 450
     - 18,414, 4,533, 1,552, 650, none after pass 18
     - 58 min
   * - 2
     - 16
     - 80
     - 2,935, 616, 245, 124, none after pass 13
     - 31 min
   * - 3
     - 1
     - 25
     - 222, 16, none after pass 5
     - 3 min

``check_antennas`` then found no net and no pin over the rule, every net
was routed, and the stage wrote its database after 3 h 14 min. The script
then reached a ``return`` outside a procedure, which openroad's script run
rejects:

::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    Error: resize.tcl, 199 invoked "return" outside of a proc.
    make: *** Deleting file '/work/main/build/flow/resize.odb'

so the run failed and make deleted the database it had just written. No
timing or sign-off figure exists for it. The two ends of the stage now
``exit`` after writing (checked with openroad on a four-line script: a
top-level ``return`` in an ``if`` body fails with status 1, ``exit`` passes
with 0), and the stage is to run again. The run shows that the stage reaches
a layout with no router marker and no antenna net from repair-5 in one
session; its setup after the new route is still unknown.
