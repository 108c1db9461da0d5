module welland_tf #(
  parameter int NUM_LANES = 3
) (
  input  logic        trig_clk,
  input  logic        trig_rst_n,
  input  logic        hit_valid,
  input  logic [31:0] hit_data,
  input  logic        seed_valid,
  input  logic [63:0] seed_data,
  output logic        track_valid,
  output logic [95:0] track_data,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // resets
  logic trig_rst_sync_n;
  logic fab_rst_sync_n;
  logic trig_rst_fab_n;
  logic fab_bus_rst_n;

  // configuration
  logic         cfg_ingest_en;
  logic         cfg_fit_en;
  logic [9:0]   cfg_gate_first;
  logic [9:0]   cfg_gate_refit;
  logic [9:0]   cfg_prior_z;
  logic [3:0]   cfg_prior_w;
  logic [11:0]  cfg_slope;
  logic [11:0]  cfg_drift_near;
  logic [15:0]  cfg_pass1_limit;
  logic [47:0]  cfg_layer_code;
  logic [7:0]   cfg_layer_en;
  logic [63:0]  cfg_layer_pitch;
  logic [79:0]  cfg_radius;
  logic [63:0]  cfg_stereo;
  logic [63:0]  cfg_shift;
  logic [255:0] cfg_eloss;

  logic        cfg_req;
  logic [6:0]  cfg_req_addr;
  logic        cfg_req_write;
  logic [31:0] cfg_req_wdata;
  logic        cfg_ack;
  logic [31:0] cfg_ack_rdata;

  logic inc_drop_layer;
  logic inc_drop_full;
  logic inc_drop_busy;
  logic inc_seed_reject;
  logic inc_seed_accept;
  logic inc_track;
  logic inc_abandon;

  // hit memory
  logic [7:0]   wr_req;
  logic [6:0]   wr_base;
  logic [31:0]  wr_word;
  logic [1:0]   clr_half;
  logic [7:0]   drop_full;
  logic [7:0]   rd_req;
  logic [63:0]  rd_addr;
  logic [255:0] rd_word;
  logic [7:0]   rd_hit;

  // seeds
  logic        seed_start;
  logic [63:0] seed_word;
  logic        seed_incomplete_valid;
  logic        seed_incomplete;

  // hypotheses and read schedule
  logic                    pass_go;
  logic                    layer_done;
  logic                    pass1_load;
  logic                    refit_open;
  logic                    pass_abandon;
  logic                    issue_start;
  logic                    issue_final;
  logic                    pred_parity;
  logic [2:0]              pred_layer;
  logic                    pred_first;
  logic [NUM_LANES*6-1:0]  pred_bin;
  logic [NUM_LANES*16-1:0] pred_phi_c;
  logic [NUM_LANES*10-1:0] pred_z;
  logic [NUM_LANES*10-1:0] pred_s;
  logic [9:0]              hyp_z0;
  logic [11:0]             hyp_t;

  // lane inputs
  logic                    lane_valid;
  logic [NUM_LANES-1:0]    lane_served;
  logic                    lane_first;
  logic                    lane_last;
  logic                    lane_index;
  logic [NUM_LANES*32-1:0] lane_word_lo;
  logic [NUM_LANES-1:0]    lane_hit_lo;
  logic [NUM_LANES*32-1:0] lane_word_hi;
  logic [NUM_LANES-1:0]    lane_hit_hi;
  logic [NUM_LANES*16-1:0] lane_phi_c;
  logic [NUM_LANES*10-1:0] lane_z_pred;
  logic [NUM_LANES*10-1:0] lane_s;
  logic [7:0]              lane_stereo;
  logic [9:0]              lane_gate;

  // lane sums, shifted from lane to lane into the solver, which reads lane 0
  // and takes its timing from it
  // the slot above the last lane is zero and feeds that lane's shift
  /* verilator lint_off UNUSEDSIGNAL */
  logic [NUM_LANES-1:0]        sums_valid;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                        hold_shift;
  logic [(NUM_LANES+1)*6-1:0]  sum_s0;
  logic [(NUM_LANES+1)*15-1:0] sum_s1;
  logic [(NUM_LANES+1)*25-1:0] sum_s2;
  logic [(NUM_LANES+1)*16-1:0] sum_z0;
  logic [(NUM_LANES+1)*25-1:0] sum_z1;
  logic [(NUM_LANES+1)*24-1:0] sum_zz;
  logic [(NUM_LANES+1)*4-1:0]  hit_count;

  assign sum_s0[NUM_LANES*6 +: 6] = '0;
  assign sum_s1[NUM_LANES*15 +: 15] = '0;
  assign sum_s2[NUM_LANES*25 +: 25] = '0;
  assign sum_z0[NUM_LANES*16 +: 16] = '0;
  assign sum_z1[NUM_LANES*25 +: 25] = '0;
  assign sum_zz[NUM_LANES*24 +: 24] = '0;
  assign hit_count[NUM_LANES*4 +: 4] = '0;

  // solver results
  logic        res_valid;
  logic [2:0]  res_lane;
  logic        res_last;
  logic        res_fit;
  logic [9:0]  res_z0;
  logic [11:0] res_t;
  logic [15:0] res_chi2;
  logic [3:0]  res_count;

  // fit result and track release
  logic                    fit_valid;
  logic                    fit_abandoned;
  logic [1:0]              fit_pass;
  logic [2:0]              fit_turn;
  logic [3:0]              fit_hits;
  logic [9:0]              fit_z0;
  logic [11:0]             fit_t;
  logic [15:0]             fit_chi2;
  logic [NUM_LANES-1:0]    fit_lanes;
  logic                    track_release;
  logic [11:0]             release_tag;
  logic [15:0]             release_phi0;
  logic [NUM_LANES*12-1:0] release_kappa;

  // the flow stitches the chains
  assign scan_out = 8'd0;

  reset_sync u_trig_reset (
    .clk        (trig_clk),
    .rst_n      (trig_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (trig_rst_sync_n)
  );

  reset_sync u_fab_reset (
    .clk        (fab_clk),
    .rst_n      (fab_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fab_rst_sync_n)
  );

  // held off in scan mode like the synchronizers' resets
  assign fab_bus_rst_n = fab_rst_n | scan_mode;

  reset_sync u_trig_reset_fab (
    .clk        (fab_clk),
    .rst_n      (trig_rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (trig_rst_fab_n)
  );

  hit_ingest u_ingest (
    .clk                   (trig_clk),
    .rst_n                 (trig_rst_sync_n),
    .hit_valid             (hit_valid),
    .hit_data              (hit_data),
    .seed_valid            (seed_valid),
    .seed_data             (seed_data),
    .cfg_ingest_en         (cfg_ingest_en),
    .cfg_fit_en            (cfg_fit_en),
    .cfg_layer_code        (cfg_layer_code),
    .cfg_layer_en          (cfg_layer_en),
    .cfg_layer_pitch       (cfg_layer_pitch),
    .wr_req                (wr_req),
    .wr_base               (wr_base),
    .wr_word               (wr_word),
    .clr_half              (clr_half),
    .seed_start            (seed_start),
    .seed_word             (seed_word),
    .seed_incomplete_valid (seed_incomplete_valid),
    .seed_incomplete       (seed_incomplete),
    .inc_drop_layer        (inc_drop_layer),
    .inc_drop_busy         (inc_drop_busy),
    .inc_seed_reject       (inc_seed_reject),
    .inc_seed_accept       (inc_seed_accept)
  );

  hit_bank u_bank_0 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[0]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[0]),
    .rd_req    (rd_req[0]),
    .rd_addr   (rd_addr[0*8 +: 8]),
    .rd_word   (rd_word[0*32 +: 32]),
    .rd_hit    (rd_hit[0])
  );

  hit_bank u_bank_1 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[1]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[1]),
    .rd_req    (rd_req[1]),
    .rd_addr   (rd_addr[1*8 +: 8]),
    .rd_word   (rd_word[1*32 +: 32]),
    .rd_hit    (rd_hit[1])
  );

  hit_bank u_bank_2 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[2]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[2]),
    .rd_req    (rd_req[2]),
    .rd_addr   (rd_addr[2*8 +: 8]),
    .rd_word   (rd_word[2*32 +: 32]),
    .rd_hit    (rd_hit[2])
  );

  hit_bank u_bank_3 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[3]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[3]),
    .rd_req    (rd_req[3]),
    .rd_addr   (rd_addr[3*8 +: 8]),
    .rd_word   (rd_word[3*32 +: 32]),
    .rd_hit    (rd_hit[3])
  );

  hit_bank u_bank_4 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[4]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[4]),
    .rd_req    (rd_req[4]),
    .rd_addr   (rd_addr[4*8 +: 8]),
    .rd_word   (rd_word[4*32 +: 32]),
    .rd_hit    (rd_hit[4])
  );

  hit_bank u_bank_5 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[5]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[5]),
    .rd_req    (rd_req[5]),
    .rd_addr   (rd_addr[5*8 +: 8]),
    .rd_word   (rd_word[5*32 +: 32]),
    .rd_hit    (rd_hit[5])
  );

  hit_bank u_bank_6 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[6]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[6]),
    .rd_req    (rd_req[6]),
    .rd_addr   (rd_addr[6*8 +: 8]),
    .rd_word   (rd_word[6*32 +: 32]),
    .rd_hit    (rd_hit[6])
  );

  hit_bank u_bank_7 (
    .clk       (trig_clk),
    .rst_n     (trig_rst_sync_n),
    .wr_req    (wr_req[7]),
    .wr_base   (wr_base),
    .wr_word   (wr_word),
    .clr_half  (clr_half),
    .drop_full (drop_full[7]),
    .rd_req    (rd_req[7]),
    .rd_addr   (rd_addr[7*8 +: 8]),
    .rd_word   (rd_word[7*32 +: 32]),
    .rd_hit    (rd_hit[7])
  );

  // at most one bank takes a hit in a cycle
  assign inc_drop_full = |drop_full;

  hyp_gen #(
    .NUM_LANES (NUM_LANES)
  ) u_hyp (
    .clk           (trig_clk),
    .rst_n         (trig_rst_sync_n),
    .seed_start    (seed_start),
    .seed_word     (seed_word),
    .cfg_radius    (cfg_radius),
    .cfg_shift     (cfg_shift),
    .cfg_eloss     (cfg_eloss),
    .hyp_z0        (hyp_z0),
    .hyp_t         (hyp_t),
    .pass_go       (pass_go),
    .layer_done    (layer_done),
    .pass1_load    (pass1_load),
    .refit_open    (refit_open),
    .issue_start   (issue_start),
    .issue_final   (issue_final),
    .pred_parity   (pred_parity),
    .pred_layer    (pred_layer),
    .pred_first    (pred_first),
    .pred_bin      (pred_bin),
    .pred_phi_c    (pred_phi_c),
    .pred_z        (pred_z),
    .pred_s        (pred_s),
    .track_release (track_release),
    .release_tag   (release_tag),
    .release_phi0  (release_phi0),
    .release_kappa (release_kappa)
  );

  bank_xbar #(
    .NUM_LANES (NUM_LANES)
  ) u_xbar (
    .clk            (trig_clk),
    .rst_n          (trig_rst_sync_n),
    .cfg_stereo     (cfg_stereo),
    .cfg_gate_first (cfg_gate_first),
    .cfg_gate_refit (cfg_gate_refit),
    .issue_start    (issue_start),
    .issue_final    (issue_final),
    .pred_parity    (pred_parity),
    .pred_layer     (pred_layer),
    .pred_first     (pred_first),
    .pred_bin       (pred_bin),
    .pred_phi_c     (pred_phi_c),
    .pred_z         (pred_z),
    .pred_s         (pred_s),
    .layer_done     (layer_done),
    .pass_abandon   (pass_abandon),
    .rd_req         (rd_req),
    .rd_addr        (rd_addr),
    .rd_word        (rd_word),
    .rd_hit         (rd_hit),
    .lane_valid     (lane_valid),
    .lane_served    (lane_served),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_index     (lane_index),
    .lane_word_lo   (lane_word_lo),
    .lane_hit_lo    (lane_hit_lo),
    .lane_word_hi   (lane_word_hi),
    .lane_hit_hi    (lane_hit_hi),
    .lane_phi_c     (lane_phi_c),
    .lane_z_pred    (lane_z_pred),
    .lane_s         (lane_s),
    .lane_stereo    (lane_stereo),
    .lane_gate      (lane_gate)
  );

  for (genvar n = 0; n < NUM_LANES; n++) begin : g_lane
    fit_lane u_lane (
      .clk            (trig_clk),
      .rst_n          (trig_rst_sync_n),
      .in_valid       (lane_valid),
      .in_served      (lane_served[n]),
      .in_first       (lane_first),
      .in_last        (lane_last),
      .in_index       (lane_index),
      .in_word_lo     (lane_word_lo[n*32 +: 32]),
      .in_hit_lo      (lane_hit_lo[n]),
      .in_word_hi     (lane_word_hi[n*32 +: 32]),
      .in_hit_hi      (lane_hit_hi[n]),
      .in_phi_c       (lane_phi_c[n*16 +: 16]),
      .in_z_pred      (lane_z_pred[n*10 +: 10]),
      .in_s           (lane_s[n*10 +: 10]),
      .in_stereo      (lane_stereo),
      .in_gate        (lane_gate),
      .cfg_prior_z    (cfg_prior_z),
      .cfg_prior_w    (cfg_prior_w),
      .cfg_drift_near (cfg_drift_near),
      .hold_shift     (hold_shift),
      .next_s0        (sum_s0[(n+1)*6 +: 6]),
      .next_s1        (sum_s1[(n+1)*15 +: 15]),
      .next_s2        (sum_s2[(n+1)*25 +: 25]),
      .next_z0        (sum_z0[(n+1)*16 +: 16]),
      .next_z1        (sum_z1[(n+1)*25 +: 25]),
      .next_zz        (sum_zz[(n+1)*24 +: 24]),
      .next_count     (hit_count[(n+1)*4 +: 4]),
      .sums_valid     (sums_valid[n]),
      .sum_s0         (sum_s0[n*6 +: 6]),
      .sum_s1         (sum_s1[n*15 +: 15]),
      .sum_s2         (sum_s2[n*25 +: 25]),
      .sum_z0         (sum_z0[n*16 +: 16]),
      .sum_z1         (sum_z1[n*25 +: 25]),
      .sum_zz         (sum_zz[n*24 +: 24]),
      .hit_count      (hit_count[n*4 +: 4])
    );
  end

  fit_solver #(
    .NUM_LANES (NUM_LANES)
  ) u_solver (
    .clk        (trig_clk),
    .rst_n      (trig_rst_sync_n),
    .sums_valid (sums_valid[0]),
    .sum_s0     (sum_s0[5:0]),
    .sum_s1     (sum_s1[14:0]),
    .sum_s2     (sum_s2[24:0]),
    .sum_z0     (sum_z0[15:0]),
    .sum_z1     (sum_z1[24:0]),
    .sum_zz     (sum_zz[23:0]),
    .hit_count  (hit_count[3:0]),
    .hold_shift (hold_shift),
    .res_valid  (res_valid),
    .res_lane   (res_lane),
    .res_last   (res_last),
    .res_fit    (res_fit),
    .res_z0     (res_z0),
    .res_t      (res_t),
    .res_chi2   (res_chi2),
    .res_count  (res_count)
  );

  turn_assign #(
    .NUM_LANES (NUM_LANES)
  ) u_turn (
    .clk             (trig_clk),
    .rst_n           (trig_rst_sync_n),
    .cfg_prior_z     (cfg_prior_z),
    .cfg_slope       (cfg_slope),
    .cfg_pass1_limit (cfg_pass1_limit),
    .res_valid       (res_valid),
    .res_lane        (res_lane),
    .res_last        (res_last),
    .res_fit         (res_fit),
    .res_z0          (res_z0),
    .res_t           (res_t),
    .res_chi2        (res_chi2),
    .res_count       (res_count),
    .pass1_load      (pass1_load),
    .refit_open      (refit_open),
    .pass_abandon    (pass_abandon),
    .hyp_z0          (hyp_z0),
    .hyp_t           (hyp_t),
    .pass_go         (pass_go),
    .fit_valid       (fit_valid),
    .fit_abandoned   (fit_abandoned),
    .fit_pass        (fit_pass),
    .fit_turn        (fit_turn),
    .fit_hits        (fit_hits),
    .fit_z0          (fit_z0),
    .fit_t           (fit_t),
    .fit_chi2        (fit_chi2),
    .fit_lanes       (fit_lanes),
    .inc_abandon     (inc_abandon)
  );

  track_out #(
    .NUM_LANES (NUM_LANES)
  ) u_track (
    .clk                   (trig_clk),
    .rst_n                 (trig_rst_sync_n),
    .track_release         (track_release),
    .release_tag           (release_tag),
    .release_phi0          (release_phi0),
    .release_kappa         (release_kappa),
    .fit_valid             (fit_valid),
    .fit_abandoned         (fit_abandoned),
    .fit_pass              (fit_pass),
    .fit_turn              (fit_turn),
    .fit_hits              (fit_hits),
    .fit_z0                (fit_z0),
    .fit_t                 (fit_t),
    .fit_chi2              (fit_chi2),
    .fit_lanes             (fit_lanes),
    .seed_incomplete_valid (seed_incomplete_valid),
    .seed_incomplete       (seed_incomplete),
    .track_valid           (track_valid),
    .track_data            (track_data),
    .inc_track             (inc_track)
  );

  ahb_slave u_ahb (
    .clk           (fab_clk),
    .rst_n         (fab_rst_sync_n),
    .bus_rst_n     (fab_bus_rst_n),
    .trig_rst_n    (trig_rst_fab_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .req           (cfg_req),
    .req_addr      (cfg_req_addr),
    .req_write     (cfg_req_write),
    .req_wdata     (cfg_req_wdata),
    .ack           (cfg_ack),
    .ack_rdata     (cfg_ack_rdata)
  );

  cfg_regs #(
    .NUM_LANES (NUM_LANES)
  ) u_cfg (
    .clk             (trig_clk),
    .rst_n           (trig_rst_sync_n),
    .scan_en         (scan_en),
    .req             (cfg_req),
    .req_addr        (cfg_req_addr),
    .req_write       (cfg_req_write),
    .req_wdata       (cfg_req_wdata),
    .ack             (cfg_ack),
    .ack_rdata       (cfg_ack_rdata),
    .inc_drop_layer  (inc_drop_layer),
    .inc_drop_full   (inc_drop_full),
    .inc_drop_busy   (inc_drop_busy),
    .inc_seed_reject (inc_seed_reject),
    .inc_seed_accept (inc_seed_accept),
    .inc_track       (inc_track),
    .inc_abandon     (inc_abandon),
    .cfg_ingest_en   (cfg_ingest_en),
    .cfg_fit_en      (cfg_fit_en),
    .cfg_gate_first  (cfg_gate_first),
    .cfg_gate_refit  (cfg_gate_refit),
    .cfg_prior_z     (cfg_prior_z),
    .cfg_prior_w     (cfg_prior_w),
    .cfg_slope       (cfg_slope),
    .cfg_drift_near  (cfg_drift_near),
    .cfg_pass1_limit (cfg_pass1_limit),
    .cfg_layer_code  (cfg_layer_code),
    .cfg_layer_en    (cfg_layer_en),
    .cfg_layer_pitch (cfg_layer_pitch),
    .cfg_radius      (cfg_radius),
    .cfg_stereo      (cfg_stereo),
    .cfg_shift       (cfg_shift),
    .cfg_eloss       (cfg_eloss)
  );

endmodule
