// Lane register slave, memory windows, port arbitration and clear sweep.
module bbf_lane_ctrl
  import bbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  output logic        ready,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic [15:0] coef_a,
  output logic [15:0] coef_b,
  output logic [15:0] proc_noise,
  output logic        gain_freeze,
  input  logic        gp_idle,

  input  logic        sp_state_rd_en,
  input  logic [7:0]  sp_state_rd_addr,
  input  logic        sp_state_wr_en,
  input  logic [7:0]  sp_state_wr_addr,
  input  logic [31:0] sp_state_wr_data,
  input  logic        sp_gain_rd_en,
  input  logic [7:0]  sp_gain_rd_addr,
  input  logic        sp_kparam_rd_en,
  input  logic [7:0]  sp_kparam_rd_addr,

  input  logic        gp_gain_wr_en,
  input  logic [7:0]  gp_gain_wr_addr,
  input  logic [31:0] gp_gain_wr_data,
  input  logic        gp_cov_en,
  input  logic        gp_cov_we,
  input  logic [7:0]  gp_cov_addr,
  input  logic [47:0] gp_cov_wdata,

  output logic        state_rd_en,
  output logic [7:0]  state_rd_addr,
  output logic        state_wr_en,
  output logic [7:0]  state_wr_addr,
  output logic [31:0] state_wr_data,
  output logic        gain_rd_en,
  output logic [7:0]  gain_rd_addr,
  output logic        gain_wr_en,
  output logic [7:0]  gain_wr_addr,
  output logic [31:0] gain_wr_data,
  output logic        cov_en,
  output logic        cov_we,
  output logic [7:0]  cov_addr,
  output logic [47:0] cov_wdata,
  output logic        kparam_en,
  output logic        kparam_we,
  output logic [7:0]  kparam_addr,
  output logic [47:0] kparam_wdata,

  input  logic [31:0] state_rd_data,
  input  logic [31:0] gain_rd_data,
  input  logic [47:0] cov_rdata,
  input  logic [47:0] kparam_rdata
);

  localparam logic [11:0] LANE_STATUS_ADDR = 12'h000;
  localparam logic [11:0] COEF_A_ADDR = 12'h001;
  localparam logic [11:0] COEF_B_ADDR = 12'h002;
  localparam logic [11:0] PROCESS_NOISE_ADDR = 12'h003;
  localparam logic [11:0] GAIN_FREEZE_ADDR = 12'h004;
  localparam logic [11:0] WIDE_HI_ADDR = 12'h005;

  localparam logic [47:0] COV_SWEEP_WORD = {COV_START, 16'h0000, COV_START};

  // Cycles spent after the freeze is set before gp_idle is believed. A tap
  // decided in the cycle of the write still reaches the gain pipe one cycle
  // later, and the pipe may take two more to show it on gp_idle.
  localparam logic [1:0] FREEZE_SETTLE = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    CAPTURE,
    RETURN,
    FREEZE_WAIT
  } access_state_t;

  // CLEAR SWEEP
  logic [7:0] sweep_addr;
  logic       sweeping;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_addr <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (sweep_addr == 8'hff) begin
        ready <= 1'b1;
      end
    end
  end

  assign sweeping = !ready;

  // REQUEST REGISTER
  logic        req_q;
  logic        we_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        handled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q <= 1'b0;
      we_q <= 1'b0;
      addr_q <= '0;
      wdata_q <= '0;
    end else begin
      req_q <= cfg_req;
      we_q <= cfg_we;
      addr_q <= cfg_addr;
      wdata_q <= cfg_wdata;
    end
  end

  // ADDRESS DECODE
  logic in_state;
  logic in_gain;
  logic in_cov;
  logic in_kparam;
  logic wide_high_half;
  logic lane_register;
  logic needs_port;
  logic port_free;

  assign in_state = addr_q[11:8] == 4'h1;
  assign in_gain = addr_q[11:8] == 4'h2;
  assign in_cov = addr_q[11:9] == 3'b010;
  assign in_kparam = addr_q[11:9] == 3'b011;
  assign wide_high_half = addr_q[0];
  assign lane_register = addr_q >= COEF_A_ADDR && addr_q <= WIDE_HI_ADDR;

  // Writes to the upper half of a 48-bit word are ignored, so they need no port.
  assign needs_port = in_state || in_gain || ((in_cov || in_kparam) && !(we_q && wide_high_half));

  always_comb begin
    port_free = 1'b0;
    if (in_state) begin
      port_free = we_q ? !sp_state_wr_en : !sp_state_rd_en;
    end else if (in_gain) begin
      port_free = we_q ? !gp_gain_wr_en : !sp_gain_rd_en;
    end else if (in_cov) begin
      port_free = !gp_cov_en;
    end else if (in_kparam) begin
      port_free = !sp_kparam_rd_en;
    end
  end

  // ACCESS SEQUENCE
  access_state_t access_state;
  logic          start;
  logic          issue;
  logic          config_write;
  logic          freeze_hold;
  logic [1:0]    settle_count;
  logic          ack_next;
  logic [31:0]   register_data;
  logic [31:0]   memory_data;
  logic          config_clk;
  logic [15:0]   wide_hi;

  assign start = req_q && !handled && ready && access_state == IDLE;
  assign issue = start && needs_port && port_free;
  assign config_write = start && we_q && lane_register;
  assign freeze_hold = we_q && addr_q == GAIN_FREEZE_ADDR && wdata_q[0];

  always_comb begin
    ack_next = 1'b0;
    case (access_state)
      IDLE: ack_next = start && !freeze_hold && (needs_port ? (issue && we_q) : 1'b1);
      RETURN: ack_next = 1'b1;
      FREEZE_WAIT: ack_next = settle_count == 2'd0 && gp_idle;
      default: ack_next = 1'b0;
    endcase
  end

  always_comb begin
    case (addr_q)
      LANE_STATUS_ADDR: register_data = {29'd0, gain_freeze, gp_idle, ready};
      COEF_A_ADDR: register_data = {16'd0, coef_a};
      COEF_B_ADDR: register_data = {16'd0, coef_b};
      PROCESS_NOISE_ADDR: register_data = {16'd0, proc_noise};
      GAIN_FREEZE_ADDR: register_data = {31'd0, gain_freeze};
      WIDE_HI_ADDR: register_data = {16'd0, wide_hi};
      default: register_data = 32'd0;
    endcase
  end

  // Read data of the SRAMs comes late in the cycle, so the selects here are
  // all decoded from the held address and settle long before it.
  always_comb begin
    memory_data = 32'd0;
    if (in_state) begin
      memory_data = state_rd_data;
    end else if (in_gain) begin
      memory_data = gain_rd_data;
    end else if (in_cov) begin
      memory_data = wide_high_half ? {16'd0, cov_rdata[47:32]} : cov_rdata[31:0];
    end else if (in_kparam) begin
      memory_data = wide_high_half ? {16'd0, kparam_rdata[47:32]} : kparam_rdata[31:0];
    end
  end

  // The held copy has no reset and no hold mux, so the late SRAM data meets only the select mux.
  // Its gate opens while the address is in a memory window or the copy is not yet zero,
  // because outside the windows the select gives zero.
  logic [31:0] memory_hold;
  logic        in_memory;
  logic        hold_load;
  logic        hold_clk;

  assign in_memory = in_state || in_gain || in_cov || in_kparam;
  assign hold_load = in_memory || memory_hold != 32'd0;

  bbf_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    memory_hold <= memory_data;
  end

  // READ DATA
  logic rdata_load;
  logic rdata_clk;

  assign rdata_load = (start && !needs_port && !we_q) || access_state == RETURN;

  bbf_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (access_state == RETURN) begin
      cfg_rdata <= memory_hold;
    end else begin
      cfg_rdata <= register_data;
    end
  end

  // SEQUENCE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_state <= IDLE;
      settle_count <= '0;
      handled <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= ack_next;

      // One access per rising edge of cfg_req, because the master only drops
      // the request a cycle or more after it sees the acknowledge.
      if (ack_next) begin
        handled <= 1'b1;
      end else if (!req_q) begin
        handled <= 1'b0;
      end

      case (access_state)
        IDLE: begin
          if (issue && !we_q) begin
            access_state <= CAPTURE;
          end
          if (start && freeze_hold) begin
            access_state <= FREEZE_WAIT;
            settle_count <= FREEZE_SETTLE;
          end
        end
        CAPTURE: begin
          access_state <= RETURN;
        end
        RETURN: begin
          access_state <= IDLE;
        end
        FREEZE_WAIT: begin
          if (settle_count != 2'd0) begin
            settle_count <= settle_count - 1'b1;
          end else if (gp_idle) begin
            access_state <= IDLE;
          end
        end
        default: access_state <= IDLE;
      endcase
    end
  end

  // LANE REGISTERS
  // The gate stays open while reset is asserted, so that the bank clears from any start state.
  bbf_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_a <= '0;
      coef_b <= '0;
      proc_noise <= '0;
      gain_freeze <= 1'b0;
      wide_hi <= '0;
    end else begin
      if (addr_q == COEF_A_ADDR) begin
        coef_a <= wdata_q[15:0];
      end
      if (addr_q == COEF_B_ADDR) begin
        coef_b <= wdata_q[15:0];
      end
      if (addr_q == PROCESS_NOISE_ADDR) begin
        proc_noise <= wdata_q[15:0];
      end
      if (addr_q == GAIN_FREEZE_ADDR) begin
        gain_freeze <= wdata_q[0];
      end
      if (addr_q == WIDE_HI_ADDR) begin
        wide_hi <= wdata_q[15:0];
      end
    end
  end

  // PORT ARBITRATION
  // Order on every port: sweep, then the state path or gain pipe, then the
  // register access, which only issues in a cycle the others leave free.
  logic reg_state_rd;
  logic reg_state_wr;
  logic reg_gain_rd;
  logic reg_gain_wr;
  logic reg_cov;
  logic reg_kparam;

  assign reg_state_rd = issue && in_state && !we_q;
  assign reg_state_wr = issue && in_state && we_q;
  assign reg_gain_rd = issue && in_gain && !we_q;
  assign reg_gain_wr = issue && in_gain && we_q;
  assign reg_cov = issue && in_cov;
  assign reg_kparam = issue && in_kparam;

  assign state_rd_en = sp_state_rd_en || reg_state_rd;
  assign state_rd_addr = sp_state_rd_en ? sp_state_rd_addr : addr_q[7:0];

  assign state_wr_en = sweeping || sp_state_wr_en || reg_state_wr;
  assign state_wr_addr = sweeping ? sweep_addr : sp_state_wr_en ? sp_state_wr_addr : addr_q[7:0];
  assign state_wr_data = sweeping ? 32'd0 : sp_state_wr_en ? sp_state_wr_data : wdata_q;

  assign gain_rd_en = sp_gain_rd_en || reg_gain_rd;
  assign gain_rd_addr = sp_gain_rd_en ? sp_gain_rd_addr : addr_q[7:0];

  assign gain_wr_en = sweeping || gp_gain_wr_en || reg_gain_wr;
  assign gain_wr_addr = sweeping ? sweep_addr : gp_gain_wr_en ? gp_gain_wr_addr : addr_q[7:0];
  assign gain_wr_data = sweeping ? 32'd0 : gp_gain_wr_en ? gp_gain_wr_data : wdata_q;

  assign cov_en = sweeping || gp_cov_en || reg_cov;
  assign cov_we = sweeping || (gp_cov_en ? gp_cov_we : we_q);
  assign cov_addr = sweeping ? sweep_addr : gp_cov_en ? gp_cov_addr : addr_q[8:1];
  assign cov_wdata = sweeping ? COV_SWEEP_WORD : gp_cov_en ? gp_cov_wdata : {wide_hi, wdata_q};

  assign kparam_en = sweeping || sp_kparam_rd_en || reg_kparam;
  assign kparam_we = sweeping || (!sp_kparam_rd_en && we_q);
  assign kparam_addr = sweeping ? sweep_addr : sp_kparam_rd_en ? sp_kparam_rd_addr : addr_q[8:1];
  assign kparam_wdata = sweeping ? 48'd0 : {wide_hi, wdata_q};

endmodule
