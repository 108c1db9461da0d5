place-6: Booth multipliers in synthesis (stopped)
=================================================

The global-route parasitics of cts-1 left the solver's stage-3 partial
products of C 1.6 ns short (groute-3). Their path is some fifty two-input
gates deep with small wire delay, so the multipliers themselves are the
limit. This run tried Yosys's Booth mapping for every multiplier, with
``make place SYNTH_ARGS=-booth`` on RTL 32ce60e, in a build folder of its
own.

.. list-table::
   :header-rows: 1

   * - figure
     - place-5 (stock mapping)
     - place-6 (Booth)
   * - cells after synthesis
     - 98,212
     - 91,967
   * - solver cells
     - 34,176
     - 31,171
   * - worst setup before repair, ss, ideal clocks
     - -1.87 ns
     - -4.92 ns
   * - worst endpoint
     - ``u_solver/z1nt_upper_s4[38]``
     - the same

The Booth netlist is smaller but its worst product path is 3 ns longer, so
the run was stopped before repair and the flow keeps the stock mapping. The
solver's stages already sit within 0.1 ns of the period at placement
(``nz_s3`` +0.06 ns, ``c_s5`` +0.11 ns), so splitting the stage-3 products
further would move the failure into stage 4: the solver needs another
pipeline stage, which the schedule's pad can absorb but which moves the
pass timing of the specification and the model.
