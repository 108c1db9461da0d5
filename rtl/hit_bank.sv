module hit_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        wr_req,
  input  logic [6:0]  wr_base,
  input  logic [31:0] wr_word,
  input  logic [1:0]  clr_half,
  output logic        drop_full,
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_word,
  output logic        rd_hit
);

  logic [255:0] valid_q;
  logic         base_cleared;
  logic         used_first;
  logic         used_second;
  logic         alloc;
  logic [7:0]   alloc_addr;

  logic         read_en;
  logic [7:0]   read_addr;
  logic         read_done;
  logic         read_valid;
  logic [31:0]  read_data;

  // allocation sees a clear of the same cycle
  assign base_cleared = clr_half[wr_base[6]];
  assign used_first = valid_q[{wr_base, 1'b0}] & ~base_cleared;
  assign used_second = valid_q[{wr_base, 1'b1}] & ~base_cleared;
  assign alloc = wr_req & ~(used_first & used_second);
  assign alloc_addr = {wr_base, used_first};

  // each pair of valid bits is updated from its own bits and a decode of the base alone: the first slot of
  // the addressed pair is set whenever it is free, since the pair is then not full, and the second when the
  // first is used and the second free. This equals setting bit alloc_addr when alloc, without the two
  // 128-way selects of used_first and used_second on the path into all 256 bits (the worst setup paths of
  // signoff-3, write base to the valid bits).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      for (int p = 0; p < 128; p++) begin
        valid_q[2 * p] <= (valid_q[2 * p] & ~clr_half[p / 64]) | (wr_req & (wr_base == 7'(p)));
        valid_q[2 * p + 1] <= ~clr_half[p / 64] & (valid_q[2 * p + 1] | (wr_req & (wr_base == 7'(p)) & valid_q[2 * p]));
      end
    end
  end

  // third hit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_full <= 1'b0;
    end else begin
      drop_full <= wr_req & used_first & used_second;
    end
  end

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_en <= 1'b0;
      read_done <= 1'b0;
      read_valid <= 1'b0;
      rd_hit <= 1'b0;
    end else begin
      read_en <= rd_req;
      read_done <= read_en;
      read_valid <= read_en & valid_q[read_addr];
      rd_hit <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_addr <= rd_addr;
  end

  // the allocation drives the write port directly, because the macro registers its inputs
  sram_256x32 u_sram (
    .clk     (clk),
    .wr_en   (alloc),
    .wr_addr (alloc_addr),
    .wr_data (wr_word),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (read_data)
  );

  // dout1 is not defined after a cycle without a read, so the output register takes zero then
  always_ff @(posedge clk) begin
    rd_word <= read_data & {32{read_done}};
  end

endmodule
