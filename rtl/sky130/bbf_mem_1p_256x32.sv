// One-port 256x32 memory with write-through.
module bbf_mem_1p_256x32 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic [31:0] macro_data;
  logic        macro_valid;
  logic [31:0] held_data;
  logic [31:0] unused_dout;

  // OUTPUT HOLD AND WRITE-THROUGH
  // The macro output is unknown after a write and valid only from the falling edge after a read,
  // so a write loads its own data here and a read result is kept once the macro lets go of it.
  always_ff @(posedge clk) begin
    macro_valid <= en && !we;
    if (en && we) begin
      held_data <= wdata;
    end else if (macro_valid) begin
      held_data <= macro_data;
    end
  end

  assign rdata = macro_valid ? macro_data : held_data;

  // MACRO
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata),
    .dout0  (macro_data),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout)
  );

endmodule
