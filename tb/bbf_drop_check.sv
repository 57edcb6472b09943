// TAP QUEUE
module bbf_tap_queue_check (
  input logic       clk,
  input logic       rst_n,
  input logic       tap_valid,
  input logic [6:0] tap_bunch,
  input logic       push,
  input logic       start,
  input logic [1:0] queue_count,
  input logic       gain_wr_en
);

  longint cycle;
  longint tap_cycle [$];     // taps waiting for a slot boundary
  longint start_tap [$];     // tap cycle of each refresh in flight
  longint longest_wait;
  longint longest_write;
  int     fullest;
  bit     reset_seen;

  initial begin
    cycle = 0;
    longest_wait = 0;
    longest_write = 0;
    fullest = 0;
    reset_seen = 1'b0;
  end

  // A run can start from random flop values, so the checks wait for the first reset.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      tap_cycle.delete();
      start_tap.delete();
    end else if (reset_seen) begin
      cycle <= cycle + 1;

      if (tap_valid && queue_count == 2'd2 && !start) begin
        bbf_tb.fail($sformatf("%m: tap of lane bunch %0d dropped, the tap queue is full", tap_bunch));
      end
      if (int'(queue_count) > fullest) begin
        fullest = int'(queue_count);
      end

      if (gain_wr_en && start_tap.size() > 0) begin
        if (cycle - start_tap[0] > longest_write) begin
          longest_write = cycle - start_tap[0];
        end
        void'(start_tap.pop_front());
      end
      if (start && tap_cycle.size() > 0) begin
        if (cycle - tap_cycle[0] > longest_wait) begin
          longest_wait = cycle - tap_cycle[0];
        end
        start_tap.push_back(tap_cycle.pop_front());
      end
      if (push) begin
        tap_cycle.push_back(cycle);
      end
    end
  end

  final begin
    bbf_tb.note($sformatf("%m: up to %0d taps in the queue, longest wait %0d core cycles, tap to gain write at most %0d",
                          fullest, longest_wait, longest_write));
  end

endmodule

// ASYNCHRONOUS FIFO WRITE SIDE
module bbf_fifo_drop_check #(
  parameter string NAME = "FIFO",
  parameter int    DEPTH = 8
) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   write_request,
  input logic                   full,
  input logic [$clog2(DEPTH):0] wr_ptr,
  input logic [$clog2(DEPTH):0] rd_gray_sync
);

  localparam int BITS = $clog2(DEPTH) + 1;

  logic [BITS-1:0] rd_seen;       // read pointer as the write side sees it
  logic [BITS-1:0] taken;
  int              fullest;
  bit              reset_seen;

  initial begin
    fullest = 0;
    reset_seen = 1'b0;
  end

  always_comb begin
    rd_seen[BITS-1] = rd_gray_sync[BITS-1];
    for (int bit_index = BITS - 2; bit_index >= 0; bit_index--) begin
      rd_seen[bit_index] = rd_seen[bit_index + 1] ^ rd_gray_sync[bit_index];
    end
  end

  assign taken = wr_ptr - rd_seen;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
    end else if (reset_seen && write_request) begin
      if (full) begin
        bbf_tb.fail($sformatf("%m: %s word dropped, the FIFO is full", NAME));
      end
      if (int'(taken) > fullest) begin
        fullest = int'(taken);
      end
    end
  end

  final begin
    bbf_tb.note($sformatf("%m: at most %0d of %0d entries counted in use at a write", fullest, DEPTH));
  end

endmodule

// BINDS
// A unit that a netlist replaces has no instance to bind to, so its check drops out of that run.
bind bbf_gain_pipe bbf_tap_queue_check u_drop_check (
  .clk         (clk),
  .rst_n       (rst_n),
  .tap_valid   (tap_valid),
  .tap_bunch   (tap_bunch),
  .push        (push),
  .start       (start),
  .queue_count (queue_count),
  .gain_wr_en  (gain_wr_en)
);

bind bbf_sample_fifo bbf_fifo_drop_check #(.NAME("sample"), .DEPTH(DEPTH)) u_drop_check (
  .clk           (wr_clk),
  .rst_n         (wr_rst_n),
  .write_request (in_valid_q),
  .full          (full),
  .wr_ptr        (wr_ptr),
  .rd_gray_sync  (rd_gray_sync)
);

bind bbf_kick_fifo bbf_fifo_drop_check #(.NAME("kick"), .DEPTH(DEPTH)) u_drop_check (
  .clk           (wr_clk),
  .rst_n         (wr_rst_n),
  .write_request (in_valid),
  .full          (full),
  .wr_ptr        (wr_ptr),
  .rd_gray_sync  (rd_gray_sync)
);
