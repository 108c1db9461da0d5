resize-5: the sizing stage's repair on route-11, stopped before its route
========================================================================

``make resize RESIZE_STOP=repair`` at commit a66bfc2 on route-11's routed
database, with sign-off's parasitics of its final database
(``build/signoff/welland_tf_route/parasitics``, made by ``make`` with
``signoff run --only parasitics``, 264 s). RESIZE_STOP=repair ends the
stage after its slew buffers and writes nothing, so this is a look at what
the repair reaches on the new chain before the stage's route of the whole
die (about 2 h 30 min), which did not fit in the time left. It is the
first run of three changes to the stage: hold buffers after the setup
sizing (9bd5573), capacitance violators among the pins whose drivers are
upsized, and buffers on the detailed wires of a net that the slew buffer
drives already (24dd113); its setup margin is 0.2 ns.

The stage's own lines (``build/flow/logs/resize.log``, 498 s):

::

    resize before, slow: setup wns -1.052 ns, tns -28.514 ns; hold wns -0.002 ns
    resize before, typical: setup wns 3.321 ns, tns 0.000 ns; hold wns -0.035 ns
    resize before, fast: setup wns 4.008 ns, tns 0.000 ns; hold wns -0.034 ns
    resize before: 232 pins over the slew limit
    clock pins: 2 SRAM clock pins given a buffer of their own
    clock balance: trig_clk, 84 tree buffers resized, sinks from 2.605 to 3.586 ns (derated); slacks -1.027/-0.002/-0.035/-0.030 ns
    resize: slew round 1, 39 drivers upsized
    [INFO RSZ-0051] Resized 117 instances: 117 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 15 hold buffers.
    resize after, slow: setup wns 0.200 ns, tns 0.000 ns; hold wns 0.208 ns
    resize after, typical: setup wns 3.312 ns, tns 0.000 ns; hold wns 0.079 ns
    resize after, fast: setup wns 4.006 ns, tns 0.000 ns; hold wns 0.050 ns
    resize after: 20 pins over the slew limit
    resize: 3 slew buffers added

The slew limit here is the stage's target of 1.4 ns. The 20 pins lie on
three nets whose drivers have no larger cell (``u_bank_5/read_addr[0]``
and ``u_ingest/seed_word_q[54]``, both sdfxtp_4, and the nor2_8
``u_bank_4/_2291_``), and each got a buf_16 beside its driver. No net was
driven by a buf_16 already, so no buffer went on a routed tree.

.. list-table::
   :header-rows: 1

   * - figure (sign-off's parasitics, flow's timer)
     - before
     - after the repair
     - resize-4's repair on route-10
   * - setup at ss
     - -1.052 ns, TNS -28.51 ns
     - +0.200 ns
     - -0.903 to +0.090 ns
   * - hold at ss, tt, ff (40 ps)
     - -0.002, -0.035, -0.034 ns
     - +0.208, +0.079, +0.050 ns
     - not repaired
   * - pins over 1.4 ns
     - 232
     - 20, on three nets given slew buffers
     - 12 slew buffers

Buffers on routed trees, a probe
--------------------------------

A probe script outside the project read route-11's routed database with the
same parasitics, set the production stepping's 1.0 ns slew limit (12,526
pins over it), and gave the first six of those nets whose driver is a
buf_8 or buf_16 buffers on their detailed wires (``buffer_routed_tree``,
200 fF, buf_16). Each of the six is a fan-out net of the fit core with 100
to 120 pins, about 1,100 um of routed wire and 610 to 660 fF in all; each
got three or four buffers, placed on its route, that drive 32 to 60 pins
each:

::

    probe: net14917, 1163 um routed, 233.1 fF of wire and 418.0 fF of pins, 4 buffers on its tree
    probe: tree_buffer_0 at 1000.7 542.5 drives 35 pins
    probe: tree_buffer_1 at 1045.3 588.0 drives 33 pins
    probe: tree_buffer_2 at 1044.0 605.4 drives 32 pins
    probe: tree_buffer_3 at 1108.8 664.2 drives 34 pins
    ...
    probe: 20 buffers on 6 nets

Nothing was timed, legalized or routed after the buffers went in.

What it decided
---------------

- The sizing reaches its 0.2 ns margin and the hold buffers clear hold at
  every corner, so the stage is run to its end next (``make resize``), and
  sign-off's slack, electrical and clock checks on its final database then
  show whether the mend rounds are still needed.
- The trig_clk sinks arrive at up to 3.586 ns at ss with the 5% derate
  (about 3.42 ns without it), later than route-10's 3.169 ns, and the
  balance found no cell that brings the ten latest leaf buffers (all
  clkbuf_16) within its 3.092 ns target. The specification's 3.0 ns
  insertion stays missed on this chain.

Not run: the stage's route and antenna rounds, and sign-off on any result
of this stage.
