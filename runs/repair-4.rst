repair-4, its sign-off probe and antenna-1: a second repair round, and antennas after routing
============================================================================================

All three ran on RTL 3ed818a, the design of route-7 and repair-3
(``runs/route-7.rst``), before the change of ``hit_bank`` at 86bd32f.

repair-4
--------

``make repair2`` at commit 4afb144, twelve threads, 7,468 s: the repair
stage run a second time (``REPAIR_INPUT = repair``, ``REPAIR_OUTPUT =
repair2``), on the parasitics that sign-off extracted from repair-3's final
database in signoff-3, with ``REPAIR2_REROUTE = guides``, an antenna margin
of 40% and a setup margin of 0.3 ns. The run's detailed route came from the
stage's code as it stood before ``droute_along_guides`` was moved into
``flow/droute.tcl`` in the same commit; the steps are the same.

On signoff-3's parasitics the stage read what signoff-3 read:

::

    before repair, slow: setup wns -0.591 ns, tns -40.243 ns; hold wns 0.272 ns
    before repair, typical: setup wns 4.005 ns, tns 0.000 ns; hold wns 0.106 ns
    before repair, fast: setup wns 4.397 ns, tns 0.000 ns; hold wns 0.046 ns

``check_antennas`` found 181 nets over the rule, as sign-off did, and
``repair_antennas`` on the detailed wires inserted 2,497 diodes, with one
GRT-0243 warning (nets that diodes cannot repair). Eight clock drivers had
a pin over 0.13 ns at tt; six were upsized. ``repair_design`` resized 57
cells and added 11 buffers; ``repair_timing`` upsized 77 cells, cloned 6,
swapped pins on 12 and added one buffer, and hold repair added two:

::

    after repair, on the extracted parasitics and estimates for new wires, slow: setup wns 0.303 ns, tns 0.000 ns; hold wns 0.272 ns
    after repair, on the extracted parasitics and estimates for new wires, typical: setup wns 4.005 ns, tns 0.000 ns; hold wns 0.116 ns
    after repair, on the extracted parasitics and estimates for new wires, fast: setup wns 4.397 ns, tns 0.000 ns; hold wns 0.051 ns

Legalization moved 2,653 cells (the largest move, 185.2 um, was a diode;
one resized cell moved over 20 um). The changed nets were routed again
globally, every other net kept its global route, and the whole die was
routed in detail along those guides, to no marker after pass 27:

::

    pass  markers  elapsed
       0   103194     11.1 min
       1    75981     10.9 min
       2    71350     11.2 min
       3    22899     13.1 min
       4     7660      6.3 min
       5     3695      3.8 min
       6     2183      2.7 min
       7     1716      2.5 min
       8     1110      5.8 min
       9      984      8.0 min
      10      388      4.3 min
      11      258      6.2 min
      12      152      6.5 min
      13       98     10.4 min
      14       81      0.3 min
      15       79      0.2 min
      16       79      0.1 min
      17      107      2.6 min
      18       35      5.7 min
      20       10      0.1 min
      21        5      0.0 min
      22        3      0.0 min
      23        3      0.1 min
      24        3      0.0 min
      25        3      0.6 min
      26        3      0.0 min
      27        0      3.5 min

(pass 19 is missing from the log's pass lines.) ``check_antennas`` then
found 133 nets over the rule. Of the 80 of them looked up by name in the
database, 50 had no diode, so their new wires differed from the ones the
diodes were sized for, and 30 had diodes that did not suffice (net12852
carries 41).

Sign-off probe of repair-4
--------------------------

``signoff run signoff/welland_tf.toml -j 8 --out build/signoff/probe_repair2``
on the final database filled from repair-4 (commit 4afb144, not recorded):
routing, lvs, rtl, clocks, hold, ir, power and 16 more pass. Open:

::

    OPEN  antenna      133 nets break an antenna rule: cfg_ack_rdata[5] on met2 at u_ahb/_377_/A0 (ratio 409.07, at most 400.00), cfg_slope[1] on met3 at u_turn/_1098_/B (ratio 643.72, at most 400.00), ...
    OPEN  electrical   slew/func/ss_100C_1v60: 45 pins over; worst u_bank_2/u_sram/u_macro/addr0[7] 1.734 ns (at most 1.5), clone16603/A 1.731 ns; capacitance: 2 pins over; worst u_bank_5/place13524/X 227 fF (at most 198.7)
    OPEN  slack        setup/func/ss_100C_1v60: -0.80974 ns (at least 0), u_ingest/wr_base[2]$_DFF_P_/Q to u_bank_6/valid_q[85]$_DFF_PN0_/D; 575 of 17391 endpoints miss

Setup came out 1.11 ns worse than the stage's own figure on signoff-3's
parasitics, and worse than signoff-3 itself. The worst path (excerpt of
``timing/func/ss_100C_1v60/setup.rpt``):

::

     6  279.3069    1.2314    1.6462    4.9043 ^ u_ingest/wr_base[2]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_4)
     7  410.1994    0.5086    0.7529    5.6572 ^ place13483/X (sky130_fd_sc_hd__buf_16)
     9  214.7448    0.6066    1.3628    7.0201 v u_bank_6/_1946_/Y (sky130_fd_sc_hd__inv_4)
     2  184.2752    1.0393    1.1537    8.1738 ^ u_bank_6/_2015_/Y (sky130_fd_sc_hd__nor2_8)
     ...
     1   90.6982    1.6659    1.3286   10.5288 ^ u_bank_6/wire16594/X (sky130_fd_sc_hd__clkbuf_1)
     ... 12 cells in u_bank_6 ...
                                      -0.8097   slack (VIOLATED)

The write base's register now drives 279 fF (185 fF in signoff-3), and a
clkbuf_1 that repair placed on a long net drives 91 fF at 1.67 ns of slew:
the nets that took diodes or new pins lost their extracted parasitics in
the repair and were timed on wire-load estimates (EST-0027), so the repair
could not see what it added.

Decided: the repair rounds on this layout are given up. Four of them
(repair-1 to repair-4) either did not route or moved the same paths, from
the ingest's write base through two 128-way selects and a 256-way decode
into every bank's valid bits, by 0.6 to 1.1 ns at sign-off. The cause is the
logic of that path, so it is removed in the RTL: ``hit_bank`` sets each pair
of valid bits from its own bits and a decode of the base (86bd32f, laid out
from place-19 on, ``runs/groute-18.rst``). The second round stays a stage
of the flow (``make repair2``) but is left out of the chain to the final
database.

antenna-1
---------

``make antenna`` at the same commit (``flow/antenna.tcl``, first version
of the stage) on repair-4's database, twelve threads: every placed cell
locked, ``repair_antennas -ratio_margin 20`` on the detailed wires, the
cells unlocked, and an incremental detailed route that joins the diodes to
the kept wires, two rounds. Round 1: 133 nets over the rule, 572 diodes,
no marker after pass 22:

::

    pass  markers  elapsed
       0     5050      1.4 min
       1     1232      0.9 min
       2      856      0.4 min
       3      239      2.1 min
       4      142      2.9 min
       5      105      1.9 min
       6      101      2.8 min
       7       76      1.4 min
       8       70      5.3 min
       9       70      5.3 min
      10       57      3.7 min
      11       57      0.2 min
      12       12      4.4 min
      13       10      0.1 min
      14       10      0.1 min
      15       10      0.1 min
      16        6      2.1 min
      17        6      0.6 min
      18        2      0.0 min
      19        2      0.0 min
      20        1      0.0 min
      21        1      0.0 min
      22        0      1.5 min

Round 2: 7 nets over the rule, 58 diodes, no marker after pass 7. The
stage ended with 2 nets over the rule (``rd_word[148]`` and
``u_bank_6/net16587``, side-area ratio 907 against 400), after 3,044 s in
all. A third round was not run; ``ANTENNA_ROUNDS`` is 3 from here on.

Unlike repair-1 and repair-2, whose incremental routes stalled near 18,000
and 32,000 markers, this route converged: no cell moved under the kept
wires, and only diodes were added. Decided: the post-route antenna stage
joins the flow after the repair stage's route (``ANTENNA_INPUT = repair``,
``FINAL_FROM = antenna``), with three rounds.
