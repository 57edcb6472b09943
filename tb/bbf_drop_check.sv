// FLUSHES
package bbf_drop_check_pkg;

  int flush_count;                   // flushes seen while the core is out of reset

endpackage

module bbf_flush_watch (
  input logic clk,
  input logic rst_n,
  input logic flush_n
);

  bit flushing;

  initial begin
    bbf_drop_check_pkg::flush_count = 0;
    flushing = 1'b0;
  end

  // A core reset also holds the flush, so only a flush under a released core reset counts.
  always @(posedge clk) begin
    if (rst_n === 1'b1 && flush_n === 1'b0 && !flushing) begin
      bbf_drop_check_pkg::flush_count++;
    end
    flushing = flush_n === 1'b0;
  end

endmodule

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

  typedef struct {
    longint cycle;
    int     bunch;
    int     ahead;           // lane bunch queued before it, -1 for none
    int     flush;           // flush that followed it as the last tap, -1 for none
  } tap_t;

  longint cycle;
  tap_t   waiting [$];       // taps waiting for a slot boundary
  tap_t   last_started;
  longint last_wait;
  longint start_tap [$];     // tap cycle of each refresh in flight
  longint longest_wait;
  longint longest_write;
  int     fullest;
  bit     reset_seen;
  int     flushes_seen;
  string  where;

  initial begin
    where = $sformatf("%m");
    cycle = 0;
    longest_wait = 0;
    longest_write = 0;
    fullest = 0;
    reset_seen = 1'b0;
    flushes_seen = 0;
    last_started = '{cycle: 0, bunch: -1, ahead: -1, flush: -1};
    last_wait = 0;
  end

  function automatic void note_flush(input int flush, input tap_t tap, input longint wait_cycles);
    bbf_tb.note($sformatf("%s: flush %0d: last tap before it of lane bunch %0d, wait %0d core cycles behind lane bunch %0d",
                          where, flush, tap.bunch, wait_cycles, tap.ahead));
  endfunction

  // A run can start from random flop values, so the checks wait for the first reset.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      waiting.delete();
      start_tap.delete();
    end else if (reset_seen) begin
      cycle <= cycle + 1;

      if (tap_valid && queue_count == 2'd2 && !start) begin
        bbf_tb.fail($sformatf("%m: tap of lane bunch %0d dropped, the tap queue is full", tap_bunch));
      end
      if (int'(queue_count) > fullest) begin
        fullest = int'(queue_count);
      end

      // The lanes see no flush, so the last tap before each one is marked and reported with its wait.
      if (bbf_drop_check_pkg::flush_count != flushes_seen) begin
        flushes_seen = bbf_drop_check_pkg::flush_count;
        if (waiting.size() > 0) begin
          waiting[$].flush = flushes_seen - 1;
        end else begin
          note_flush(flushes_seen - 1, last_started, last_wait);
        end
      end

      if (gain_wr_en && start_tap.size() > 0) begin
        if (cycle - start_tap[0] > longest_write) begin
          longest_write = cycle - start_tap[0];
        end
        void'(start_tap.pop_front());
      end
      if (start && waiting.size() > 0) begin
        last_started = waiting.pop_front();
        last_wait = cycle - last_started.cycle;
        if (last_wait > longest_wait) begin
          longest_wait = last_wait;
        end
        if (last_started.flush >= 0) begin
          note_flush(last_started.flush, last_started, last_wait);
        end
        start_tap.push_back(last_started.cycle);
      end
      if (push) begin
        waiting.push_back('{cycle: cycle, bunch: int'(tap_bunch), ahead: waiting.size() > 0 ? waiting[$].bunch : -1,
                            flush: -1});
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

bind bbf_distributor bbf_flush_watch u_flush_watch (
  .clk     (clk),
  .rst_n   (rst_n),
  .flush_n (flush_n)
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
