// Reciprocal of the innovation variance for the gain refresh, around the shared multipliers.
module bbf_recip (
  input  logic [15:0]       p11_pred,
  input  logic [15:0]       noise,
  output logic [15:0]       norm,                 // s << z, in [16384, 32767]
  output logic [3:0]        lead,                 // leading one of s, equal to 14 - z
  output logic [15:0]       seed,

  input  logic [1:0][31:0]  norm_product,         // norm * y of each Newton step
  output logic [1:0][15:0]  correction,
  input  logic [1:0][31:0]  correction_product,   // y * correction
  output logic [1:0][15:0]  estimate,

  input  logic [1:0][31:0]  gain_product,         // p11' * y and p12' * y
  input  logic [1:0][3:0]   gain_lead,
  output logic [1:0][15:0]  gain
);

  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  // CLAMP
  logic signed [16:0] sum;
  logic [14:0]        level;

  assign sum = $signed({p11_pred[15], p11_pred}) + $signed({noise[15], noise});

  always_comb begin
    if (sum < 17'sd1) begin
      level = 15'd1;
    end else if (sum > 17'sd32767) begin
      level = 15'h7FFF;
    end else begin
      level = sum[14:0];
    end
  end

  // NORMALIZATION
  logic [14:0] shifted;

  always_comb begin
    lead = 4'd0;
    for (int i = 1; i < 15; i++) begin
      if (level[i]) begin
        lead = 4'(i);
      end
    end
  end

  assign shifted = level << (4'd14 - lead);
  assign norm = {1'b0, shifted};

  // SEED TABLE
  // Entry i is round(2^20 / (33 + 2i)), the Q2.14 reciprocal at the middle of its interval.
  always_comb begin
    case (shifted[13:10])
      4'd0:    seed = 16'd31775;
      4'd1:    seed = 16'd29959;
      4'd2:    seed = 16'd28340;
      4'd3:    seed = 16'd26887;
      4'd4:    seed = 16'd25575;
      4'd5:    seed = 16'd24385;
      4'd6:    seed = 16'd23302;
      4'd7:    seed = 16'd22310;
      4'd8:    seed = 16'd21400;
      4'd9:    seed = 16'd20560;
      4'd10:   seed = 16'd19784;
      4'd11:   seed = 16'd19065;
      4'd12:   seed = 16'd18396;
      4'd13:   seed = 16'd17772;
      4'd14:   seed = 16'd17190;
      default: seed = 16'd16644;
    endcase
  end

  // NEWTON STEP ENDS
  for (genvar i = 0; i < 2; i++) begin : g_step
    logic [15:0]        product_rounded;
    logic signed [32:0] estimate_rounded;

    // Only the low 16 bits of the correction 2 - norm * y are kept. Over every s in [1, 32767]
    // it stays within [15889, 16880], so the product with y fits one 16x16 multiplier.
    assign product_rounded = 16'(($signed({norm_product[i][31], norm_product[i]}) + 33'sd16384) >>> 15);
    assign correction[i] = 16'h8000 - product_rounded;

    assign estimate_rounded = ($signed({correction_product[i][31], correction_product[i]}) + 33'sd8192) >>> 14;
    assign estimate[i] = (estimate_rounded > 33'sd32767) ? 16'h7FFF : estimate_rounded[15:0];
  end

  // GAIN SCALING
  // Shifting 2P right by lead and halving after the increment rounds like rshift_round(P, lead)
  // and leaves P unchanged at lead 0.
  for (genvar i = 0; i < 2; i++) begin : g_gain
    logic signed [32:0] doubled;
    logic signed [32:0] scaled;
    logic signed [33:0] rounded;

    assign doubled = $signed({gain_product[i], 1'b0});
    assign scaled = doubled >>> gain_lead[i];
    assign rounded = ($signed({scaled[32], scaled}) + 34'sd1) >>> 1;
    assign gain[i] = sat16(40'(rounded));
  end

endmodule
