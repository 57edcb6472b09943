// Capture of one bunch's innovation and kick into two alternating buffers.
module bbf_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        enable,
  input  logic        restart,          // enable written to 1 while it was 0
  input  logic        in_valid,
  input  logic [31:0] in_data,

  input  logic        read_request,     // held until read_ack
  input  logic [8:0]  read_address,     // {buffer, index}
  output logic        read_ack,
  output logic [31:0] read_data,

  output logic [7:0]  write_index,
  output logic        active_buffer,
  output logic [15:0] completed,
  output logic        completing        // this cycle writes entry 255
);

  // INPUT REGISTER
  logic        pending;
  logic [31:0] pending_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_data <= in_data;
  end

  // WRITE POINTER
  // A capture that meets the restart pulse is skipped, so the first write after a restart lands at 0.
  logic write;

  assign write      = pending && enable && !restart;
  assign completing = write && write_index == 8'hFF;

  // The gates stay open while reset is asserted, so that the counters clear from any start state.
  logic index_clk;
  logic wrap_clk;

  bbf_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (restart || write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
    end else if (restart) begin
      write_index <= '0;
    end else begin
      write_index <= write_index + 8'd1;
    end
  end

  bbf_clock_gate u_wrap_gate (
    .clk         (clk),
    .enable      (completing || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (wrap_clk)
  );

  always_ff @(posedge wrap_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_buffer <= 1'b0;
      completed     <= '0;
    end else begin
      active_buffer <= !active_buffer;
      completed     <= completed + 16'd1;
    end
  end

  // REGISTER READS
  // A read waits for a cycle in which its buffer takes no capture write.
  logic read_start;
  logic read_phase;
  logic read_buffer;

  assign read_buffer = read_address[8];
  assign read_start  = read_request && !read_phase && !read_ack
                       && !(write && active_buffer == read_buffer);

  // BUFFERS
  logic        write0;
  logic        write1;
  logic        read0;
  logic        read1;
  logic [31:0] rdata0;
  logic [31:0] rdata1;

  assign write0 = write && !active_buffer;
  assign write1 = write && active_buffer;
  assign read0  = read_start && !read_buffer;
  assign read1  = read_start && read_buffer;

  bbf_mem_1p_256x32 u_capture0 (
    .clk   (clk),
    .en    (write0 || read0),
    .we    (write0),
    .addr  (write0 ? write_index : read_address[7:0]),
    .wdata (pending_data),
    .rdata (rdata0)
  );

  bbf_mem_1p_256x32 u_capture1 (
    .clk   (clk),
    .en    (write1 || read1),
    .we    (write1),
    .addr  (write1 ? write_index : read_address[7:0]),
    .wdata (pending_data),
    .rdata (rdata1)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_phase <= 1'b0;
      read_ack   <= 1'b0;
    end else begin
      read_phase <= read_start;
      read_ack   <= read_phase;
    end
  end

  logic read_clk;

  bbf_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_phase),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= read_buffer ? rdata1 : rdata0;
  end

endmodule
