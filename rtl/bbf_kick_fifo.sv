// Asynchronous FIFO carrying kick words from the core clock into the sample clock.
module bbf_kick_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst_n,
  input  logic        in_valid,
  input  logic        in_turn,
  input  logic [63:0] in_data,
  input  logic        scan_en,
  input  logic        rd_clk,
  input  logic        rd_rst_n,
  output logic        kick_valid,
  output logic        kick_turn,
  output logic [63:0] kick_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0][64:0] storage;   // {turn, data}, write clock, no reset
  logic [3:0]  wr_ptr;
  logic [3:0]  wr_ptr_next;
  logic [3:0]  wr_gray;
  logic [3:0]  rd_gray_sync;
  logic        full;
  logic        write;
  logic [3:0]  rd_ptr;
  logic [3:0]  rd_ptr_next;
  logic [3:0]  rd_gray;
  logic [3:0]  wr_gray_sync;
  logic        empty;

  // WRITE SIDE
  bbf_sync #(.WIDTH(4)) u_rd_gray_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign full        = (wr_gray == {~rd_gray_sync[3:2], rd_gray_sync[1:0]});
  assign write       = in_valid && !full;
  assign wr_ptr_next = wr_ptr + 4'd1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_ptr  <= '0;
      wr_gray <= '0;
    end else if (write) begin
      wr_ptr  <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // STORAGE
  // Each entry has its own gate in the write clock, open only in the cycle that writes it.
  for (genvar j = 0; j < DEPTH; j++) begin : g_entry
    logic entry_clk;

    bbf_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (write && wr_ptr[2:0] == 3'(j)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      storage[j] <= {in_turn, in_data};
    end
  end

  // READ SIDE
  bbf_sync #(.WIDTH(4)) u_wr_gray_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  assign empty       = (rd_gray == wr_gray_sync);
  assign rd_ptr_next = rd_ptr + 4'd1;

  // The kick ports leave straight from these flops because of their output budget.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_ptr     <= '0;
      rd_gray    <= '0;
      kick_valid <= 1'b0;
      kick_turn  <= 1'b0;
      kick_data  <= '0;
    end else begin
      kick_valid <= !empty;
      if (!empty) begin
        rd_ptr                 <= rd_ptr_next;
        rd_gray                <= rd_ptr_next ^ (rd_ptr_next >> 1);
        {kick_turn, kick_data} <= storage[rd_ptr[2:0]];
      end
    end
  end

endmodule
