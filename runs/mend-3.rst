mend-3: the base's last fixes on resize-6's routed database
==========================================================

``make mend`` at commit 9131639: the ECO stage (``flow/eco.tcl``,
``ECO_OUTPUT = mend``) on the sizing stage's routed database of route-11
(``build/flow/resize.odb``, resize-6) with the base's constraints and
sign-off's parasitics of its final database (``--only parasitics`` on
``build/final_resize``, which ``make`` filled from resize.odb first: 161 s
and 384 s), 12 threads. The slew repair is ``MEND_SLEW_REPAIR = upsize``:
the driver of each net over 1.4 ns or over its capacitance limit takes the
next larger size, no buffer is added unless a driver has no larger cell
and its net is over 1.5 ns; hold is repaired to 0.05 ns at every corner
and setup by sizing alone to 0.1 ns.

signoff-7 had read 69 pins over 1.5 ns and 2 pins over their capacitance
limit on four nets whose drivers all have a larger cell (an sdfxtp_2 in
``u_bank_6``, buf_2 drivers in ``u_bank_7/u_sram`` and ``u_hyp``, a buf_6
in ``u_cfg``), read with signoff-7's parasitics before the run; and setup
-0.059 ns on one endpoint.

The repair
----------

::

    mend before, slow: setup wns -0.059 ns, tns -0.059 ns; hold wns 0.210 ns, tns 0.000 ns; 69 pins over the slew limit
    mend before, typical: setup wns 3.249 ns, tns 0.000 ns; hold wns 0.061 ns, tns 0.000 ns; 0 pins over the slew limit
    mend before, fast: setup wns 3.959 ns, tns 0.000 ns; hold wns 0.040 ns, tns 0.000 ns; 0 pins over the slew limit
    mend: slew below u_bank_0/read_addr[5]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) has no larger cell
    mend: slew below u_bank_4/read_addr[0]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) has no larger cell
    mend: slew round 1, 13 drivers upsized
    mend: slew round 2, 0 drivers upsized
    mend: 0 buffers on routed trees
    mend: 0 slew buffers added
    [INFO RSZ-0032] Inserted 3 hold buffers.
    [INFO RSZ-0051] Resized 6 instances: 6 up, 0 up match, 0 down, 0 VT
    mend after, slow: setup wns 0.107 ns, tns 0.000 ns; hold wns 0.210 ns, tns 0.000 ns; 30 pins over the slew limit
    mend after, typical: setup wns 3.249 ns, tns 0.000 ns; hold wns 0.102 ns, tns 0.000 ns; 0 pins over the slew limit
    mend after, fast: setup wns 3.959 ns, tns 0.000 ns; hold wns 0.053 ns, tns 0.000 ns; 0 pins over the slew limit
    mend: 3 cells added, 19 resized, 13 moved, 0 removed, of 139791 in the base

"Before" counts pins against 1.5 ns and "after" against the 1.4 ns
target: the 30 pins left lie on the nets of the two sdfxtp_4 read address
flops, the largest at 1.44 ns (``reports/mend_slew_pins.rpt``). No pin is
left over its capacitance limit (``reports/mend_capacitance.rpt`` is
empty).

The route
---------

The die was routed again in detail along its kept global routes (the old
guides went back on 58 of the 67 nets routed again; 107,561 nets' wires
removed). Markers after each pass:

::

    118585 89873 84422 31358 11048 4691 2697 1796 1402 851 335 132 119 79 62 59 59 96 11 9 8 8 0

No marker after pass 22. Passes 9 to 11 took 11 to 13 minutes each (one
reading of ``top`` during pass 11 showed the stage at about 190% of one
core, of its twelve threads); the later passes were shorter.
Antenna rounds:

::

    round  nets over the rule  diodes  guides put back  markers, pass 0 to the last pass
      1          129             402      160 of 178      4780 1089 954 273 163 114 76 55 51 51 35 35 0
      2            1              27        7 of 9         330 29 14 0

No antenna net was left after the second round (``Found 0 net
violations``), and hold buffers are 0.12% of the cell area (97 buffers).
The stage took 12,936 s, ``make mend`` 13,483 s in all. ``make final``
(120 s) and ``make gds views`` (230 s) then made the final database and
the hand-off set in ``build/final``: 140,223 instances without fill
(107,233 logic cells, 22,118 taps, 10,864 antenna diodes, 8 SRAMs). The
flow's own extraction there reads setup +0.087 ns at ss and hold -0.004
ns at ff (signoff-7's build read -0.049 ns there, and +0.040 ns at
sign-off). The picture is ``mend-3-layout.png``.

The probe
---------

``signoff run signoff/welland_tf.toml --only
parasitics,slack,electrical,clocks --out build/signoff/probe_mend -j 8``
(369 s): no pin over 1.5 ns in either mode at any corner, so the two
pending slew rows of signoff-7 were stale (the run failed on them) and are
removed; ``clocks`` passes; and

::

    fail setup/func/ss_100C_1v60: -0.025962 ns (at least 0), g_lane[0].u_lane/z_lo_r5[4]$_SDFF_PN1_/Q to g_lane[0].u_lane/kept_z[1]$_DFFE_PP_/D; 1 of 17394 endpoints miss, by 0.02596 ns in all
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 29.18 fF (at most 27.56)
    fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 28.59 fF (at most 27.56)

and the same capacitance pin in shift mode. The new worst setup path
starts at ``z_lo_r5[4]``, an sdfxtp_2 that the repair did not size,
whose Q drives 142.7 fF at 1.11 ns of slew and 1.459 ns of delay; the
mend had read +0.107 ns on the sizing stage's parasitics before its own
route. The SRAM pin's net (``u_bank_6/read_data[28]``) holds a diode and
the clkbuf_2 ``u_bank_6/wire16106``, the same cells as in resize-6's
final database, where the pin was within its limit: the route changed
the net's wire. The pending rows were restated to these items before the
whole run.

signoff-8: the whole sign-off run on mend-3's final database
------------------------------------------------------------

``signoff run signoff/welland_tf.toml -j 8 --record`` at commit 7614745
on ``build/final``, 2,230 s. SIGNOFF OPEN: 27 checks pass, among them
``routing``, ``drc``, ``lvs``, ``antenna``, ``clocks``, ``rtl``,
``gatesim``, ``power`` (111.3 mW), ``ir`` (0.027% on VDD, 0.030% on VSS),
``mutants`` and ``goals``; ``slack`` and ``electrical`` are open, each only
on its rows in ``signoff/pending``, with the probe's figures:

::

    fail setup/func/ss_100C_1v60: -0.025962 ns (at least 0), g_lane[0].u_lane/z_lo_r5[4]$_SDFF_PN1_/Q to g_lane[0].u_lane/kept_z[1]$_DFFE_PP_/D; 1 of 17394 endpoints miss, by 0.02596 ns in all
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 29.18 fF (at most 27.56)
    fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 28.59 fF (at most 27.56)
    figures: ... cell_area_um2=7.7727e+05 wire_length_um=4.5924e+06 power_mw=111.32 period_ns=12 setup_slack_ns=-0.025962 hold_slack_ns=0.058667

Hold: +0.189 ns at ss, +0.111 at tt, +0.059 at ff. Port skew 0.143 ns
(trig_clk at ss), clock pin slew 138.8 ps at tt. The mutant draw has the
same one survivor as signoff-7 (mutant 6), which ``make mutant-proof``
proves to change no output (``mutants.rst``).

Own checks (``make own-checks`` on the same build, before the run): scan
shift (8 chains, no mismatch), four-state reset and hold-buffer area
(0.12%) pass; the floorplan check passes (utilization 45.8%, band 52.5%,
bank registers at most 53.4 um from dout1); the clock report misses
trig_clk skew 0.906 ns and insertion 2.451 to 3.357 ns at ss, and
u_bank_2's SRAM clk0 at 0.185 ns of slew at tt.

What it decided
---------------

- Sizing drivers on extracted wires, without buffers, cleared all 69 slew
  pins and both capacitance pins of signoff-7, and the route left no new
  slew pin; FINAL_FROM = mend is kept.
- The route after the repair again moved setup by more than the margin:
  +0.107 ns before it, -0.026 ns at sign-off (0.133 ns), on a path that
  the repair had not touched. The next round (``make mend2``, on sign-off's
  parasitics of this database) sizes that start flop; its setup margin of
  0.1 ns is below this shift.
- An SRAM output pin over its capacitance limit has no driver to size:
  ``upsize_slew_drivers`` skips macro drivers, and no stage mends such a
  net. It stays open.

The second round's repair, to global routing
--------------------------------------------

``make mend2 ECO_STOP=groute`` at commit 8bcd474 (824 s in all): ``make``
filled mend-3's routed database into ``build/final_mend`` (134 s) and
extracted it with ``--only parasitics``, and the stage repaired on those
parasitics and stopped after its incremental global route
(``build/flow/mend2_groute.odb``; no detailed route):

::

    mend2 before, slow: setup wns -0.026 ns, tns -0.026 ns; hold wns 0.189 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: slew below u_bank_4/read_addr[0]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) has no larger cell
    mend2: slew below u_bank_6/u_sram/u_macro (sky130_sram_1kbyte_1rw1r_32x256_8) has no larger cell
    mend2: slew round 1, 6 drivers upsized
    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    mend2 after, slow: setup wns 0.167 ns, tns 0.000 ns; hold wns 0.189 ns, tns 0.000 ns; 1 pins over the slew limit
    mend2 after, fast: setup wns 3.962 ns, tns 0.000 ns; hold wns 0.059 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: 0 cells added, 34 resized, 18 moved, 0 removed, of 140223 in the base
    mend2: old guides put back on 103 of the 106 nets routed again

Setup sizing reached +0.167 ns of its 0.2 ns aim, and the pin left over
the 1.4 ns target is on the net of an sdfxtp_4 with no larger cell. The
SRAM pin over its capacitance limit is reported as a driver with no larger
cell and is left as it is: the round does not mend it.
