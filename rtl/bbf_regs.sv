// Core-side register decoder for the top registers, the capture buffers and the lane windows.
module bbf_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         bus_req,
  input  logic         bus_we,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,

  input  logic [3:0]   lane_ready,
  output logic         lanes_ready,
  output logic [3:0]   cfg_req,
  output logic         cfg_we,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,       // lane p at [32p+31:32p]

  output logic [1:0]   turn_lane,
  output logic         clear_drops,
  output logic         clear_errors,
  input  logic         dealing,
  input  logic [15:0]  drop_count,
  input  logic [15:0]  marker_errors,

  output logic [8:0]   capture_bunch,
  output logic         capture_enable,
  output logic         capture_restart,
  input  logic         capture_completing,
  input  logic [7:0]   capture_index,
  input  logic         capture_active,
  input  logic [15:0]  capture_completed,
  output logic         capture_read,
  output logic [8:0]   capture_address,
  input  logic         capture_ack,
  input  logic [31:0]  capture_rdata,

  output logic         mask_we,
  output logic [3:0]   mask_index,
  output logic [31:0]  mask_wdata,
  input  logic [31:0]  mask_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h0BBF_0002;

  typedef enum logic [1:0] {
    IDLE,
    LANE,
    CAPTURE,
    ACK
  } state_t;

  state_t state;

  logic capture_single;                 // CAPTURE_CTRL[1]

  // The port holds bus_we, bus_addr and bus_wdata in core flops until the next request, so they
  // drive the lane bus and the mask directly.
  assign cfg_we          = bus_we;
  assign cfg_addr        = bus_addr[11:0];
  assign cfg_wdata       = bus_wdata;
  assign mask_index      = bus_addr[3:0];
  assign mask_wdata      = bus_wdata;
  assign capture_address = {bus_addr[9], bus_addr[7:0]};

  // DECODE
  logic       top_space;
  logic       mask_space;
  logic       capture_space;
  logic       broadcast_space;
  logic [3:0] lane_select;
  logic       lane_space;

  assign top_space       = bus_addr[15:8] == 8'h00;
  assign mask_space      = top_space && bus_addr[7:4] == 4'h1 && bus_addr[3:0] <= 4'd12;
  assign capture_space   = bus_addr[15:10] == 6'd0 && bus_addr[9] != bus_addr[8];
  assign broadcast_space = bus_addr[15:12] == 4'h8;

  for (genvar p = 0; p < 4; p++) begin : g_lane
    assign lane_select[p] = bus_addr[15:12] == 4'(p + 1);
  end

  assign lane_space = |lane_select;

  // TOP READ DATA
  logic [31:0] top_rdata;

  always_comb begin
    top_rdata = '0;
    if (mask_space) begin
      top_rdata = mask_rdata;
    end else if (top_space) begin
      case (bus_addr[7:0])
        8'h00: top_rdata = ID_VALUE;
        8'h01: top_rdata = {29'd0, capture_enable, dealing, lanes_ready};
        8'h02: top_rdata = {30'd0, turn_lane};
        8'h03: top_rdata = {16'd0, drop_count};
        8'h04: top_rdata = {16'd0, marker_errors};
        8'h05: top_rdata = {23'd0, capture_bunch};
        8'h06: top_rdata = {30'd0, capture_single, capture_enable};
        8'h07: top_rdata = {capture_completed, 7'd0, capture_active, capture_index};
        default: top_rdata = '0;
      endcase
    end
  end

  // LANE ACKNOWLEDGES
  // The acknowledges and read data of the lanes are registered where they arrive, because the
  // wire from the far lane takes most of a cycle; the handshake only waits one cycle longer.
  logic [3:0]   ack_in;
  logic [127:0] rdata_in;
  logic [3:0]   lane_done;
  logic [3:0]   lane_done_next;
  logic [31:0]  lane_rdata;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_in <= '0;
    end else begin
      ack_in <= cfg_ack;
    end
  end

  always_ff @(posedge clk) begin
    rdata_in <= cfg_rdata;
  end

  assign lane_done_next = lane_done | ack_in;

  always_comb begin
    lane_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      if (ack_in[p]) begin
        lane_rdata = lane_rdata | rdata_in[32*p +: 32];
      end
    end
  end

  // ACCESS SEQUENCE
  logic top_write;

  assign top_write = state == IDLE && bus_req && bus_we && top_space;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= IDLE;
      cfg_req      <= '0;
      lane_done    <= '0;
      capture_read <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!bus_req) begin
            state <= IDLE;
          end else if (lane_space || broadcast_space) begin
            // Lane windows wait for the end of every lane's clear sweep.
            if (lanes_ready) begin
              if (lane_space) begin
                cfg_req <= lane_select;
                state   <= LANE;
              end else if (bus_we) begin
                cfg_req <= 4'hF;
                state   <= LANE;
              end else begin
                state <= ACK;
              end
            end
          end else if (capture_space && !bus_we) begin
            capture_read <= 1'b1;
            state        <= CAPTURE;
          end else begin
            state <= ACK;
          end
        end
        LANE: begin
          if (lane_done_next == cfg_req) begin
            cfg_req   <= '0;
            lane_done <= '0;
            state     <= ACK;
          end else begin
            lane_done <= lane_done_next;
          end
        end
        CAPTURE: begin
          if (capture_ack) begin
            capture_read <= 1'b0;
            state        <= ACK;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign bus_ack = state == ACK;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      bus_rdata <= top_rdata;
    end else if (state == LANE) begin
      bus_rdata <= lane_rdata;
    end else if (state == CAPTURE) begin
      bus_rdata <= capture_rdata;
    end
  end

  // TOP REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_ready     <= 1'b0;
      turn_lane       <= '0;
      capture_enable  <= 1'b0;
      capture_single  <= 1'b0;
      capture_restart <= 1'b0;
      clear_drops     <= 1'b0;
      clear_errors    <= 1'b0;
      mask_we         <= 1'b0;
    end else begin
      lanes_ready     <= &lane_ready;
      capture_restart <= 1'b0;
      clear_drops     <= 1'b0;
      clear_errors    <= 1'b0;
      mask_we         <= top_write && mask_space;

      // A single capture stops once it has written entry 255. A write of CAPTURE_CTRL in the
      // same cycle comes later here, so it takes precedence over the stop.
      if (capture_single && capture_completing) begin
        capture_enable <= 1'b0;
      end

      if (top_write) begin
        case (bus_addr[7:0])
          8'h02: turn_lane <= bus_wdata[1:0];
          8'h03: clear_drops <= 1'b1;
          8'h04: clear_errors <= 1'b1;
          8'h06: begin
            capture_enable  <= bus_wdata[0];
            capture_single  <= bus_wdata[1];
            capture_restart <= bus_wdata[0] && !capture_enable;
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The gate stays open while reset is asserted, so that the bunch clears from any start state.
  logic bunch_clk;

  bbf_clock_gate u_bunch_gate (
    .clk         (clk),
    .enable      ((top_write && bus_addr[7:0] == 8'h05) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bunch_clk)
  );

  always_ff @(posedge bunch_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bunch <= '0;
    end else begin
      capture_bunch <= bus_wdata[8:0];
    end
  end

endmodule
