mend-2: the second round of the base's last fixes, on the mend's routed database
================================================================================

``make mend2``: the ECO stage (``flow/eco.tcl``, ``ECO_OUTPUT = mend2``,
stage code of commit 091f37d) on the mend's routed database
(``build/flow/mend.odb``) with the base's constraints and sign-off's
parasitics of its final database (``--only parasitics`` on
``build/final_mend``, which ``make`` filled from mend.odb with the same
DEF, byte for byte, as signoff-5's ``build/final``), 12 threads.

signoff-5 had left 35 pins over 1.5 ns, nearly all on the nets of buffers
that the first round's ``repair_design`` had added on placement
estimates. This round adds no buffer of that kind (``ECO_SLEW_REPAIR =
upsize``):

- the driver of each net over 1.4 ns takes the next larger size, in up to
  five rounds, judged on the extracted wires that the net keeps;
- a net still over 1.5 ns whose driver has no larger cell gets repeaters at
  most 300 um apart (the resizer's repair of that net alone), with no
  buf_1, buf_2, clkbuf_1, clkbuf_2 or delay cell;
- hold at every corner to 0.05 ns, and setup by sizing alone to 0.1 ns.

A first start with sizing alone (the stage before the repeaters were added,
not committed) was stopped after its repair: the buf_16 ``wire16351`` that drives
``net16344`` has no larger size, and the net's 20 pins stayed at 1.75 to
1.85 ns. Read with signoff-5's parasitics, that buf_16 sits at x 696, y
1125 um and drives 602 fF of wire (684 fF in all) to 13 gates of
``u_bank_1`` at x 70 to 130 um, to buffers at x 107, y 249 and x 82, y 18
um, and to a buffer beside u_bank_0's SRAM; its own output slew is 0.834
ns and the far pins read 1.82 ns, so the wire, not the driver, is the
cause.

The repair
----------

::

    mend2 before, slow: setup wns 0.002 ns, tns 0.000 ns; hold wns 0.308 ns, tns 0.000 ns; 35 pins over the slew limit
    mend2 before, typical: setup wns 3.371 ns, tns 0.000 ns; hold wns 0.111 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2 before, fast: setup wns 4.029 ns, tns 0.000 ns; hold wns 0.047 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: slew round 1, 14 drivers upsized
    mend2: slew round 2, 1 drivers upsized
    mend2: slew round 3, 0 drivers upsized
    mend2: net16344 buffered again, repeaters at most 300 um apart
    [INFO RSZ-0055] Inserted 8 buffers in 1 nets.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO RSZ-0051] Resized 15 instances: 15 up, 0 up match, 0 down, 0 VT
    mend2 after, slow: setup wns 0.051 ns, tns 0.000 ns; hold wns 0.308 ns, tns 0.000 ns; 1 pins over the slew limit
    mend2 after, typical: setup wns 3.371 ns, tns 0.000 ns; hold wns 0.133 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2 after, fast: setup wns 4.029 ns, tns 0.000 ns; hold wns 0.056 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: 10 cells added, 28 resized, 14 moved, 0 removed, of 140410 in the base

"Before" counts pins against 1.5 ns, "after" against the 1.4 ns target:
the one pin left is on the net of ``u_ingest/seed_word_q[54]`` (an
sdfxtp_4, no larger cell), at 1.40 ns. The setup repair, by sizing only,
reached +0.051 ns of its 0.1 ns aim (RSZ-0062); the paths through the eight
repeaters are read on placement estimates.

The route, and the loss of the first try's database
---------------------------------------------------

The die was routed again in detail along its kept global routes (the old
guides went back on 66 of the 67 rerouted nets). Markers after each pass:

::

    117775 85976 84334 30660 11313 5668 3379 2258 1729 1499 662 430 288 246 126 116 110 110 91 70 69 69 14 14 14 14 14 2 0

No marker after pass 28. From pass 22 the markers lay in one spot of the
crossbar, x 705 to 730 um and y 577 to 621 um: met1 and met2 shorts and
spacing among ``u_xbar`` nets. Antenna rounds:

::

    round  nets over the rule  diodes  guides put back  markers, pass 0 to the last pass
      1          98              310     109 of 135      3735 955 776 218 151 83 65 65 0
      2           7               61      10 of 13        405 103 53 33 28 28 0

No antenna net was left after the second round, and hold buffers were
0.10% of the cell area (79 buffers). The stage then wrote its database
and failed on its next line: the stage script had been edited during the
run (commit e339310 added the buffers beside drivers, which do not act
here, since no pin is over 1.5 ns after the repeaters), and openroad reads
its command file piece by piece, so after its last command it read the
shifted text (``invalid command name "ed_guides"``). make deleted the
database of the failed recipe. The run took 9,988 s. Stage scripts have
since been read whole before they start (``flow/openroad.sh``,
``flow/run.tcl``, commit 38c2c80).

Second try
----------

The same stage with the stage code of commit e339310 (unchanged since; the
buffers beside drivers included), started again on 12 threads at 08:30 UTC,
with no script edited during the run. Its log repeats the first try's: the
same repair lines (and ``0 slew buffers added``), the same markers after
each of the 29 passes, no marker after pass 28, and the same first antenna
round (98 nets, 310 diodes).

The second try took 10,345 s and wrote its database; its second antenna
round (7 nets, 61 diodes) left no antenna net, as the first try's did.
``make final gds views`` then filled it into ``build/final``.

signoff-6: the whole sign-off run on mend-2's final database
------------------------------------------------------------

``signoff run signoff/welland_tf.toml -j 8 --record`` at commit 4502ea8,
about 1,530 s. SIGNOFF FAIL: 27 checks pass, among them ``drc``, ``lvs``,
``routing``, ``antenna``, ``clocks``, ``rtl``, ``gatesim``, ``power`` (111.8
mW), ``ir`` and ``goals``; ``slack`` and ``electrical`` fail:

::

    fail slew/func/ss_100C_1v60: 3 pins over; worst wire16362/A 1.983 ns (at most 1.5), u_bank_1/_1950_/B 1.517 ns (at most 1.5)
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst max_length16363/X 514.5 fF (at most 495.3)
    fail setup/func/ss_100C_1v60: -1.6699 ns (at least 0), u_ingest/wr_base[0]$_DFF_P_/Q to u_bank_5/drop_full$_DFF_PN0_/D; 70 of 17391 endpoints miss, by 29.97 ns in all
    figures: ... cell_area_um2=7.7899e+05 wire_length_um=4.6016e+06 power_mw=111.85 period_ns=12 setup_slack_ns=-1.6699 hold_slack_ns=0.056703

The worst setup path (the run's ``timing/func/ss_100C_1v60/setup.rpt``)
runs from ``u_ingest/wr_base[0]`` through place13405 and wire16351 into
the repeaters that this round put on net16344: the first of them,
wire16361 (buf_6), drives 380 fF at 1.146 ns of slew and the next,
wire16360 (buf_8), takes 1.354 ns; six repeaters lie between wire16351 and
u_bank_5's buffer place13404, 3.76 ns in all. The repair had read these
nets on placement estimates and set setup at +0.051 ns. The slew and
capacitance pins left are on the same repeaters' nets, apart from
``u_bank_1/_1950_/B`` at 1.517 ns. Hold is met at every corner (+0.057
ns).

Own checks on the same build: scan shift (8 chains, 8,486 flops), four-state
reset, hold buffers (0.10%) and the floorplan targets pass; the clock report
misses trig_clk skew 0.608 ns and insertion 2.509 to 3.117 ns at ss, and
three SRAM clock pins at 0.210 ns at tt.

What it decided
---------------

- Sizing drivers on sign-off's parasitics worked: of signoff-5's 35 slew
  pins only the ones on the repeated net and one pin at 1.517 ns are left.
- Repeaters placed by the resizer's repair of one net, judged on placement
  estimates, are as wrong after the route as the first round's buffers
  were: the chain cost 1.67 ns of setup. Net16344 needs a topology that is
  judged on its routed wires, for example a buffer beside the far load
  cluster fed by one long wire from a strong driver, and read again after
  the route before a whole run.
