resize-3: the sizing stage on route-10's route
==============================================

``make resize`` with ``RESIZE_INPUT = route`` and ``RESIZE_SPEF_DIR`` set to
sign-off's parasitics of route-10's final database (``--only parasitics``,
made for repair-7), 12 threads. The chain is route-10, then
this stage, then final: the repair stage is left out (``flow/config.mk``
says why, after repair-7).

Sizing and buffers
------------------

Every attempt read the same figures up to the route, on sign-off's
parasitics:

::

    resize before, slow: setup wns -0.903 ns, tns -31.503 ns; hold wns 0.126 ns
    resize before, typical: hold wns 0.016 ns; fast: hold wns -0.009 ns
    clock pins: 3 SRAM clock pins given a buffer of their own (clkdlybuf4s15_2)
    clock balance: trig_clk, 10 tree buffers resized
    resize: slew round 1, 42 drivers upsized; round 2, none
    repair_timing: 59 instances resized
    resize after, slow: setup wns 0.090 ns, tns 0.000 ns; hold wns 0.308 ns
    resize after, typical: setup wns 2.982 ns; hold wns 0.129 ns
    resize after, fast: setup wns 3.678 ns; hold wns 0.051 ns
    resize after: 44 pins over the slew limit (1.4 ns)
    resize: 12 slew buffers added
    resize: 107 cells resized, 3 SRAM clock buffers and 12 slew buffers added
    resize: 49 resized cells moved in legalization

The twelve nets still over 1.4 ns after sizing, each below a driver with
no larger cell, got a buf_16 (``RESIZE_SLEW_BUFFER``): eleven beside their
drivers (sdfxtp_4 registers in u_ingest and u_cfg, among them
``u_ingest/wr_base[2]`` and ``seed_word_q[51]``, ``[52]`` and ``[60]``;
nor2_8, nand3_4 and o21ai_4 gates in banks 4, 6 and 7), and one halfway
between ``place13405``, a buf_16 already, and the far pins of its net in
bank 0. A first look of the buffering stopped in ``insert_buffer`` on a
segmentation fault while it named the new instance itself; the stage now
gives each buffer and net a name (``slew_buffer_<n>``).

First attempt: DRT-0352
-----------------------

The incremental global route of the changed nets (96 nets) kept 57
overflows, 51 of them on met3, and the detailed route stopped at once on
``DRT-0352 Input route guides are congested`` (301 s). A look that stopped
after that global route and wrote the database found no guide marked
congested there; the marks come from the antenna repair's own incremental
route of the diodes' nets, which runs without leave to overflow. The stage
now makes each marked guide anew with the same shape and without the mark
before each detailed route (13,095 on this attempt's database), and the
router's passes resolve the overflow as they do in the rest of the die.

Second attempt: DPL-0033 in the second diode round
--------------------------------------------------

The detailed route along kept guides ran to no marker after pass 19,
two passes sooner than route-10 and 17 sooner than repair-7:

::

    pass  markers
       0   115356
       1    85198
       2    81420
       3    27963
       4     9947
       5     4453
       6     2616
       7     1614
       8     1310
       9     1044
      10      471
      11      270
      12      130
      13       84
      14-15    65
      16-18     1
      19        0

``check_antennas`` then found 163 nets and 244 pins over the rule, and the
first round placed 617 diodes; its placement check failed on padding
(``DPL-0011``, ``DPL-0033``) at ``u_bank_0/u_sram/u_macro_130``, a conb_1
tie cell with a site of padding on each side, beside which a new diode had
been legalized. The stage stopped after 5,325 s without writing its
database. The diodes are now legalized with a site of padding of their own,
taken off before the check (``flow/lock.tcl``), and the stage writes the
routed database before its antenna rounds (``resize_routed.odb``). A look
of the first diode round with the padding on the database before the route
placed the same 1,004 diodes and passed the placement check.

Third attempt: routed, with two antenna rounds
----------------------------------------------

With the padding, the same sizing and buffers, 1,004 diodes before the
route and 13,660 guides unmarked, the detailed route along kept guides ran
to no marker after pass 18 (1 h 32 min to ``resize_routed.odb``, written
at 20:45 UTC):

::

    pass  markers        round 1 (584 diodes)
       0   115907         6879
       1    84962         1828
       2    81659         1513
       3    28445          619
       4    10832          391
       5     5340          311
       6     3360          198
       7     2182          170
       8     1561          170
       9     1183          158
      10      523           58
      11      246           48
      12      141           48
      13       47            1
      14       20        1 to pass 18
      15-16    15            0 after pass 19
      17       19
      18        0

``check_antennas`` found 158 nets over the rule after the route, the first
round's 584 diodes (8,401 guides unmarked) left 11 after its route, the
second round's 73 diodes left 1, and after the third round's route
``check_antennas`` found no net and no pin over the rule. Each round's
route ended with no marker. The stage took 9,203 s and wrote
``resize.odb``. Its log was overwritten afterwards by a make call that
started the stage again on the changed scripts and was stopped within a
minute; the figures here were read from the log while the stage ran, and
the second round's marker counts per pass are lost.

Sign-off of the routed database before the antenna rounds (signoff-4)
---------------------------------------------------------------------

``make final gds`` with ``FINAL_FROM=resize_routed`` into
``build/final_routed``, then ``signoff run signoff/welland_tf.toml -D
final=build/final_routed -j 8 --record`` at commit 6a5a935. The own checks ran on the same
database (``make own-checks``).

::

    PASS  routing, lvs, rtl, gatesim, equiv, bench, coverage, mutants, power, ir, grid, macros,
          parasitics, corners, constrained, sdc, exceptions, placement, structure, crossings, size
    OPEN  antenna      158 nets (the rounds above had not run on this database)
    OPEN  slack        setup/func/ss_100C_1v60: -4.403 ns, u_ingest/seed_word_q[60] to
                       u_hyp/ctx_kappa[0][7]; 130 of 17,391 endpoints miss, by 310.1 ns in all
                       hold: -0.123 ns at ss, -0.150 ns at tt, -0.100 ns at ff, all on
                       u_cfg/cap_wdata[9] to u_cfg/cap_wdata[0]/SCD (1, 10 and 11 endpoints)
    OPEN  electrical   slew at ss: 29 pins over, worst u_hyp/_13040_/A 5.279 ns;
                       capacitance at ss: 4 pins, u_hyp/_13038_/Y 462 fF, u_bank_1/place12575/X 481.6 fF
    FAIL  clocks       port skew of trig_clk at ss 0.8375 ns (at most 0.5), u_bank_6/valid_q[226] at 3.723 ns
    own clock report at ss: trig_clk insertion 2.599 to 3.771 ns, skew 1.172 ns; at tt skew 0.699 ns and
          clock pin slew 0.208 ns at u_bank_6's SRAM clk0 (3 pins over 0.15 ns)
    floorplan check: utilization 45.6% on the routed database, band density 52.4%
    hold buffer area: 0.10% of cell area

The worst path (excerpt of ``timing/func/ss_100C_1v60/setup.rpt``):

::

     1   16.1652    0.0785    0.7714    3.9790 v u_ingest/seed_word_q[60]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_4)
     3  758.2362    0.1813    0.3541    4.3331 v u_ingest/slew_buffer_1116348/X (sky130_fd_sc_hd__buf_16)
     3   15.2881    0.6207    2.5984    6.9315 ^ u_hyp/_12712_/Y (sky130_fd_sc_hd__inv_2)
     ...
     4  460.8554    4.0113    2.9833   12.1431 v u_hyp/_13038_/Y (sky130_fd_sc_hd__nand4_4)
     ...
                                      -4.4027   slack (VIOLATED)

Cause. Sign-off's parasitics of this database and of route-10 were compared
net by net (total capacitance of each net at ss, 107,642 nets in both): 76
nets grew by more than 20 fF and 54 shrank by more than 20 fF, and 12 grew
by more than 100 fF. Those twelve include the output nets of three slew
buffers, which kept the nets' names: ``seed_word[51]`` from 0.282 to 0.903
pF, ``seed_word[60]`` from 0.332 to 0.750 pF and ``u_cfg/cap_wdata[19]``
from 0.286 to 0.578 pF; the clock nets of two tree taps, ``clkbuf_tap15680``
from 0.312 to 0.780 pF and ``clkbuf_tap15700_net`` from 0.226 to 0.399 pF;
and ``u_bank_1/net12575``, ``u_hyp/_05077_`` and ``u_hyp/_04795_`` from
0.06 to 0.15 pF to about 0.45 pF, on which the capacitance and slew misses
above sit. The slew buffers' nets and the taps' nets are nets that the
stage's incremental global route routed again; for the other seven of the
twelve that was not checked. The incremental route of the changed nets,
among every other net's kept usage near the adjusted capacity, gave them
detours of two to four times their length (57 overflows were reported), and
the detailed route followed those guides. repair-7's repeaters in the
crossbar (wire16379 at 230 fF) read the same way. The hold misses and the
port skew follow the detoured clock nets.

Two looks on the stage's database after its incremental global route
(written by a copy of the stage that stopped there) confirm that the
detours are in the global routes. The guides of five of those nets, as the
sum of each guide box's longer side, against route-10's:

::

    net                    route-10    after the incremental route
    clkbuf_tap15680        1,897.5 um   5,568.3 um
    u_bank_1/net12575        489.9 um   3,657.0 um
    u_hyp/_05077_            476.1 um   4,091.7 um
    u_hyp/_04795_          1,338.6 um   4,022.7 um
    net14731                 952.2 um   2,835.9 um

With no capacity kept back on any layer in that route (adjustments 0 in
place of the flow's), it still reported 65 overflows, 54 on met3, and
81,206 um for the same 96 nets against 96,841 um: kept-back capacity is not
the main cause.

The final database after the antenna rounds
-------------------------------------------

``make final gds`` on ``resize.odb`` (``build/final``), then ``signoff run
--only antenna,routing,slack,electrical,clocks -j 12 --out
build/signoff/probe_resize3`` at commit 977fbe8 (319 s; not a sign-off run,
not recorded):

::

    PASS  routing
    antenna      no net over the rule (the run fails the check only on signoff/pending's row)
    clocks       every item passes (the run fails the check only on signoff/pending's row)
    OPEN  slack        setup/func/ss_100C_1v60: -4.4085 ns, the same path; 129 endpoints, 311.9 ns in all;
                       hold passes at every corner (+0.038 ns)
    OPEN  electrical   slew at ss: 31 pins over, worst u_hyp/_13040_/A 5.238 ns;
                       capacitance at ss: 4 pins, u_bank_1/place12575/X 487.3 fF
    own clock report at ss: trig_clk insertion 2.606 to 3.238 ns, skew 0.632 ns; SRAM clock pins
          2.648 to 3.238 ns; at tt skew 0.336 ns, clock pin slew 0.208 ns at u_bank_6's SRAM clk0

So the antenna rounds in the same openroad run as the full route close the
antennas on this outline, and the detoured nets still set setup and slew.

Decided: the sizing stage keeps the global routes of the nets it routes
again, and of the nets that take diodes, wherever the old guides reach
every pin within a gcell (``flow/guides.tcl``, ``RESIZE_GUIDE_REACH =
6.9``); detailed routing patches a guide to a pin that lies just outside
it. A copy of the stage at commit 977fbe8 that stopped before the detailed
route, on the same route-10 database, put back the guides of 263 of the
268 nets routed again and of 314 of the 376 nets with diodes (992 diodes),
and the six nets above read route-10's guide lengths again
(``clkbuf_tap15680`` 1,897.5 um, ``u_hyp/_05077_`` 476.1 um). With exact
reach in place of one gcell, 231 of 268 and 184 of 376. The stage is to be
run so, then final and a whole sign-off run.
