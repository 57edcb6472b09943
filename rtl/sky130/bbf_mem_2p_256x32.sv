// Two-port 256x32 memory, write on port 0 and read on port 1.
module bbf_mem_2p_256x32 (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data
);

  logic [31:0] macro_data;
  logic        collision;
  logic        macro_valid;
  logic [31:0] held_data;
  logic [31:0] unused_dout;

  assign collision = rd_en && wr_en && (wr_addr == rd_addr);

  // OUTPUT HOLD AND FORWARD
  // The macro drives read data only from the falling edge to just after the next rising edge, so the
  // word is kept here for the cycles after a read. A collision loads the write data instead.
  always_ff @(posedge clk) begin
    macro_valid <= rd_en && !collision;
    if (collision) begin
      held_data <= wr_data;
    end else if (macro_valid) begin
      held_data <= macro_data;
    end
  end

  assign rd_data = macro_valid ? macro_data : held_data;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!wr_en),
    .web0   (1'b0),
    .wmask0 (4'b1111),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (unused_dout),
    .clk1   (clk),
    .csb1   (!rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_data)
  );

endmodule
