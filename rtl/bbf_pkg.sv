// Shared sizes and constants of the observer.
package bbf_pkg;

  // Some constants serve only the top or the testbench.
  // verilator lint_off UNUSEDPARAM

  // SIZING
  localparam int GAIN_MULTS = 2;
  localparam int GAIN_STRIDE = (GAIN_MULTS == 2) ? 9 : (GAIN_MULTS == 3) ? 6 : 5;

  // RING AND LATENCY
  localparam int BUNCHES = 416;
  localparam int LANE_BUNCHES = 104;
  localparam int LANE_LATENCY = 12;
  localparam int TOTAL_LATENCY = 18;

  // WIDTHS
  localparam int STRIDE_WIDTH = 4;   // holds a tap phase up to 8

  // START VALUES
  localparam logic [15:0] COV_START = 16'h1000;

  // verilator lint_on UNUSEDPARAM

  // QUARTER-WAVE SINE
  // Entry i is round(32767 * sin(2 * pi * i / 256)), so entry 64 is 32767.
  localparam logic [14:0] QUARTER_SINE [65] = '{
    15'd0, 15'd804, 15'd1608, 15'd2410, 15'd3212, 15'd4011, 15'd4808, 15'd5602,
    15'd6393, 15'd7179, 15'd7962, 15'd8739, 15'd9512, 15'd10278, 15'd11039, 15'd11793,
    15'd12539, 15'd13279, 15'd14010, 15'd14732, 15'd15446, 15'd16151, 15'd16846, 15'd17530,
    15'd18204, 15'd18868, 15'd19519, 15'd20159, 15'd20787, 15'd21403, 15'd22005, 15'd22594,
    15'd23170, 15'd23731, 15'd24279, 15'd24811, 15'd25329, 15'd25832, 15'd26319, 15'd26790,
    15'd27245, 15'd27683, 15'd28105, 15'd28510, 15'd28898, 15'd29268, 15'd29621, 15'd29956,
    15'd30273, 15'd30571, 15'd30852, 15'd31113, 15'd31356, 15'd31580, 15'd31785, 15'd31971,
    15'd32137, 15'd32285, 15'd32412, 15'd32521, 15'd32609, 15'd32678, 15'd32728, 15'd32757,
    15'd32767
  };

  function automatic logic [14:0] quarter_sine(input logic [6:0] index);
    return QUARTER_SINE[index];
  endfunction

endpackage
