module bank_xbar #(
  parameter int NUM_LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [63:0]              cfg_stereo,
  input  logic [9:0]               cfg_gate_first,
  input  logic [9:0]               cfg_gate_refit,
  input  logic                     issue_start,
  input  logic                     issue_final,
  input  logic                     pred_parity,
  input  logic [2:0]               pred_layer,
  input  logic                     pred_first,
  input  logic [NUM_LANES*6-1:0]   pred_bin,
  input  logic [NUM_LANES*16-1:0]  pred_phi_c,
  input  logic [NUM_LANES*10-1:0]  pred_z,
  input  logic [NUM_LANES*10-1:0]  pred_s,
  output logic                     layer_done,
  output logic                     pass_abandon,
  output logic [7:0]               rd_req,
  output logic [63:0]              rd_addr,
  input  logic [255:0]             rd_word,
  input  logic [7:0]               rd_hit,
  output logic                     lane_valid,
  output logic [NUM_LANES-1:0]     lane_served,
  output logic                     lane_first,
  output logic                     lane_last,
  output logic                     lane_index,
  output logic [NUM_LANES*32-1:0]  lane_word_lo,
  output logic [NUM_LANES-1:0]     lane_hit_lo,
  output logic [NUM_LANES*32-1:0]  lane_word_hi,
  output logic [NUM_LANES-1:0]     lane_hit_hi,
  output logic [NUM_LANES*16-1:0]  lane_phi_c,
  output logic [NUM_LANES*10-1:0]  lane_z_pred,
  output logic [NUM_LANES*10-1:0]  lane_s,
  output logic [7:0]               lane_stereo,
  output logic [9:0]               lane_gate
);

  localparam logic [NUM_LANES-1:0] EVERY_LANE = '1;

  logic                 issuing;
  logic                 pass_head;
  logic                 slot_index;
  logic [2:0]           windows;
  logic [NUM_LANES-1:0] waiting;
  logic [5:0]           bin [NUM_LANES];

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_bin
    assign bin[n] = pred_bin[n*6 +: 6];
  end

  // window start and lanes served
  logic [NUM_LANES-1:0] lead;
  logic [NUM_LANES-1:0] served;
  logic [5:0]           start;

  // lanes tied on the lowest bin all lead, they give the same start
  always_comb begin
    for (int a = 0; a < NUM_LANES; a++) begin
      lead[a] = waiting[a];
      for (int b = 0; b < NUM_LANES; b++) begin
        if (waiting[b] && bin[b] < bin[a]) begin
          lead[a] = 1'b0;
        end
      end
    end
    served = '0;
    for (int b = 0; b < NUM_LANES; b++) begin
      for (int a = 0; a < NUM_LANES; a++) begin
        if (lead[a] && waiting[b] && {1'b0, bin[b]} <= {1'b0, bin[a]} + 7'd6) begin
          served[b] = 1'b1;
        end
      end
    end
    start = '0;
    for (int a = 0; a < NUM_LANES; a++) begin
      start = start | (lead[a] ? bin[a] : 6'd0);
    end
  end

  // bank addresses, banks below the start bank take the next row
  logic [7:0] wrap;

  assign wrap = ~(8'hff << start[2:0]);

  for (genvar j = 0; j < 8; j++) begin : g_bank
    logic [2:0] row;

    assign row = start[5:3] + {2'b00, wrap[j]};
    assign rd_req[j] = issuing & ~(wrap[j] & (start[5:3] == 3'd7));
    assign rd_addr[j*8 +: 8] = {pred_parity, row, pred_layer, slot_index};
  end

  // slot and pass sequencing
  logic slot_clear;
  logic pass_end;

  // the index-1 slot repeats the windows of the index-0 slot, so its end is counted
  // down from a register and the layer advance stays off the window compare path
  assign slot_clear = slot_index ? (windows == 3'd1) : ((waiting & ~served) == '0);
  assign layer_done = issuing & slot_index & (windows == 3'd1);
  assign pass_end = layer_done & (pred_layer == 3'd7);
  assign pass_abandon = issuing & issue_final & ~pass_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      pass_head <= 1'b0;
      slot_index <= 1'b0;
      windows <= 3'd0;
      waiting <= '0;
    end else if (issue_start) begin
      issuing <= 1'b1;
      pass_head <= 1'b1;
      slot_index <= 1'b0;
      windows <= 3'd0;
      waiting <= EVERY_LANE;
    end else if (issuing) begin
      if (pass_end | pass_abandon) begin
        issuing <= 1'b0;
      end
      pass_head <= 1'b0;
      slot_index <= slot_index ^ slot_clear;
      windows <= slot_index ? windows - 3'd1 : windows + 3'd1;
      waiting <= slot_clear ? EVERY_LANE : waiting & ~served;
    end
  end

  // read token, cycles r to r+2
  logic                       valid_r [3];
  logic [NUM_LANES-1:0]       served_r [3];
  logic                       first_r [3];
  logic                       last_r [3];
  logic                       index_r [3];
  logic [2:0][2:0]            layer_r;
  logic [2:0]                 refit_r;
  logic [2:0][NUM_LANES*3-1:0] bank_r;
  logic [NUM_LANES*16-1:0]    phi_c_r [3];
  logic [NUM_LANES*10-1:0]    z_r [3];
  logic [NUM_LANES*10-1:0]    s_r [3];
  logic [NUM_LANES*3-1:0]     low_bank;
  logic [NUM_LANES*3-1:0]     high_bank;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_low
    assign low_bank[n*3 +: 3] = bin[n][2:0];
    assign high_bank[n*3 +: 3] = bank_r[2][n*3 +: 3] + 3'd1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < 3; i++) begin
        valid_r[i] <= 1'b0;
        served_r[i] <= '0;
        first_r[i] <= 1'b0;
        last_r[i] <= 1'b0;
      end
    end else begin
      valid_r[0] <= issuing;
      served_r[0] <= issuing ? served : '0;
      first_r[0] <= issuing & pass_head;
      last_r[0] <= pass_end | pass_abandon;
      for (int i = 1; i < 3; i++) begin
        valid_r[i] <= valid_r[i-1];
        served_r[i] <= served_r[i-1];
        first_r[i] <= first_r[i-1];
        last_r[i] <= last_r[i-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    index_r[0] <= slot_index;
    layer_r[0] <= pred_layer;
    refit_r[0] <= ~pred_first;
    bank_r[0] <= low_bank;
    phi_c_r[0] <= pred_phi_c;
    z_r[0] <= pred_z;
    s_r[0] <= pred_s;
    for (int i = 1; i < 3; i++) begin
      index_r[i] <= index_r[i-1];
      layer_r[i] <= layer_r[i-1];
      refit_r[i] <= refit_r[i-1];
      bank_r[i] <= bank_r[i-1];
      phi_c_r[i] <= phi_c_r[i-1];
      z_r[i] <= z_r[i-1];
      s_r[i] <= s_r[i-1];
    end
  end

  // lane bundle, cycle r+3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_valid <= 1'b0;
      lane_served <= '0;
      lane_first <= 1'b0;
      lane_last <= 1'b0;
    end else begin
      lane_valid <= valid_r[2];
      lane_served <= served_r[2];
      lane_first <= first_r[2];
      lane_last <= last_r[2];
    end
  end

  always_ff @(posedge clk) begin
    lane_index <= index_r[2];
    lane_phi_c <= phi_c_r[2];
    lane_z_pred <= z_r[2];
    lane_s <= s_r[2];
    lane_stereo <= cfg_stereo[layer_r[2]*8 +: 8];
    lane_gate <= refit_r[2] ? cfg_gate_refit : cfg_gate_first;
  end

  always_ff @(posedge clk) begin
    for (int n = 0; n < NUM_LANES; n++) begin
      lane_word_lo[n*32 +: 32] <= rd_word[bank_r[2][n*3 +: 3]*32 +: 32];
      lane_hit_lo[n] <= rd_hit[bank_r[2][n*3 +: 3]];
      lane_word_hi[n*32 +: 32] <= rd_word[high_bank[n*3 +: 3]*32 +: 32];
      lane_hit_hi[n] <= rd_hit[high_bank[n*3 +: 3]];
    end
  end

endmodule
