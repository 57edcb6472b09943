package bbf_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  function automatic longint sat16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return value;
  endfunction

  function automatic longint rshift_round(input longint value, input int shift);
    return (value + (longint'(1) <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint quarter_sine(input int index);
    return longint'($rtoi(32767.0 * $sin(6.283185307179586 * real'(index) / 256.0) + 0.5));
  endfunction

  function automatic longint sin8(input logic [7:0] angle);
    int index;
    index = int'(angle[5:0]);
    case (angle[7:6])
      2'd0: return quarter_sine(index);
      2'd1: return quarter_sine(64 - index);
      2'd2: return -quarter_sine(index);
      default: return -quarter_sine(64 - index);
    endcase
  endfunction

  function automatic longint cos8(input logic [7:0] angle);
    return sin8(angle + 8'd64);
  endfunction

  function automatic logic [15:0] innovation(input logic [11:0] sample);
    longint value;
    value = sat16(longint'($signed(sample)) * 16);
    return value[15:0];
  endfunction

  // Exact only with a = b = 0, k2 = 0 and a phase index of 0 or 128, where sphi is zero and the
  // stored state drops out.
  function automatic logic [15:0] stateless_kick(input logic [11:0] sample, input logic [15:0] k1,
                                                 input logic [15:0] g, input logic [15:0] phi);
    longint error;
    longint x1n;
    longint cphi;
    longint kick;
    error = longint'($signed(innovation(sample)));
    x1n = sat16(rshift_round(longint'($signed(k1)) * error, 15));
    cphi = sat16(rshift_round(longint'($signed(g)) * cos8(phi[15:8]), 15));
    kick = sat16(rshift_round(cphi * x1n, 16));
    return kick[15:0];
  endfunction

  function automatic logic [31:0] xorshift32(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

endpackage
