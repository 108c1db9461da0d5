route-1: detailed routing of groute-3
=====================================

``make route`` on groute-3, met1 to met4, eight threads. Pin access took
about 16 minutes and the first pass 44 minutes, and left 161,530 markers:

::

    Viol/Layer         li1   mcon   met1    via   met2   via2   met3   via3   met4
    Cut Spacing          0    176      0      8      0      9      0      1      0
    Metal Spacing        0      0  17938      0   7069      0   1971      0     17
    Min Hole             0      0     24      0      1      0      0      0      0
    NS Metal             0      0      1      0      0      0      0      0      0
    Recheck            171      0   5698      0   2911      0    833      0    127
    Short                0     44  99972    115  19260      4   4344      3    833
    Total wire length = 3998939 um.

Two thirds of the markers are met1 shorts. Global routing had kept no
capacity back (groute-2), and the placer had packed the band, the column
channels and the strips evenly to its 60% target density
(``runs/place-5-density.png``), so met1 between the cells' pins has little
room left.

The second pass removed markers slowly: 155,837 were left when it had
covered 30% of the die after 11 minutes, so the run was stopped there,
without a database. At that rate detailed routing would take many hours
and still end with shorts. Not run: antenna repair after detailed routing,
fill, extraction.

Next: keep capacity back on met1 in global routing and spread the
placement below its current 60% target density, so that global routing
converges with margin, and judge that at global route before routing again.
Two variants run for that: a core 66 um taller at a target density of 0.50,
and the present core at 0.55, both with adjustments of 0.3, 0.15, 0.1 and
0.1 on met1 to met4.
