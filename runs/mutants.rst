Mutants
=======

``signoff run --only mutants`` on the bench of commit 93bc4f9 (RTL 32ce60e)
caught 29 of 30 mutants in the draw over all modules (bar 26) and 20 of 20 in
control logic (bar 14), in 200 s on four threads. ``make test`` on commit
cb3589b, with the eight-stage solver, gave the same counts and the same
survivor in 269 s, and coverage of 973 of 973 lines and 339 of 339
branches.

The one survivor, mutant 27, takes the reset away from ``inc_abandon`` in
``turn_assign``. Its next value is 0 whenever the synchronized trigger reset
is low, because every term feeding it is gated by flops that the reset holds
(``issuing``, ``res_valid``), and the reset synchronizer keeps the reset low
for at least two ``trig_clk`` edges. The ABANDONED counter shares that reset,
so no output can differ unless a reset passes without any clock edge.

signoff-7 (``signoff run signoff/welland_tf.toml -j 8 --record`` on the
build of commit 9d1acb1, RTL 801f204) passed ``mutants`` with one survivor
in the draw over all modules: mutant 6, ``u_fab_reset.rst_n`` stuck at 1 in
``rst_n | scan_mode`` (rtl/reset_sync.sv), so that the fabric side's
synchronized reset never asserts. Since 801f204 that reset holds only the
AHB-Lite slave's ``trig_up`` flop (the bus state takes ``fab_rst_n``
itself), which then follows ``trig_rst_n`` through the fabric reset instead
of reading 1. The bus state is idle throughout the fabric reset and at
the first edge after it, and in idle ``trig_up`` is not read. The
synchronizer releases after the second edge, so an access whose address
phase that edge samples is the only one that can read a held ``trig_up``
at the third edge; but at the second edge the address decode refuses the
access where ``trig_rst_n`` is low (ERROR, which does not read
``trig_up``), and where it is high the mutant's ``trig_up`` loads 1 as
well. By this reading no output differs, as for mutant 27.

signoff-8 (the same command on the build of commit 7614745, the same RTL)
drew the same survivor, 29 of 30 caught and 20 of 20 in control logic.

``make mutant-proof`` proves it (``tb/mutant6_equiv.sv``,
``tb/mutant6_equiv.sby``): two copies of ``reset_sync`` and ``ahb_slave``
share every input, the mutant's synchronizer has its ``rst_n`` tied to 1,
and every output of the slave is asserted equal in both. From a fabric
reset, with the registers that have no reset starting equal, and under the
assumption that the master starts no transfer at the first edge after the
release (the integration notes hold it in reset with ``fab_rst_n``),
SymbiYosys's ``abc pdr`` proves the assertions for every input sequence
(task ``prove``). The cover task reaches a register access that completes
with OKAY after the reset, so the assumptions leave the bus working; the
same proof without the master's assumption (task ``free_master``) fails at
step 5 on ``ahb_hreadyout`` and ``ahb_hresp``: a transfer sampled at the
first edge reads the held ``trig_up`` where the mutant's has loaded a low
``trig_rst_n``. So no test of the bench, whose master follows the
integration notes, can tell the mutant from the design.

The survivors of the earlier draw on RTL 5d66b0b now have tests:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - caught by
   * - 4
     - the allocation term of a valid bit in ``hit_bank`` stuck at 1
     - ``+test=framing,fill``: every bin and layer of both halves filled in
       each bank, plus a third hit into each, so DROP_FULL must read exactly
       1024
   * - 26
     - bit 9 of the low Z1 Nt partial product stuck at 0 in C
     - ``+test=full,lanes,exact_fit``: zero prior weight and radii within
       three units, so that the determinant is below 100 and that bit moves
       chi2 in at least 4 of 16 tracks
   * - 96
     - ``last_r4`` in ``fit_lane`` loses its reset
     - changes no output, by the same argument as mutant 27 (its next value is
       ``in_valid & in_last``, and the lane's valid input is held in reset);
       not in the current draw
   * - 99
     - the predictor's stage-2 advance stuck at 1
     - ``+test=conflict,conflict_turns,deadline``: each turn wins in some
       lane with two windows in every slot and path lengths below the clamp
   * - 108
     - the same-cycle clear term of the allocation check stuck at 0
     - ``+test=framing,fill``: a waiting clear meets a hit into a full bin and
       layer, then a second hit with another weight
   * - 16
     - bit 3 of a full adder's carry inverted in lane 1's layer z prediction
       (``hyp_gen``, the carry-save form of 990fe49)
     - ``+test=full,lanes,exact_fit`` with ``tests/cases/rounding.vec``
       (written by ``tb/rounding_case.py``): 24 seeds whose final hypothesis
       puts t_ref * s within 16 of a multiple of 1024 on some layer, with a
       pair of hits one unit either side of z_pred there, so that z_pred one
       off changes at least four tracks for each lane and direction

``signoff run --only lock,design,bench,coverage,mutants`` on RTL 33c085e with
that case caught 30 of 30 and 20 of 20, with coverage of 1,051 of 1,051 lines
and 357 of 357 branches; the run ``+test=full,lanes,exact_fit`` takes about
0.4 s of the bench's 8.8 s. The same bench with the mutant put into a copy of
the RTL by hand reported four wrong tracks (tan_lambda one or two units off)
and BENCH FAIL.
