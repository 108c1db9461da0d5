Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input,
in a scratch copy, and failed as it should.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - model self-test (``python3 -m unittest``)
     - one bit of an expected track flipped in ``handover.vec``
     - ``AssertionError``: the file differs from ``model/gen_vectors.py``
   * - model self-test
     - RECIP's offset changed from 8 to 7 in the model
     - a solver figure and four vector files reported wrong
   * - model self-test
     - the first-pass limit compared with ``>=`` instead of ``>``
     - three failures, among them ``lanes.vec`` out of date
   * - testbench
     - RTL copies with the incomplete flag forced to 0, a wrong LAYER_GEOM
       reset value, an unaligned address accepted, the seed spacing off by
       one, port valid flops without reset, the track one cycle late, and a
       bus slave that never answers
     - each failed the run that covers it
   * - testbench
     - a flipped bit in an expected track, and an empty vector file
     - both runs failed
   * - floorplan check (``make check``)
     - a placed database with bank 2 turned to R0
     - orientation, top edge and halo of bank 2 failed, exit 1
   * - floorplan check
     - a settings file with ``MAX_ROUTING_LAYER = met5``
     - routing layers failed, exit 1

The mutant run of ``signoff`` (``make test``) passes its bars; its
survivors are listed in ``runs/mutants.rst`` as weaknesses of the tests.
