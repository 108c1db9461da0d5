mend-4: the second mend round on mend-3's routed database
=========================================================

``make mend2`` at commit 2dddc83: the ECO stage (``flow/eco.tcl``,
``ECO_OUTPUT = mend2``) on the first round's routed database
(``build/flow/mend.odb``, mend-3) with the base's constraints and sign-off's
parasitics of its final database (``build/signoff/welland_tf_mend``), 12
threads. As in mend-3, no buffer is added unless a driver has no larger
cell and its net is over 1.5 ns; setup is repaired by sizing alone, here
to 0.2 ns, since mend-3's route had moved its worst endpoint from +0.107
to -0.026 ns.

The repair
----------

::

    mend2 before, slow: setup wns -0.026 ns, tns -0.026 ns; hold wns 0.189 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2 before, fast: setup wns 3.962 ns, tns 0.000 ns; hold wns 0.059 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: slew below u_bank_4/read_addr[0]$_DFF_P_ (sky130_fd_sc_hd__sdfxtp_4) has no larger cell
    mend2: slew below u_bank_6/u_sram/u_macro (sky130_sram_1kbyte_1rw1r_32x256_8) has no larger cell
    mend2: slew round 1, 6 drivers upsized
    [INFO RSZ-0051] Resized 28 instances: 28 up, 0 up match, 0 down, 0 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    mend2 after, slow: setup wns 0.167 ns, tns 0.000 ns; hold wns 0.189 ns, tns 0.000 ns; 1 pins over the slew limit
    mend2 after, fast: setup wns 3.962 ns, tns 0.000 ns; hold wns 0.059 ns, tns 0.000 ns; 0 pins over the slew limit
    mend2: 0 cells added, 34 resized, 18 moved, 0 removed, of 140223 in the base

The one pin over the 1.4 ns target (``u_bank_4/place13760/A`` at 1.40
ns) is below the block's 1.5 ns. The SRAM pin ``u_bank_6`` dout1[28], over
its capacitance limit, has no larger cell, so it was left as it was.

The route
---------

The die was routed again in detail along its kept global routes (old
guides back on 103 of the 106 nets routed again; 107,522 nets' wires
removed). Markers after each pass:

::

    119121 88916 84347 29804 11079 5383 2868 1948 1518 1329 463 178 69 43 43 43 0

No marker after pass 17. Passes 9 to 12 took about 15 minutes each.
Antenna rounds:

::

    round  nets over the rule  diodes  guides put back  markers, pass 0 to the last pass
      1           91             272      113 of 131     3945 1163 997 223 61 39 39 0
      2            3              15        5 of 6        154 18 5 2 2 0
      3            1               1        1 of 1         60 2 0

No antenna net was left after the third round, and hold buffers are
0.12% of the cell area (97 buffers). The stage took 14,748 s. ``make final
gds views`` (292 s) then made the final database and the hand-off set in
``build/final``: 140,511 instances without fill (107,233 logic cells,
22,118 taps, 11,152 antenna diodes, 8 SRAMs). The flow's own extraction
there reads setup +0.194 ns at ss and hold -0.013 ns at ff. The picture is
``mend-4-layout.png``.

The probe
---------

``signoff run signoff/welland_tf.toml --only
parasitics,slack,electrical,clocks --out build/signoff/probe_mend2 -j 8``
(268 s): setup +0.102 ns at ss and hold +0.052 ns at ff, so the pending
setup row of signoff-8 was stale (the run failed on it) and was removed;
``clocks`` passes; the one item left is the SRAM pin:

::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 28.65 fF (at most 27.56)
    fail capacitance/func/tt_025C_1v80: 1 pins over; worst u_bank_6/u_sram/u_macro/dout1[28] 28.32 fF (at most 27.56)
    figures: period_ns=12 setup_slack_ns=0.10179 hold_slack_ns=0.05186

and the same in shift mode. The route moved the worst setup endpoint by
0.065 ns, from +0.167 to +0.102 ns. The capacitance rows of
``signoff/pending`` were restated to these figures before the whole run.

signoff-9: the whole sign-off run on mend-4's final database
------------------------------------------------------------

``signoff run signoff/welland_tf.toml -j 8 --record`` at commit 441b65c
on ``build/final``, 1,380 s. SIGNOFF OPEN: 28 checks pass, among them
``slack`` (every item, both modes, every corner), ``routing``, ``drc``,
``lvs``, ``antenna``, ``clocks``, ``rtl``, ``gatesim``, ``power`` (111.3
mW), ``ir`` (0.027% on VDD, 0.030% on VSS), ``mutants`` and ``goals``;
``electrical`` is open only on its four rows in ``signoff/pending``, with
the probe's figures. Hold reads +0.202 ns at ss, +0.103 at tt and +0.052
at ff; port skew is 0.138 ns (trig_clk at ss), clock pin slew 140.1 ps at
tt. The worst slew pin is ``u_bank_5`` addr1[2] at 1.453 ns. The mutant
draw has the same one survivor as signoff-7 and signoff-8 (mutant 6).

Own checks (``make own-checks`` on the same build, beside the probe): scan
shift (8 chains, no mismatch), four-state reset and hold-buffer area
(0.12%) pass; the floorplan check passes (utilization 45.8%, band 52.6%,
bank registers at most 53.4 um from dout1); the clock report misses, as on
mend-3:

::

    FAIL ss_100C_1v60 trig_clk insertion: 2.459 to 3.352 ns over 8420 sinks, limit 3.0 ns, spef
    FAIL ss_100C_1v60 trig_clk skew: 0.893 ns, limit 0.5 ns
    FAIL tt_025C_1v80 trig_clk clock pin slew: 0.176 ns at u_bank_2/u_sram/u_macro/clk0, 1 of 8474 pins over 0.15 ns

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-8 (mend-3)
     - signoff-9 (mend-4)
   * - setup at ss
     - -0.026 ns, 1 endpoint
     - +0.102 ns
   * - hold at ff
     - +0.059 ns
     - +0.052 ns
   * - SRAM dout1[28] capacitance at ss
     - 29.18 fF
     - 28.65 fF
   * - instances without fill
     - 140,223
     - 140,511
   * - antenna diodes
     - 10,864
     - 11,152
   * - trig_clk skew at ss (own clock report)
     - 0.906 ns
     - 0.893 ns

Not run on this build: the production ECO and its sign-off, and the
pin_mend stage.
