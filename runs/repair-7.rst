repair-7: the repair stage on route-10, and a look at sizing alone on route-10
=============================================================================

repair-7
--------

``make repair`` at commit 4a63d12 (``REPAIR_REROUTE = guides``, 12
threads) on route-10, with sign-off's parasitics of route-10's final
database (``--only parasitics``, passed in 229 s). Everything before the
detailed route read as repair-6's third attempt did:

::

    before repair, slow: setup wns -0.903 ns, tns -31.503 ns; hold wns 0.126 ns
    before repair, typical: setup wns 2.964 ns, tns 0.000 ns; hold wns 0.016 ns
    before repair, fast: setup wns 3.662 ns, tns 0.000 ns; hold wns -0.009 ns
    266 nets and 447 pins over the antenna rule, 935 diodes on the detailed wires
    after repair (estimates for new wires), slow: setup wns 0.001 ns; hold wns 0.237 ns
    after repair, typical: hold wns 0.131 ns; fast: hold wns 0.054 ns
    341 cells added or resized, 107,695 nets with guides

Legalization moved six resized cells by more than 20 um, five of them bank
output registers (u_bank_6/rd_word[29] by 36.1 um). The detailed route along
the kept global routes then ran:

::

    pass  markers   route-10
       0   116855   117207
       1    86842    88485
       2    82753    84250
       3    28347    29271
       4     9905    10815
       5     5040     5172
       6     3178     3018
       7     2245     2246
       8     1711     1736
       9     1425     1175
      10      785      390
      11      448      130
      12      373       58
      13      264       14
      14      233
      15      174
      16      174
      17      738      (route-10: 2 to 14 in passes 13 to 20, none after 21)
      18      177
      19       43
      20-25   28 to 27
      26-30   18 to 10
      31-35    9 to 5
      36        0

The first passes track route-10's, but from pass 9 the count falls far more
slowly, pass 17 raised it to 738, and the route reached no marker only after
pass 36, fifteen passes later than route-10. The stage took 9,806 s
(2 h 43 min) from its start and wrote ``build/flow/repair.odb``.
``check_antennas`` after the route found 181 nets and 286 pins over the
rule: the 935 diodes had been sized for route-10's wires, and the new route
does not keep them, as in repair-4 and resize-1. The sizing stage's diodes
before its own route and its antenna rounds after it are what mend these.

Sign-off's timing of repair-7
-----------------------------

The final database of repair-7 (fill, ``build/final`` with
``FINAL_FROM=repair``, picture ``runs/repair-7-layout.png``) was judged by
``signoff run --only slack,electrical`` (10 threads, 195 s):

::

    OPEN  slack        41 of 42 items passed
          fail setup/func/ss_100C_1v60: -1.871 ns, u_bank_6/read_addr[2]$_DFF_P_/Q to
               u_bank_6/read_valid$_DFF_PN0_/D; 8 of 17391 endpoints miss, by 4.074 ns in all
          hold: +0.068 ns
    OPEN  electrical   7 of 19 items passed
          fail slew/func/ss_100C_1v60: 65 pins over; worst u_xbar/place14037/A 4.182 ns,
               u_xbar/wire16379/X 4.18 ns (at most 1.5)
          fail capacitance/func/ss_100C_1v60: 16 pins over; worst u_xbar/wire16379/X 229.7 fF
               (at most 81.49)
          fail slew/func/tt_025C_1v80: 23 pins over; worst u_xbar/place14037/A 2.521 ns

The repair had read +0.001 ns with estimates for its new wires; on the
routed wires 8 endpoints miss by up to 1.871 ns, and the worst slew and
capacitance sit on repeaters that repair_design added in the crossbar
(wire16379 drives 230 fF). Their nets got new global routes and were
routed far longer than estimated, as in repair-4 (+0.303 ns repaired,
-0.810 ns at sign-off). The own clock report at ss on this database
(flow's extraction) read trig_clk insertion 2.524 to 3.105 ns and 0.581 ns
of skew, the SRAM clock pins at 2.653 to 3.024 ns.

Decided: the repair stage's new cells cost more than they mend on this
outline, while sizing alone on route-10 read +0.090 ns on sign-off's
parasitics (below). The next chain is route, then the sizing stage on the
route (``RESIZE_INPUT=route``, ``RESIZE_SPEF_DIR`` of the route) with the
few nets whose drivers have no larger cell buffered, then final.

Sizing alone on route-10
------------------------

The sizing stage (``flow/resize.tcl``) was run with ``RESIZE_STOP=repair``
on route-10's database as the repair stage reads it (its nets renamed as on
the final database, ``repair_input.odb``) and sign-off's parasitics of
route-10's final database, three threads, nothing written. It is the stage
that follows the repair stage in the chain; here it read the route directly:

::

    resize before, slow: setup wns -0.903 ns, tns -31.503 ns; hold wns 0.126 ns
    resize before, typical: hold wns 0.016 ns; fast: hold wns -0.009 ns
    resize before: 239 pins over the slew limit (1.4 ns, RESIZE_SLEW_TARGET)
    clock pins: 3 SRAM clock pins given a buffer of their own (clkdlybuf4s15_2; 0.138-0.170 to 0.065 ns at tt)
    clock balance: trig_clk, 10 tree buffers resized, sinks from 2.638 to 3.201 ns (derated; 2.617 to 3.328 before)
    resize: slew round 1, 42 drivers upsized
    repair_timing: 59 instances resized
    resize after, slow: setup wns 0.090 ns, tns 0.000 ns; hold wns 0.308 ns
    resize after, typical: setup wns 2.982 ns; hold wns 0.129 ns
    resize after, fast: setup wns 3.678 ns; hold wns 0.051 ns
    resize after: 44 pins over the slew limit

So on sign-off's parasitics of the routed database, sizing alone with the
tree's balance takes setup at ss from -0.903 to +0.090 ns and hold at every
corner to +0.051 ns or more, without the repair stage's 341 new and resized
cells. What it cannot mend is slew: 44 pins stay over 1.4 ns, five of
them over sign-off's 1.5 ns (worst 1.59 ns at u_bank_0's SRAM addr0[1],
then 1.57 ns at a u_hyp gate and 1.51 ns on u_ingest's seed_word_q[60]
net), below drivers that have no larger cell (sdfxtp_4 registers in u_ingest and u_cfg that
drive long nets, nor2_8 and nand3_4 gates in the banks). These numbers hold
for the stage's own timer with estimates on the three new SRAM clock nets;
no route followed.

The first try of this look stopped in the stage's slew round with
``invalid command name "NULL"``: the driver's name from the timer did not
find its instance in the database. The stage now takes the instance from
the timer's cell (``sta::sta_to_db_inst``), and the second try ran through.

Decided: the chain may drop the repair stage and its full detailed route
(about two hours) if the sizing stage reads the route stage directly and
buffers the few nets whose drivers have no larger cell. The stage now
renames the nets of the database it reads as the final database does (345
on route-10, none on a repaired database), and a third try of the look
with ``RESIZE_INPUT=route`` read route-10 itself with the same figures
before and after the SRAM clock buffers. The buffering and a run are still
to come; until then the chain stays route, repair, resize.
