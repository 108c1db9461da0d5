module fit_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_served,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_index,
  // bits 3:0 of a bank word are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [31:0] in_word_lo,
  input  logic               in_hit_lo,
  input  logic        [31:0] in_word_hi,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               in_hit_hi,
  input  logic        [15:0] in_phi_c,
  input  logic signed [9:0]  in_z_pred,
  input  logic        [9:0]  in_s,
  input  logic signed [7:0]  in_stereo,
  input  logic        [9:0]  in_gate,
  input  logic signed [9:0]  cfg_prior_z,
  input  logic        [3:0]  cfg_prior_w,
  input  logic        [11:0] cfg_drift_near,
  input  logic               hold_shift,
  // next lane's output registers, zero for the last lane
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        [5:0]  next_s0,
  input  logic        [14:0] next_s1,
  input  logic signed [15:0] next_z0,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        [24:0] next_s2,
  input  logic        [24:0] next_z1,
  input  logic        [23:0] next_zz,
  input  logic        [3:0]  next_count,
  output logic               sums_valid,
  output logic        [5:0]  sum_s0,
  output logic        [14:0] sum_s1,
  output logic        [24:0] sum_s2,
  output logic signed [15:0] sum_z0,
  output logic        [24:0] sum_z1,
  output logic        [23:0] sum_zz,
  output logic        [3:0]  hit_count
);

  function automatic logic signed [9:0] stereo_z(
    input logic signed [16:0] delta,
    input logic signed [7:0]  stereo
  );
    logic signed [24:0] product;
    logic signed [18:0] scaled;
    product = delta * stereo;
    scaled = 19'(product >>> 6);
    if (scaled > 19'sd511) begin
      stereo_z = 10'sd511;
    end else if (scaled < -19'sd511) begin
      stereo_z = -10'sd511;
    end else begin
      stereo_z = scaled[9:0];
    end
  endfunction

  // square from the diagonal bits and the doubled cross products, which takes
  // about half the partial products of a multiplier
  function automatic logic [19:0] square(input logic [9:0] value);
    square = '0;
    for (int i = 0; i < 10; i++) begin
      square = square + (20'(value[i]) << (2 * i));
      for (int j = i + 1; j < 10; j++) begin
        square = square + (20'(value[i] & value[j]) << (i + j + 1));
      end
    end
  endfunction

  // square of a signed value from its magnitude a + c, where a is the low bits
  // in ones' complement and c the sign bit, as a^2 + c (2a + 1)
  function automatic logic [19:0] magnitude_square(input logic signed [9:0] value);
    logic [8:0] ones;
    logic       sign;
    sign = value[9];
    ones = value[8:0] ^ {9{sign}};
    magnitude_square = square({1'b0, ones}) + 20'({ones & {9{sign}}, sign});
  endfunction

  // read token, azimuth differences, cycle r+3
  logic               serve_r4;
  logic               first_r4;
  logic               last_r4;
  logic               index_r4;
  logic signed [16:0] delta_lo_r4;
  logic signed [16:0] delta_hi_r4;
  logic signed [7:0]  stereo_r4;
  logic               hit_lo_r4;
  logic               hit_hi_r4;
  logic               heavy_lo_r4;
  logic               heavy_hi_r4;
  logic signed [9:0]  z_pred_r4;
  logic        [9:0]  gate_r4;
  logic        [9:0]  s_r4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_r4 <= 1'b0;
      first_r4 <= 1'b0;
      last_r4 <= 1'b0;
    end else begin
      serve_r4 <= in_valid & in_served;
      first_r4 <= in_valid & in_first;
      last_r4 <= in_valid & in_last;
    end
  end

  always_ff @(posedge clk) begin
    index_r4 <= in_index;
    delta_lo_r4 <= {1'b0, in_word_lo[31:16]} - {1'b0, in_phi_c};
    delta_hi_r4 <= {1'b0, in_word_hi[31:16]} - {1'b0, in_phi_c};
    stereo_r4 <= in_stereo;
    hit_lo_r4 <= in_hit_lo;
    hit_hi_r4 <= in_hit_hi;
    heavy_lo_r4 <= in_word_lo[15:4] >= cfg_drift_near;
    heavy_hi_r4 <= in_word_hi[15:4] >= cfg_drift_near;
    z_pred_r4 <= in_z_pred;
    gate_r4 <= in_gate;
    s_r4 <= in_s;
  end

  // stereo z of both words, and the path length times each word's weight, cycle r+4
  logic               serve_r5;
  logic               first_r5;
  logic               last_r5;
  logic               index_r5;
  logic signed [9:0]  z_lo_r5;
  logic signed [9:0]  z_hi_r5;
  logic               hit_lo_r5;
  logic               hit_hi_r5;
  logic               heavy_lo_r5;
  logic               heavy_hi_r5;
  logic signed [9:0]  z_pred_r5;
  logic        [9:0]  gate_r5;
  logic        [9:0]  s_r5;
  logic        [10:0] s_lo_r5;
  logic        [10:0] s_hi_r5;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      serve_r5 <= 1'b0;
      first_r5 <= 1'b0;
      last_r5 <= 1'b0;
    end else begin
      serve_r5 <= serve_r4;
      first_r5 <= first_r4;
      last_r5 <= last_r4;
    end
  end

  always_ff @(posedge clk) begin
    index_r5 <= index_r4;
    z_lo_r5 <= stereo_z(delta_lo_r4, stereo_r4);
    z_hi_r5 <= stereo_z(delta_hi_r4, stereo_r4);
    hit_lo_r5 <= hit_lo_r4;
    hit_hi_r5 <= hit_hi_r4;
    heavy_lo_r5 <= heavy_lo_r4;
    heavy_hi_r5 <= heavy_hi_r4;
    z_pred_r5 <= z_pred_r4;
    gate_r5 <= gate_r4;
    s_r5 <= s_r4;
    s_lo_r5 <= heavy_lo_r4 ? {s_r4, 1'b0} : {1'b0, s_r4};
    s_hi_r5 <= heavy_hi_r4 ? {s_r4, 1'b0} : {1'b0, s_r4};
  end

  // residuals and z gate, cycle r+5
  logic signed [10:0] rz_lo;
  logic signed [10:0] rz_hi;
  logic        [9:0]  rz_lo_negated;
  logic        [9:0]  rz_hi_negated;
  logic        [9:0]  dist_lo;
  logic        [9:0]  dist_hi;
  logic               cand_lo;
  logic               cand_hi;

  assign rz_lo = z_lo_r5 - z_pred_r5;
  assign rz_hi = z_hi_r5 - z_pred_r5;
  assign rz_lo_negated = z_pred_r5 - z_lo_r5;
  assign rz_hi_negated = z_pred_r5 - z_hi_r5;
  assign dist_lo = rz_lo[10] ? rz_lo_negated : rz_lo[9:0];
  assign dist_hi = rz_hi[10] ? rz_hi_negated : rz_hi[9:0];
  assign cand_lo = hit_lo_r5 & (dist_lo <= gate_r5);
  assign cand_hi = hit_hi_r5 & (dist_hi <= gate_r5);

  // weighted terms of both words, formed here so that the sums take an add alone
  logic signed [10:0] z_lo_term;
  logic signed [10:0] z_hi_term;
  logic signed [20:0] z1_lo_term;
  logic signed [20:0] z1_hi_term;
  logic        [17:0] z_lo_square;
  logic        [17:0] z_hi_square;
  logic        [18:0] zz_lo_term;
  logic        [18:0] zz_hi_term;

  assign z_lo_term = heavy_lo_r5 ? {z_lo_r5, 1'b0} : 11'(z_lo_r5);
  assign z_hi_term = heavy_hi_r5 ? {z_hi_r5, 1'b0} : 11'(z_hi_r5);
  assign z1_lo_term = 21'(z_lo_r5 * $signed({1'b0, s_lo_r5}));
  assign z1_hi_term = 21'(z_hi_r5 * $signed({1'b0, s_hi_r5}));
  assign z_lo_square = 18'(magnitude_square(z_lo_r5));
  assign z_hi_square = 18'(magnitude_square(z_hi_r5));
  assign zz_lo_term = heavy_lo_r5 ? {z_lo_square, 1'b0} : {1'b0, z_lo_square};
  assign zz_hi_term = heavy_hi_r5 ? {z_hi_square, 1'b0} : {1'b0, z_hi_square};

  // best word of the window, b_lo first on a tie
  logic               pick_hi;
  logic               found;
  logic        [9:0]  best_dist;
  logic               best_heavy;
  logic signed [10:0] best_z;
  logic signed [20:0] best_z1;
  logic        [18:0] best_zz;

  assign pick_hi = cand_hi & ~(cand_lo & (dist_lo <= dist_hi));
  assign found = cand_lo | cand_hi;
  assign best_dist = pick_hi ? dist_hi : dist_lo;
  assign best_heavy = pick_hi ? heavy_hi_r5 : heavy_lo_r5;
  assign best_z = pick_hi ? z_hi_term : z_lo_term;
  assign best_z1 = pick_hi ? z1_hi_term : z1_lo_term;
  assign best_zz = pick_hi ? zz_hi_term : zz_lo_term;

  // candidate kept from the index-0 slot of the layer
  // its terms are added one cycle after the index-1 slot's choice, the earliest
  // cycle whose end loads the next layer's, and they hold for that slot because
  // both slots of a layer have the same s
  logic               kept_found;
  logic        [9:0]  kept_dist;
  logic               kept_heavy;
  logic signed [10:0] kept_z;
  logic signed [20:0] kept_z1;
  logic        [18:1] kept_zz;
  logic               kept_wins_lo;
  logic               kept_wins_hi;
  logic               take_best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_found <= 1'b0;
    end else if (serve_r5 & ~index_r5) begin
      kept_found <= found;
    end
  end

  always_ff @(posedge clk) begin
    if (serve_r5 & ~index_r5) begin
      kept_dist <= best_dist;
      kept_heavy <= best_heavy;
      kept_z <= best_z;
      kept_z1 <= best_z1;
      kept_zz <= best_zz[18:1];
    end
  end

  assign kept_wins_lo = kept_dist <= dist_lo;
  assign kept_wins_hi = kept_dist <= dist_hi;
  assign take_best = found & ~(kept_found & (pick_hi ? kept_wins_hi : kept_wins_lo));

  // hit closing the layer and its weight
  logic               add;
  logic               heavy;

  assign add = serve_r5 & index_r5 & (found | kept_found);
  assign heavy = take_best ? best_heavy : kept_heavy;

  logic               add_best_r6;
  logic               add_kept_r6;
  logic               single_r6;
  logic               double_r6;
  logic               first_r6;
  logic               last_r6;
  logic        [9:0]  s_r6;
  logic        [19:1] s_square_r6;
  logic signed [10:0] best_z_r6;
  logic signed [20:0] best_z1_r6;
  logic        [18:1] best_zz_r6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_best_r6 <= 1'b0;
      add_kept_r6 <= 1'b0;
      single_r6 <= 1'b0;
      double_r6 <= 1'b0;
      first_r6 <= 1'b0;
      last_r6 <= 1'b0;
    end else begin
      add_best_r6 <= add & take_best;
      add_kept_r6 <= add & ~take_best;
      single_r6 <= add & ~heavy;
      double_r6 <= add & heavy;
      first_r6 <= first_r5;
      last_r6 <= last_r5;
    end
  end

  always_ff @(posedge clk) begin
    s_r6 <= s_r5;
    s_square_r6 <= 19'(square(s_r5) >> 1);
    best_z_r6 <= best_z;
    best_z1_r6 <= best_z1;
    best_zz_r6 <= best_zz[18:1];
  end

  // prior pseudo-hit, from static configuration
  logic signed [4:0]  prior_w_signed;
  logic signed [13:0] prior_z0;
  logic        [18:0] prior_square;
  logic        [21:0] prior_zz;

  assign prior_w_signed = {1'b0, cfg_prior_w};

  always_ff @(posedge clk) begin
    prior_z0 <= prior_w_signed * cfg_prior_z;
    prior_square <= 19'(magnitude_square(cfg_prior_z));
    prior_zz <= 22'(prior_square * cfg_prior_w);
  end

  // steps of the sums, cycle r+6, zero unless a hit closes the layer
  logic        [1:0]  w_step;
  logic        [10:0] s_step;
  logic        [20:0] s2_step;
  logic signed [10:0] z_step;
  logic signed [20:0] z1_step;
  logic        [18:0] zz_step;

  assign w_step = {double_r6, single_r6};
  assign s_step = ({11{single_r6}} & {1'b0, s_r6}) | ({11{double_r6}} & {s_r6, 1'b0});
  assign s2_step = ({21{single_r6}} & {1'b0, s_square_r6, s_r6[0]}) | ({21{double_r6}} & {s_square_r6, s_r6[0], 1'b0});
  assign z_step = ({11{add_best_r6}} & best_z_r6) | ({11{add_kept_r6}} & kept_z);
  assign z1_step = ({21{add_best_r6}} & best_z1_r6) | ({21{add_kept_r6}} & kept_z1);
  assign zz_step = ({19{add_best_r6}} & {best_zz_r6, best_z_r6[0]}) | ({19{add_kept_r6}} & {kept_zz, kept_z[0]});

  // normal-equation sums
  // eight hits of weight two and a prior weight of 15 at most keep every sum
  // one bit inside its port width, so the registers drop that bit
  // S2, Z1 and ZZ are kept as their low 12 bits, the bits above them and the
  // carry out of the low bits, which the next step or the solver adds, so that
  // no carry runs through more than 12 bits in a cycle
  logic        [4:0]  acc_s0;
  logic        [13:0] acc_s1;
  logic        [24:0] acc_s2;
  logic signed [14:0] acc_z0;
  logic        [24:0] acc_z1;
  logic        [23:0] acc_zz;
  logic        [3:0]  acc_count;
  logic        [24:0] s2_base;
  logic        [24:0] z1_base;
  logic        [23:0] zz_base;
  logic        [12:0] s2_low;
  logic        [12:0] z1_low;
  logic        [12:0] zz_low;
  logic        [11:0] s2_high;
  logic        [11:0] z1_high;
  logic        [10:0] zz_high;
  logic        [4:0]  s0_next;
  logic        [13:0] s1_next;
  logic        [24:0] s2_next;
  logic signed [14:0] z0_next;
  logic        [24:0] z1_next;
  logic        [23:0] zz_next;
  logic        [3:0]  count_next;

  // the first read of a pass never closes a layer, so its cycle restarts the
  // sums from the prior
  assign s2_base = first_r6 ? 25'd0 : acc_s2;
  assign z1_base = first_r6 ? 25'd0 : acc_z1;
  assign zz_base = first_r6 ? 24'(prior_zz) : acc_zz;

  assign s2_low = {1'b0, s2_base[11:0]} + {1'b0, s2_step[11:0]};
  assign z1_low = {1'b0, z1_base[11:0]} + {1'b0, z1_step[11:0]};
  assign zz_low = {1'b0, zz_base[11:0]} + {1'b0, zz_step[11:0]};
  assign s2_high = s2_base[23:12] + 12'(s2_step[20:12]) + 12'(s2_base[24]);
  assign z1_high = z1_base[23:12] + 12'($signed(z1_step[20:12])) + 12'(z1_base[24]);
  assign zz_high = zz_base[22:12] + 11'(zz_step[18:12]) + 11'(zz_base[23]);

  assign s0_next = (first_r6 ? 5'(cfg_prior_w) : acc_s0) + 5'(w_step);
  assign s1_next = (first_r6 ? 14'd0 : acc_s1) + 14'(s_step);
  assign s2_next = {s2_low[12], s2_high, s2_low[11:0]};
  assign z0_next = (first_r6 ? 15'(prior_z0) : acc_z0) + 15'(z_step);
  assign z1_next = {z1_low[12], z1_high, z1_low[11:0]};
  assign zz_next = {zz_low[12], zz_high, zz_low[11:0]};
  assign count_next = (first_r6 ? 4'd0 : acc_count) + {3'b000, single_r6 | double_r6};

  always_ff @(posedge clk) begin
    acc_s0 <= s0_next;
    acc_s1 <= s1_next;
    acc_s2 <= s2_next;
    acc_z0 <= z0_next;
    acc_z1 <= z1_next;
    acc_zz <= zz_next;
    acc_count <= count_next;
  end

  // sums of the closed pass, held for the solver while the next pass accumulates
  // the registers of all lanes form a chain toward lane 0, which is the only
  // lane the solver reads, so they shift once a cycle for N-1 cycles after the
  // load and then hold
  logic        [4:0]  held_s0;
  logic        [13:0] held_s1;
  logic        [24:0] held_s2;
  logic signed [14:0] held_z0;
  logic        [24:0] held_z1;
  logic        [23:0] held_zz;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= last_r6;
    end
  end

  always_ff @(posedge clk) begin
    if (last_r6) begin
      held_s0 <= s0_next;
      held_s1 <= s1_next;
      held_s2 <= s2_next;
      held_z0 <= z0_next;
      held_z1 <= z1_next;
      held_zz <= zz_next;
      hit_count <= count_next;
    end else if (hold_shift) begin
      held_s0 <= next_s0[4:0];
      held_s1 <= next_s1[13:0];
      held_s2 <= next_s2;
      held_z0 <= next_z0[14:0];
      held_z1 <= next_z1;
      held_zz <= next_zz;
      hit_count <= next_count;
    end
  end

  assign sum_s0 = {1'b0, held_s0};
  assign sum_s1 = {1'b0, held_s1};
  assign sum_s2 = held_s2;
  assign sum_z0 = 16'(held_z0);
  assign sum_z1 = held_z1;
  assign sum_zz = held_zz;

endmodule
