Welland-TF specification
========================

Welland-TF is the looper track fitter of one quadrant chip of the
drift-chamber trigger. A low-momentum track curls several times in the
chamber, so one circle from the upstream finder can leave two or more hits on
each stereo layer, one for each turn. For every accepted circle seed the block
tests a turn hypothesis in each of its fit lanes, fits z0 and tan(lambda) to
the stereo hits that match each hypothesis, picks the best turn, refits from
it, and sends one 96-bit track exactly 128 ``trig_clk`` cycles after the seed.

The block is one flat level, ``welland_tf``, in sky130hd with eight
sky130_sram_1kbyte_1rw1r_32x256_8 macros. Ports, word formats, registers and
the outcome of every meeting of requests are in ``interface.rst``. The Python
model in ``model/`` is the executable form of this document.

The sizing parameter is the lane count ``NUM_LANES`` (N below). Lane n tests
turn number n. The default build uses N = 3 (see `Size`_).

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - ingest
     - ``hit_ingest``
     - input register, stereo layer match, azimuth, bin, event framing, drop counters
   * - hit bank (x8)
     - ``hit_bank``
     - one SRAM (``sram_256x32``), 256 valid bits, write allocation, read address and output registers
   * - read scheduler and crossbar
     - ``bank_xbar``
     - read windows for each slot, eight read addresses, bank words to lanes
   * - hypothesis generator
     - ``hyp_gen``
     - two seed contexts, turn setup, pass hypothesis, one layer predictor per lane
   * - fit lane (xN)
     - ``fit_lane``
     - residuals, z gate, hit choice per layer, normal-equation sums
   * - solver
     - ``fit_solver``
     - shared, one lane a cycle, determinant and numerators, z0, tan(lambda), chi-square per degree of freedom, valid
   * - turn assignment
     - ``turn_assign``
     - best valid lane, next pass's hypothesis in one cycle, refit decision, result
   * - track output
     - ``track_out``
     - holding register, track format, release at cycle 128
   * - configuration
     - ``ahb_slave``, ``cfg_regs``
     - AHB-Lite slave on ``fab_clk``, four-phase handshake, register file and counters
   * - wrappers
     - ``sram_256x32``, ``clock_gate``, ``sync_cell``, ``reset_sync``
     - the only places where kit cells and macros are instantiated

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - azimuth (phi)
     - 16 bits unsigned, 65536 units to the quadrant; bin = phi[15:10], 64 bins
   * - curvature (kappa)
     - 12 bits unsigned
   * - path length (s)
     - 10 bits unsigned
   * - z
     - 10 bits signed, saturated to -511 to 511
   * - tan(lambda) (t)
     - 12 bits signed, 1024 units to 1, saturated to -2047 to 2047
   * - chi-square per degree of freedom
     - 16 bits unsigned, saturated

``sat(x, lo, hi)`` clamps x into [lo, hi]. ``>>>`` is an arithmetic shift of
a signed value, which rounds toward minus infinity. Integer division, where it
appears, truncates toward zero.

Hit ingest
----------

A hit word in cycle c is handled in this order:

1. If ingest is disabled (CONTROL[0] = 0) it is ignored.
2. Layer 63 is a header for half P = parity (see `Event framing`_).
3. The stereo layer k is the lowest k whose LAYER_MAP has enable set and a
   code equal to the hit's layer. With no match the hit is dropped and
   DROP_LAYER counts.
4. If half P is busy in cycle c the hit is dropped and DROP_BUSY counts.
5. phi = sat(wire * pitch_k + (side ? 1 : -1) * (drift >> 4), 0, 65535), the
   bin b = phi[15:10], bank b[2:0], row b[5:3].
6. The hit goes to the first free hit index i of (P, b, k), which is stored
   at address {P, row, k, i} of its bank with the word
   {phi, drift, 4'b0}. If both indices hold a hit the hit is dropped and
   DROP_FULL counts.

The stored word and its valid bit are in place before the end of cycle
c + 5. No seed reads a half within that time of a hit that it may see,
because hits of a busy half are dropped.

Event framing
-------------

Half P of every bank holds the event of parity P. A seed is in flight from
its cycle A until its track leaves in cycle A + 128. Half P is busy in cycle
c when a seed of parity P accepted in cycle A has A < c <= A + 106, which
covers the seed's bank reads. A header for half P in cycle h clears the
valid bits of half P in every bank in the first cycle c' >= h in which half
P is not busy. The clear is pending in cycles h to c' - 1, so none when
c' = h, and a further header of parity P in that time, or in cycle c'
itself, joins the same clear. The clear takes effect ahead of a hit in cycle c', so that
hit is stored in the cleared half.

Each half has an incomplete flag and a carried flag. A DROP_BUSY while no
clear of the half is pending belongs to the event in the half and sets its
incomplete flag. A DROP_BUSY while a clear is pending belongs to the next
event and sets the carried flag. The clear moves the carried flag into the
incomplete flag and clears the carried flag. A track carries the incomplete
flag when the flag of its half is set at the end of cycle A + 106 of its
seed. A half cannot be cleared while one of its seeds keeps it busy, so the
flag then covers every hit of the seed's event that was dropped before its last read.

Seed acceptance
---------------

A seed in cycle A is accepted when all of these hold, and otherwise rejected
and counted in SEED_REJECT:

- fit is enabled (CONTROL[1] = 1),
- no seed was accepted in cycles A - 95 to A - 1, counting only seeds
  accepted since the last trigger reset,
- no clear of the seed's half is pending in cycle A.

Every accepted seed gives exactly one track, in cycle A + 128.

Turn setup
----------

For the seed's curvature kappa_0, six cycles of turn setup give every lane
its curvature and path offset:

- kappa_(n+1) = min(kappa_n + ELOSS[kappa_n[11:7]], 4095)
- S_0 = 0, S_(n+1) = min(S_n + LTAB[kappa_n[11:7]], 1023)
- LTAB[i] = min(1023, 24576 div (4i + 2)), a constant table of one turn's
  path length

Layer prediction
----------------

For pass p, lane n and stereo layer k, with the pass hypothesis z0_ref and
t_ref (see `Turn decision`_), the sign sg = +1 for charge 0 and -1 for charge
1, radius r_k, stereo factor f_k and azimuth shift g_k:

- s = min(S_n + r_k, 1023)
- z_pred = sat(z0_ref + ((t_ref * s) >>> 10), -511, 511)
- phi_c = sat(phi0 + sg * ((kappa_n * r_k) >> 9), 0, 65535), the circle's azimuth
- phi_e = sat(phi_c + ((z_pred * g_k) >>> 4), 0, 65535), the expected measured azimuth
- b_lo = 0 when phi_e < 512, else min((phi_e - 512) >> 10, 62), and b_hi = b_lo + 1

The two bins b_lo and b_hi bracket phi_e. The first pass uses z0_ref = the
prior z0 (PRIOR[9:0]) and t_ref = SLOPE.

z_pred is formed in the cycle after t_ref is loaded. The rows of t_ref * s
and z0_ref * 1024 are reduced by five levels of full adders ahead of one
add, whose bits 22:10 are z0_ref + ((t_ref * s) >>> 10).

Read schedule
-------------

A pass reads sixteen slots in order, slot 2k + i for stereo layer k and hit
index i. A slot is read in one or more windows. A window with start bin B
reads bin B + ((j - B) mod 8) from bank j, which is one bin of each bank and
covers bins B to B + 7. A bank whose bin would be above 63 is not read and
gives no valid word. The address in bank j is {P, bin[5:3], k, i}.

The first window of a slot starts at the lowest b_lo of all lanes, and serves
every lane whose b_lo is at most B + 6. Each further window starts at the
lowest b_lo of the lanes not yet served. So a slot takes one read cycle when
all lanes' brackets fit one window, and at most N cycles. Each served lane
takes the words of banks b_lo mod 8 and b_hi mod 8, each with its valid bit.

Fit lane
--------

For each word that a lane takes, with the lane's s, z_pred and phi_c for the
slot's layer:

- z = sat(((phi - phi_c) * f_k) >>> 6, -511, 511), with phi - phi_c as a
  signed 17-bit difference
- rz = z - z_pred
- the word is a candidate when its valid bit is set and |rz| <= gate, where
  gate is WINDOW[9:0] in pass 1 and WINDOW[25:16] in later passes

Of the candidates of one layer (two slots, two words each) the lane keeps the
one with the smallest |rz|. On a tie it keeps the earlier slot, then the b_lo
word. So a lane takes at most one hit per layer. The kept hit has weight
w = 1 when its drift is below DRIFT, else 2.

At the start of a pass the sums hold the z0 prior, a pseudo-hit at s = 0 with
z = zp (PRIOR[9:0]) and weight wp (PRIOR[19:16]):

.. list-table::
   :header-rows: 1

   * - sum
     - start
     - each kept hit adds
     - width
   * - S0
     - wp
     - w
     - 6 bits
   * - S1
     - 0
     - w s
     - 15 bits
   * - S2
     - 0
     - w s^2
     - 25 bits
   * - Z0
     - wp zp
     - w z
     - 16 bits signed
   * - Z1
     - 0
     - w s z
     - 25 bits signed
   * - ZZ
     - wp zp^2
     - w z^2
     - 24 bits
   * - count
     - 0
     - 1
     - 4 bits

The prior ties every lane's z0 to the vertex region. Without it a constant
added to s moves only z0, so every turn hypothesis would fit its hits equally
well and the turns could not be told apart.

When the pass's last read has been accumulated, the lane copies its sums
into output registers, which hold them for the solver while the sums start
on the next pass or seed.

The lane forms the weighted terms w s z and w z^2 of both words of a window
in the cycle of the choice, and keeps those of the index-0 slot's candidate
for the index-1 slot. The cycle of the sums then only selects a term and
adds it. S2, Z1 and ZZ are accumulated as their low 12 bits, the bits above
them and the carry out of the low bits, which the next step adds, to keep
every carry in that cycle within 12 bits. The output registers hold these
three sums in that form, with the carry as one more bit, and the solver adds
the carry in its first two stages.

Solver
------

The solver takes one lane's sums a cycle, lane 0 first, and returns each
lane's result eight cycles later. It first forms the determinant and the
numerators of the normal equations:

- D = S0 S2 - S1^2 (never negative, 30 bits)
- Nz = S2 Z0 - S1 Z1 (41 bits signed)
- Nt = S0 Z1 - S1 Z0 (31 bits signed)

and then, with count the lane's hit count:

- valid = (count >= 3) and (D != 0)
- e = floor(log2 D) and m = D normalized to 12 bits (D >> (e - 11) when
  e >= 11, else D << (11 - e)), so 2048 <= m <= 4095
- r = RECIP[m[10:4]], RECIP[i] = 2^23 div (2048 + 16 i + 8), a constant
  table of 128 entries
- for a numerator X (Nz for z0 with f = 0, Nt for t with f = 10): when
  X = 0 the quotient is 0; otherwise ex = floor(log2 |X|), mx = |X| normalized
  to 12 bits like m, q = mx r, sh = ex - e - 23 + f, the magnitude is
  q << sh when sh >= 0 and q >> -sh otherwise, saturated to 511 for z0 and
  2047 for t, and the quotient takes the sign of X
- C = ZZ D - Z0 Nz - Z1 Nt, exact, which is D times a sum of squared
  residuals and so never negative (57 bits)
- RDOF[c] = 256 div (c - 1) for c >= 3 and 0 below, since the prior adds
  one point and the fit takes two
- rd = r RDOF[count] (19 bits); chi2 = 0 when C = 0 or rd = 0; otherwise
  ec = floor(log2 C), mc = C normalized to 12 bits, er = floor(log2 rd),
  mr = rd normalized to 12 bits, p = mc mr, and chi2 is p shifted left by
  ec + er - e - 42 (right when negative), saturated to 65535

The chi-square is formed from the exact numerator C rather than from the
rounded z0 and t, because the sums cancel to a small difference and the
rounding error of z0 Z0 and t Z1 would be hundreds of times the chi-square
of a good fit. Only the last division and the RDOF table round, which
leaves chi2 within about 2% of its exact value.

For an invalid lane the values are computed all the same and ignored.

.. list-table::
   :header-rows: 1

   * - stage
     - computes
   * - 1
     - partial products of D, Nz and Nt, with the carries of S2 and Z1,
       reduced to three rows each
   * - 2
     - D, Nz and Nt, Z1 and ZZ with their carries
   * - 3
     - e and the table index of r, \|Nz\| and \|Nt\|, the twelve partial
       products of C, each as two rows
   * - 4
     - C modulo 2^52 as two rows, r, mx and ex of both numerators
   * - 5
     - C, q and sh of both quotients, r RDOF[count]
   * - 6
     - z0 and t, mc and ec, mr and er
   * - 7
     - p and the shift of chi2
   * - 8
     - chi2, into the result register

Eight hits and the prior keep C below 2^52, so C is formed modulo 2^52.
Its partial products split ZZ and Z1 at bit 12, D and Nt at bit 15, and Nz
at bits 12, 24 and 36, so that no product is wider than 12 by 15 bits and
their signs. Stage 3 reduces the rows of each product with carry-save adders
to two rows and stores them without a carry-propagate add. The products at
bits 0 and 27 of ZZ D and of Z1 Nt, and at bits 0 and 36 of Z0 Nz, never
overlap, so each such pair shares its two rows. A term of negative weight
in ZZ D - Z0 Nz - Z1 Nt enters as its complement, and a constant row
restores the units that this drops. Stage 4
reduces the eighteen rows and the constant to two rows, and stage 5 adds
them.

C takes three stages because products of 13 by 30 bits in one cycle missed
the 12.0 ns period at ss_100C_1v60 by 1.6 ns (run groute-3). With a
carry-propagate add after each product in stage 3, the products were the
slowest paths of the block at -0.96 ns on global-route parasitics (run
groute-14), which is why they are stored as rows.

Turn decision
-------------

The decision keeps a running best over the lanes' results as they leave the
solver. A valid lane replaces the best only with a strictly smaller chi2, so
a tie goes to the lower turn. In the cycle of the last lane's result it makes
the last comparison, selects the winner and loads the next pass's hypothesis
(z0_ref = the winner's z0, t_ref = its t), all in one cycle, because the next
pass's first read address follows from z_pred.

In pass 1 a lane other than lane 0 replaces the best only when its chi2 is
at most PASS1_LIMIT, or when lane 0 is not valid. The first pass predicts z
from the prior alone, so every lane keeps the hit nearest the prior on each
layer, and those are turn 0's hits. A single hit of a later turn among them,
where turn 0's hit was lost, gives every lane a large chi2 with small,
arbitrary differences, and the refit cannot recover from a wrong winner.
Lane 0 keeps the first pass unless another lane fits well.

After pass p:

- with a valid winner, the result of pass p replaces the stored result. A
  refit follows when p < 3 and either p = 1 or the winner's turn or hit count
  differs from pass p - 1. Otherwise the fit ends.
- with no valid lane, the fit ends. The stored result is that of the last
  pass with a valid winner, or none.

The track carries the stored result. With none it carries no_fit, the
seed's curvature and zero fit values.

Schedule
--------

Cycles count from the seed's cycle A. The stages of a pass are:

.. list-table::
   :header-rows: 1

   * - step
     - cycle
   * - seed input register
     - A + 1
   * - turn setup
     - A + 2 to A + 7
   * - hypothesis registers of pass 1 (H_1)
     - A + 8
   * - z_pred, phi_e and brackets, window and address
     - H_p to H_p + 2
   * - first read of pass p (R_p)
     - H_p + 3
   * - last read of pass p (E_p)
     - R_p + (read cycles) - 1
   * - bank register, crossbar, z, rz, choice and products, sums (for read r)
     - r + 1 to r + 6, so the sums are complete in E_p + 7
   * - lane n enters the solver
     - E_p + 7 + n
   * - lane n's result
     - E_p + 15 + n
   * - decision (X_p)
     - E_p + N + 14
   * - next hypothesis registers (H_(p+1))
     - X_p + 1
   * - result into the track holding register
     - at the latest A + 126
   * - track output register, track_valid
     - A + 128

Without conflicts a slot takes one read, so E_p = R_p + 15 and a pass spans
H_(p+1) - H_p = N + 33 cycles. The read deadline is cycle A + DL with
DL = min(106, 111 - N), which is 106 for 3 to 5 lanes and 105 for 6. A
pass that would read after A + DL is abandoned: no read is made after the
deadline, its sums are dropped, and it gives no result. The bound 111 - N
keeps the last decision at A + 125, and the bound 106 keeps every read of
the seed before the first read of the next seed, which can come at
A + 96 + 11. Without conflicts E_3 = A + 92 + 2N and X_3 + 1 = A + 107 + 3N.

.. list-table::
   :header-rows: 1

   * - N
     - E_3 without conflict
     - conflict reads before pass 3 is lost
     - result valid (X_3 + 1)
     - pad to A + 126
   * - 3
     - A + 98
     - 8
     - A + 116
     - 10
   * - 4
     - A + 100
     - 6
     - A + 119
     - 7
   * - 5
     - A + 102
     - 4
     - A + 122
     - 4
   * - 6
     - A + 104
     - 0
     - A + 125
     - 1

Both slots of a layer read the same windows, so conflict reads come in
pairs, and the one cycle that six lanes leave before the deadline holds
none. A conflict costs its reads in every pass that meets it.

Because every seed's reads lie in [A + 11, A + 106] and seeds are at least 96
cycles apart, two seeds never share the read path, the lanes' sums or the
solver. Only the turn setup of the next seed overlaps the last pass of the
previous one, and ``hyp_gen`` keeps two seed contexts for that. Each stage
carries the pass and seed context of the data that it holds, so a seed's
first sums start from the prior in the cycle after the previous seed's last
accumulation.

Memories
--------

Each bank holds 256 words of 32 bits. Address bit 7 is the parity, bits 6:4
the row (bin div 8), bits 3:1 the stereo layer and bit 0 the hit index. Port 0
(read-write) is the ingest's write port and port 1 (read-only) the fit's read
port, both on ``trig_clk``. Each bank keeps one valid bit per word in
flip-flops, read with the same registered address as the SRAM word.

The SRAM captures its address at the rising edge and drives dout1 after the
falling edge, about 0.4 ns after it in the typical-only Liberty. The bank
output register captures dout1 at the next rising edge, which leaves about
half a period. It is placed within 100 um of the dout1 pins.

A read and a write never meet on one address, because the ingest drops every
hit of a half that a seed is reading.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``trig_clk``
     - 12.0 ns
     - everything but the AHB-Lite slave
   * - ``fab_clk``
     - 20.0 ns, asynchronous
     - ``ahb_slave`` and its side of the handshake

Configuration crosses between the domains only through a four-phase
handshake. The fabric side holds address, write flag and write data and raises
its request. The trigger side synchronizes the request in two stages, acts on
its rising edge, holds the read data and raises its acknowledge. The fabric
side synchronizes the acknowledge, takes the read data, drops the request,
and waits for the acknowledge to fall before it starts the next access. Held
address, data and their capture registers have no reset.

Each reset is asserted asynchronously and released through a two-stage
``reset_sync`` in its own domain. The fabric side also takes the trigger
reset through a ``reset_sync`` on ``fab_clk``. While it is asserted every
access ends with ERROR, and an access waiting for an acknowledge ends with
ERROR and drops its request. The minimum reset length (interface, Resets)
lets the fabric side drop a pending request before the trigger side leaves
reset, and lets both reset synchronizers of the trigger reset see it.

The AHB-Lite slave's bus state (``ahb_hresp``, ``ahb_hreadyout`` and the
request) is the exception: it takes ``fab_rst_n`` without the synchronizer,
as the master does, so that an address phase in the first cycle after the
release is taken. The master is idle at the first ``fab_clk`` edge after the
release, and from idle with no transfer these flops load their reset values,
so a release at any phase leaves them defined.

Modes, scan and clock gating
----------------------------

The modes are ``func`` and ``shift``. In ``shift`` both clock ports run at
50 ns, ``scan_en`` and ``scan_mode`` are 1, every clock gate is transparent
and every asynchronous reset is held inactive by ``scan_mode``.

Clock gates (``clock_gate``, sky130_fd_sc_hd__sdlclkp with its test enable on
``scan_en``) switch the register file's table groups, which change only on a
write. Full scan uses eight chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
Chain 0 holds the ``fab_clk`` flops, chains 1 to 7 the ``trig_clk`` flops,
balanced by length. No chain mixes clocks, and none ends on a synchronizer's
first stage. The flow replaces flops after floorplan and stitches the chains
by location after global placement: the ``trig_clk`` flops are cut into seven
columns of equal count, and each chain runs through its column in 40 um
strips of alternating direction. The layout has 8,486 scan flops. Chain 0
holds 82 and chains 1 to 7 hold 1,200 or 1,201, so a shift takes 1,201
cycles.

The stitching writes one line a flop (chain, position, instance) to
``reports/scan_chains.txt`` in the build folder. The floorplan check, run in
CI on the placed database and among the own checks on the final one, holds
that report to the rules above and to the scan connections of the netlist.
Chains 1 to 7 may differ in length by one flop, and a synchronizer's first
stage is the flop named ``first_stage`` in ``reset_sync`` and ``sync_cell``.

Size
----

The lane count is set at the first synthesis to the value whose cell count
comes nearest the planned size within 3 to 6 lanes. Three lanes gave 95,577
cells and four 107,363 (``runs/synthesis-lane-count.rst``), so the block has
three lanes, the fewest that the schedule accepts. The planned size of
35,000 cells is corrected to about 100,000 cells at three lanes, with no
function removed and nothing padded. Most of the difference lies in the
solver's exact chi-square products. The netlist at RTL freeze has 103,312
cells. The size limit is 200,000 cells, twice the corrected size, because
synthesis settings alone moved this design's count by a factor of 2.2.

Floorplan
---------

The outline is sized for 46% utilization of the area outside the SRAMs on
the final routed database, within one point. Utilization there counts the
clock tree, repair buffers, hold buffers and antenna diodes, which add
several points to the placed figure. The eight SRAMs take
8 x 479.78 x 397.5 = 1,525,700 um2. The final database of the previous
outline (core 2475 x 1354.56 um) held 805,805 um2 of standard cells, 44.1%
of its 1,825,942 um2 of free area. The next final is expected to add about
1,000 diodes and resized cells, and the clock tree below adds a few
buffers, so the outline is sized for about 0.81 mm2 of cells, which needs
0.81 / 0.46 = 1.76 mm2 of free area, about 65,000 um2 less. The width
cannot shrink without taking the aspect below 1.8, so the height gives up
65,000 / 2475 = 26 um, rounded to ten rows of 2.72 um. The die must not
exceed 3.53 mm2, the outline for 0.86 mm2 of cells, and its aspect stays
between 1.8 and 2.2.

The SRAMs block met1 to met4, so every signal wire of the fit core runs in
the band between the two rows, and the band's height rather than the die's
width limits routing. The first outline, 2580 x 1224 um, left a band of
340.8 um (route-2), and the second, 2420 x 1305.6 um, one of 423.6 um
(route-3). Neither routed. The third, 2475 x 1354.56 um with a band of
471.9 um, routed without a marker (route-6 to route-8) but ended below the
utilization target. The core is now 2475 x 1327.36 um (488 rows, 3.28 mm2)
inside a 16.32 um margin, so the die is 2507.64 x 1360.0 um (3.41 mm2,
aspect 1.84). The SRAM rows keep their distance from the core edges within
the 6.9 um step of their top edges, so the band gives up the ten rows and
is 444.3 um tall. The free area is
1,758,640 um2, and 805,805 to 810,000 um2 of cells give 45.8% to 46.1%.
Placement holds 42.8% and the band 49.5% (place-20). The floorplan check
holds the routed database to 45% to 47% and the placed one to at most 47%.

.. list-table::
   :header-rows: 1

   * - region
     - size
     - contents
   * - south channel
     - 42.4 um
     - the south SRAMs' port 0 wires, under a soft placement blockage
   * - south SRAM row (banks 4 to 7, R0)
     - 397.5 um
     - read ports facing north
   * - central band
     - 444.3 um
     - bank output registers at the dout1 pins, crossbar, hypothesis
       generator, solver, turn decision and register file at the centre,
       lanes on both sides
   * - north SRAM row (banks 0 to 3, MX)
     - 397.5 um
     - read ports facing south
   * - north channel
     - 45.7 um
     - the north SRAMs' port 0 wires and the AHB-Lite slave's pins, under a
       soft placement blockage that still lets port buffers in
   * - west strip
     - 135 um
     - ``hit_ingest``, the hit and seed port registers
   * - column channels
     - 3 x 95 um
     - valid bits and read address logic of the neighbouring banks
   * - east strip
     - 135 um
     - ``track_out`` and the track port registers

Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, and each has a
2 um halo. Rows stop 10 um short of each SRAM's upper and lower edges, and a
hard placement blockage covers that strip on the read-port side, so that
the dout1 and addr1 pins keep room for their wires. Global routing of the
first floorplan overflowed there with cells up to the halo.

Each dout1 pin drives one short wire, within the SRAM's 27.6 fF output load,
because its data arrives only half a period before the capture edge. Before
global placement the flow puts the cells that each dout1 pin drives in the
first row outside the keep-out, level with the pin, and the bank output
register of the same bit in one of the two rows behind it. They stay fixed
through global placement and are then legalized with the other cells. The
floorplan check holds every bank output register within 100 um of its
dout1 pin (28.4 um at most in place-17).

The band must stay at or below 65% density. Its horizontal tracks bind
first, because met5 carries only power and the band's horizontal wires have
met1 and met3 alone. At global route of the second outline, met1 and met3
carried 63% and 50% of their adjusted capacity, against 42% on met2 and 16%
on met4, and detailed routing left about 140,000 markers after its first
pass, most of them met1 shorts spread over the band (route-3, route-4). The
remedies are a lower density at the end (the outline above), capacity kept
back on every layer at global route so that a clean global route predicts a
clean detailed route, and less horizontal wire in the band. The grid's via
stacks block about 5% of met3 and nothing on met1, so thinning the grid is
a small lever, kept only if global routing shows a gain.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``. The standard-cell area has met1
rails on every row and met4 straps 1.6 um wide at a 27.14 um pitch, both
stopping at each SRAM's halo, because the SRAMs' met1, met2 and met4
obstructions would otherwise short to them. met5 straps 1.6 um wide at a
27.2 um pitch cross the whole core, and via4 joins them to each SRAM's met4
supply pins (vccd1 and vssd1). The met5 straps are the block's supply pins.
The IR-drop analysis adds 3 mW to each SRAM's own power, and the block's
drop must stay within 2.5% on each rail.

Clock structure
---------------

``trig_clk`` enters on the west edge level with the band and ``fab_clk`` on
the north edge above the middle column channel. The ``trig_clk`` tree
reaches the flops, the register file's clock gates and all sixteen SRAM
clock pins, and ``fab_clk`` only the AHB-Lite slave and its synchronizer.
Both trees are built by ``flow/cts.tcl`` on the placed database. The script
finds the core, the band between the SRAM rows, the macro keep-outs and the
clock pins by query, so the trees follow the outline when it changes. They
route on met3 and met4 with the default width and spacing, and the tree
builder of the flow is not used.

A register on ``trig_clk`` sits below four buffers:

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - placed
     - drives
   * - root
     - two clkbuf_16
     - at the ``trig_clk`` pin
     - one the wire to the spine drivers at the band's centre (about
       1.25 mm), the other the wire to the branch buffers
   * - spine
     - eight clkbuf_8 or 16
     - at the band's centre
     - two interleaved spines on each of the two distance segments of each
       half of the band's centre line
   * - tap
     - clkbuf_4, 8 or 16
     - on the spine, below the middle of its leaves
     - up to 16 leaf buffers, where a leaf counts once more for every
       300 um between it and the spine
   * - leaf
     - clkbuf_4, 8 or 16
     - at the middle of its cluster
     - at most 45 fF of clock pins within 200 um (half perimeter)

The taps of each half are cut by their distance from the centre into an
inner and an outer segment, and two spines alternate along each segment.
A spine to the inner taps therefore carries no wire to the outer ones, and
the heaviest spine carries about 0.33 pF on global routes, against 0.38 to
0.40 pF for the four spines that each ran along a whole half. Leaf clusters
and tap groups are formed by cutting the placed pins across their longer
side until each part is within its limit. The SRAM clock pins are leaf
loads like any register clock pin, so the SRAMs sit on the balanced tree.

A leaf net of 45 fF of pins and about 55 fF of wire is about 0.10 pF, which
a clkbuf_16 drives with about 0.12 ns of slew at tt and 0.18 ns at ss, within
the clock pin slew budget below. At ss a clkbuf_16 takes about 0.26 ns with
a sharp input and about 1 ns more for every pF of load, and 0.15 ns more
with an input slew of 0.6 ns, so each stage costs about 0.3 ns before its
load. Four stages fit the 3.0 ns insertion budget and a fifth does not. For
that reason the root wire has no repeater. Its load is split over two root
buffers instead, since a single root carried 0.49 pF on global routes and
left 0.74 ns of slew at the spine drivers' inputs.

Each clock gate takes the place of a tap, and its registers form leaf
clusters of their own. A gate whose farthest leaf lies within 400 um has a
delay element beside it (clkbuf_2 to clkbuf_16, clkdlybuf4s15 to
clkdlybuf4s50), because a gate drives less load than a tap and is faster.
A gate whose leaves lie farther drives them through a clkbuf_16 beside it,
since its own output took up to 0.8 ns and left 0.7 ns of slew on those
wires. It has no element, so that its path is no deeper than a tap's. The
elements and the far gates hang on three clkbuf_16 branch buffers in the
register file, one of them for the far gates alone.

Once the buffers are placed, a trim at ss sizes every spine, tap, gate
driver, leaf buffer and delay element, in that order, so that the mean
arrival of the registers below it comes nearest the 90th percentile of all
``trig_clk`` arrivals. No cell may take a size that makes a register below
it arrive after the latest arrival before the trim, so the trim slows early
branches and never lengthens the insertion delay. A spine or tap may leave
at most 0.6 ns of slew at its loads, and a leaf or element may take a
smaller cell only while the clock pin slew below it stays within 0.20 ns at
ss (about 0.13 ns at tt).

The placement estimate draws every clock wire straight on met3, while
global routing takes wires around the SRAMs to the leaves in the column
channels and outer channels. On the earlier tree, leaf nets carried 23%
more wire on global routes and tap nets 18% less. The global routing stage
therefore trims again on its own parasitics. A resized cell loses the
global-route estimate of its input net, so the stage takes, for each
trimmed cell, the difference between the figures on global-route and
placement parasitics, runs the same trim on placement parasitics with that
difference added, and routes the changed nets again. A new route of the
whole die after the trim took clock nets on detours that the differences
did not hold (one tap net carried 0.76 pF), so only the changed nets are
routed again.

``fab_clk`` is built the same way on its own scale: a clkbuf_16 at the pin
drives eight leaf buffers over the 82 registers.

.. list-table::
   :header-rows: 1

   * - quantity at ss_100C_1v60
     - budget
   * - ``trig_clk`` skew over all sinks, SRAM clock pins included
     - 0.5 ns
   * - ``trig_clk`` insertion delay
     - 3.0 ns
   * - ``fab_clk`` skew and insertion delay
     - 0.5 ns and 3.0 ns
   * - registers on port paths, from the mean arrival at the registers
     - 0.5 ns
   * - clock pin slew at tt_025C_1v80
     - 0.15 ns

A tree within these budgets leaves about 0.5 ns of the 12 ns period to skew,
and keeps the port budgets below close to their nominal values.

The trees of runs cts-14 and groute-23, measured by
``scripts/clock_report.tcl`` without derates, on placement parasitics after
the clock tree stage and on global-route parasitics after the global routing
stage:

.. list-table::
   :header-rows: 1

   * - corner and parasitics
     - ``trig_clk`` insertion
     - ``trig_clk`` skew
     - SRAM clock pins
     - clock pin slew
     - ``fab_clk`` insertion and skew
   * - ss_100C_1v60, placement
     - 2.300 to 2.759 ns
     - 0.459 ns
     - 2.347 to 2.702 ns
     -
     - 0.826 to 0.924 ns, 0.098 ns
   * - ss_100C_1v60, global routes
     - 2.338 to 2.879 ns
     - 0.541 ns
     - 2.542 to 2.807 ns
     -
     - 0.823 to 0.929 ns, 0.106 ns
   * - tt_025C_1v80, placement
     - 1.324 to 1.593 ns
     - 0.268 ns
     - 1.372 to 1.576 ns
     - 0.164 ns, 2 pins over 0.15 ns
     - 0.476 to 0.542 ns, 0.065 ns
   * - tt_025C_1v80, global routes
     - 1.327 to 1.697 ns
     - 0.370 ns
     - 1.477 to 1.649 ns
     - 0.170 ns, 2 pins over 0.15 ns
     - 0.475 to 0.546 ns, 0.071 ns
   * - ff_n40C_1v95, placement
     - 0.898 to 1.110 ns
     - 0.212 ns
     - 0.951 to 1.090 ns
     -
     - 0.326 to 0.376 ns, 0.050 ns
   * - ff_n40C_1v95, global routes
     - 0.906 to 1.189 ns
     - 0.283 ns
     - 1.021 to 1.160 ns
     -
     - 0.325 to 0.380 ns, 0.055 ns

The tree of the previous design read 2.601 to 3.484 ns and 0.883 ns of skew
at ss on global routes of the same placement (groute-19), and the routed
database of the previous outline 2.666 to 3.506 ns on sign-off's extracted
parasitics. On global routes the tree still misses the skew budget at ss
by 0.041 ns, and the margin of 0.1 ns kept for detailed routing is not
there. The eleven earliest leaf groups (2.338 to 2.427 ns) all lie below
the far gates' drivers, which the trim cannot slow further within the slew
limits, and the latest (2.85 to 2.88 ns) are main-path registers below
clkbuf_4 and clkbuf_8 taps. The worst clock pin slew at tt is on the clk1
pin of bank 5's SRAM. After routing, the repair stage upsizes the driver of
every clock pin over 0.13 ns at tt.

Timing budgets
--------------

At ss_100C_1v60 with 5% OCV and 360 ps of setup uncertainty:

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - hit and seed input to its port register
     - 12.0 - 4.8 - 0.36 leaves about 6.8 ns for the pin wire and setup
   * - track register to output
     - 12.0 - 6.6 - 0.36 leaves about 5.0 ns for clock-to-output and the pin wire
   * - SRAM read to the bank output register
     - from the falling edge, about 5.5 ns for the SRAM's access and the wire
   * - turn decision
     - one cycle: last compare, winner select and hypothesis load
   * - AHB-Lite
     - 20.0 - 9.0 - 0.36 leaves about 10.6 ns from pin to register and register to pin
   * - any pipeline stage
     - about eight full-adder or mux4 levels; a product of at most about
       12 by 15 bits in one stage, wider products over two stages (the
       solver's first stage takes D, Nz and Nt to carry-save rows, which its
       second stage adds)
