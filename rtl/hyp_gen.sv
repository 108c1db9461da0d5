module hyp_gen #(
  parameter int NUM_LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     seed_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]              seed_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [79:0]              cfg_radius,
  input  logic [63:0]              cfg_shift,
  input  logic [255:0]             cfg_eloss,
  input  logic signed [9:0]        hyp_z0,
  input  logic signed [11:0]       hyp_t,
  input  logic                     pass_go,
  input  logic                     layer_done,
  output logic                     pass1_load,
  output logic                     refit_open,
  output logic                     issue_start,
  output logic                     issue_final,
  output logic                     pred_parity,
  output logic [2:0]               pred_layer,
  output logic                     pred_first,
  output logic [NUM_LANES*6-1:0]   pred_bin,
  output logic [NUM_LANES*16-1:0]  pred_phi_c,
  output logic [NUM_LANES*10-1:0]  pred_z,
  output logic [NUM_LANES*10-1:0]  pred_s,
  output logic                     track_release,
  output logic [11:0]              release_tag,
  output logic [15:0]              release_phi0,
  output logic [NUM_LANES*12-1:0]  release_kappa
);

  localparam int DEADLINE = (111 - NUM_LANES < 106) ? 111 - NUM_LANES : 106;

  function automatic logic [319:0] path_table();
    for (int i = 0; i < 32; i++) begin
      path_table[i*10 +: 10] = (24576 / (4 * i + 2) > 1023) ? 10'd1023 : 10'(24576 / (4 * i + 2));
    end
  endfunction

  localparam logic [319:0] TURN_PATH = path_table();

  function automatic logic [15:0] circle_phi(
    input logic [15:0] phi0,
    input logic        charge,
    input logic [12:0] arc
  );
    logic signed [17:0] sum;
    if (charge) begin
      sum = signed'({2'b00, phi0}) - signed'({5'b00000, arc});
    end else begin
      sum = signed'({2'b00, phi0}) + signed'({5'b00000, arc});
    end
    if (sum < 0) begin
      circle_phi = 16'd0;
    end else if (sum > 18'sd65535) begin
      circle_phi = 16'hffff;
    end else begin
      circle_phi = sum[15:0];
    end
  endfunction

  // three rows to two of the same sum, the carries shifted up
  function automatic logic [1:0][22:0] add3(
    input logic [22:0] a,
    input logic [22:0] b,
    input logic [22:0] c
  );
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // slope times path plus z0 scaled up by 1024, as eleven rows reduced in five levels of full adders
  // so that carries run only in the last add; its top 13 bits are the rise shifted down plus z0
  function automatic logic signed [9:0] layer_z(
    input logic signed [9:0]  z0,
    input logic signed [11:0] slope,
    input logic [9:0]         path
  );
    logic [10:0][22:0] row;
    logic [1:0][22:0]  level1a;
    logic [1:0][22:0]  level1b;
    logic [1:0][22:0]  level1c;
    logic [1:0][22:0]  level2a;
    logic [1:0][22:0]  level2b;
    logic [1:0][22:0]  level3a;
    logic [1:0][22:0]  level3b;
    logic [1:0][22:0]  level4;
    logic [1:0][22:0]  level5;
    logic [22:0]       total;
    logic signed [12:0] sum;
    for (int i = 0; i < 10; i++) begin
      row[i] = path[i] ? 23'(slope) << i : 23'd0;
    end
    row[10] = 23'(z0) << 10;
    level1a = add3(row[0], row[1], row[2]);
    level1b = add3(row[3], row[4], row[5]);
    level1c = add3(row[6], row[7], row[8]);
    level2a = add3(level1a[0], level1a[1], level1b[0]);
    level2b = add3(level1b[1], level1c[0], level1c[1]);
    level3a = add3(level2a[0], level2a[1], level2b[0]);
    level3b = add3(level2b[1], row[9], row[10]);
    level4 = add3(level3a[0], level3a[1], level3b[0]);
    level5 = add3(level4[0], level4[1], level3b[1]);
    total = level5[0] + level5[1];
    sum = signed'(total[22:10]);
    if (sum > 13'sd511) begin
      layer_z = 10'sd511;
    end else if (sum < -13'sd511) begin
      layer_z = -10'sd511;
    end else begin
      layer_z = sum[9:0];
    end
  endfunction

  // phi_e is kept sixteen times finer, so its clamp folds into the clamp of the bin
  function automatic logic [5:0] low_bin(
    input logic [15:0]       phi_c,
    input logic signed [9:0] z,
    input logic signed [7:0] shift
  );
    logic signed [21:0] tilt;
    logic signed [21:0] sum;
    logic signed [7:0]  bin;
    tilt = z * shift;
    sum = signed'({2'b00, phi_c, 4'b0000}) + tilt - 22'sd8192;
    bin = 8'(sum >>> 14);
    if (bin < 0) begin
      low_bin = 6'd0;
    end else if (bin > 8'sd62) begin
      low_bin = 6'd62;
    end else begin
      low_bin = bin[5:0];
    end
  endfunction

  // seed contexts
  logic [1:0]  alive;
  logic [6:0]  age [2];
  logic        newest;
  logic        oldest;
  logic        fresh;
  logic [11:0] ctx_kappa [2][NUM_LANES];
  logic [9:0]  ctx_path [2][1:NUM_LANES-1];
  logic [15:0] ctx_phi0 [2];
  logic        ctx_charge [2];
  logic        ctx_parity [2];
  logic [11:0] ctx_tag [2];

  assign fresh = ~newest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alive <= 2'b00;
      newest <= 1'b1;
      oldest <= 1'b0;
      age[0] <= 7'd0;
      age[1] <= 7'd0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (seed_start && fresh == 1'(c)) begin
          age[c] <= 7'd3;
        end else if (alive[c]) begin
          age[c] <= age[c] + 7'd1;
        end
      end
      if (seed_start) begin
        alive[fresh] <= 1'b1;
        newest <= fresh;
      end
      if (track_release) begin
        alive[oldest] <= 1'b0;
        oldest <= ~oldest;
      end
    end
  end

  // seed timeline
  // the new seed takes P0 over at A+7, while the previous seed may still issue from P1 and P2 until A+9
  logic       ctx_switch;
  logic       reload;
  logic       seed_go;
  logic       pred_ctx;

  assign ctx_switch = alive[newest] && age[newest] == 7'd6;
  assign reload = alive[newest] && age[newest] == 7'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_go <= 1'b0;
      pred_ctx <= 1'b0;
    end else begin
      seed_go <= reload;
      if (ctx_switch) begin
        pred_ctx <= newest;
      end
    end
  end

  // turn setup, one turn a cycle from A+2
  logic        setup_ctx;
  logic [11:0] kappa_in;
  logic [9:0]  path_in;
  logic [4:0]  bucket;
  logic [12:0] kappa_sum;
  logic [10:0] path_sum;
  logic [11:0] kappa_next;
  logic [9:0]  path_next;
  logic [11:0] kappa_run;
  logic [9:0]  path_run;
  logic [NUM_LANES-1:1] step;

  assign setup_ctx = seed_start ? fresh : newest;
  assign kappa_in = seed_start ? seed_word[61:50] : kappa_run;
  assign path_in = seed_start ? 10'd0 : path_run;
  assign bucket = kappa_in[11:7];
  assign kappa_sum = {1'b0, kappa_in} + {5'd0, cfg_eloss[bucket*8 +: 8]};
  assign path_sum = {1'b0, path_in} + {1'b0, TURN_PATH[bucket*10 +: 10]};
  assign kappa_next = kappa_sum[12] ? 12'hfff : kappa_sum[11:0];
  assign path_next = path_sum[10] ? 10'h3ff : path_sum[9:0];

  always_comb begin
    step = '0;
    step[1] = seed_start;
    for (int n = 2; n < NUM_LANES; n++) begin
      step[n] = alive[newest] && age[newest] == 7'(n + 1);
    end
  end

  always_ff @(posedge clk) begin
    kappa_run <= kappa_next;
    path_run <= path_next;
    if (seed_start) begin
      ctx_parity[fresh] <= seed_word[63];
      ctx_charge[fresh] <= seed_word[62];
      ctx_kappa[fresh][0] <= seed_word[61:50];
      ctx_phi0[fresh] <= seed_word[49:34];
      ctx_tag[fresh] <= seed_word[33:22];
    end
    for (int n = 1; n < NUM_LANES; n++) begin
      if (step[n]) begin
        ctx_kappa[setup_ctx][n] <= kappa_next;
        ctx_path[setup_ctx][n] <= path_next;
      end
    end
  end

  // predictor stages
  logic [2:0] p0_layer;
  logic       p0_ctx;
  logic [9:0] radius_next;
  logic [2:0] p1_layer;
  logic       p1_ctx;
  logic       p1_first;
  logic [7:0] p1_shift;
  logic [2:0] p2_layer;
  logic       p2_ctx;
  logic       p2_first;

  logic [2:0] radius_pick;
  logic       fill1;
  logic       fill2;
  logic       adv0;
  logic       adv1;
  logic       adv2;
  logic       adv2_q;

  assign fill1 = seed_go | pass_go;
  assign adv2 = fill2 | layer_done;

  // P1 refills after P2 takes it, but not past the end of a pass (P0 back at layer 0) and not in
  // the second fill cycle, where a late advance of the previous seed would skip a layer
  assign adv1 = fill1 | (adv2_q & ~fill2 & (p0_layer != 3'd0));
  assign adv0 = reload | adv1;
  assign radius_pick = reload ? 3'd1 : p0_layer + 3'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill2 <= 1'b0;
      adv2_q <= 1'b0;
    end else begin
      fill2 <= fill1;
      adv2_q <= adv2;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p0_layer <= 3'd0;
      p0_ctx <= 1'b0;
      p1_layer <= 3'd0;
      p1_ctx <= 1'b0;
      p1_first <= 1'b0;
      p2_layer <= 3'd0;
      p2_ctx <= 1'b0;
      p2_first <= 1'b0;
    end else begin
      if (adv0) begin
        p0_layer <= reload ? 3'd0 : p0_layer + 3'd1;
        p0_ctx <= pred_ctx;
      end
      if (adv1) begin
        p1_layer <= p0_layer;
        p1_ctx <= p0_ctx;
      end
      if (fill1) begin
        p1_first <= seed_go;
      end
      if (adv2) begin
        p2_layer <= p1_layer;
        p2_ctx <= p1_ctx;
        p2_first <= p1_first;
      end
    end
  end

  // the predicted seed's curvatures, copied when P0 changes context at A+6, so that the
  // curvature-times-radius product starts at a register; lane n is set up when the newest seed's age is
  // n + 1, so a sixth lane's value is the one being written in the switch cycle itself
  logic [11:0] pred_kappa [NUM_LANES];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_pred_kappa
    if (n + 1 < 6) begin : g_settled
      always_ff @(posedge clk) begin
        if (ctx_switch) begin
          pred_kappa[n] <= ctx_kappa[newest][n];
        end
      end
    end else begin : g_written
      always_ff @(posedge clk) begin
        if (ctx_switch) begin
          pred_kappa[n] <= kappa_next;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ctx_switch) begin
      radius_next <= cfg_radius[9:0];
    end else if (adv0) begin
      radius_next <= cfg_radius[radius_pick*10 +: 10];
    end
    if (adv1) begin
      p1_shift <= cfg_shift[p0_layer*8 +: 8];
    end
  end

  // one predictor per lane
  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    logic [9:0]         turn_path;
    logic [21:0]        sweep;
    logic [10:0]        reach;
    logic [12:0]        p0_arc;
    logic [9:0]         p0_s;
    logic [15:0]        p1_phi_c;
    logic signed [9:0]  p1_z;
    logic [9:0]         p1_s;
    logic [5:0]         p2_bin;
    logic [15:0]        p2_phi_c;
    logic signed [9:0]  p2_z;
    logic [9:0]         p2_s;

    if (n == 0) begin : g_origin
      assign turn_path = 10'd0;
    end else begin : g_turned
      assign turn_path = ctx_path[pred_ctx][n];
    end

    assign sweep = pred_kappa[n] * radius_next;
    assign reach = {1'b0, turn_path} + {1'b0, radius_next};

    always_ff @(posedge clk) begin
      if (adv0) begin
        p0_arc <= 13'(sweep >> 9);
        p0_s <= reach[10] ? 10'h3ff : reach[9:0];
      end
      if (adv1) begin
        p1_phi_c <= circle_phi(ctx_phi0[p0_ctx], ctx_charge[p0_ctx], p0_arc);
        p1_z <= layer_z(hyp_z0, hyp_t, p0_s);
        p1_s <= p0_s;
      end
      if (adv2) begin
        p2_bin <= low_bin(p1_phi_c, p1_z, p1_shift);
        p2_phi_c <= p1_phi_c;
        p2_z <= p1_z;
        p2_s <= p1_s;
      end
    end

    assign pred_bin[n*6 +: 6] = p2_bin;
    assign pred_phi_c[n*16 +: 16] = p2_phi_c;
    assign pred_z[n*10 +: 10] = p2_z;
    assign pred_s[n*10 +: 10] = p2_s;
    assign release_kappa[n*12 +: 12] = ctx_kappa[oldest][n];
  end

  // to the read scheduler
  assign issue_start = fill2;
  assign issue_final = age[p2_ctx] == 7'(DEADLINE - 1);
  assign pred_parity = ctx_parity[p2_ctx];
  assign pred_layer = p2_layer;
  assign pred_first = p2_first;

  // to the turn decision
  // a refit that cannot read all sixteen slots by the deadline is not started
  assign pass1_load = reload;
  assign refit_open = alive[oldest] && age[oldest] <= 7'(DEADLINE - 19);

  // release of the oldest seed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_release <= 1'b0;
    end else begin
      track_release <= alive[oldest] && age[oldest] == 7'd126;
    end
  end

  assign release_tag = ctx_tag[oldest];
  assign release_phi0 = ctx_phi0[oldest];

endmodule
