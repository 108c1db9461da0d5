module turn_assign #(
  parameter int NUM_LANES = 3
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic signed [9:0]        cfg_prior_z,
  input  logic signed [11:0]       cfg_slope,
  input  logic [15:0]              cfg_pass1_limit,
  input  logic                     res_valid,
  input  logic [2:0]               res_lane,
  input  logic                     res_last,
  input  logic                     res_fit,
  input  logic signed [9:0]        res_z0,
  input  logic signed [11:0]       res_t,
  input  logic [15:0]              res_chi2,
  input  logic [3:0]               res_count,
  input  logic                     pass1_load,
  input  logic                     refit_open,
  input  logic                     pass_abandon,
  output logic signed [9:0]        hyp_z0,
  output logic signed [11:0]       hyp_t,
  output logic                     pass_go,
  output logic                     fit_valid,
  output logic                     fit_abandoned,
  output logic [1:0]               fit_pass,
  output logic [2:0]               fit_turn,
  output logic [3:0]               fit_hits,
  output logic signed [9:0]        fit_z0,
  output logic signed [11:0]       fit_t,
  output logic [15:0]              fit_chi2,
  output logic [NUM_LANES-1:0]     fit_lanes,
  output logic                     inc_abandon
);

  logic [1:0] pass;
  logic       discard;
  logic       accept;
  logic       lane_zero;
  logic       decide;
  logic       changed;
  logic       allowed;

  // results of an abandoned pass are dropped
  assign accept = res_valid & ~discard;
  assign lane_zero = res_lane == 3'd0;
  assign decide = accept & res_last;
  assign changed = (res_lane != fit_turn) | (res_count != fit_hits);

  // running best, registered as each lane's result arrives
  logic                   best_valid;
  logic [2:0]             best_lane;
  logic signed [9:0]      best_z0;
  logic signed [11:0]     best_t;
  logic [15:0]            best_chi2;
  logic [3:0]             best_count;
  logic                   best_changed;
  logic [NUM_LANES-2:0]   lanes_fit;
  logic                   better;

  // in pass 1 lane 0 keeps the best unless another lane fits within the limit
  assign allowed = (pass != 2'd1) | lane_zero | ~lanes_fit[0] | (res_chi2 <= cfg_pass1_limit);
  assign better = res_fit & allowed & (lane_zero | ~best_valid | (res_chi2 < best_chi2));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
    end else if (accept & ~res_last & (lane_zero | better)) begin
      best_valid <= res_fit;
    end
  end

  always_ff @(posedge clk) begin
    if (accept & ~res_last & better) begin
      best_lane <= res_lane;
      best_z0 <= res_z0;
      best_t <= res_t;
      best_chi2 <= res_chi2;
      best_count <= res_count;
      best_changed <= changed;
    end
    for (int n = 0; n < NUM_LANES - 1; n++) begin
      if (accept & ~res_last & (res_lane == 3'(n))) begin
        lanes_fit[n] <= res_fit;
      end
    end
  end

  // decision in the cycle of the last lane's result
  logic                   take;
  logic                   win_valid;
  logic signed [9:0]      win_z0;
  logic signed [11:0]     win_t;
  logic                   refit;

  assign take = res_fit & allowed & (~best_valid | (res_chi2 < best_chi2));
  assign win_valid = best_valid | res_fit;
  assign win_z0 = take ? res_z0 : best_z0;
  assign win_t = take ? res_t : best_t;
  assign refit = win_valid & (pass != 2'd3) & ((pass == 2'd1) | (take ? changed : best_changed));

  always_ff @(posedge clk) begin
    if (pass1_load) begin
      hyp_z0 <= cfg_prior_z;
      hyp_t <= cfg_slope;
    end else if (decide & refit_open) begin
      hyp_z0 <= win_z0;
      hyp_t <= win_t;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass <= 2'd1;
      discard <= 1'b0;
      pass_go <= 1'b0;
      inc_abandon <= 1'b0;
    end else begin
      pass_go <= decide & refit & refit_open;
      inc_abandon <= pass_abandon | (decide & refit & ~refit_open);
      if (pass_abandon) begin
        pass <= 2'd1;
      end else if (decide) begin
        pass <= (refit & refit_open) ? pass + 2'd1 : 2'd1;
      end
      if (pass_abandon) begin
        discard <= 1'b1;
      end else if (res_valid & res_last) begin
        discard <= 1'b0;
      end
    end
  end

  // stored result, which is also the track holding register
  // the next seed's first result clears it, and always comes after this seed's track has left
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
      fit_abandoned <= 1'b0;
    end else begin
      if (accept & lane_zero & (pass == 2'd1)) begin
        fit_valid <= 1'b0;
        fit_abandoned <= 1'b0;
      end
      if (decide & win_valid) begin
        fit_valid <= 1'b1;
      end
      if (pass_abandon | (decide & refit & ~refit_open)) begin
        fit_abandoned <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (decide & win_valid) begin
      fit_pass <= pass;
      fit_turn <= take ? res_lane : best_lane;
      fit_hits <= take ? res_count : best_count;
      fit_z0 <= win_z0;
      fit_t <= win_t;
      fit_chi2 <= take ? res_chi2 : best_chi2;
      fit_lanes <= {res_fit, lanes_fit};
    end
  end

endmodule
