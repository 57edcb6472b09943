// WORDS IN FLIGHT
package bbf_latency_pkg;

  typedef struct {
    realtime read_time;
    int      position;               // words since the last marker read, -1 before one
  } word_t;

  word_t   read_words [$];           // read, not yet taken by the distributor
  word_t   dealt_words [$];          // dealt, not yet written to the kick FIFO
  longint  faults = 0;
  string   first_problem = "";

  function automatic void problem(input string message);
    faults++;
    if (first_problem == "") begin
      first_problem = $sformatf("at %0.3f ns: %s", $realtime, message);
    end
  endfunction

endpackage

// SAMPLE FIFO READ
module bbf_latency_read_check (
  input logic clk,
  input logic rst_n,
  input logic read,
  input logic read_turn
);

  import bbf_latency_pkg::*;

  int position;
  bit reset_seen;

  initial begin
    position = -1;
    reset_seen = 1'b0;
  end

  // A flush empties the read register, so the words read before it are forgotten.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      position = -1;
      read_words.delete();
    end else if (reset_seen && read === 1'b1) begin
      if (read_turn) begin
        position = 0;
      end else if (position >= 0) begin
        position++;
      end
      read_words.push_back('{read_time: $realtime, position: position});
    end
  end

endmodule

// DISTRIBUTOR DEAL
// The distributor takes each word from the read register in the cycle after its read, so its
// valid cycles follow the reads one for one.
module bbf_latency_deal_check (
  input logic clk,
  input logic flush_n,
  input logic in_valid,
  input logic deal
);

  import bbf_latency_pkg::*;

  bit reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk or negedge flush_n) begin
    if (flush_n !== 1'b1) begin
      reset_seen = 1'b1;
      dealt_words.delete();
    end else if (reset_seen && in_valid === 1'b1) begin
      if (read_words.size() == 0) begin
        problem("the distributor takes a word that was not read");
      end else if (deal === 1'b1) begin
        dealt_words.push_back(read_words.pop_front());
      end else begin
        void'(read_words.pop_front());
      end
      if (read_words.size() > 1) begin
        problem("a word read two cycles ago has not reached the distributor");
      end
    end
  end

endmodule

// KICK FIFO WRITE
module bbf_latency_write_check (
  input logic clk,
  input logic rst_n,
  input logic write,
  input logic write_turn
);

  import bbf_latency_pkg::*;

  int      position;
  bit      reset_seen;
  realtime last_edge;
  realtime period;
  longint  words;
  longint  off_edge;
  int      shortest;
  int      longest;
  int      first_latency;
  string   first_other;
  int      count_by_latency [int];

  initial begin
    position = -1;
    reset_seen = 1'b0;
    last_edge = 0;
    period = 0;
    words = 0;
    off_edge = 0;
    shortest = 0;
    longest = 0;
    first_latency = 0;
    first_other = "";
  end

  always @(posedge clk) begin
    if (last_edge > 0 && $realtime > last_edge) begin
      period = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  // PAIRING
  // Every dealt word is written once and in order unless a flush drops it first, so each write
  // takes the oldest dealt word. A word lost or added on the way would shift every later pair by at
  // least one core cycle, and the position counted from the marked kick word would disagree with
  // the one counted at the read from the next marker on.
  // The read edge and the write edge are both counted, so that the read register is stage 1 and
  // the FIFO entry the last stage, as the pipeline table numbers them.
  always @(posedge clk or negedge rst_n) begin
    if (rst_n !== 1'b1) begin
      reset_seen = 1'b1;
      position = -1;
    end else if (reset_seen && write === 1'b1) begin
      word_t word;
      real   edges;
      int    latency;

      if (write_turn) begin
        position = 0;
      end else if (position >= 0) begin
        position++;
      end

      if (dealt_words.size() == 0) begin
        problem("kick word written with no dealt word");
      end else if (period <= 0) begin
        problem("core period not yet measured");
      end else begin
        word = dealt_words.pop_front();
        edges = ($realtime - word.read_time) / period;
        latency = $rtoi(edges + 0.5) + 1;
        if (word.position != position) begin
          problem($sformatf("kick word at position %0d paired with a word read at position %0d", position,
                            word.position));
        end else begin
          if (edges - real'(latency - 1) > 0.001 || real'(latency - 1) - edges > 0.001) begin
            off_edge++;
          end
          if (words == 0) begin
            first_latency = latency;
          end else if (latency != first_latency && first_other == "") begin
            first_other = $sformatf("at %0.3f ns, position %0d, %0d core cycles against %0d", $realtime, position,
                                    latency, first_latency);
          end
          if (words == 0 || latency < shortest) begin
            shortest = latency;
          end
          if (words == 0 || latency > longest) begin
            longest = latency;
          end
          words++;
          if (count_by_latency.exists(latency)) begin
            count_by_latency[latency]++;
          end else begin
            count_by_latency[latency] = 1;
          end
        end
      end
    end
  end

  final begin
    bbf_tb.note($sformatf("%m: %0d words, latency %0d to %0d core cycles, %0d pairing faults, %0d off the core edge",
                          words, shortest, longest, faults, off_edge));
    foreach (count_by_latency[latency]) begin
      bbf_tb.note($sformatf("%m: %0d words took %0d core cycles", count_by_latency[latency], latency));
    end
    if (first_problem != "") begin
      bbf_tb.note($sformatf("%m: first pairing fault %s", first_problem));
    end
    if (first_other != "") begin
      bbf_tb.note($sformatf("%m: first word of another latency %s", first_other));
    end
  end

endmodule

// BINDS
bind bbf_sample_fifo bbf_latency_read_check u_latency_check (
  .clk       (rd_clk),
  .rst_n     (rd_rst_n),
  .read      (!empty),
  .read_turn (storage[rd_ptr[2:0]][48])
);

bind bbf_distributor bbf_latency_deal_check u_latency_check (
  .clk      (clk),
  .flush_n  (flush_n),
  .in_valid (in_valid),
  .deal     (deal)
);

bind bbf_kick_fifo bbf_latency_write_check u_latency_check (
  .clk        (wr_clk),
  .rst_n      (wr_rst_n),
  .write      (write),
  .write_turn (in_turn)
);
