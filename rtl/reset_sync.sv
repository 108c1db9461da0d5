module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic async_rst_n;
  logic first_stage;
  logic second_stage;

  // scan_mode holds both the flops and the output out of reset while shifting
  assign async_rst_n = rst_n | scan_mode;

  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      second_stage <= first_stage;
    end
  end

  assign rst_sync_n = second_stage | scan_mode;

endmodule
