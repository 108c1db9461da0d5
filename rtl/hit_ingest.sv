module hit_ingest (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hit_data,
  input  logic        seed_valid,
  input  logic [63:0] seed_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_ingest_en,
  input  logic        cfg_fit_en,
  input  logic [47:0] cfg_layer_code,
  input  logic [7:0]  cfg_layer_en,
  input  logic [63:0] cfg_layer_pitch,
  output logic [7:0]  wr_req,
  output logic [6:0]  wr_base,
  output logic [31:0] wr_word,
  output logic [1:0]  clr_half,
  output logic        seed_start,
  output logic [63:0] seed_word,
  output logic        seed_incomplete_valid,
  output logic        seed_incomplete,
  output logic        inc_drop_layer,
  output logic        inc_drop_busy,
  output logic        inc_seed_reject,
  output logic        inc_seed_accept
);

  localparam logic [5:0] HEADER_LAYER = 6'd63;
  localparam logic [6:0] BUSY_CYCLES = 7'd106;

  // a seed's timer drops below 12 exactly 96 cycles after its acceptance
  localparam logic [6:0] SPACING_CLEAR = 7'd12;

  logic        hit_valid_q;
  logic [31:2] hit_q;
  logic        seed_valid_q;
  logic [63:22] seed_q;

  logic        hit_parity;
  logic [5:0]  hit_layer;
  logic [9:0]  hit_wire;
  logic [11:0] hit_drift;
  logic        hit_side;

  logic        hit_on;
  logic        header;
  logic [7:0]  layer_match;
  logic [2:0]  stereo_layer;
  logic [7:0]  stereo_pitch;
  logic        stereo_hit;
  logic        drop_layer;
  logic        drop_busy;
  logic        store;
  logic [8:0]  drift_offset;

  logic [6:0]  slot_timer [2];
  logic [1:0]  slot_parity;
  logic [1:0]  slot_end;
  logic        next_slot;
  logic        end_parity;

  logic [1:0]  busy;
  logic [1:0]  header_half;
  logic [1:0]  waiting;
  logic [1:0]  clear_now;
  logic [1:0]  pending_q;
  logic [1:0]  pending_d;
  logic [1:0]  incomplete_q;
  logic [1:0]  carried_q;
  logic [1:0]  drop_busy_half;
  logic [1:0]  drop_current;
  logic [1:0]  drop_next;

  logic        seed_parity;
  logic        spacing_ok;
  logic        accept;

  logic        mapped_valid;
  logic [1:0]  mapped_clear;
  logic        mapped_parity;
  logic [2:0]  mapped_layer;
  logic [9:0]  mapped_wire;
  logic [11:0] mapped_drift;
  logic [8:1]  mapped_offset;
  logic [7:0]  mapped_pitch;

  logic        scaled_valid;
  logic [1:0]  scaled_clear;
  logic        scaled_parity;
  logic [2:0]  scaled_layer;
  logic [11:0] scaled_drift;
  logic [8:1]  scaled_offset;
  logic [17:0] scaled_product;

  logic signed [19:0] phi_sum;
  logic [15:0] phi;

  logic [12:0] write_phi;
  logic [11:0] write_drift;
  logic [63:22] seed_word_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_valid_q <= 1'b0;
      seed_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= hit_valid;
      seed_valid_q <= seed_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_q <= hit_data[31:2];
    seed_q <= seed_data[63:22];
  end

  assign hit_parity = hit_q[31];
  assign hit_layer = hit_q[30:25];
  assign hit_wire = hit_q[24:15];
  assign hit_drift = hit_q[14:3];
  assign hit_side = hit_q[2];

  // stereo layer match
  assign hit_on = hit_valid_q & cfg_ingest_en;
  assign header = hit_on & (hit_layer == HEADER_LAYER);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      layer_match[k] = cfg_layer_en[k] & (cfg_layer_code[k*6 +: 6] == hit_layer);
    end
  end

  always_comb begin
    stereo_layer = 3'd0;
    stereo_pitch = 8'd0;
    for (int k = 7; k >= 0; k--) begin
      if (layer_match[k]) begin
        stereo_layer = 3'(k);
        stereo_pitch = cfg_layer_pitch[k*8 +: 8];
      end
    end
  end

  assign stereo_hit = hit_on & (hit_layer != HEADER_LAYER) & (|layer_match);
  assign drop_layer = hit_on & (hit_layer != HEADER_LAYER) & ~(|layer_match);
  assign drift_offset = hit_side ? {1'b0, hit_drift[11:4]} : -{1'b0, hit_drift[11:4]};

  // seeds in flight
  always_comb begin
    busy = 2'b00;
    for (int s = 0; s < 2; s++) begin
      slot_end[s] = slot_timer[s] == 7'd1;
      if (slot_timer[s] != 7'd0) begin
        busy[slot_parity[s]] = 1'b1;
      end
    end
  end

  // event framing
  assign header_half = {header & hit_parity, header & ~hit_parity};
  assign waiting = pending_q | header_half;
  assign clear_now = waiting & ~busy;
  assign pending_d = waiting & busy;

  assign drop_busy = stereo_hit & busy[hit_parity];
  assign store = stereo_hit & ~busy[hit_parity];
  assign drop_busy_half = {drop_busy & hit_parity, drop_busy & ~hit_parity};

  // a hit dropped while the clear waits belongs to the next event, whose flag the clear brings in
  assign drop_current = drop_busy_half & ~pending_q;
  assign drop_next = drop_busy_half & pending_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 2'b00;
      incomplete_q <= 2'b00;
      carried_q <= 2'b00;
    end else begin
      pending_q <= pending_d;
      incomplete_q <= (clear_now & carried_q) | (~clear_now & (incomplete_q | drop_current));
      carried_q <= ~clear_now & (carried_q | drop_next);
    end
  end

  // the flag counts a hit dropped in the seed's last busy cycle, so it leaves in A + 108
  assign end_parity = slot_end[1] ? slot_parity[1] : slot_parity[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_incomplete_valid <= 1'b0;
      seed_incomplete <= 1'b0;
    end else begin
      seed_incomplete_valid <= |slot_end;
      seed_incomplete <= incomplete_q[end_parity] | drop_current[end_parity];
    end
  end

  // seed acceptance
  assign seed_parity = seed_q[63];
  assign spacing_ok = slot_timer[~next_slot] < SPACING_CLEAR;
  assign accept = seed_valid_q & cfg_fit_en & spacing_ok & ~pending_d[seed_parity];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_timer[0] <= 7'd0;
      slot_timer[1] <= 7'd0;
      slot_parity <= 2'b00;
      next_slot <= 1'b0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (accept && (next_slot == 1'(s))) begin
          slot_timer[s] <= BUSY_CYCLES;
          slot_parity[s] <= seed_parity;
        end else if (slot_timer[s] != 7'd0) begin
          slot_timer[s] <= slot_timer[s] - 7'd1;
        end
      end
      if (accept) begin
        next_slot <= ~next_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      seed_word_q <= seed_q;
    end
  end

  assign seed_word = {seed_word_q, 22'd0};

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seed_start <= 1'b0;
      inc_seed_reject <= 1'b0;
      inc_drop_layer <= 1'b0;
      inc_drop_busy <= 1'b0;
    end else begin
      seed_start <= accept;
      inc_seed_reject <= seed_valid_q & ~accept;
      inc_drop_layer <= drop_layer;
      inc_drop_busy <= drop_busy;
    end
  end

  assign inc_seed_accept = seed_start;

  // azimuth stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mapped_valid <= 1'b0;
      mapped_clear <= 2'b00;
    end else begin
      mapped_valid <= store;
      mapped_clear <= clear_now;
    end
  end

  always_ff @(posedge clk) begin
    mapped_parity <= hit_parity;
    mapped_layer <= stereo_layer;
    mapped_wire <= hit_wire;
    mapped_drift <= hit_drift;
    mapped_offset <= drift_offset[8:1];
    mapped_pitch <= stereo_pitch;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scaled_valid <= 1'b0;
      scaled_clear <= 2'b00;
    end else begin
      scaled_valid <= mapped_valid;
      scaled_clear <= mapped_clear;
    end
  end

  always_ff @(posedge clk) begin
    scaled_parity <= mapped_parity;
    scaled_layer <= mapped_layer;
    scaled_drift <= mapped_drift;
    scaled_offset <= mapped_offset;
    scaled_product <= mapped_wire * mapped_pitch;
  end

  assign phi_sum = signed'({2'b00, scaled_product}) + 20'(signed'({scaled_offset, scaled_drift[4]}));

  always_comb begin
    if (phi_sum < 0) begin
      phi = 16'd0;
    end else if (phi_sum > 20'sd65535) begin
      phi = 16'hffff;
    end else begin
      phi = phi_sum[15:0];
    end
  end

  // write request with its word and any clear ahead of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req <= 8'd0;
      clr_half <= 2'b00;
    end else begin
      wr_req <= {8{scaled_valid}} & (8'd1 << phi[12:10]);
      clr_half <= scaled_clear;
    end
  end

  always_ff @(posedge clk) begin
    wr_base <= {scaled_parity, phi[15:13], scaled_layer};
    write_phi <= phi[12:0];
    write_drift <= scaled_drift;
  end

  assign wr_word = {wr_base[5:3], write_phi, write_drift, 4'd0};

endmodule
