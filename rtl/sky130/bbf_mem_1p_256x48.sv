// One-port 256x48 memory with write-through, on two 32-bit macros.
module bbf_mem_1p_256x48 (
  input  logic        clk,
  input  logic        en,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [47:0] wdata,
  output logic [47:0] rdata
);

  logic [31:0] macro_low;
  logic [15:0] macro_high;
  logic        macro_valid;
  logic [47:0] held_data;
  logic [15:0] unused_high;
  logic [31:0] unused_dout_low;
  logic [31:0] unused_dout_high;

  // OUTPUT HOLD AND WRITE-THROUGH
  // The macro output is unknown after a write and valid only from the falling edge after a read,
  // so a write loads its own data here and a read result is kept once the macro lets go of it.
  always_ff @(posedge clk) begin
    macro_valid <= en && !we;
    if (en && we) begin
      held_data <= wdata;
    end else if (macro_valid) begin
      held_data <= {macro_high, macro_low};
    end
  end

  assign rdata = macro_valid ? {macro_high, macro_low} : held_data;

  // MACROS
  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_low (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   (wdata[31:0]),
    .dout0  (macro_low),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout_low)
  );

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro_high (
    .clk0   (clk),
    .csb0   (!en),
    .web0   (!we),
    .wmask0 (4'b1111),
    .addr0  (addr),
    .din0   ({16'd0, wdata[47:32]}),
    .dout0  ({unused_high, macro_high}),
    .clk1   (clk),
    .csb1   (1'b1),
    .addr1  (8'd0),
    .dout1  (unused_dout_high)
  );

endmodule
