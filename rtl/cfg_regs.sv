module cfg_regs #(
  parameter int NUM_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         req,
  input  logic [6:0]   req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  input  logic         inc_drop_layer,
  input  logic         inc_drop_full,
  input  logic         inc_drop_busy,
  input  logic         inc_seed_reject,
  input  logic         inc_seed_accept,
  input  logic         inc_track,
  input  logic         inc_abandon,
  output logic         cfg_ingest_en,
  output logic         cfg_fit_en,
  output logic [9:0]   cfg_gate_first,
  output logic [9:0]   cfg_gate_refit,
  output logic [9:0]   cfg_prior_z,
  output logic [3:0]   cfg_prior_w,
  output logic [11:0]  cfg_slope,
  output logic [11:0]  cfg_drift_near,
  output logic [15:0]  cfg_pass1_limit,
  output logic [47:0]  cfg_layer_code,
  output logic [7:0]   cfg_layer_en,
  output logic [63:0]  cfg_layer_pitch,
  output logic [79:0]  cfg_radius,
  output logic [63:0]  cfg_stereo,
  output logic [63:0]  cfg_shift,
  output logic [255:0] cfg_eloss
);

  localparam logic [31:0] ID_VALUE = {24'h574601, 8'(NUM_LANES)};

  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_WINDOW = 7'h02;
  localparam logic [6:0] ADDR_PRIOR = 7'h03;
  localparam logic [6:0] ADDR_SLOPE = 7'h04;
  localparam logic [6:0] ADDR_DRIFT = 7'h05;
  localparam logic [6:0] ADDR_PASS1_LIMIT = 7'h06;
  localparam logic [6:0] ADDR_LAYER_MAP = 7'h10;
  localparam logic [6:0] ADDR_LAYER_GEOM = 7'h18;
  localparam logic [6:0] ADDR_ELOSS = 7'h20;
  localparam logic [6:0] ADDR_COUNTER = 7'h40;

  logic        req_sync;
  logic        req_seen;
  logic        req_rise;
  logic        perform;
  logic [6:0]  cap_addr;
  logic        cap_write;
  logic [31:0] cap_wdata;
  logic        write_en;
  logic        reset_open;
  logic [31:0] read_value;

  logic [6:0]  count_inc;
  logic [15:0] count_q [7];

  // request synchronizer
  sync_cell u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // req_seen resets high, so a request still raised from before a reset is not taken again
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
      perform <= 1'b0;
      ack <= 1'b0;
    end else begin
      req_seen <= req_sync;
      perform <= req_rise;
      if (perform) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  assign req_rise = req_sync & ~req_seen;

  // capture of the held request
  always_ff @(posedge clk) begin
    if (req_rise) begin
      cap_addr <= req_addr;
      cap_write <= req_write;
      cap_wdata <= req_wdata;
    end
  end

  assign write_en = perform & cap_write;

  // the gates open during reset, so that a simulator which starts with the reset already low still loads the
  // reset values
  assign reset_open = ~rst_n;

  // scalar registers
  logic control_clk;
  logic window_clk;
  logic prior_clk;
  logic slope_clk;
  logic drift_clk;
  logic limit_clk;

  clock_gate u_control_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_CONTROL))),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  clock_gate u_window_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_WINDOW))),
    .scan_en   (scan_en),
    .gated_clk (window_clk)
  );

  clock_gate u_prior_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_PRIOR))),
    .scan_en   (scan_en),
    .gated_clk (prior_clk)
  );

  clock_gate u_slope_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_SLOPE))),
    .scan_en   (scan_en),
    .gated_clk (slope_clk)
  );

  clock_gate u_drift_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_DRIFT))),
    .scan_en   (scan_en),
    .gated_clk (drift_clk)
  );

  clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (reset_open | (write_en & (cap_addr == ADDR_PASS1_LIMIT))),
    .scan_en   (scan_en),
    .gated_clk (limit_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ingest_en <= 1'b1;
      cfg_fit_en <= 1'b1;
    end else begin
      cfg_ingest_en <= cap_wdata[0];
      cfg_fit_en <= cap_wdata[1];
    end
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_gate_first <= 10'h100;
      cfg_gate_refit <= 10'h020;
    end else begin
      cfg_gate_first <= cap_wdata[9:0];
      cfg_gate_refit <= cap_wdata[25:16];
    end
  end

  always_ff @(posedge prior_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_prior_z <= 10'd0;
      cfg_prior_w <= 4'd4;
    end else begin
      cfg_prior_z <= cap_wdata[9:0];
      cfg_prior_w <= cap_wdata[19:16];
    end
  end

  always_ff @(posedge slope_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_slope <= 12'd0;
    end else begin
      cfg_slope <= cap_wdata[11:0];
    end
  end

  always_ff @(posedge drift_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_drift_near <= 12'h040;
    end else begin
      cfg_drift_near <= cap_wdata[11:0];
    end
  end

  always_ff @(posedge limit_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pass1_limit <= 16'h0040;
    end else begin
      cfg_pass1_limit <= cap_wdata[15:0];
    end
  end

  // layer tables
  for (genvar k = 0; k < 8; k++) begin : g_layer
    logic       map_clk;
    logic       geom_clk;
    logic [5:0] code_q;
    logic       enable_q;
    logic [7:0] pitch_q;
    logic [9:0] radius_q;
    logic [7:0] stereo_q;
    logic [7:0] shift_q;

    clock_gate u_map_gate (
      .clk       (clk),
      .enable    (reset_open | (write_en & (cap_addr == ADDR_LAYER_MAP + 7'(k)))),
      .scan_en   (scan_en),
      .gated_clk (map_clk)
    );

    clock_gate u_geom_gate (
      .clk       (clk),
      .enable    (reset_open | (write_en & (cap_addr == ADDR_LAYER_GEOM + 7'(k)))),
      .scan_en   (scan_en),
      .gated_clk (geom_clk)
    );

    always_ff @(posedge map_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_q <= 6'(8 + k);
        enable_q <= 1'b1;
        pitch_q <= 8'h40;
      end else begin
        code_q <= cap_wdata[5:0];
        enable_q <= cap_wdata[8];
        pitch_q <= cap_wdata[23:16];
      end
    end

    always_ff @(posedge geom_clk or negedge rst_n) begin
      if (!rst_n) begin
        radius_q <= 10'(120 + 40 * k);
        stereo_q <= (k % 2 == 0) ? 8'sd32 : -8'sd32;
        shift_q <= (k % 2 == 0) ? 8'sd32 : -8'sd32;
      end else begin
        radius_q <= cap_wdata[9:0];
        stereo_q <= cap_wdata[23:16];
        shift_q <= cap_wdata[31:24];
      end
    end

    assign cfg_layer_code[k*6 +: 6] = code_q;
    assign cfg_layer_en[k] = enable_q;
    assign cfg_layer_pitch[k*8 +: 8] = pitch_q;
    assign cfg_radius[k*10 +: 10] = radius_q;
    assign cfg_stereo[k*8 +: 8] = stereo_q;
    assign cfg_shift[k*8 +: 8] = shift_q;
  end

  // energy-loss table
  for (genvar i = 0; i < 32; i++) begin : g_eloss
    logic       eloss_clk;
    logic [7:0] eloss_q;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (reset_open | (write_en & (cap_addr == ADDR_ELOSS + 7'(i)))),
      .scan_en   (scan_en),
      .gated_clk (eloss_clk)
    );

    always_ff @(posedge eloss_clk or negedge rst_n) begin
      if (!rst_n) begin
        eloss_q <= 8'(2 + i / 4);
      end else begin
        eloss_q <= cap_wdata[7:0];
      end
    end

    assign cfg_eloss[i*8 +: 8] = eloss_q;
  end

  // counters, a clearing write wins over an increment
  assign count_inc = {inc_abandon, inc_track, inc_seed_accept, inc_seed_reject,
                      inc_drop_busy, inc_drop_full, inc_drop_layer};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 7; c++) begin
        count_q[c] <= 16'd0;
      end
    end else begin
      for (int c = 0; c < 7; c++) begin
        if (write_en && (cap_addr == ADDR_COUNTER + 7'(c))) begin
          count_q[c] <= 16'd0;
        end else if (count_inc[c] && (count_q[c] != 16'hffff)) begin
          count_q[c] <= count_q[c] + 16'd1;
        end
      end
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    if (cap_addr == 7'h00) begin
      read_value = ID_VALUE;
    end
    if (cap_addr == ADDR_CONTROL) begin
      read_value[1:0] = {cfg_fit_en, cfg_ingest_en};
    end
    if (cap_addr == ADDR_WINDOW) begin
      read_value[9:0] = cfg_gate_first;
      read_value[25:16] = cfg_gate_refit;
    end
    if (cap_addr == ADDR_PRIOR) begin
      read_value[9:0] = cfg_prior_z;
      read_value[19:16] = cfg_prior_w;
    end
    if (cap_addr == ADDR_SLOPE) begin
      read_value[11:0] = cfg_slope;
    end
    if (cap_addr == ADDR_DRIFT) begin
      read_value[11:0] = cfg_drift_near;
    end
    if (cap_addr == ADDR_PASS1_LIMIT) begin
      read_value[15:0] = cfg_pass1_limit;
    end
    if (cap_addr[6:3] == ADDR_LAYER_MAP[6:3]) begin
      read_value[5:0] = cfg_layer_code[cap_addr[2:0]*6 +: 6];
      read_value[8] = cfg_layer_en[cap_addr[2:0]];
      read_value[23:16] = cfg_layer_pitch[cap_addr[2:0]*8 +: 8];
    end
    if (cap_addr[6:3] == ADDR_LAYER_GEOM[6:3]) begin
      read_value[9:0] = cfg_radius[cap_addr[2:0]*10 +: 10];
      read_value[23:16] = cfg_stereo[cap_addr[2:0]*8 +: 8];
      read_value[31:24] = cfg_shift[cap_addr[2:0]*8 +: 8];
    end
    if (cap_addr[6:5] == ADDR_ELOSS[6:5]) begin
      read_value[7:0] = cfg_eloss[cap_addr[4:0]*8 +: 8];
    end
    if ((cap_addr[6:3] == ADDR_COUNTER[6:3]) && (cap_addr[2:0] != 3'd7)) begin
      read_value[15:0] = count_q[cap_addr[2:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      ack_rdata <= read_value;
    end
  end

endmodule
