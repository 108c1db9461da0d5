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
  input  logic        [24:0] next_s2,
  input  logic signed [15:0] next_z0,
  input  logic signed [24:0] next_z1,
  input  logic        [23:0] next_zz,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        [3:0]  next_count,
  output logic               sums_valid,
  output logic        [5:0]  sum_s0,
  output logic        [14:0] sum_s1,
  output logic        [24:0] sum_s2,
  output logic signed [15:0] sum_z0,
  output logic signed [24:0] sum_z1,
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

  // stereo z of both words, cycle r+4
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

  // best word of the window, b_lo first on a tie
  logic               pick_hi;
  logic               found;
  logic        [9:0]  best_dist;
  logic signed [9:0]  best_z;
  logic               best_heavy;

  assign pick_hi = cand_hi & ~(cand_lo & (dist_lo <= dist_hi));
  assign found = cand_lo | cand_hi;
  assign best_dist = pick_hi ? dist_hi : dist_lo;
  assign best_z = pick_hi ? z_hi_r5 : z_lo_r5;
  assign best_heavy = pick_hi ? heavy_hi_r5 : heavy_lo_r5;

  // candidate kept from the index-0 slot of the layer
  logic               kept_found;
  logic        [9:0]  kept_dist;
  logic signed [9:0]  kept_z;
  logic               kept_heavy;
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
      kept_z <= best_z;
      kept_heavy <= best_heavy;
    end
  end

  assign kept_wins_lo = kept_dist <= dist_lo;
  assign kept_wins_hi = kept_dist <= dist_hi;
  assign take_best = found & ~(kept_found & (pick_hi ? kept_wins_hi : kept_wins_lo));

  // prior pseudo-hit, from static configuration
  logic signed [4:0]  prior_w_signed;
  logic signed [13:0] prior_z0_product;
  logic signed [13:0] prior_z0;

  assign prior_w_signed = {1'b0, cfg_prior_w};
  assign prior_z0_product = prior_w_signed * cfg_prior_z;

  always_ff @(posedge clk) begin
    prior_z0 <= prior_z0_product;
  end

  // operands of the sums, cycle r+5
  // the first read of a pass never closes a layer, so the prior goes through
  // the products in its place, as a z step of wp zp with z = zp and s = 0
  logic               add;
  logic signed [9:0]  chosen_z;
  logic               chosen_heavy;
  logic signed [13:0] z_step;

  assign add = serve_r5 & index_r5 & (found | kept_found);
  assign chosen_z = take_best ? best_z : kept_z;
  assign chosen_heavy = take_best ? best_heavy : kept_heavy;

  always_comb begin
    if (first_r5) begin
      z_step = prior_z0;
    end else if (!add) begin
      z_step = '0;
    end else if (chosen_heavy) begin
      z_step = 14'($signed({chosen_z, 1'b0}));
    end else begin
      z_step = 14'(chosen_z);
    end
  end

  logic               add_r6;
  logic               first_r6;
  logic               last_r6;
  logic               heavy_r6;
  logic        [9:0]  s_r6;
  logic signed [9:0]  z_r6;
  logic signed [13:0] z_step_r6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      add_r6 <= 1'b0;
      first_r6 <= 1'b0;
      last_r6 <= 1'b0;
    end else begin
      add_r6 <= add;
      first_r6 <= first_r5;
      last_r6 <= last_r5;
    end
  end

  always_ff @(posedge clk) begin
    z_step_r6 <= z_step;
    heavy_r6 <= chosen_heavy;
    s_r6 <= first_r5 ? 10'd0 : s_r5;
    z_r6 <= first_r5 ? cfg_prior_z : chosen_z;
  end

  // steps of the sums, zero unless a hit closes or the prior enters
  logic        [3:0]  w_step;
  logic        [10:0] s_step;
  logic        [19:0] s_square;
  logic        [20:0] s2_step;
  logic signed [10:0] z_hit_step;
  logic signed [10:0] s_signed;
  logic signed [20:0] z1_step;
  logic        [21:0] zz_step;

  assign s_square = square(s_r6);
  assign z_hit_step = z_step_r6[10:0];
  assign s_signed = {1'b0, s_r6};
  assign z1_step = z_hit_step * s_signed;
  assign zz_step = z_step_r6 * z_r6;

  always_comb begin
    w_step = '0;
    s_step = '0;
    s2_step = '0;
    if (first_r6) begin
      w_step = cfg_prior_w;
    end else if (add_r6 & heavy_r6) begin
      w_step = 4'd2;
      s_step = {s_r6, 1'b0};
      s2_step = {s_square, 1'b0};
    end else if (add_r6) begin
      w_step = 4'd1;
      s_step = {1'b0, s_r6};
      s2_step = {1'b0, s_square};
    end
  end

  // normal-equation sums, cycle r+6
  // eight hits of weight two and a prior weight of 15 at most keep every sum
  // one bit inside its port width, so the registers drop that bit
  logic        [4:0]  acc_s0;
  logic        [13:0] acc_s1;
  logic        [23:0] acc_s2;
  logic signed [14:0] acc_z0;
  logic signed [23:0] acc_z1;
  logic        [22:0] acc_zz;
  logic        [3:0]  acc_count;
  logic        [4:0]  s0_next;
  logic        [13:0] s1_next;
  logic        [23:0] s2_next;
  logic signed [14:0] z0_next;
  logic signed [23:0] z1_next;
  logic        [22:0] zz_next;
  logic        [3:0]  count_next;

  // a pass starts from zero and takes the prior as its first step
  assign s0_next = (first_r6 ? 5'd0 : acc_s0) + 5'(w_step);
  assign s1_next = (first_r6 ? 14'd0 : acc_s1) + 14'(s_step);
  assign s2_next = (first_r6 ? 24'd0 : acc_s2) + 24'(s2_step);
  assign z0_next = (first_r6 ? 15'sd0 : acc_z0) + 15'(z_step_r6);
  assign z1_next = (first_r6 ? 24'sd0 : acc_z1) + 24'(z1_step);
  assign zz_next = (first_r6 ? 23'd0 : acc_zz) + 23'(zz_step);
  assign count_next = (first_r6 ? 4'd0 : acc_count) + {3'b000, add_r6};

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
  logic        [23:0] held_s2;
  logic signed [14:0] held_z0;
  logic signed [23:0] held_z1;
  logic        [22:0] held_zz;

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
      held_s2 <= next_s2[23:0];
      held_z0 <= next_z0[14:0];
      held_z1 <= next_z1[23:0];
      held_zz <= next_zz[22:0];
      hit_count <= next_count;
    end
  end

  assign sum_s0 = {1'b0, held_s0};
  assign sum_s1 = {1'b0, held_s1};
  assign sum_s2 = {1'b0, held_s2};
  assign sum_z0 = 16'(held_z0);
  assign sum_z1 = 25'(held_z1);
  assign sum_zz = {1'b0, held_zz};

endmodule
