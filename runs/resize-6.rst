resize-6: the sizing stage on route-11, to its end, and signoff-7 on its final database
========================================================================================

``make resize`` at commit fc57385 on route-11's routed database, with
sign-off's parasitics of route-11's final database
(``build/signoff/welland_tf_route/parasitics``), 12 threads for the
routes. The stage's repair is that of resize-5 (``runs/resize-5.rst``),
line for line: setup -1.052 -> +0.200 ns at ss, hold +0.208, +0.079 and
+0.050 ns at ss, tt and ff, 117 cells upsized by setup repair, 84 clock
tree buffers resized, 2 SRAM clock buffers, 15 hold buffers and 3 slew
buffers. The stage then routed the die again:

::

    resize: 227 cells resized, 2 SRAM clock buffers, 3 slew buffers and 15 hold buffers added
    resize: 69 resized cells moved in legalization
    resize: old guides put back on 510 of the 514 nets routed again
    resize: 247 cells resized, 1054 diodes, old guides put back on 317 of 384 nets
    resize: 107625 nets with guides, the wires of 107209 routed nets removed, 0 nets kept with their wires
    resize: antenna round 1, 169 nets over the rule, 593 diodes, old guides put back on 205 of 234 nets, 1323 congested guides left unmarked
    resize: antenna round 2, 10 nets over the rule, 85 diodes, old guides put back on 20 of 26 nets, 361 congested guides left unmarked
    [INFO ANT-0002] Found 0 net violations.
    elapsed 15402.14 s, peak 11977000 kB

The detailed route of the whole die along the kept global routes started
at 118,552 markers and had none after pass 32 (about 3 h 15 min, the
passes after the eighth at about 10 minutes each, mostly on one thread);
the routes after the two antenna rounds had none after passes 14 and 6.
``make gds views`` then filled the database into ``build/final`` (410 s
with the views). The picture is ``runs/resize-6-layout.png``.

The final database holds 139,791 instances without fill: 107,230 logic
cells, 22,118 taps, 10,435 antenna diodes and 8 SRAMs.

signoff-7: the whole sign-off run on that database
--------------------------------------------------

Before it, ``signoff run --only parasitics,slack,electrical,clocks --out
build/signoff/probe_resize -j 8`` (459 s) gave the slack and electrical
items below, and ``signoff/pending`` was restated from them. Then
``signoff run signoff/welland_tf.toml -j 8 --record`` on the build of
commit 9d1acb1, beside CI and the own checks:

::

    OPEN  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -0.059102 ns (at least 0), u_ingest/wr_base[1]$_DFF_P_/Q to u_bank_3/drop_full$_DFF_PN0_/D; 1 of 17393 endpoints miss, by 0.0591 ns in all
    OPEN  electrical   15 of 19 items passed
          fail slew/func/ss_100C_1v60: 69 pins over; worst u_xbar/place13673/A 1.617 ns (at most 1.5), ANTENNA_182/DIODE 1.617 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 2 pins over; worst u_bank_6/rd_word[23]$_DFF_P_/Q 208.2 fF (at most 194.1), u_hyp/place9432/X 208.9 fF (at most 198.7)
          (the same two items fail in shift)
    PASS  clocks       16 of 16 items passed
    PASS  lvs          10 of 10 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 6 (all): rtl/reset_sync.sv:13: u_fab_reset.rst_n stuck at 1 in 'rst_n | scan_mode', in the logic of u_fab_reset.async_rst_n

Hold is met at every corner: +0.210 ns at ss, +0.061 at tt and +0.040 at
ff. Port skew is 0.140 ns for trig_clk and 0.073 ns for fab_clk at ss, and
clock pin slew 136 ps at tt. The worst setup path runs from the sdfxtp_4
``u_ingest/wr_base[1]`` (222 fF, 1.46 ns) through the placement buffers
place13184 (buf_12, 383 fF), ``u_bank_3/place13183`` (buf_4, 206 fF, 1.65
ns) and ``u_bank_3/place13182`` (buf_2) and 18 cells in bank 3 to
``drop_full``.

Own checks on the same build (``make own-checks``): scan shift (8 chains,
8,486 flops), four-state reset, hold buffers (0.12%) and the floorplan
targets (utilization 45.7%, band 52.5%, bank registers at most 34.6 um
from their dout1 pins) pass; the clock report misses trig_clk skew 0.892
ns and insertion 2.462 to 3.354 ns at ss, and u_bank_2's SRAM clk0 at
0.178 ns of slew at tt.

What it decided
---------------

- The sizing stage's repair, judged on the route's parasitics, lost 0.259
  ns of setup and left 69 pins over 1.5 ns once the stage had routed the
  die again: the final database needs the mend round on sign-off's
  parasitics of this database (``make mend``), which sizes drivers and
  setup paths and routes the die again.
