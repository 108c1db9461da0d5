resize-3: the sizing stage on route-10's route
==============================================

``make resize`` with ``RESIZE_INPUT = route`` and ``RESIZE_SPEF_DIR`` set to
sign-off's parasitics of route-10's final database (``--only parasitics``,
made in the session of repair-7), 12 threads. The chain is route-10, then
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
