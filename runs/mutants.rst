Mutant survivors
================

``signoff run --only lock,design,bench,mutants`` on RTL 5d66b0b passed both
bars (mutants 2 of 2 items, 308 s), with these survivors. Each needs a better
test; none has one yet.

.. list-table::
   :header-rows: 1

   * - mutant
     - place
     - change
     - likely reason, from reading the RTL (not yet confirmed by a run)
   * - 4
     - ``hit_bank.sv`` line 40
     - the allocation term of a valid bit stuck at 1
     - no run reads bank 0's affected word before it is written anyway
   * - 26
     - ``fit_solver.sv`` line 303
     - bit 9 of the low Z1 Nt partial product stuck at 0 in C
     - the chi2 difference stays below the rounding of the normalized
       division in every vector case
   * - 27
     - ``turn_assign.sv`` line 111
     - ``inc_abandon`` loses its reset
     - no run reads ABANDONED right after a reset in mid-fit
   * - 96
     - ``fit_lane.sv`` line 79
     - ``last_r4`` loses its reset
     - no run resets between a lane's last read and its close
   * - 99
     - ``hyp_gen.sv`` line 328
     - the predictor's stage-2 advance stuck at 1
     - the predictor's stage-2 values are only used when advanced
   * - 108
     - ``hit_bank.sv`` line 30
     - the same-cycle clear term of the allocation check stuck at 0
     - no case writes a hit into a half in the cycle of its clear while the
       first index is already used
