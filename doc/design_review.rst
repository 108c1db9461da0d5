Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. A second reading of the plan added R-11 to R-14, and the first synthesis and
the reference model added R-15 to R-17, which changed the plan again. The review of
the closure and ECO plan added the CR rows. Each row gives the
failing case, its severity, the fix now in the specification, and the test or
run that covers it. Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - A three-parameter solve with a division needs more stages than planned,
       which pushed latency past 128 cycles and lane occupancy past 96.
     - serious
     - The solver fits z0 and tan(lambda) only, in eight stages that also
       form each lane's determinant and numerators (see R-15). The specification derives E_3, the read deadline, the
       pad and the margin for 3 to 6 lanes (Schedule).
     - Every track is checked at exactly 128 cycles in every vector run; the
       workload run prints latency and seed interval.
   * - R-2
     - Event framing by parity change misses an empty event between two events
       of equal parity, and a clear could hit a seed that reads the half.
     - serious
     - A header word opens every event. Its clear waits while a seed of that
       parity keeps the half busy, hits of the new event are dropped and counted
       meanwhile and its tracks are flagged.
     - +test=framing,fill: an empty event between two of equal parity, and a header
       in each cycle of a seed's setup and passes.
   * - R-3
     - Raw chi-square lets a wrong turn with two or three stray hits win, and
       a zero determinant gives X into the next pass's addresses.
     - serious
     - The solver returns chi-square per degree of freedom, the hit count and
       a valid bit (three hits or more, non-zero determinant). With no valid
       lane the track carries the seed's circle and no_fit.
     - +test=full,lanes,exact_fit: lanes of 0, 2, 3 and 4 hits, and a track with fewer turns
       than lanes.
   * - R-4
     - One hit per bin and layer drops the later turn's hit, which is the hit
       whose turn the block exists to decide.
     - serious
     - Two hit indices per bin and stereo layer, a third hit is dropped and
       counted.
     - +test=full,lanes,exact_fit (three hits in one bin and layer) and the workload's
       dropped-hit count.
   * - R-5
     - Lanes whose brackets lie in two banks need N reads per slot; a pass
       start rule based on a bound either never starts pass 3 or overruns.
     - serious
     - A slot takes up to N windows. A pass that would read after the read
       deadline is abandoned and the track carries the last finished pass
       and a flag. Two seed contexts.
     - +test=conflict,conflict_turns,deadline: lanes 8 bins apart in every slot at one seed every
       96 cycles, each turn winning with two windows in every slot, and a
       third pass abandoned at the read deadline.
   * - R-6
     - A reset of one side of the configuration handshake could change held
       data that the other side is capturing, or return 0 with OKAY.
     - moderate
     - Held data and its capture registers have no reset. The fabric side
       takes the synchronized trigger reset ahead of an acknowledge, and an
       access in flight ends with its own data or with ERROR.
     - The bench's reset runs: each side in each cycle of a write and a read,
       and an access in the first cycle after each reset;
       +test=counter_order,saturation,overlap_reset: both resets overlapping
       in either order with a write in flight.
   * - R-7
     - Most cells in a 260 um band gave 78% local density, and the worst band
       cut needed more horizontal tracks than routing can give.
     - serious
     - Valid bits and read address logic move to the column channels, the
       outline meets 46% overall and at most 65% in the band.
     - The floorplan check's band density on every placed run, the density
       map and the layout picture in runs/; global routing without overflow (groute-8). The whole sign-off run
       signoff-1 on route-2 fails routing (35,032 markers): density in the
       band rises to 92% after repair. The outline of 2420 x 1305.6 um
       makes the band 423.6 um tall (place-13); its first detailed-routing
       pass still left 138,266 markers, spread over the band, with 38% of
       the wire on met1 (route-3). The outline of 2475 x 1354.56 um makes
       the band 471.9 um tall, and its detailed routing ended with no
       marker after 22 passes (route-6, repeated by route-7), and on route-7's
       database sign-off's routing, drc and lvs checks pass (signoff-2).
       Closed for the route stage; a repair that routes the die again is
       judged the same way. On RTL 86bd32f route-8 ended with no marker
       after pass 16, repair-5's route of the whole die after pass 14 and
       resize-1's route along kept global routes after pass 21. On the
       present outline (2507.64 x 1360.0 um) route-10 ended with no marker
       after pass 21 and resize-3's route along kept global routes after
       pass 18; on resize-3's routed database sign-off's routing, drc and
       lvs pass (signoff-4).
   * - R-8
     - met1 rails and met4 straps over the SRAMs short to their obstructions.
     - moderate
     - met1 rails and met4 straps stop at each SRAM's halo; only met5 crosses
       the SRAMs, joined by via4 to their rings.
     - signoff-1 on route-2: grid and macros pass; drc and lvs fail on the
       unfinished signal routing. signoff-2 on route-7: grid, macros, drc
       and lvs pass.
   * - R-9
     - The SRAM inputs carry a 0.04 ns transition limit that no cell meets at
       the slow corner.
     - moderate
     - A run-time Liberty copy without the limit, the SDC's max transition on
       those pins, and [[timing.macro_pin]] entries with the reason.
     - signoff-1: electrical holds the 440 listed SRAM pins to the SDC's
       limits and finds no miss on them; the SRAM dout1 loads are a miss of
       their own.
   * - R-10
     - The cell ceiling lets a much larger design pass; an ECO clock entry
       naming only one clock leaves the other at 40 ps; the SRAM power adds
       to the Liberty's own.
     - moderate
     - The ceiling stays at twice the planned size, held by the count at the
       first synthesis. The ECO configuration names both clocks. The 3 mW are
       added to each SRAM's own power, which is the conservative reading.
     - signoff validate on both configurations and the ECO run's sdc check.
   * - R-11
     - Every lane fits z0 and tan(lambda) freely, so a constant added to the
       path length moves only z0 and every turn fits equally well; the tie
       then picks turn 0.
     - serious
     - A z0 prior (a pseudo-hit at zero path length with a configured z and
       weight) starts every lane's sums.
     - +test=turns_prior,turns_separated,handover, the case with hits of turn 1 only.
   * - R-12
     - In the first pass every lane sums the hits of two turns in one bin,
       fits a line between them and never separates the turns.
     - serious
     - A lane keeps at most one hit per layer, the one nearest its z
       prediction. The first pass predicts z from the prior z0 and a
       configured slope, later passes from the winning lane's fit.
     - +test=turns_prior,turns_separated,handover, the two-turn case.
   * - R-13
     - Starting the next seed's first pass only after the previous seed's last
       accumulation occupies the lanes for more than 96 cycles, so seeds fall
       progressively late and lose pass 3.
     - serious
     - Every seed owns the read path from A + 11 to A + 106, so consecutive
       seeds never wait for each other. Each stage carries its seed context,
       and the sums restart from the prior in the cycle after the last
       accumulation.
     - +test=turns_prior,turns_separated,handover: ten seeds exactly 96 cycles apart, every track at
       A + 128 with three passes.
   * - R-14
     - Only the header's clear waited for seeds, so hits could be written into
       a half that a seed was reading.
     - serious
     - Every hit of a busy half is dropped and counted, and sets the event's
       incomplete flag. The integration
       notes require an event's last hit before its first seed.
     - +test=framing,fill, hits into a busy half.
   * - R-15
     - At the first synthesis each lane's two-cycle determinant stage was
       most of the lane (24,093 cells per lane without ABC, against about
       4,500 planned), in every lane.
     - serious
     - The shared solver forms D, Nz and Nt for one lane a cycle. Lanes hold
       their sums in output registers. A pass is two cycles shorter, so the
       pad and the margin grow at every lane count.
     - The lane-count record in runs/ and every track checked at 128 cycles.
   * - R-16
     - A chi-square formed from the rounded z0 and tan(lambda) is off by
       hundreds of units where a good fit scores about its hit count, so the
       turn was decided by rounding (the right turn won 6 of 12 tracks of a
       turn-1 case in the model).
     - serious
     - The solver forms the exact numerator C = ZZ D - Z0 Nz - Z1 Nt and
       divides once.
     - +test=turns_prior,turns_separated,handover and the model's
       self-test.
   * - R-17
     - With the first pass predicting z from the prior alone, a later turn's
       hit where turn 0's was lost gives every lane a large chi-square with
       arbitrary differences, and the refit follows a wrong winner.
     - moderate
     - In the first pass a lane other than lane 0 wins only with a chi2 at
       most PASS1_LIMIT, or when lane 0 is not valid.
     - +test=full,lanes,exact_fit (a lane exactly at the limit, and lane 0 not valid).
   * - CR-1
     - A die-area cap of 3.46 mm2 holds only 0.832 mm2 of cells at 46%, while
       the cell area at the end may reach 0.86 mm2 once hold at tt, slew and
       antenna repair are added; a cap alone also passes an outline that
       ends near 51%.
     - serious
     - The die may reach 3.53 mm2, the outline for 0.86 mm2 of cells, and
       the floorplan check holds utilization on the routed database to 45%
       to 47%. The outline is 2507.64 x 1360.0 um (3.41 mm2), sized on the
       cell area of the previous outline's final database, which held
       44.1%.
     - The floorplan check on the final routed database, and the
       die_area_um2 goal in the whole sign-off run: on the mend's final
       database the floorplan check reads 45.8% and the goals pass
       (signoff-5, 3.41 mm2); that layout misses only the electrical check.
   * - CR-2
     - A solver stage added to every pass costs three cycles of latency; at
       six lanes the pad is one cycle, so the result comes at A + 128 and the
       read deadline falls before E_3, abandoning pass 3 on every seed.
     - serious
     - The solver's timing is closed inside its present stages: the partial
       products of C are stored as carry-save rows, which took the worst
       stage-3 product path from 7.96 to 6.07 ns at ss in synthesis and the
       placed setup of the block from -0.389 to -0.068 ns (place-18), with
       latency still 128 cycles.
     - The schedule table of the specification, and the bench at three
       lanes printing latency 128 and interval 96 on every run.
   * - CR-3
     - The grid's via stacks take about 5% of met3 and nothing on met1, yet
       the markers are met1 shorts that rise with cell density, so thinning
       the grid alone would leave routing as it is.
     - serious
     - The routing remedies are a lower density at the end, capacity kept
       back on every layer at global route, and less horizontal wire in the
       band, judged by met1's usage at global route. The grid is thinned
       only if global routing shows a gain.
     - The global-route records before each detailed route give per-layer
       usage (groute-15, groute-16).
   * - CR-4
     - Keeping placement in the ECO's frozen table fails as soon as
       legalization moves one existing cell, yet the production stepping
       may move up to 2% of them, and a kept item cannot be bounded by a
       count.
     - serious
     - The ECO configuration keeps ports, pins, pin order, outline, clock
       tree and logic. A goal on cells_moved bounds the moved cells, and the
       macro check (scripts/check_macros.tcl) compares every SRAM's origin
       and orientation with the routed base.
     - The ECO's whole sign-off run, which waits for a signed-off base, and
       the macro check, which failed on a copy of a database with one SRAM
       moved (runs/checks.rst).
