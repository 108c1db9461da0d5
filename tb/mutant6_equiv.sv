// Equivalence of the fabric side under signoff-7's mutant 6 (u_fab_reset.rst_n stuck at 1 in reset_sync, so
// that the synchronized fabric reset never asserts) with the design, at the outputs of the AHB-Lite slave,
// the only logic that this reset holds. Two copies of reset_sync and ahb_slave share every input; the
// mutant's copy has its synchronizer's rst_n tied to 1. Proved for all input sequences from a fabric reset,
// with the registers that have no reset starting equal in both copies, under the one assumption that the
// integration notes give: the AHB-Lite master is held in reset by fab_rst_n, so it starts no transfer at
// the first fab_clk edge after the release (it drives IDLE until that edge). The task without that
// assumption (free_master) must fail, and the cover task must reach a register access that completes with OKAY after
// the reset.
module mutant6_equiv (
  input logic        clk,
  input logic        fab_rst_n,
  input logic        scan_mode,
  input logic        trig_rst_n,
  input logic        ahb_hsel,
  input logic [11:0] ahb_haddr,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [2:0]  ahb_hsize,
  input logic        ahb_hready,
  input logic [31:0] ahb_hwdata,
  input logic        ack,
  input logic [31:0] ack_rdata
);

  logic        bus_rst_n;
  logic        sync_n [2];
  logic [31:0] hrdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic        req [2];
  logic [6:0]  req_addr [2];
  logic        req_write [2];
  logic [31:0] req_wdata [2];

  assign bus_rst_n = fab_rst_n | scan_mode;

  // copy 0 is the design, copy 1 the mutant
  reset_sync u_sync_design (.clk(clk), .rst_n(fab_rst_n), .scan_mode(scan_mode), .rst_sync_n(sync_n[0]));
  reset_sync u_sync_mutant (.clk(clk), .rst_n(1'b1), .scan_mode(scan_mode), .rst_sync_n(sync_n[1]));

  for (genvar i = 0; i < 2; i++) begin : g_copy
    ahb_slave u_ahb (
      .clk(clk), .rst_n(sync_n[i]), .bus_rst_n(bus_rst_n), .trig_rst_n(trig_rst_n),
      .ahb_hsel(ahb_hsel), .ahb_haddr(ahb_haddr), .ahb_htrans(ahb_htrans), .ahb_hwrite(ahb_hwrite),
      .ahb_hsize(ahb_hsize), .ahb_hready(ahb_hready), .ahb_hwdata(ahb_hwdata),
      .ahb_hrdata(hrdata[i]), .ahb_hreadyout(hreadyout[i]), .ahb_hresp(hresp[i]),
      .req(req[i]), .req_addr(req_addr[i]), .req_write(req_write[i]), .req_wdata(req_wdata[i]),
      .ack(ack), .ack_rdata(ack_rdata)
    );
  end

  // fab_rst_n as sampled at the last edge; 0 at the start, where the reset is asserted
  logic rst_seen_n = 1'b0;
  always_ff @(posedge clk) rst_seen_n <= fab_rst_n;

  initial assume (!fab_rst_n);

  always_ff @(posedge clk) begin
    // scan_mode is a static mode input
    assume (scan_mode == $past(scan_mode));
`ifndef FREE_MASTER
    // the master leaves reset with the slave's bus state, so no transfer is sampled at the first edge after it
    if (!rst_seen_n) assume (!(ahb_hsel && ahb_hready && ahb_htrans[1]));
`endif
    assert (hrdata[0] == hrdata[1]);
    assert (hreadyout[0] == hreadyout[1]);
    assert (hresp[0] == hresp[1]);
    assert (req[0] == req[1]);
    assert (req_addr[0] == req_addr[1]);
    assert (req_write[0] == req_write[1]);
    assert (req_wdata[0] == req_wdata[1]);
    // not vacuous: the design completes a register access with OKAY after the reset
    cover (rst_seen_n && hreadyout[0] && !hresp[0] && $past(req[0]));
  end

endmodule
