// Coefficient queue and pair scheduler of the slice.
// Samples pass an input register into an 8-entry queue organised as four pair slots,
// since the front end always sends a head's samples in pairs on two levels. A pair starts when the
// previous pair's reads end, its fill fence has passed and, for a head's first pair, the
// head's accumulator is free; it then reads one word of eight macros per cycle for
// 32/LANES cycles while the fill engine may use the other two levels.
module dru_slice_schedule (
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  input  logic                           coef_valid,
  input  logic [dru_pkg::COEF_WIDTH-1:0] coef_data,
  output logic                           coef_credit,

  input  logic [7:0]                     written_count,
  input  logic [1:0]                     slot_release,

  output logic                           read_active,
  output logic [$clog2(dru_pkg::CYCLES_PER_SAMPLE)-1:0] read_group,
  output logic [15:0]                    read_enable,
  output logic [127:0]                   read_address,
  output logic [3:0]                     level_busy,

  output logic                           pair_slot,
  output logic                           pair_first,
  output logic                           pair_last,
  output logic [3:0]                     pair_levels,
  output logic [127:0]                   pair_coef,

  output logic                           head_start,
  output logic                           head_slot,
  output logic [19:0]                    head_esum,
  output logic [3:0]                     slot_head_low,

  output logic                           pair_start,
  output logic                           fence_wait
);

  localparam int CYCLES = dru_pkg::CYCLES_PER_SAMPLE;
  localparam int GROUP_BITS = $clog2(CYCLES);
  localparam int WORD_SHIFT = GROUP_BITS - 3;
  localparam int WIDTH = dru_pkg::COEF_WIDTH;

  logic                  incoming_valid;
  logic [WIDTH-1:0]      incoming;
  logic [8*WIDTH-1:0]    queue_entry;
  logic [2:0]            queue_write;
  logic [1:0]            queue_read;
  logic [3:0]            queue_count;

  logic [WIDTH-1:0]      older;
  logic [WIDTH-1:0]      newer;
  logic [7:0]            fence_ahead;
  logic                  fence_passed;
  logic                  candidate_slot;
  logic                  candidate_first;
  logic                  candidate_last;
  logic                  accumulator_free;
  logic                  pair_present;
  logic                  read_free;
  logic [1:0]            slot_busy;

  logic                  pair_active;
  logic [GROUP_BITS-1:0] pair_cycle;
  logic                  pair_head2;
  logic [15:0]           pair_read;
  logic [63:0]           pair_base;
  logic [3:0]            pair_level_mask;
  logic                  credit_second;
  logic                  no_credit;
  logic                  pair_clk;

  logic [15:0]           next_read;
  logic [63:0]           next_base;
  logic [127:0]          next_coef;
  logic [3:0]            next_level_mask;
  logic [2:0]            word;

  // input register
  always_ff @(posedge clk) begin
    if (reset) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= coef_valid;
    end
  end

  // coef_valid comes from the port late in the cycle, so it enables the register directly
  // rather than through a clock gate high in the tree.
  always_ff @(posedge clk) begin
    if (coef_valid) begin
      incoming <= coef_data;
    end
  end

  // queue write
  generate
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic             entry_clk;
      logic [WIDTH-1:0] value;

      dru_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (incoming_valid & (queue_write == 3'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value <= incoming;
      end

      assign queue_entry[WIDTH*entry +: WIDTH] = value;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= 3'd0;
      queue_read <= 2'd0;
      queue_count <= 4'd0;
    end else begin
      if (incoming_valid) begin
        queue_write <= queue_write + 3'd1;
      end
      if (pair_start) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {3'd0, incoming_valid} - {2'd0, pair_start, 1'b0};
    end
  end

  // pair candidate
  assign older = queue_entry[WIDTH*{queue_read, 1'b0} +: WIDTH];
  assign newer = queue_entry[WIDTH*{queue_read, 1'b1} +: WIDTH];

  // At most eight beats counted into a fence are still unwritten, and the top stops fills
  // before the written count runs 240 beats past a fence in flight, so a fence has not
  // passed exactly when (fence - written) mod 256 lies in 1 to 15.
  assign fence_ahead = older[104:97] - written_count;
  assign fence_passed = (fence_ahead == 8'd0) | (fence_ahead[7:4] != 4'd0);

  assign candidate_slot = older[74];
  assign candidate_first = older[75] | newer[75];
  assign candidate_last = older[76] | newer[76];
  assign accumulator_free = ~(candidate_first & slot_busy[candidate_slot]);

  assign pair_present = |queue_count[3:1];
  assign read_free = ~pair_active | (pair_cycle == GROUP_BITS'(CYCLES - 1));

  assign pair_start = pair_present & read_free & fence_passed & accumulator_free;
  assign fence_wait = pair_present & read_free & ~fence_passed;

  // corner placement by macro
  always_comb begin
    next_read = 16'd0;
    next_base = 64'd0;
    next_coef = 128'd0;
    next_level_mask = 4'd0;
    for (int sample = 0; sample < 2; sample++) begin
      logic [WIDTH-1:0] entry;
      logic [1:0]       level;
      logic [2:0]       x0;
      logic [2:0]       y0;
      entry = (sample == 0) ? older : newer;
      x0 = entry[66:64];
      y0 = entry[69:67];
      level = entry[71:70];
      next_level_mask[level] = 1'b1;
      for (int parity = 0; parity < 4; parity++) begin
        logic [1:0] x_word;
        logic [1:0] y_word;
        logic [1:0] corner;
        corner = 2'(parity) ^ {y0[0], x0[0]};
        x_word = 2'((x0 + {2'd0, corner[0]}) >> 1);
        y_word = 2'((y0 + {2'd0, corner[1]}) >> 1);
        for (int macro_level = 0; macro_level < 4; macro_level++) begin
          if (level == 2'(macro_level)) begin
            next_read[4*macro_level + parity] = 1'b1;
            next_base[4*(4*macro_level + parity) +: 4] = {y_word, x_word};
          end
        end
        next_coef[16*(4*sample + parity) +: 16] = entry[16*corner +: 16];
      end
    end
  end

  // running pair
  always_ff @(posedge clk) begin
    if (reset) begin
      pair_active <= 1'b0;
      pair_cycle <= '0;
    end else if (pair_start) begin
      pair_active <= 1'b1;
      pair_cycle <= '0;
    end else if (pair_active) begin
      pair_cycle <= pair_cycle + 1'b1;
      if (read_free) begin
        pair_active <= 1'b0;
      end
    end
  end

  dru_clock_gate u_cg_pair (
    .clk         (clk),
    .enable      (pair_start),
    .test_enable (scan_en),
    .gclk        (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_head2 <= older[74];
    pair_read <= next_read;
    pair_base <= next_base;
    pair_level_mask <= next_level_mask;
    pair_coef <= next_coef;
    pair_levels <= {newer[71:70], older[71:70]};
    pair_slot <= candidate_slot;
    pair_first <= candidate_first;
    pair_last <= candidate_last;
  end

  // reads of the running pair
  assign word = 3'(pair_cycle >> WORD_SHIFT);
  assign read_active = pair_active;
  assign read_group = pair_cycle;
  assign read_enable = pair_active ? pair_read : 16'd0;
  assign level_busy = pair_active ? pair_level_mask : 4'd0;

  always_comb begin
    for (int macro = 0; macro < 16; macro++) begin
      read_address[8*macro +: 8] = {pair_head2, pair_base[4*macro +: 4], word};
    end
  end

  // accumulator slots
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_busy <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (pair_start & candidate_first & (candidate_slot == 1'(slot))) begin
          slot_busy[slot] <= 1'b1;
        end else if (slot_release[slot]) begin
          slot_busy[slot] <= 1'b0;
        end
      end
    end
  end

  assign head_start = pair_start & candidate_first;
  assign head_slot = candidate_slot;
  assign head_esum = older[96:77];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (head_start & (candidate_slot == 1'(slot))) begin
        slot_head_low[2*slot +: 2] <= older[73:72];
      end
    end
  end

  // Two entries leave per pair, so the second credit follows one cycle later. The port
  // flop holds the complement, which the kit's scan flops drive without an inverter.
  always_ff @(posedge clk) begin
    if (reset) begin
      no_credit <= 1'b1;
      credit_second <= 1'b0;
    end else begin
      no_credit <= ~(pair_start | credit_second);
      credit_second <= pair_start;
    end
  end

  assign coef_credit = ~no_credit;

endmodule
