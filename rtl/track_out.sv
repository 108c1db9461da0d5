module track_out #(
  parameter int NUM_LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     track_release,
  input  logic [11:0]              release_tag,
  input  logic [15:0]              release_phi0,
  input  logic [NUM_LANES*12-1:0]  release_kappa,
  input  logic                     fit_valid,
  input  logic                     fit_abandoned,
  input  logic [1:0]               fit_pass,
  input  logic [2:0]               fit_turn,
  input  logic [3:0]               fit_hits,
  input  logic [9:0]               fit_z0,
  input  logic [11:0]              fit_t,
  input  logic [15:0]              fit_chi2,
  input  logic [NUM_LANES-1:0]     fit_lanes,
  input  logic                     seed_incomplete_valid,
  input  logic                     seed_incomplete,
  output logic                     track_valid,
  output logic [95:0]              track_data,
  output logic                     inc_track
);

  logic        incomplete;
  logic [2:0]  turn;
  logic [11:0] kappa;
  logic [11:0] turn_kappa [NUM_LANES];
  logic [5:0]  lanes;

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_turn
    assign turn_kappa[n] = release_kappa[n*12 +: 12];
  end

  always_ff @(posedge clk) begin
    if (seed_incomplete_valid) begin
      incomplete <= seed_incomplete;
    end
  end

  // a track without a fit reports turn 0, which is the seed's own curvature
  assign turn = fit_valid ? fit_turn : 3'd0;

  always_comb begin
    kappa = turn_kappa[0];
    lanes = '0;
    for (int n = 1; n < NUM_LANES; n++) begin
      if (turn == 3'(n)) begin
        kappa = turn_kappa[n];
      end
    end
    for (int n = 0; n < NUM_LANES; n++) begin
      lanes[n] = fit_valid & fit_lanes[n];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid <= 1'b0;
    end else begin
      track_valid <= track_release;
    end
  end

  always_ff @(posedge clk) begin
    if (track_release) begin
      track_data[95] <= ~fit_valid;
      track_data[94] <= fit_abandoned;
      track_data[93] <= incomplete;
      track_data[92:91] <= fit_valid ? fit_pass : 2'd0;
      track_data[90:88] <= turn;
      track_data[87:84] <= fit_valid ? fit_hits : 4'd0;
      track_data[83:72] <= kappa;
      track_data[71:56] <= release_phi0;
      track_data[55:46] <= fit_valid ? fit_z0 : 10'd0;
      track_data[45:34] <= fit_valid ? fit_t : 12'd0;
      track_data[33:18] <= fit_valid ? fit_chi2 : 16'd0;
      track_data[17:12] <= lanes;
      track_data[11:0] <= release_tag;
    end
  end

  assign inc_track = track_release;

endmodule
