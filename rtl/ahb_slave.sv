module ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bus_rst_n,
  input  logic        trig_rst_n,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        req,
  output logic [6:0]  req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata
);

  logic       ack_sync;
  logic       trig_up;
  logic       start;
  logic [9:0] word;
  logic       mapped;
  logic       refused;

  logic       idle;
  logic       error_first;
  logic       hold;
  logic       waiting;

  logic       hreadyout_d;
  logic       hresp_d;
  logic       req_d;

  sync_cell u_ack_sync (
    .clk (clk),
    .d   (ack),
    .q   (ack_sync)
  );

  // the address phase takes the trigger reset directly, so the first access after its release is taken, and only
  // hresp depends on it there. a data phase sees it one cycle later through trig_up, because a reset asserted at a
  // clock edge could otherwise leave hresp and req out of step.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trig_up <= 1'b1;
    end else begin
      trig_up <= trig_rst_n;
    end
  end

  // address decode
  assign start = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word = ahb_haddr[11:2];
  assign mapped = (word <= 10'h006) | ((word >= 10'h010) & (word <= 10'h046));
  assign refused = ~mapped | (ahb_haddr[1:0] != 2'b00) | (ahb_hsize != 3'b010)
                 | (ahb_hwrite & (word == 10'h000)) | ~trig_rst_n;

  // state in the output flops: {hresp, hreadyout, req}
  assign idle = ahb_hreadyout;
  assign error_first = ahb_hresp & ~ahb_hreadyout;
  assign hold = ~ahb_hresp & ~ahb_hreadyout & ~req;
  assign waiting = req;

  always_comb begin
    hresp_d = 1'b0;
    hreadyout_d = 1'b1;
    req_d = 1'b0;
    if (idle) begin
      if (start) begin
        hresp_d = refused;
        hreadyout_d = 1'b0;
      end
    end else if (error_first) begin
      hresp_d = 1'b1;
    end else if (!trig_up) begin
      hresp_d = 1'b1;
      hreadyout_d = 1'b0;
    end else if (hold) begin
      hreadyout_d = 1'b0;
      req_d = ~ack_sync;
    end else if (waiting && !ack_sync) begin
      hreadyout_d = 1'b0;
      req_d = 1'b1;
    end
  end

  // the bus state takes fab_rst_n without the synchronizer, like the master, so that an address phase in the
  // first cycle after the release is taken. the release is safe at any phase: the master is idle at the first
  // edge after it, and from idle with no transfer these flops load their reset values.
  always_ff @(posedge clk or negedge bus_rst_n) begin
    if (!bus_rst_n) begin
      ahb_hresp <= 1'b0;
      ahb_hreadyout <= 1'b1;
      req <= 1'b0;
    end else begin
      ahb_hresp <= hresp_d;
      ahb_hreadyout <= hreadyout_d;
      req <= req_d;
    end
  end

  // held request and read data, without reset
  always_ff @(posedge clk) begin
    if (idle && start) begin
      req_addr <= ahb_haddr[8:2];
      req_write <= ahb_hwrite;
    end
    if (hold && !ack_sync) begin
      req_wdata <= ahb_hwdata;
    end
    if (waiting && ack_sync && trig_up) begin
      ahb_hrdata <= ack_rdata;
    end
  end

endmodule
