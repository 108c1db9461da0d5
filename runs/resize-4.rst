resize-4: the sizing stage on route-10's route, with kept guides
================================================================

``make resize`` at commit bdf15ef: the stage of resize-3 with the old
global routes put back on the nets that its incremental global route and
its antenna repair route again (``flow/guides.tcl``, ``RESIZE_GUIDE_REACH``
6.9 um), on route-10's route and sign-off's parasitics of its final
database, 12 threads, 9,061 s. The sizing read the same figures as in
resize-3 (setup -0.903 ns before, +0.090 ns after, on sign-off's
parasitics; 107 cells resized, 3 SRAM clock buffers and 12 slew buffers;
49 resized cells moved in legalization).

Guides kept
-----------

::

    resize: old guides put back on 263 of the 268 nets routed again
    resize: 122 cells resized, 992 diodes, old guides put back on 314 of 376 nets
    resize: 2536 congested guides left unmarked for detailed routing

Detailed route along the kept guides, markers after each pass:

::

    pass  markers
       0   117569
       1    86789
       2    82776
       3    30641
       4    10932
       5     5400
       6     2823
       7     1912
       8     1473
       9     1057
      10      448
      11      236
      12      115
      13       31
      14-15    17
      16        0

Antenna rounds, each a diode placement and a detailed route of the die
with every other wire kept:

::

    round  nets over the rule  diodes  guides put back  markers, pass 0 to the last pass
      1          160             591      215 of 241       7164 2597 2202 689 266 106 59 51 51 1 1 0
      2           14              87       16 of 20        2212 876 690 583 479 452 294 230 229 229 116 37 16 13 13 13 0
      3            3              37        5 of 7          166 28 25 19 19 0

No antenna net is left after the third round (``Found 0 net violations``).

Sign-off's figures on the routed database before the antenna rounds
--------------------------------------------------------------------

``signoff run --only slack,electrical,clocks`` on the routed database
before the rounds, filled by the final stage in a folder of its own (not a
sign-off run, not recorded):

::

    setup/func/ss_100C_1v60: -0.008362 ns, u_hyp/radius_next[6] to u_hyp/g_lane[2].p0_arc[10]; 1 of 17391 endpoints
    hold: +0.037991 ns
    slew/func/ss_100C_1v60: 21 pins over; worst u_bank_0/u_sram/slew_buffer_416341/A 1.827 ns (at most 1.5)
    capacitance/func/ss_100C_1v60: 1 pins over; worst u_hyp/_24557_/X 47.41 fF (at most 45.79)
    clocks: 16 of 16 items passed

Against resize-3's -4.403 ns and 29 slew pins, the kept guides brought the
routed database back to what the sizing had read on route-10 within
0.1 ns. Twenty of the 21 slew pins lie on one net, ``net13405``, whose
buf_16 driver ``place13405`` (from ``u_ingest/wr_base[0]``) reaches loads
in banks 0, 1 and 5 up to 650 um west and 1,080 um south of it, 734 fF in
all; the slew buffer that the stage put halfway to the far pins takes only
part of them. The last fixes are made by the mend stage (``runs/mend-1.rst``).

What it decided
---------------

- Keeping the old global routes of rerouted nets is what held the timing of
  the sizing through the detailed route; the stage keeps it.
- The remaining setup miss (8 ps) and the slew on ``net13405`` are mended
  on the routed database by an ECO of the base (the mend stage), not by
  another run of this stage.

The stage's log (``build/flow/logs/resize.log``) was overwritten later by a
rebuild of the stage that a nested ``make check`` started and that was
stopped at once; the figures above were read from the log before that.
