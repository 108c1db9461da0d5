place-14 to groute-14: registers stored once, synthesis time, repair passes
===========================================================================

The rtl check
-------------

signoff-1's rtl check found registers of the RTL without a partner in the
netlist. Every one of them always equals another register (the solver's
lane delay line written as nine registers, the low bits of squares and zz
terms that equal the bits they are formed from, the drift offset's bit 0,
phi bits stored in two places, the products' repeated sign bits), so that
synthesis kept one flop where the RTL had two, and the check could not pair
the rest. Three of the crossbar's stage arrays were also turned into
memories by synthesis and renamed. Commit 33c085e stores each such register
once and packs the arrays. ``signoff run --only rtl`` with that RTL against
the placed netlist of the old one proved 8,333 of 8,363 next states and
passed the rest on its random runs; ``make test`` passed.

Synthesis time
--------------

Synthesis of 33c085e took 1,081 s instead of 189 s, 93% of it in ABC (989 s
against 131 s). The time is fit_solver's first ABC run, whose ``&fraig -x``
step went from 68 s to well over 400 s. Each of the three changes in
fit_solver alone, and each pair, synthesized in 55 to 98 s; only all three
together were slow, so no single construct is to blame. bd3fba7 keeps
``res_last`` as a register: synthesis 174 s, 103,312 cells. The rtl check
takes it as a merged register under ``[[retimed]]`` in
``signoff/welland_tf.toml``, and with that it passed on the placed netlist
of bd3fba7 (place-15), 31 of 25,429 compare points resting on its random
runs:

::

    FAIL  rtl          7 of 8 items passed, 176 s
            fail pending/*: nothing fails under the pending row welland_tf:rtl: remove the row
            note: not a full proof: 31 of 25429 compare points rest on 20000 random cycles

The pending row was removed.

Placement and routing of the new RTL
------------------------------------

.. list-table::
   :header-rows: 1

   * - run
     - RTL, settings
     - cells
     - placed WNS / TNS (ns)
     - after the tree
     - global route WNS / TNS (ns), ff hold
   * - place-14, cts-8, groute-13
     - 33c085e, four repair passes
     - 103,347
     - -0.761 / -4.708
     - -0.450 / -1.145
     - -1.529 / -35.46, +0.013
   * - place-15
     - bd3fba7, four repair passes
     - 103,312
     - -0.878 / -2.548
     - not run
     -
   * - place-16, cts-9, groute-14
     - bd3fba7, ten repair passes
     - 103,312
     - -0.389 / -0.724
     - -0.476 / -0.719
     - -0.961 / -18.93, +0.041

The worst placed endpoints of place-15 are five bits of one solver product
(``nt_s3`` to ``z1nt_12_s4``, -0.88 to -0.17 ns); the rest of the 400
endpoints that repair saw were within 0.12 ns. Ten passes of setup repair
took placement from 587 s to 606 s and the slack to -0.389 ns, so every
stage now runs ten. place-16's floorplan check: utilization 46.9%, band
density 54.3%, 8,307 scan flops, targets met; 12 density bins of 40 um over
65%, the densest 76.2%.

CI
--

``.ci/run`` from clean clones: at bd3fba7 it took 17 min 15 s (synthesis
307 s beside the tests, placement with four passes), and reproduced
place-15's figures. At 035e7e1, with ten passes, it took 16 min 20 s
(synthesis 326 s, placement 557 s) and reproduced place-16's figures.

Global routing of place-16 (groute-14, 611 s) converged with no overflow
(met1 62.8%, met2 41.9%, met3 49.7%, met4 16.3% of the adjusted resource)
and left 13 antenna nets. Its worst paths are the solver's stage-4 products
(``nt_s3`` to ``z1nt_0_s4``, -0.96 ns) and bank 7's SRAM read path into
``rd_word`` (-0.92 ns). Repair at global route raised the dense bins to 117
over 65% and 22 over 75%, the densest 95.9%. Detailed routing was not run
on it.
