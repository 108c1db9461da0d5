route-3 and route-4: detailed routing of groute-11 and groute-14
================================================================

``make route`` on groute-11 (the 2420 x 1305.6 um outline, RTL 990fe49) on
eight threads, up to 20 passes. Pin access took about 5 minutes and the first
pass 27 minutes, and left 138,266 markers, against 161,530 in route-1:

::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    156      0      4      0      9      0      0      0
    Metal Spacing        0      0  15524      0   6132      0   4487      0     36
    Min Hole             0      0     35      0      2      0      0      0      0
    Recheck            180      0   5502      0   2700      0   1598      0    272
    Short                0     47  71537     81  16766      2  12642      2    552
    Total wire length on LAYER met1 = 1737839 um.
    Total wire length on LAYER met2 = 1395846 um.
    Total wire length on LAYER met3 = 1178749 um.
    Total wire length on LAYER met4 = 227619 um.

The second pass had brought the count only to 131,464 when it had covered
40% of the die, so the run was stopped there, without a database.

The taller band did not change the picture. 38% of the wire lies on met1
and only 5% on met4. Against each layer's raw track length over the
1.63 mm2 of free area (1 / pitch: met1 2.94, met2 2.17, met3 1.47 and met4
1.09 um per um2), met1 is 36% used, met2 39%, met3 49% and met4 13%: the
horizontal layers carry 41% of their tracks and the vertical ones 31%. The
wires run east and west along the band, the SRAMs take met1 to met4 out of
the rest of the core, and met5 carries only power, so met1 carries
horizontal wire between the cells' pins, where its rails and the pins'
landing pads leave little room. Global routing with 0.6 kept back on met1
(and none above) had not converged in 28 extra iterations when it was
stopped, and 0.45 on met1 with 0.35 on met2 ended with 7,874 overflow
(groute-12), so global routing cannot move that wire off met1 as the cells
now stand.

Where the markers are
---------------------

The first pass was run again alone, on the same eight threads, so that its
report could be read (the same 138,266 violations and the same wire length).
``scripts/marker_bins.py`` puts the report's 30,338 entries in the 40 um
bins of ``scripts/density_bins.tcl`` on groute-11:

::

    markers per bin by placement density:
      30-40%     53 bins       8.9 markers a bin
      40-50%    117 bins      27.7 markers a bin
      50-60%    557 bins      29.4 markers a bin
      60-70%    204 bins      35.5 markers a bin
      70-80%     44 bins      46.4 markers a bin
      80-90%      7 bins      54.7 markers a bin

The markers rise with density, but the 557 bins at 50 to 60%, most of the
band, hold most of them; the densest marker bins are the crossbar's, in the
band west of the centre, and the top of the west strip. No small hot spot
explains the count, which fits the account above of met1 carrying too much
of the band's horizontal wire.

Global routing alone of cts-9 (RTL bd3fba7, the same outline), with more
kept back on met1 and none above, shows how little can move:

.. list-table::
   :header-rows: 1

   * - met1 kept back
     - met1 demand
     - met3 demand
     - overflow
     - extra iterations
   * - 0.3 (groute-14)
     - 221,278
     - 171,403
     - 0
     -
   * - 0.4
     - 209,333
     - 186,338
     - 0
     - about 40
   * - 0.5
     - 189,876
     - 203,977
     - 646
     - 50, not converged

route-4 is the first pass alone on groute-14 (RTL bd3fba7, ten repair
passes), on eight threads, 21 minutes: 143,196 violations, 72,940 of them
met1 shorts, with 1.72 m of the 4.58 m of wire on met1. The newer RTL and
repair leave the picture as it was.

Not run: antenna repair after detailed routing, fill, extraction. Next: less
horizontal wire in the band, by where the units sit along it, or more
horizontal capacity, before detailed routing is tried again.
