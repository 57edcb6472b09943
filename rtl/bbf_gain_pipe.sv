// Covariance and gain refresh of tapped bunches on shared multipliers, modulo scheduled.
module bbf_gain_pipe
  import bbf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        tap_valid,
  input  logic [6:0]  tap_bunch,
  input  logic [15:0] tap_noise,

  input  logic [15:0] coef_a,
  input  logic [15:0] coef_b,
  input  logic [15:0] proc_noise,

  output logic        cov_en,
  output logic        cov_we,
  output logic [7:0]  cov_addr,
  output logic [47:0] cov_wdata,
  input  logic [47:0] cov_rdata,

  output logic        gain_wr_en,
  output logic [7:0]  gain_wr_addr,
  output logic [31:0] gain_wr_data,

  output logic        idle
);

  localparam int STRIDE = GAIN_STRIDE;
  localparam int UNITS = GAIN_MULTS;

  // OPERATIONS
  localparam int OPS = 15;
  localparam int OP_A_P11 = 0;
  localparam int OP_B_P12 = 1;
  localparam int OP_A_P12 = 2;
  localparam int OP_B_P22 = 3;
  localparam int OP_A_M11 = 4;
  localparam int OP_B_M12 = 5;
  localparam int OP_NORM_Y0 = 6;
  localparam int OP_Y0_W0 = 7;
  localparam int OP_NORM_Y1 = 8;
  localparam int OP_Y1_W1 = 9;
  localparam int OP_GAIN1 = 10;
  localparam int OP_GAIN2 = 11;
  localparam int OP_UPDATE11 = 12;
  localparam int OP_UPDATE12 = 13;
  localparam int OP_UPDATE22 = 14;

  // SCHEDULE
  // Start offset after the refresh start and multiplier unit of each operation, in the order
  // above. Operands are loaded at the start offset, the product is registered one cycle later
  // and the result two cycles later, so a result can be an operand three cycles after its start.
  // The two products of a sum start together on different units.
  localparam int START_2 [OPS] = '{2, 2, 3, 3, 6, 6, 10, 13, 16, 19, 22, 23, 25, 26, 26};
  localparam int UNIT_2  [OPS] = '{0, 1, 0, 1, 0, 1, 0, 0, 0, 1, 1, 0, 1, 0, 1};
  localparam int START_3 [OPS] = '{2, 2, 3, 3, 6, 6, 10, 13, 16, 19, 22, 23, 25, 26, 27};
  localparam int UNIT_3  [OPS] = '{0, 1, 0, 1, 0, 1, 0, 0, 1, 1, 2, 0, 2, 2, 2};
  localparam int START_4 [OPS] = '{2, 2, 3, 3, 6, 6, 10, 13, 16, 19, 22, 22, 25, 25, 25};
  localparam int UNIT_4  [OPS] = '{0, 1, 0, 1, 0, 1, 0, 2, 2, 0, 2, 3, 1, 2, 3};

  localparam int START [OPS] = (GAIN_MULTS == 2) ? START_2 : (GAIN_MULTS == 3) ? START_3 : START_4;
  localparam int UNIT [OPS] = (GAIN_MULTS == 2) ? UNIT_2 : (GAIN_MULTS == 3) ? UNIT_3 : UNIT_4;
  localparam int POST = 2;   // cycles from the start of an operation to the logic after its product

  // VALUES
  localparam int VALUES = 21;
  localparam int V_COEF_A = 0;
  localparam int V_COEF_B = 1;
  localparam int V_PROC_NOISE = 2;
  localparam int V_NOISE = 3;
  localparam int V_P11 = 4;
  localparam int V_P12 = 5;
  localparam int V_P22 = 6;
  localparam int V_M11 = 7;
  localparam int V_M12 = 8;
  localparam int V_P11_PRED = 9;
  localparam int V_NORM = 10;
  localparam int V_SEED = 11;
  localparam int V_W0 = 12;
  localparam int V_Y1 = 13;
  localparam int V_W1 = 14;
  localparam int V_Y2 = 15;
  localparam int V_K1 = 16;
  localparam int V_K2 = 17;
  localparam int V_P11_NEW = 18;
  localparam int V_P12_NEW = 19;
  localparam int V_P22_NEW = 20;

  function automatic int op_x(input int op);
    case (op)
      OP_A_P11, OP_A_P12, OP_A_M11: return V_COEF_A;
      OP_B_P12, OP_B_P22, OP_B_M12: return V_COEF_B;
      OP_NORM_Y0, OP_NORM_Y1:       return V_NORM;
      OP_Y0_W0:                     return V_SEED;
      OP_Y1_W1:                     return V_Y1;
      OP_GAIN1:                     return V_P11_PRED;
      OP_GAIN2:                     return V_M11;
      OP_UPDATE11, OP_UPDATE12:     return V_K1;
      default:                      return V_K2;
    endcase
  endfunction

  function automatic int op_y(input int op);
    case (op)
      OP_A_P11:                     return V_P11;
      OP_B_P12, OP_A_P12:           return V_P12;
      OP_B_P22:                     return V_P22;
      OP_A_M11:                     return V_M11;
      OP_B_M12:                     return V_M12;
      OP_NORM_Y0:                   return V_SEED;
      OP_Y0_W0:                     return V_W0;
      OP_NORM_Y1:                   return V_Y1;
      OP_Y1_W1:                     return V_W1;
      OP_GAIN1, OP_GAIN2:           return V_Y2;
      OP_UPDATE11:                  return V_P11_PRED;
      default:                      return V_M11;
    endcase
  endfunction

  function automatic int max2(input int x, input int y);
    return (x > y) ? x : y;
  endfunction

  // OFFSETS
  localparam int COV_READ = 0;
  localparam int P_READY = COV_READ + 2;
  localparam int P11_PRED_READY = START[OP_A_M11] + POST + 1;
  localparam int NORM_READY = P11_PRED_READY + 1;
  localparam int GAIN_WRITE = max2(START[OP_GAIN1] + POST, START[OP_GAIN2] + POST) + 1;
  localparam int UPDATE_READY = max2(max2(START[OP_UPDATE11], START[OP_UPDATE12]), START[OP_UPDATE22]) + POST + 1;

  // The write moves one cycle later where it would meet the read of a later refresh.
  localparam int COV_WRITE = (UPDATE_READY % STRIDE == COV_READ % STRIDE) ? UPDATE_READY + 1 : UPDATE_READY;

  function automatic int value_ready(input int v);
    case (v)
      V_COEF_A, V_COEF_B, V_PROC_NOISE, V_NOISE: return 0;
      V_P11, V_P12, V_P22:                        return P_READY;
      V_M11:                                      return START[OP_A_P11] + POST + 1;
      V_M12:                                      return START[OP_A_P12] + POST + 1;
      V_P11_PRED:                                 return P11_PRED_READY;
      V_NORM, V_SEED:                             return NORM_READY;
      V_W0:                                       return START[OP_NORM_Y0] + POST + 1;
      V_Y1:                                       return START[OP_Y0_W0] + POST + 1;
      V_W1:                                       return START[OP_NORM_Y1] + POST + 1;
      V_Y2:                                       return START[OP_Y1_W1] + POST + 1;
      V_K1:                                       return START[OP_GAIN1] + POST + 1;
      V_K2:                                       return START[OP_GAIN2] + POST + 1;
      V_P11_NEW:                                  return START[OP_UPDATE11] + POST + 1;
      V_P12_NEW:                                  return START[OP_UPDATE12] + POST + 1;
      default:                                    return START[OP_UPDATE22] + POST + 1;
    endcase
  endfunction

  // Last offset at which a value is read, as an operand or by the logic after a product.
  function automatic int value_last(input int v);
    int last;
    last = value_ready(v);
    for (int op = 0; op < OPS; op++) begin
      if (op_x(op) == v || op_y(op) == v) begin
        last = max2(last, START[op]);
      end
    end
    case (v)
      V_PROC_NOISE:                   last = max2(last, START[OP_A_M11] + POST);
      V_NOISE:                        last = max2(last, P11_PRED_READY);
      V_P11:                          last = max2(last, START[OP_UPDATE22] + POST);
      V_M11:                          last = max2(last, START[OP_UPDATE12] + POST);
      V_P11_PRED:                     last = max2(last, START[OP_UPDATE11] + POST);
      V_K1, V_K2:                     last = max2(last, GAIN_WRITE);
      V_P11_NEW, V_P12_NEW, V_P22_NEW: last = max2(last, COV_WRITE);
      default:                        ;
    endcase
    return last;
  endfunction

  // A value lives in a chain of copies. Copy i holds it from ready + i * STRIDE for STRIDE
  // cycles, because the next refresh overwrites copy 0 one stride later.
  // The counts and store offsets are tabulated once, because elaboration would otherwise
  // evaluate the nested constant functions again inside every loop that indexes the store.
  typedef int value_table_t [VALUES + 1];

  function automatic value_table_t copies_table();
    value_table_t table_out;
    for (int v = 0; v < VALUES; v++) begin
      table_out[v] = (value_last(v) - value_ready(v)) / STRIDE + 1;
    end
    table_out[VALUES] = 0;
    return table_out;
  endfunction

  localparam value_table_t COPIES = copies_table();

  function automatic value_table_t base_table();
    value_table_t table_out;
    table_out[0] = 0;
    for (int v = 0; v < VALUES; v++) begin
      table_out[v + 1] = table_out[v] + COPIES[v];
    end
    return table_out;
  endfunction

  localparam value_table_t BASE = base_table();

  function automatic int copy_index(input int v, input int at);
    return BASE[v] + (at - value_ready(v)) / STRIDE;
  endfunction

  function automatic int load_slot(input int ready);
    return (ready + STRIDE - 1) % STRIDE;
  endfunction

  localparam int STORE = BASE[VALUES];
  localparam int LIVE_COPIES = max2(COV_WRITE - 1, GAIN_WRITE - 1) / STRIDE + 1;
  localparam int BUNCH_COPIES = max2(COV_WRITE - 1, GAIN_WRITE) / STRIDE + 1;
  localparam int LEAD_COPIES = (max2(START[OP_GAIN1] + POST, START[OP_GAIN2] + POST) - NORM_READY) / STRIDE + 1;

  // SLOT COUNTER
  logic [STRIDE-1:0] slot_hot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_hot <= STRIDE'(1);
    end else begin
      slot_hot <= {slot_hot[STRIDE-2:0], slot_hot[STRIDE-1]};
    end
  end

  // SLOT CLOCKS
  // Every register that loads in one slot of the stride sits behind that slot's gate. A slot
  // in which nothing loads gets no gate, because synthesis keeps every instantiated gate.
  function automatic logic [STRIDE-1:0] slots_in_use();
    logic [STRIDE-1:0] used;
    used = '0;
    for (int v = 0; v < VALUES; v++) begin
      used[load_slot(value_ready(v))] = 1'b1;
    end
    used[STRIDE-1] = 1'b1;                // bunch copies
    used[load_slot(NORM_READY)] = 1'b1;   // lead copies
    return used;
  endfunction

  localparam logic [STRIDE-1:0] SLOT_USED = slots_in_use();

  logic [STRIDE-1:0] slot_clk;

  for (genvar s = 0; s < STRIDE; s++) begin : g_slot
    if (SLOT_USED[s]) begin : g_gate
      bbf_clock_gate u_gate (
        .clk         (clk),
        .enable      (slot_hot[s]),
        .test_enable (scan_en),
        .gated_clk   (slot_clk[s])
      );
    end else begin : g_unused
      assign slot_clk[s] = 1'b0;
    end
  end

  // TAP QUEUE
  logic [1:0]  queue_count;
  logic [6:0]  queue_bunch [2];
  logic [15:0] queue_noise [2];
  logic        start;
  logic        push;
  logic        tail;

  assign start = slot_hot[STRIDE-1] && queue_count != 2'd0;
  assign push = tap_valid && (queue_count != 2'd2 || start);
  assign tail = (queue_count == 2'd2) || (queue_count == 2'd1 && !start);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
    end else begin
      queue_count <= queue_count + {1'b0, push} - {1'b0, start};
    end
  end

  logic queue_clk;

  bbf_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (start || push),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (start) begin
      queue_bunch[0] <= queue_bunch[1];
      queue_noise[0] <= queue_noise[1];
    end
    if (push) begin
      queue_bunch[tail] <= tap_bunch;
      queue_noise[tail] <= tap_noise;
    end
  end

  // REFRESHES IN FLIGHT
  logic [LIVE_COPIES-1:0] live;
  logic [6:0]             bunch [BUNCH_COPIES];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
    end else if (slot_hot[STRIDE-1]) begin
      live <= {live[LIVE_COPIES-2:0], start};
    end
  end

  always_ff @(posedge slot_clk[STRIDE-1]) begin
    bunch[0] <= queue_bunch[0];
    for (int i = 1; i < BUNCH_COPIES; i++) begin
      bunch[i] <= bunch[i - 1];
    end
  end

  // VALUE STORE
  // The store is packed, so that its copies are read as single flops under their own slot
  // clocks and not as one memory with several write clocks.
  logic [STORE-1:0][15:0] store;
  logic [15:0] value_next [VALUES];

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    localparam int FIRST = BASE[v];
    localparam int COUNT = COPIES[v];
    localparam int SLOT = load_slot(value_ready(v));

    always_ff @(posedge slot_clk[SLOT]) begin
      store[FIRST] <= value_next[v];
      for (int i = 1; i < COUNT; i++) begin
        store[FIRST + i] <= store[FIRST + i - 1];
      end
    end
  end

  // MULTIPLIERS
  logic        [15:0] unit_x_next [UNITS];
  logic        [15:0] unit_y_next [UNITS];
  logic               unit_load [UNITS];
  logic signed [15:0] unit_x [UNITS];
  logic signed [15:0] unit_y [UNITS];
  logic signed [31:0] product [UNITS];

  logic        op_active [OPS];
  logic [15:0] op_x_value [OPS];
  logic [15:0] op_y_value [OPS];

  for (genvar op = 0; op < OPS; op++) begin : g_operand
    localparam int X_INDEX = copy_index(op_x(op), START[op]);
    localparam int Y_INDEX = copy_index(op_y(op), START[op]);

    assign op_active[op] = slot_hot[START[op] % STRIDE];
    assign op_x_value[op] = store[X_INDEX];
    assign op_y_value[op] = store[Y_INDEX];
  end

  always_comb begin
    for (int u = 0; u < UNITS; u++) begin
      unit_x_next[u] = '0;
      unit_y_next[u] = '0;
      unit_load[u] = 1'b0;
    end
    for (int op = 0; op < OPS; op++) begin
      if (op_active[op]) begin
        unit_x_next[UNIT[op]] = unit_x_next[UNIT[op]] | op_x_value[op];
        unit_y_next[UNIT[op]] = unit_y_next[UNIT[op]] | op_y_value[op];
        unit_load[UNIT[op]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int u = 0; u < UNITS; u++) begin
      if (unit_load[u]) begin
        unit_x[u] <= unit_x_next[u];
        unit_y[u] <= unit_y_next[u];
      end
      product[u] <= unit_x[u] * unit_y[u];
    end
  end

  // AFTER THE PRODUCTS
  function automatic logic [15:0] sat16(input logic signed [39:0] value);
    if (value > 40'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -40'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [39:0] round_shift(input logic signed [39:0] value, input int shift);
    return (value + (40'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic logic signed [39:0] widen_product(input logic signed [31:0] value);
    return 40'(value);
  endfunction

  function automatic logic signed [39:0] widen_field(input logic [15:0] value);
    return 40'($signed(value));
  endfunction

  logic signed [39:0] m11_sum;
  logic signed [39:0] m12_sum;
  logic signed [39:0] p11_sum;
  logic        [15:0] process_noise;
  logic        [15:0] p11_before;
  logic        [15:0] p12_before;
  logic        [15:0] p22_before;

  // Start values
  assign value_next[V_COEF_A] = coef_a;
  assign value_next[V_COEF_B] = coef_b;
  assign value_next[V_PROC_NOISE] = proc_noise;
  assign value_next[V_NOISE] = queue_noise[0];

  // Covariance read data goes straight into the store, because it arrives late from the SRAM.
  assign value_next[V_P11] = cov_rdata[15:0];
  assign value_next[V_P12] = cov_rdata[31:16];
  assign value_next[V_P22] = cov_rdata[47:32];

  // Predicted covariance
  assign m11_sum = widen_product(product[UNIT[OP_A_P11]]) + widen_product(product[UNIT[OP_B_P12]]);
  assign m12_sum = widen_product(product[UNIT[OP_A_P12]]) + widen_product(product[UNIT[OP_B_P22]]);
  assign p11_sum = widen_product(product[UNIT[OP_A_M11]]) + widen_product(product[UNIT[OP_B_M12]]);
  assign process_noise = store[copy_index(V_PROC_NOISE, START[OP_A_M11] + POST)];

  assign value_next[V_M11] = sat16(round_shift(m11_sum, 14));
  assign value_next[V_M12] = sat16(round_shift(m12_sum, 14));
  assign value_next[V_P11_PRED] = sat16(round_shift(p11_sum, 14) + widen_field(process_noise));

  // Updated covariance
  assign p11_before = store[copy_index(V_P11_PRED, START[OP_UPDATE11] + POST)];
  assign p12_before = store[copy_index(V_M11, START[OP_UPDATE12] + POST)];
  assign p22_before = store[copy_index(V_P11, START[OP_UPDATE22] + POST)];

  assign value_next[V_P11_NEW] = sat16(widen_field(p11_before)
                                       - round_shift(widen_product(product[UNIT[OP_UPDATE11]]), 15));
  assign value_next[V_P12_NEW] = sat16(widen_field(p12_before)
                                       - round_shift(widen_product(product[UNIT[OP_UPDATE12]]), 15));
  assign value_next[V_P22_NEW] = sat16(widen_field(p22_before)
                                       - round_shift(widen_product(product[UNIT[OP_UPDATE22]]), 15));

  // RECIPROCAL AND GAINS
  localparam int LEAD_SLOT = load_slot(NORM_READY);

  logic [3:0]       lead_next;
  logic [3:0]       lead [LEAD_COPIES];
  logic [1:0][31:0] norm_product;
  logic [1:0][15:0] correction;
  logic [1:0][31:0] correction_product;
  logic [1:0][15:0] estimate;
  logic [1:0][31:0] gain_product;
  logic [1:0][3:0]  gain_lead;
  logic [1:0][15:0] gain;

  always_ff @(posedge slot_clk[LEAD_SLOT]) begin
    lead[0] <= lead_next;
    for (int i = 1; i < LEAD_COPIES; i++) begin
      lead[i] <= lead[i - 1];
    end
  end

  assign norm_product[0] = product[UNIT[OP_NORM_Y0]];
  assign norm_product[1] = product[UNIT[OP_NORM_Y1]];
  assign correction_product[0] = product[UNIT[OP_Y0_W0]];
  assign correction_product[1] = product[UNIT[OP_Y1_W1]];
  assign gain_product[0] = product[UNIT[OP_GAIN1]];
  assign gain_product[1] = product[UNIT[OP_GAIN2]];
  assign gain_lead[0] = lead[(START[OP_GAIN1] + POST - NORM_READY) / STRIDE];
  assign gain_lead[1] = lead[(START[OP_GAIN2] + POST - NORM_READY) / STRIDE];

  bbf_recip u_recip (
    .p11_pred           (store[copy_index(V_P11_PRED, P11_PRED_READY)]),
    .noise              (store[copy_index(V_NOISE, P11_PRED_READY)]),
    .norm               (value_next[V_NORM]),
    .lead               (lead_next),
    .seed               (value_next[V_SEED]),
    .norm_product       (norm_product),
    .correction         (correction),
    .correction_product (correction_product),
    .estimate           (estimate),
    .gain_product       (gain_product),
    .gain_lead          (gain_lead),
    .gain               (gain)
  );

  assign value_next[V_W0] = correction[0];
  assign value_next[V_W1] = correction[1];
  assign value_next[V_Y1] = estimate[0];
  assign value_next[V_Y2] = estimate[1];
  assign value_next[V_K1] = gain[0];
  assign value_next[V_K2] = gain[1];

  // MEMORY PORTS
  logic cov_write_next;
  logic gain_write_next;

  assign cov_write_next = slot_hot[(COV_WRITE - 1) % STRIDE] && live[(COV_WRITE - 1) / STRIDE];
  assign gain_write_next = slot_hot[(GAIN_WRITE - 1) % STRIDE] && live[(GAIN_WRITE - 1) / STRIDE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cov_en <= 1'b0;
      cov_we <= 1'b0;
      gain_wr_en <= 1'b0;
    end else begin
      cov_en <= start || cov_write_next;
      cov_we <= cov_write_next;
      gain_wr_en <= gain_write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (cov_write_next) begin
      cov_addr <= {1'b0, bunch[(COV_WRITE - 1) / STRIDE]};
    end else if (start) begin
      cov_addr <= {1'b0, queue_bunch[0]};
    end
  end

  assign cov_wdata = {store[copy_index(V_P22_NEW, COV_WRITE)],
                      store[copy_index(V_P12_NEW, COV_WRITE)],
                      store[copy_index(V_P11_NEW, COV_WRITE)]};

  assign gain_wr_addr = {1'b0, bunch[GAIN_WRITE / STRIDE]};
  assign gain_wr_data = {store[copy_index(V_K2, GAIN_WRITE)], store[copy_index(V_K1, GAIN_WRITE)]};

  // A tap on its way into the queue counts as pending, so that a freeze waits for it.
  assign idle = queue_count == 2'd0 && !tap_valid && live == '0 && !cov_we && !gain_wr_en;

endmodule
