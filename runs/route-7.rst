route-7, signoff-2, repair-1 to repair-3 and signoff-3: the routed base and its repair
=====================================================================================

route-7
-------

``make route`` at commit 6ffec4e on groute-17's database (RTL 3ed818a), on
twelve threads, with the antenna rounds taken out of the route stage. The
router repeated route-6 pass for pass, since both ran on the same database
and thread count, and ended with no marker after its 22nd pass; the stage
took 6,373 s (1 h 46 min), pin access and the antenna check included.
Markers after each pass, from ``scripts/route_passes.py``:

::

    pass  markers  elapsed
       0   104851     11.2 min
       1    77664     10.7 min
       2    73059      9.8 min
       3    24097     11.5 min
       4     7859      6.2 min
       5     3780      4.5 min
       6     2625      3.3 min
       7     1882      2.8 min
       8     1126      7.4 min
       9      836      5.4 min
      10      430     11.2 min
      11      305      5.6 min
      12      162      3.8 min
      13      127      3.2 min
      14       37      3.1 min
      15       17      0.1 min
      16       17      0.1 min
      17       17      1.6 min
      18       10      0.1 min
      19        9      0.1 min
      20        9      0.0 min
      21        0      1.0 min

Wire 4.54 m (met1 1.80 m, met2 1.42 m, met3 1.09 m, met4 0.23 m), 780,861
vias. The check after routing found 238 nets and 354 pins over the antenna
rule, as in route-6.

Decided: the stage writes its database as soon as the router ends, and the
antennas move to the repair stage. In route-6 one antenna round (1,182
diodes, then the router from its first pass) had run 1 h 32 min and still
left 245 markers, about as long as the route itself, and a timing repair
on the routed database would have cost one more such route.

repair-1
--------

``make repair`` on route-7 (commits 8b0bf76 and 1e86093). Three starts
failed before the present one, each for a cause that the stage now handles:

- Extraction in the stage's own session rewrote the wires that it read:
  a check of ten nets found no non-orthogonal step before
  ``extract_parasitics`` and 164 after it, and the detailed router then
  stopped on 78 such steps (DRT-1010). Extraction now runs in a process of
  its own (``flow/extract.tcl``).
- The SPEF reader took the nodes of the 357 tree nets that share their
  buffer's name for instance pins (STA-1652), so the clock nets were read
  without parasitics. On those figures hold read -0.267 ns at ss; with the
  nets renamed first it reads +0.216 ns. The own clock report made on the
  same unrenamed parasitics (trig_clk skew 0.864 ns at ss, 0.163 ns of slew
  at tt on bank 7's clk1) is void for the same reason.
- The detailed router stopped on a pin without an access point (DRT-1231),
  on the RESET_B pins of u_bank_5/valid_q[141] and u_bank_0/valid_q[99],
  whose nets the repair had not touched. The route now removes the named
  net's wires and starts again (``flow/droute.tcl``); it passed on its
  third start.

On route-7's extracted parasitics (flow rules, nets renamed), before repair:

::

    before repair, slow: setup wns -0.984 ns, tns -256.019 ns; hold wns 0.216 ns
    before repair, typical: setup wns 4.157 ns, tns 0.000 ns; hold wns 0.123 ns
    before repair, fast: setup wns 4.466 ns, tns 0.000 ns; hold wns 0.044 ns

The worst setup endpoints are the valid bits of the banks (u_bank_2's
valid_q from the ingest's write base), 975 endpoints in all. The clock
survey at tt listed 348 clock pins over 0.13 ns below 37 drivers, the worst
0.163 ns; 33 were upsized and four were clkbuf_16 already (0.132 to
0.137 ns). The stage then inserted 883 diodes on the detailed wires,
repaired slew and capacitance, setup with 0.1 ns of margin and hold at every
corner:

::

    after repair, on the extracted parasitics and estimates for new wires, slow: setup wns 0.070 ns, tns 0.000 ns; hold wns 0.217 ns
    after repair, on the extracted parasitics and estimates for new wires, typical: setup wns 4.157 ns, tns 0.000 ns; hold wns 0.135 ns
    after repair, on the extracted parasitics and estimates for new wires, fast: setup wns 4.466 ns, tns 0.000 ns; hold wns 0.056 ns
    repair: 288 cells added or resized, 723 nets to route again

New wires are estimated from wire-load models (EST-0027) until the stage's
route is extracted, so these figures stand only until then.

repair-1's detailed route then stalled. Its markers after each pass:

::

    pass  markers  elapsed
       0    37523      2.7 min
       1    22339      1.8 min
       2    21649      1.1 min
       3    18987      3.3 min
       4    18375      2.5 min
       5    18301      2.1 min
       6    18240      1.6 min
       7    18147      1.9 min
       8    18089      3.8 min
       9    18047      5.5 min

Between pass 6 and pass 9 only 141 of about 12,000 marker lines of the
report changed. 10,000 are shorts and 2,308 metal spacing, spread over the
band and the columns, and the nets named most are crossbar, bank and
configuration nets, with 779 against VDD and VSS. The router kept the wires
of the nets that the stage had not touched, and the markers where those
wires meet the pins of new, resized and moved cells and diodes did not
clear. The run was stopped after pass 9.

Decided: the repair stage also routes again every net whose li1 or met1
wires or vias pass within 0.2 um of such a cell (``nets_over_cells`` in
``flow/droute.tcl``), and the final database comes from the route stage
until a repair route converges.

repair-2
--------

``make repair`` at commit 9f4ce46, the same repair as repair-1 with 2,547
nets routed again, 1,824 of them for their wires over the changed cells. The
route stopped once more on u_bank_0/valid_q[99]'s RESET_B (DRT-1231) and
went on after its net's wires were removed. Markers after each pass:

::

    pass  markers  elapsed
       0    76281      4.8 min
       1    47462      2.9 min
       2    44836      2.6 min
       3    36087      5.8 min
       4    33249      4.3 min
       5    32681      3.9 min
       6    32304      3.2 min

The count fell by under 2% a pass from pass 4, against route-6's first
route, which was under 8,000 after pass 4, and the run was stopped after
pass 6. Rerouting the nets over the changed cells cleared the fixed
conflicts of repair-1, but the 2,547 nets, guided by global routes made for
the old wires, still had to pass between the wires that the router kept.

Decided: the next repair (repair-3, commit 558884e) reads sign-off's
parasitics of the route stage's final database instead of the flow's own
extraction, repairs setup with 0.15 ns of margin, and routes the whole die
again from global routing, with antenna repair at global routing as in the
global-route stage (``REPAIR_REROUTE = all``). That costs about as long as
route-7, but route-7 showed that such a route converges.

signoff-2
---------

``signoff run signoff/welland_tf.toml -j 8 --record`` at commit 4b44870 on
the final database filled from route-7, 24 min: SIGNOFF FAIL. 22 checks
pass, among them ``routing``, ``drc`` and ``lvs``, which failed only because
``signoff/pending`` still held rows for them (removed since), and ``rtl``
on the routed netlist (25 of 26,042 points on random cycles). Open:

::

    OPEN  antenna      238 nets break an antenna rule: net15156 on met1 at u_ahb/_347_/A1 (ratio 425.71, at most 400.00), net15166 on met3 at output15166/A (ratio 651.22, at most 400.00), ...
    OPEN  electrical   slew/func/ss_100C_1v60: 48 pins over; worst u_bank_2/_2986_/A 1.637 ns (at most 1.5); capacitance: 5 pins over; worst u_bank_2/place11546/X 212.4 fF (at most 198.7)
    OPEN  slack        setup/func/ss_100C_1v60: -1.6126 ns (at least 0), u_ingest/wr_base[3]$_SDFF_PP0_/Q to u_bank_2/valid_q[72]$_DFF_PN0_/D; 1617 of 17391 endpoints miss
    OPEN  clocks       slew/func/tt_025C_1v80: 152.91 ps (at most 150), u_cfg/g_eloss[12].eloss_q[7]$_DFF_PN0_/CLK; 4 of 8486 pins over

Hold is met at every corner (+0.055 ns), power is 110.7 mW and the static
drop passes. Sign-off's setup at ss is 0.63 ns worse than the flow's own
extraction of the same database (-0.984 ns), so a repair on the flow's
extraction with 0.1 ns of margin, as in repair-1 and repair-2, still leaves
about -0.5 ns at sign-off. The worst path runs from the ingest's write base
through three buf_4 repeaters of over 200 fF each (3.7 ns together) and 14
cells in bank 2 to a valid bit.

The own checks on the same build: scan shift passes on all eight chains,
hold buffers are 0.09% of the cell area, the floorplan check passes but
for utilization (44.2% on the routed database, against 45% to 47%), the
clock report misses trig_clk skew (0.556 ns at ss), insertion (3.194 ns)
and clock pin slew at tt (0.163 ns at bank 7's clk1, 5 pins), and the
four-state check cannot run: Icarus Verilog rejects the solver's
initialized automatic variable and, once that is split, its variable
indexes into packed two-dimensional arrays, both from 2e75caf.


repair-3 and signoff-3
----------------------

``make repair`` at commit 558884e, twelve threads, 6,405 s. On sign-off's
parasitics of route-7's final database the stage read setup -1.613 ns at
ss (as signoff-2 did), upsized 25 of 29 clock drivers listed at tt, and
repaired setup to +0.050 ns (121 resized, 2 buffers, 8 clones; hold +0.284,
+0.122 and +0.055 ns). It then removed the wires of all 106,561 routed nets
and routed again: global routing without overflow (met1 60.9%, met3 46.5%
of adjusted capacity), 2,934 more diodes in three antenna iterations with
31 violations left, setup -0.264 ns on global-route parasitics, and
detailed routing with no marker after 22 passes:

::

    pass  markers  elapsed
       0   103536      8.9 min
       1    76386      8.4 min
       2    72529      8.3 min
       3    23655     10.9 min
       4     7826      6.5 min
       5     3843      4.0 min
       6     2620      3.2 min
       7     1755      2.4 min
       8     1223      5.5 min
       9      962      8.3 min
      10      386      7.6 min
      11      255      5.1 min
      12      146      5.7 min
      13      109      2.9 min
      14       50      3.4 min
      15       29      0.1 min
      16       26      0.1 min
      17       26      1.7 min
      18        8      0.1 min
      19        7      0.0 min
      20        7      0.0 min
      21        0      3.6 min

``signoff run signoff/welland_tf.toml -j 8 --record`` on the final database
filled from repair-3 (commit 558884e, 25 min): SIGNOFF FAIL, 25 checks
pass, among them routing, drc, lvs, rtl and now clocks, which failed only
because ``signoff/pending`` still held its row (removed since). Open:

::

    OPEN  antenna      181 nets break an antenna rule: ... cfg_ack_rdata[3] on met2 at u_cfg/g_eloss[16].eloss_q[3]$_DFF_PN0_/SCD (ratio 881.79, at most 400.00) ...
    OPEN  electrical   slew/func/ss_100C_1v60: 31 pins over; worst ANTENNA_1444/DIODE 1.583 ns (at most 1.5)
    OPEN  slack        setup/func/ss_100C_1v60: -0.59084 ns (at least 0), u_ingest/wr_base[2]$_DFF_P_/Q to u_bank_5/valid_q[125]$_DFF_PN0_/D; 209 of 17391 endpoints miss

Hold +0.046 ns, power 111 mW, wire 4.55 m. Capacitance and clock pin slew
at tt now pass. Own checks on the same build: scan shift and hold-buffer
area (0.09%) pass; the clock report misses trig_clk skew (0.519 ns) and
insertion (3.253 ns) at ss; utilization is 44.8% against 45% to 47%; the
four-state check cannot run. The layout picture is
``runs/repair-3-layout.png``.

What limits setup now is that the repair is judged on the previous route's
wires, and routing the die again moves them: the repaired +0.050 ns came
back as -0.591 ns. A second round of the same stage on repair-3's own
sign-off parasitics, or a repair on detailed wires that converges, is the
next attempt; antennas need either a margin at global routing that covers
detailed routing's detours, or a post-route round.
