`timescale 1ns/1ps

// Self-checking testbench of dru_top against dru_model_pkg
module dru_tb;

  import dru_model_pkg::*;

  localparam int LANES = dru_pkg::LANES;
  localparam int PEAK_LIMIT = 512 / LANES;
  localparam int SUSTAINED_LIMIT = 576 / LANES;
  localparam int LATENCY_LIMIT = 384 / LANES;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0000_0808;
  localparam logic [127:0] CONFIG_RESET = {4{GEOMETRY_RESET}};
  localparam real RESET_NS = 40.0;

  // The port holds a slice's fills once about 224 beats for it have been accepted past
  // beat 0 of the oldest query in flight. The bench takes 200 to 240 as about 224.
  localparam int HOLD_LEAST = 200;
  localparam int HOLD_MOST = 240;

  // BUSY falls within 16 ring_clk cycles of a SYNC passing a core at its safe point. A
  // STATE read whose header enters the ring this long after the SYNC came back must find
  // it clear, which leaves 16 cycles of margin for a core still on its way there.
  localparam real BUSY_LIMIT_NS = 320.0;

  // Outputs come from flops with synchronous resets behind a two-flop reset
  // fan-out, so they may still be active for three edges after a reset pin falls.
  localparam int RESET_GRACE = 3;

  localparam int FILL_REWRITE = 0;
  localparam int FILL_VALUE = 1;
  localparam int FILL_RANDOM = 2;

  // Design ports
  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [127:0] query_tdata = '0;
  logic         query_tvalid = 1'b0;
  logic         query_tlast = 1'b0;
  logic         query_tready;
  logic [255:0] fill_tdata = '0;
  logic [10:0]  fill_tuser = '0;
  logic         fill_tvalid = 1'b0;
  logic         fill_tready;
  logic [127:0] result_tdata;
  logic [2:0]   result_tuser;
  logic         result_tvalid;
  logic         result_tlast;
  logic         result_tready = 1'b1;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_valid = 1'b0;
  logic         ring_in_last = 1'b0;
  logic         ring_in_ready;
  logic [7:0]   ring_out_data;
  logic         ring_out_valid;
  logic         ring_out_last;
  logic         ring_out_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic [5:0]   scan_in = '0;
  logic [5:0]   scan_out;

  dru_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .query_tdata    (query_tdata),
    .query_tvalid   (query_tvalid),
    .query_tlast    (query_tlast),
    .query_tready   (query_tready),
    .fill_tdata     (fill_tdata),
    .fill_tuser     (fill_tuser),
    .fill_tvalid    (fill_tvalid),
    .fill_tready    (fill_tready),
    .result_tdata   (result_tdata),
    .result_tuser   (result_tuser),
    .result_tvalid  (result_tvalid),
    .result_tlast   (result_tlast),
    .result_tready  (result_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_last   (ring_in_last),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_last  (ring_out_last),
    .ring_out_ready (ring_out_ready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks. clk_stopped holds clk low, as a core clock that is switched off would.
  real    clk_period_ns = 0.909;
  real    clk_cycle_ns = 0.909;
  bit     clk_stopped = 1'b0;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    longint period_ps;
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    period_ps = longint'(clk_period_ns * 1000.0);
    clk_cycle_ns = period_ps / 1000.0;
    forever begin
      #((period_ps - period_ps / 2) / 1000.0) clk = !clk_stopped;
      #((period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  initial begin
    #2.7;
    forever begin
      #5.0 ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
  end

  // Errors
  int    errors = 0;
  string test_name = "directed";
  int    seed = 1;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR cycle %0d ring cycle %0d: %s", cycle, ring_cycle, message);
    end
  endfunction

  longint checked_beats = 0;
  longint checked_queries = 0;
  longint checked_packets = 0;

  task automatic finish_test();
    $display("checked %0d queries, %0d result beats and %0d ring packets", checked_queries,
             checked_beats, checked_packets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Number conversions, not inlined for the same reason as in dru_model_pkg

  // value / 2^frac_bits as BF16, truncated toward zero
  function automatic logic [15:0] bf16_from_fixed(input longint value, input int frac_bits);
    /*verilator no_inline_task*/
    logic    sign;
    longint  magnitude;
    longint  mantissa;
    int      lead;
    int      exponent;
    if (value == 0) begin
      return 16'h0000;
    end
    sign = value < 0;
    magnitude = sign ? -value : value;
    lead = leading_one(magnitude);
    exponent = lead - frac_bits + 127;
    mantissa = lead >= 7 ? magnitude >> (lead - 7) : magnitude << (7 - lead);
    return {sign, exponent[7:0], mantissa[6:0]};
  endfunction

  // Exact BF16 of an integer of at most eight significant bits
  function automatic logic [15:0] bf16_of_integer(input int value);
    /*verilator no_inline_task*/
    return bf16_from_fixed(longint'(value), 0);
  endfunction

  function automatic logic [10:0] position(input int head, input int level, input int y, input int x);
    /*verilator no_inline_task*/
    return {3'(head), 2'(level), 3'(y), 3'(x)};
  endfunction

  function automatic logic [15:0] half_of(input logic [15:0] value);
    /*verilator no_inline_task*/
    if (value[14:7] <= 8'd1) begin
      return 16'h0000;
    end
    return {value[15], value[14:7] - 8'd1, value[6:0]};
  endfunction

  // Random numbers, independent of the simulator's own generator. Class
  // methods are not inlined, which keeps the generated model small.
  class random_source;
    longint unsigned state = 64'h9E37_79B9_7F4A_7C15;

    function void mix(input int value);
      state ^= 64'(value) * 64'hD6E8_FEB8_6659_FD93;
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(input int low, input int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(input int percent);
      return int'(next() % 100) < percent;
    endfunction

    function logic [255:0] features();
      logic [255:0] value;
      for (int word = 0; word < 8; word++) begin
        value[32*word +: 32] = next();
      end
      return value;
    endfunction

    function logic [15:0] logit(input bit special);
      logic [15:0] value;
      value = 16'(next());
      if (special && chance(15)) begin
        case (range(0, 5))
          0: value[14:7] = 8'd0;
          1: value[14:0] = 15'h7F80;
          2: value[14:7] = 8'd255;
          3: value[14:7] = 8'(range(134, 160));
          4: value = 16'h0000;
          default: value = 16'h8000;
        endcase
      end else begin
        value[14:7] = 8'(range(118, 130));
      end
      return value;
    endfunction

    // An offset that puts the sample at a random legal position, with bit 16
    // clear when the reference point leaves no legal position on this axis
    function logic [16:0] legal_offset(input logic [15:0] reference_point, input logic [7:0] size,
                                       input logic [7:0] origin);
      longint scaled;
      longint needed;
      logic [15:0] offset;
      logic [11:0] coordinate;
      scaled = (fix(reference_point, 16, 0, 65536) * longint'(size)) >>> 8;
      for (int attempt = 0; attempt < 40; attempt++) begin
        needed = longint'(range(0, 1791)) + 128 + 256 * longint'(origin) - scaled;
        if (needed < -32700 || needed > 32700) begin
          continue;
        end
        offset = bf16_from_fixed(needed, 8);
        coordinate = axis(reference_point, offset, size, origin);
        if (!coordinate[11]) begin
          return {1'b1, offset};
        end
      end
      return '0;
    endfunction

    // Below 1.0 in magnitude, so every sample of a head keeps a weight of at
    // least an eighth of the largest
    function logic [15:0] mild_logit();
      return {1'(next()), 8'(range(118, 126)), 7'(next())};
    endfunction

    function logic [127:0] geometry(input int max_origin);
      logic [127:0] value;
      for (int level = 0; level < 4; level++) begin
        value[32*level +: 32] = {8'(range(0, max_origin)), 8'(range(0, max_origin)),
                                 8'(range(1, 255)), 8'(range(1, 255))};
      end
      return value;
    endfunction
  endclass

  random_source source = new();

  function automatic int unsigned random32();
    return source.next();
  endfunction

  function automatic int random_range(input int low, input int high);
    return source.range(low, high);
  endfunction

  function automatic bit chance(input int percent);
    return source.chance(percent);
  endfunction

  // ---------------------------------------------------------------------------
  // Queries

  class query_item;
    int           id;
    logic [127:0] beat [$];
    bit           last [$];
    int           pause_at = -1;
    int           beat_delay [int];
    bit [2047:0]  positions;
    int           candidates;
    logic [127:0] geometry [2];
    logic [511:0] expected [2][8];
    int           clamps [2];
    bit           alive [2];
    int           matched = -1;
    longint       operand_cycle [8];
    bit           operand_seen [8];
    bit           first_seen [8];
    bit           reported;
    longint       fill_mark [4];
    bit           lead_reported;
    longint       start_cycle;
    bit           started;
    realtime      start_ns;
    bit           ended;
    realtime      end_ns;
  endclass

  query_item    query_queue [$];
  query_item    expect_queue [$];
  query_item    completed [$];
  query_item    query_current;
  int           query_index = 0;
  bit           query_busy = 1'b0;
  int           query_current_id = -1;
  bit           query_offered = 1'b0;
  int           query_gap_percent = 0;
  bit           query_hold = 1'b0;
  bit           query_release = 1'b0;
  int           next_query_id = 0;
  longint       query_beats = 0;
  int           query_waited = 0;

  // Configuration the core may use for a new beat 0: one entry, or two while a
  // transfer is in flight (old, new)
  logic [127:0] core_config [$];

  // Positions sampled by queries not yet finished, and changes not yet accepted
  int           position_users [2048];
  bit [2047:0]  pending_change = '0;

  // Query under construction
  logic [127:0] build [49];

  function automatic void build_clear();
    for (int index = 0; index < 49; index++) begin
      build[index] = '0;
    end
  endfunction

  function automatic void build_reference(input logic [15:0] x, input logic [15:0] y);
    build[0][31:0] = {y, x};
  endfunction

  function automatic void build_offset(input int head, input int sample, input logic [15:0] x,
                                       input logic [15:0] y);
    build[6*head + 1 + sample/4][32*(sample%4) +: 32] = {y, x};
  endfunction

  function automatic void build_logit(input int head, input int index, input logic [15:0] value);
    build[6*head + 5 + index/8][16*(index%8) +: 16] = value;
  endfunction

  // length 49 is a normal query, shorter ends early, longer misses its last
  function automatic query_item build_query(input int length);
    query_item query;
    query = new();
    query.id = next_query_id;
    next_query_id++;
    for (int index = 0; index < length; index++) begin
      if (index < 49) begin
        query.beat.push_back(build[index]);
      end else begin
        query.beat.push_back({random32(), random32(), random32(), random32()});
      end
      query.last.push_back(index == length - 1);
    end
    return query;
  endfunction

  // Random legal query for one configuration: every sample inside the window
  function automatic void build_random(input logic [127:0] geometry, input bit special);
    logic [15:0] reference_x;
    logic [15:0] reference_y;
    logic [16:0] offset_x;
    logic [16:0] offset_y;
    logic [31:0] shape;
    bit          feasible;
    build_clear();
    reference_x = chance(10) ? 16'h0000 : {1'b0, 8'(random_range(115, 126)), 7'(random32())};
    reference_y = chance(10) ? 16'h0000 : {1'b0, 8'(random_range(115, 126)), 7'(random32())};
    for (int attempt = 0; attempt < 20; attempt++) begin
      feasible = 1'b1;
      for (int head = 0; head < 8 && feasible; head++) begin
        for (int sample = 0; sample < 16 && feasible; sample++) begin
          shape = geometry[32*(sample/4) +: 32];
          offset_x = source.legal_offset(reference_x, shape[7:0], shape[23:16]);
          offset_y = source.legal_offset(reference_y, shape[15:8], shape[31:24]);
          if (!offset_x[16]) begin
            feasible = 1'b0;
            reference_x = half_of(reference_x);
          end
          if (!offset_y[16]) begin
            feasible = 1'b0;
            reference_y = half_of(reference_y);
          end
          build_offset(head, sample, offset_x[15:0], offset_y[15:0]);
        end
      end
      if (feasible) begin
        break;
      end
    end
    build_reference(reference_x, reference_y);
    for (int head = 0; head < 8; head++) begin
      for (int index = 0; index < 16; index++) begin
        build_logit(head, index, source.logit(special));
      end
    end
  endfunction

  // Beats as the design frames them: zero after an early last
  function automatic logic [127:0] framed_beat(input query_item query, input int index);
    /*verilator no_inline_task*/
    for (int earlier = 0; earlier < index; earlier++) begin
      if (earlier < query.beat.size() && query.last[earlier]) begin
        return '0;
      end
    end
    if (index >= query.beat.size()) begin
      return '0;
    end
    return query.beat[index];
  endfunction

  function automatic logic [767:0] head_operands(input query_item query, input int head);
    /*verilator no_inline_task*/
    logic [767:0] operands;
    for (int index = 0; index < 6; index++) begin
      operands[128*index +: 128] = framed_beat(query, 6*head + 1 + index);
    end
    return operands;
  endfunction

  function automatic int first_last(input query_item query);
    /*verilator no_inline_task*/
    for (int index = 0; index < query.beat.size(); index++) begin
      if (query.last[index]) begin
        return index;
      end
    end
    return query.beat.size();
  endfunction

  function automatic void mark_positions(input query_item query);
    logic [127:0] reference_point;
    logic [767:0] operands;
    logic [31:0]  shape;
    logic [11:0]  along_x;
    logic [11:0]  along_y;
    reference_point = framed_beat(query, 0);
    query.positions = '0;
    foreach (core_config[candidate]) begin
      for (int head = 0; head < 8; head++) begin
        operands = head_operands(query, head);
        for (int sample = 0; sample < 16; sample++) begin
          shape = core_config[candidate][32*(sample/4) +: 32];
          along_x = axis(reference_point[15:0], operands[32*sample +: 16], shape[7:0], shape[23:16]);
          along_y = axis(reference_point[31:16], operands[32*sample+16 +: 16], shape[15:8], shape[31:24]);
          for (int corner = 0; corner < 4; corner++) begin
            query.positions[position(head, sample/4, int'(along_y[10:8]) + corner/2,
                                     int'(along_x[10:8]) + corner%2)] = 1'b1;
          end
        end
      end
    end
  endfunction

  function automatic void release_positions(input query_item query);
    for (int index = 0; index < 2048; index++) begin
      if (query.positions[index]) begin
        position_users[index]--;
      end
    end
  endfunction

  function automatic void push_query(input query_item query);
    mark_positions(query);
    for (int index = 0; index < 2048; index++) begin
      if (query.positions[index]) begin
        position_users[index]++;
      end
    end
    query_queue.push_back(query);
  endfunction

  function automatic void push_random_queries(input int count, input bit special);
    for (int index = 0; index < count; index++) begin
      build_random(core_config[core_config.size() - 1], special);
      push_query(build_query(49));
    end
  endfunction

  // Counts the design should report, since the last core reset or CLEAR
  longint count_results = 0;
  longint count_fills = 0;
  longint count_completed = 0;
  longint count_queries = 0;
  longint count_clamps = 0;
  longint count_slice_fills [4] = '{0, 0, 0, 0};

  // Fill beats accepted per slice since the last core reset, as the port counts them for
  // the fences
  longint port_fills [4] = '{0, 0, 0, 0};
  bit     sticky_early = 1'b0;
  bit     sticky_missing = 1'b0;
  bit     sticky_clamped = 1'b0;

  function automatic void clear_counts();
    count_results = 0;
    count_fills = 0;
    count_completed = 0;
    count_queries = 0;
    count_clamps = 0;
    for (int slice = 0; slice < 4; slice++) begin
      count_slice_fills[slice] = 0;
    end
    sticky_early = 1'b0;
    sticky_missing = 1'b0;
    sticky_clamped = 1'b0;
  endfunction

  // Expected results for every configuration the query may use
  function automatic void predict(input query_item query);
    logic [127:0] reference_point;
    int clamps;
    reference_point = framed_beat(query, 0);
    query.candidates = core_config.size();
    for (int candidate = 0; candidate < query.candidates; candidate++) begin
      query.geometry[candidate] = core_config[candidate];
      query.clamps[candidate] = 0;
      query.alive[candidate] = 1'b1;
      for (int head = 0; head < 8; head++) begin
        query.expected[candidate][head] = head_result(head, reference_point[31:0], head_operands(query, head),
                                                      core_config[candidate], clamps);
        query.clamps[candidate] += clamps;
      end
    end
  endfunction

  function automatic void query_started(input query_item query);
    int ending;
    predict(query);
    query.fill_mark = port_fills;
    query.start_cycle = cycle;
    query.started = 1'b1;
    query.start_ns = $realtime;
    expect_queue.push_back(query);
    count_queries++;
    ending = first_last(query);
    if (ending < 48) begin
      sticky_early = 1'b1;
    end
    if (ending > 48) begin
      sticky_missing = 1'b1;
    end
  endfunction

  function automatic bit query_may_offer();
    if (query_hold || chance(query_gap_percent)) begin
      return 1'b0;
    end
    if (query_current.pause_at == query_index && !query_release) begin
      return 1'b0;
    end
    if (query_current.beat_delay.exists(query_index)
        && query_waited < query_current.beat_delay[query_index]) begin
      query_waited++;
      return 1'b0;
    end
    if (query_index == 0 && (query_current.positions & pending_change) != '0) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Query driver; as an AXI master it is idle while ARESETn is low
  always @(posedge clk) begin
    if (!rst_n) begin
      query_tvalid <= 1'b0;
      query_current = null;
      query_busy = 1'b0;
      query_index = 0;
      query_waited = 0;
    end else begin
      if (query_tvalid && query_tready) begin
        query_beats++;
        if (query_index == 0) begin
          query_started(query_current);
        end
        for (int head = 0; head < 8; head++) begin
          if (query_index == 6*head + 6) begin
            query_current.operand_cycle[head] = cycle;
            query_current.operand_seen[head] = 1'b1;
          end
        end
        query_index++;
        query_waited = 0;
        if (query_index == query_current.beat.size()) begin
          query_current.ended = 1'b1;
          query_current.end_ns = $realtime;
          query_current = null;
          query_busy = 1'b0;
        end
      end
      if (!(query_tvalid && !query_tready)) begin
        query_tvalid <= 1'b0;
        if (!query_busy && query_queue.size() != 0) begin
          query_current = query_queue.pop_front();
          query_busy = 1'b1;
          query_current_id = query_current.id;
          query_offered = 1'b0;
          query_index = 0;
          query_waited = 0;
        end
        if (query_busy && query_may_offer()) begin
          query_offered = 1'b1;
          query_tvalid <= 1'b1;
          query_tdata <= query_current.beat[query_index];
          query_tlast <= query_current.last[query_index];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Results

  int           result_beat = 0;
  int           result_ready_percent = 100;
  bit           result_hold = 1'b0;
  logic [131:0] result_held;
  longint       latency_max = 0;
  longint       tlast_cycles [$];

  function automatic void query_finished(input query_item query);
    for (int candidate = 0; candidate < query.candidates; candidate++) begin
      if (query.alive[candidate] && query.matched < 0) begin
        query.matched = candidate;
      end
    end
    if (query.matched >= 0) begin
      count_clamps += query.clamps[query.matched];
      if (query.clamps[query.matched] != 0) begin
        sticky_clamped = 1'b1;
      end
    end
    release_positions(query);
    checked_queries++;
    completed.push_back(query);
    count_completed++;
    tlast_cycles.push_back(cycle);
  endfunction

  function automatic void result_taken();
    query_item query;
    int head;
    int part;
    bit matched;
    logic [127:0] expected;
    if (expect_queue.size() == 0) begin
      fail($sformatf("result beat with no query outstanding (tuser %0d, tlast %0d)",
                     result_tuser, result_tlast));
      return;
    end
    query = expect_queue[0];
    head = result_beat / 4;
    part = result_beat % 4;
    if (result_tuser != 3'(head)) begin
      fail($sformatf("query %0d beat %0d: tuser %0d, expected %0d", query.id, result_beat,
                     result_tuser, head));
    end
    if (result_tlast != (result_beat == 31)) begin
      fail($sformatf("query %0d beat %0d: tlast %0d", query.id, result_beat, result_tlast));
    end
    matched = 1'b0;
    for (int candidate = 0; candidate < query.candidates; candidate++) begin
      if (query.alive[candidate]) begin
        if (result_tdata == query.expected[candidate][head][128*part +: 128]) begin
          matched = 1'b1;
        end else begin
          query.alive[candidate] = 1'b0;
        end
      end
    end
    if (!matched && !query.reported) begin
      query.reported = 1'b1;
      expected = query.expected[0][head][128*part +: 128];
      for (int channel = 0; channel < 8; channel++) begin
        if (result_tdata[16*channel +: 16] != expected[16*channel +: 16]) begin
          fail($sformatf("query %0d head %0d channel %0d: got %h, expected %h%s", query.id, head,
                         8*part + channel, result_tdata[16*channel +: 16],
                         expected[16*channel +: 16],
                         query.candidates > 1 ? " (or the other configuration)" : ""));
          break;
        end
      end
      if (result_tdata == expected) begin
        fail($sformatf("query %0d head %0d beat %0d mixes two configurations", query.id, head, part));
      end
    end
    count_results++;
    checked_beats++;
    result_beat++;
    if (result_beat == 32) begin
      void'(expect_queue.pop_front());
      result_beat = 0;
      query_finished(query);
    end
  endfunction

  // Result monitor, and the result stream's slave
  always @(posedge clk) begin
    if (!rst_n) begin
      result_beat = 0;
      result_hold = 1'b0;
    end else begin
      if (result_tvalid && expect_queue.size() != 0 && result_beat % 4 == 0) begin
        if (!expect_queue[0].first_seen[result_beat/4]) begin
          expect_queue[0].first_seen[result_beat/4] = 1'b1;
          if (expect_queue[0].operand_seen[result_beat/4]
              && cycle - expect_queue[0].operand_cycle[result_beat/4] > latency_max) begin
            latency_max = cycle - expect_queue[0].operand_cycle[result_beat/4];
          end
        end
      end
      if (result_hold && (!result_tvalid || {result_tuser, result_tlast, result_tdata} != result_held)) begin
        fail("result beat withdrawn or changed before it was taken");
      end
      if (result_tvalid && result_tready) begin
        result_taken();
      end
      result_hold = result_tvalid && !result_tready;
      result_held = {result_tuser, result_tlast, result_tdata};
      result_tready <= chance(result_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Fill

  logic [268:0] fill_queue [$];
  int           fill_gap_percent = 0;
  int           fill_spacing = 0;
  bit           fill_paced = 1'b0;
  longint       fill_credit = 0;
  longint       fill_offer_cycle = -1000;
  logic [266:0] fill_offered;
  longint       fill_first_cycle = -1;
  longint       fill_last_cycle = -1;

  // First fill stall of a hold case, in beats for hold_slice past the oldest beat 0
  int           hold_slice = -1;
  longint       hold_first = -1;

  function automatic void fill_push(input int kind, input logic [10:0] user, input logic [255:0] data);
    fill_queue.push_back({2'(kind), user, data});
  endfunction

  function automatic bit fill_may_offer();
    if (fill_paced && fill_credit <= 0) begin
      return 1'b0;
    end
    if (cycle - fill_offer_cycle < fill_spacing) begin
      return 1'b0;
    end
    return !chance(fill_gap_percent);
  endfunction

  function automatic bit sampled_by_started(input logic [10:0] user);
    if (query_busy && query_offered && query_current.positions[user]) begin
      return 1'b1;
    end
    foreach (expect_queue[index]) begin
      if (expect_queue[index].positions[user]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Resolve a queued beat just before it is offered. A random change to a
  // position that an unfinished query samples becomes a rewrite of its value.
  function automatic logic [266:0] fill_resolve(input logic [268:0] entry);
    logic [10:0]  user;
    logic [255:0] data;
    user = entry[266:256];
    data = entry[255:0];
    case (int'(entry[268:267]))
      FILL_REWRITE: data = window_read(user);
      FILL_RANDOM: data = position_users[user] > 0 ? window_read(user) : source.features();
      default: begin
        if (data != window_read(user) && sampled_by_started(user)) begin
          fail($sformatf("bench: change of position %h while a query samples it", user));
        end
      end
    endcase
    if (data != window_read(user)) begin
      pending_change[user] = 1'b1;
    end
    return {user, data};
  endfunction

  always @(posedge clk) begin
    query_item oldest;
    longint    lead;
    if (!rst_n) begin
      if (fill_tvalid) begin
        fill_queue.push_front({2'(FILL_VALUE), fill_offered});
      end
      fill_tvalid <= 1'b0;
    end else begin
      if (expect_queue.size() != 0) begin
        oldest = expect_queue[0];
        if (hold_slice >= 0 && hold_first < 0 && fill_tvalid && !fill_tready) begin
          hold_first = port_fills[hold_slice] - oldest.fill_mark[hold_slice];
        end
      end
      if (fill_tvalid && fill_tready) begin
        window_write(fill_tuser, fill_tdata);
        pending_change[fill_tuser] = 1'b0;
        count_fills++;
        count_slice_fills[fill_tuser[9:8]]++;
        port_fills[fill_tuser[9:8]]++;

        // fills past the oldest fence
        if (expect_queue.size() != 0) begin
          oldest = expect_queue[0];
          lead = port_fills[fill_tuser[9:8]] - oldest.fill_mark[fill_tuser[9:8]];
          if (lead > HOLD_MOST && !oldest.lead_reported) begin
            oldest.lead_reported = 1'b1;
            fail($sformatf("%0d fill beats for slice %0d taken past beat 0 of query %0d, which is still in flight",
                           lead, fill_tuser[9:8], oldest.id));
          end
        end
        if (fill_first_cycle < 0) begin
          fill_first_cycle = cycle;
        end
        fill_last_cycle = cycle;
      end
      if (!(fill_tvalid && !fill_tready)) begin
        fill_tvalid <= 1'b0;
        if (fill_queue.size() != 0 && fill_may_offer()) begin
          fill_offered = fill_resolve(fill_queue.pop_front());
          fill_tuser <= fill_offered[266:256];
          fill_tdata <= fill_offered[255:0];
          fill_tvalid <= 1'b1;
          fill_offer_cycle = cycle;
          if (fill_paced) begin
            fill_credit--;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring host

  class ring_packet;
    logic [7:0]  data [$];
    bit          last [$];
    bit          check_data;
    bit          check_reply;
    logic [31:0] expected_reply;
    logic [7:0]  reply [$];
    bit          sent;
    realtime     first_ns;
    realtime     sent_ns;
    realtime     done_ns;
    int          hold_at = -1;
    bit          done;
    bit          lost;
    string       what;
  endclass

  ring_packet   ring_send_queue [$];
  ring_packet   ring_return_queue [$];
  ring_packet   ring_current;
  bit           ring_busy = 1'b0;
  int           ring_index = 0;
  int           ring_gap_percent = 0;
  int           ring_ready_percent = 100;
  bit           ring_release = 1'b0;
  logic [7:0]   ring_frame [$];
  bit           ring_hold = 1'b0;
  logic [8:0]   ring_held;

  // Ring register model
  logic [31:0]  ring_scratch [6];
  bit           ring_scratch_known [6] = '{0, 0, 0, 0, 0, 0};
  logic [31:0]  ring_geometry [4] = '{GEOMETRY_RESET, GEOMETRY_RESET, GEOMETRY_RESET, GEOMETRY_RESET};

  function automatic logic [127:0] ring_config();
    return {ring_geometry[3], ring_geometry[2], ring_geometry[1], ring_geometry[0]};
  endfunction

  function automatic logic [31:0] identity(input int node);
    /*verilator no_inline_task*/
    return {16'h4452, 8'(LANES), 8'(node)};
  endfunction

  function automatic ring_packet ring_frame_post(input logic [7:0] bytes [$], input bit lasts [$],
                                                 input string what);
    ring_packet packet;
    packet = new();
    packet.data = bytes;
    packet.last = lasts;
    packet.check_data = 1'b1;
    packet.what = what;
    ring_send_queue.push_back(packet);
    return packet;
  endfunction

  function automatic ring_packet ring_post(input bit write, input int node, input int address,
                                           input logic [31:0] value);
    ring_packet packet;
    packet = new();
    packet.data.push_back({write, 4'b0000, 3'(node)});
    packet.data.push_back(8'(address));
    for (int index = 0; index < 4; index++) begin
      packet.data.push_back(write ? value[8*index +: 8] : 8'(random32()));
    end
    for (int index = 0; index < 6; index++) begin
      packet.last.push_back(index == 5);
    end
    packet.check_data = write || node > 5;
    packet.what = $sformatf("%s node %0d address %h", write ? "write" : "read", node, address);
    if (write && node <= 5) begin
      if (address == 3) begin
        ring_scratch[node] = value;
        ring_scratch_known[node] = 1'b1;
      end
      if (node == 1 && address >= 8'h10 && address <= 8'h13) begin
        ring_geometry[address - 8'h10] = value;
      end
    end
    ring_send_queue.push_back(packet);
    return packet;
  endfunction

  function automatic ring_packet ring_post_check(input int node, input int address,
                                                 input logic [31:0] expected);
    ring_packet packet;
    packet = ring_post(1'b0, node, address, '0);
    packet.check_reply = 1'b1;
    packet.expected_reply = expected;
    return packet;
  endfunction

  task automatic ring_wait(input ring_packet packet);
    int waited;
    waited = 0;
    while (!packet.done) begin
      @(posedge ring_clk);
      waited++;
      if (waited == 3000) begin
        fail($sformatf("ring packet (%s) did not come back", packet.what));
        finish_test();
      end
    end
  endtask

  function automatic logic [31:0] reply_value(input ring_packet packet);
    if (packet.reply.size() < 6) begin
      return '0;
    end
    return {packet.reply[5], packet.reply[4], packet.reply[3], packet.reply[2]};
  endfunction

  task automatic ring_write(input int node, input int address, input logic [31:0] value);
    ring_packet packet;
    packet = ring_post(1'b1, node, address, value);
    ring_wait(packet);
  endtask

  task automatic ring_read(input int node, input int address, output logic [31:0] value);
    ring_packet packet;
    packet = ring_post(1'b0, node, address, '0);
    ring_wait(packet);
    value = reply_value(packet);
  endtask

  task automatic ring_expect(input int node, input int address, input logic [31:0] expected);
    ring_packet packet;
    packet = ring_post_check(node, address, expected);
    ring_wait(packet);
  endtask

  function automatic void ring_match(input logic [7:0] bytes [$]);
    ring_packet packet;
    logic [7:0] header;
    if (ring_return_queue.size() == 0) begin
      fail($sformatf("ring frame of %0d bytes with no packet outstanding", bytes.size()));
      return;
    end
    packet = ring_return_queue.pop_front();
    checked_packets++;
    packet.reply = bytes;
    packet.done = 1'b1;
    packet.done_ns = $realtime;
    if (bytes.size() != packet.data.size()) begin
      fail($sformatf("ring packet (%s) came back with %0d bytes instead of %0d", packet.what,
                     bytes.size(), packet.data.size()));
      return;
    end
    header = packet.data[0];
    if (header[2:0] <= 3'd5) begin
      header[6] = 1'b1;
    end
    if (bytes[0] != header) begin
      fail($sformatf("ring packet (%s) header %h, expected %h", packet.what, bytes[0], header));
    end
    for (int index = 1; index < bytes.size(); index++) begin
      if ((index == 1 || packet.check_data) && bytes[index] != packet.data[index]) begin
        fail($sformatf("ring packet (%s) byte %0d is %h, sent %h", packet.what, index, bytes[index],
                       packet.data[index]));
      end
    end
    if (packet.check_reply && reply_value(packet) != packet.expected_reply) begin
      fail($sformatf("ring read (%s) gave %h, expected %h", packet.what, reply_value(packet),
                     packet.expected_reply));
    end
  endfunction

  // Ring master; the ring reset also resets it, losing packets in flight
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      if (ring_busy && !ring_current.done) begin
        ring_current.lost = 1'b1;
        ring_current.done = 1'b1;
      end
      ring_current = null;
      ring_busy = 1'b0;
      foreach (ring_return_queue[index]) begin
        ring_return_queue[index].lost = 1'b1;
        ring_return_queue[index].done = 1'b1;
      end
      ring_return_queue.delete();
    end else begin
      if (ring_in_valid && ring_in_ready) begin
        if (ring_index == 0) begin
          ring_current.first_ns = $realtime;
        end
        ring_index++;
        if (ring_index == ring_current.data.size()) begin
          ring_current.sent = 1'b1;
          ring_current.sent_ns = $realtime;
          ring_current = null;
          ring_busy = 1'b0;
        end
      end
      if (!(ring_in_valid && !ring_in_ready)) begin
        ring_in_valid <= 1'b0;
        if (!ring_busy && ring_send_queue.size() != 0) begin
          ring_current = ring_send_queue.pop_front();
          ring_busy = 1'b1;
          ring_index = 0;
          ring_return_queue.push_back(ring_current);
        end
        if (ring_busy && !chance(ring_gap_percent)
            && !(ring_index == ring_current.hold_at && !ring_release)) begin
          ring_in_valid <= 1'b1;
          ring_in_data <= ring_current.data[ring_index];
          ring_in_last <= ring_current.last[ring_index];
        end
      end
    end
  end

  // Ring receiver
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_frame.delete();
      ring_hold = 1'b0;
    end else begin
      if (ring_hold && (!ring_out_valid || {ring_out_last, ring_out_data} != ring_held)) begin
        fail("ring output byte withdrawn or changed before it was taken");
      end
      if (ring_out_valid && ring_out_ready) begin
        ring_frame.push_back(ring_out_data);
        if (ring_out_last) begin
          ring_match(ring_frame);
          ring_frame.delete();
        end else if (ring_frame.size() > 64) begin
          fail("ring output runs on without a last byte");
          ring_frame.delete();
        end
      end
      ring_hold = ring_out_valid && !ring_out_ready;
      ring_held = {ring_out_last, ring_out_data};
      ring_out_ready <= chance(ring_ready_percent);
    end
  end

  // ---------------------------------------------------------------------------
  // Reset checks

  // Not during the power-up reset, which has no falling edge to assert the
  // synchronizers early
  bit reset_checks = 1'b0;
  int core_reset_edges = 0;
  int ring_reset_edges = 0;
  bit query_blocked = 1'b0;
  bit core_reset_reported = 1'b0;
  bit ring_reset_reported = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      core_reset_edges++;
      if (reset_checks && core_reset_edges > RESET_GRACE && (query_tready || fill_tready || result_tvalid)
          && !core_reset_reported) begin
        core_reset_reported = 1'b1;
        fail($sformatf("edge %0d of core reset: query_tready %0d fill_tready %0d result_tvalid %0d",
                       core_reset_edges, query_tready, fill_tready, result_tvalid));
      end
    end else begin
      core_reset_edges = 0;
      core_reset_reported = 1'b0;
    end
    if (query_blocked && query_tready) begin
      fail("query_tready is 1 before the configuration can have been loaded");
      query_blocked = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges++;
      if (reset_checks && ring_reset_edges > RESET_GRACE && (ring_in_ready || ring_out_valid)
          && !ring_reset_reported) begin
        ring_reset_reported = 1'b1;
        fail($sformatf("edge %0d of ring reset: ring_in_ready %0d ring_out_valid %0d", ring_reset_edges,
                       ring_in_ready, ring_out_valid));
      end
    end else begin
      ring_reset_edges = 0;
      ring_reset_reported = 1'b0;
    end
  end

  // Release timing. fill_tready and ring_in_ready rise at the sixth edge of their own
  // clock after the pin rises, and query_tready within 100 ns of rst_n once the ring is
  // out of reset. The rise is timed rather than counted in edges, so a pin that rises
  // on an edge may count that edge or not: the sixth edge falls 5 to 6 periods later.
  realtime core_release_ns = 0.0;
  realtime ring_release_ns = 0.0;
  bit      fill_ready_due = 1'b0;
  bit      query_ready_due = 1'b0;
  bit      ring_ready_due = 1'b0;

  function automatic bit sixth_edge(input realtime since, input real period);
    return since >= 5.0 * period - 0.0005 && since <= 6.0 * period + 0.0005;
  endfunction

  always @(posedge rst_n or negedge rst_n) begin
    core_release_ns = $realtime;
    fill_ready_due = rst_n;
    query_ready_due = rst_n && ring_rst_n;
  end

  always @(posedge ring_rst_n or negedge ring_rst_n) begin
    ring_release_ns = $realtime;
    ring_ready_due = ring_rst_n;
    if (!ring_rst_n) begin
      query_ready_due = 1'b0;
    end
  end

  always @(posedge fill_tready) begin
    if (fill_ready_due) begin
      fill_ready_due = 1'b0;
      if (!sixth_edge($realtime - core_release_ns, clk_cycle_ns)) begin
        fail($sformatf("fill_tready rose %.3f ns after rst_n, not at the sixth clk edge",
                       $realtime - core_release_ns));
      end
    end
  end

  always @(posedge query_tready) begin
    query_ready_due = 1'b0;
  end

  always @(posedge ring_in_ready) begin
    if (ring_ready_due) begin
      ring_ready_due = 1'b0;
      if (!sixth_edge($realtime - ring_release_ns, 10.0)) begin
        fail($sformatf("ring_in_ready rose %.3f ns after ring_rst_n, not at the sixth ring_clk edge",
                       $realtime - ring_release_ns));
      end
    end
  end

  always @(posedge clk) begin
    if (fill_ready_due && $realtime - core_release_ns > 6.0 * clk_cycle_ns + 0.0005) begin
      fill_ready_due = 1'b0;
      fail("fill_tready still 0 after the sixth clk edge since rst_n rose");
    end
    if (query_ready_due && $realtime - core_release_ns > 100.0) begin
      query_ready_due = 1'b0;
      fail("query_tready still 0 100 ns after rst_n rose");
    end
  end

  always @(posedge ring_clk) begin
    if (ring_ready_due && $realtime - ring_release_ns > 60.0005) begin
      ring_ready_due = 1'b0;
      fail("ring_in_ready still 0 after the sixth ring_clk edge since ring_rst_n rose");
    end
  end

  // Assert resets. Queries and results in flight are lost, and after a core
  // reset the core loads the ring registers as they stand.
  function automatic void assert_resets(input bit core, input bit ring);
    if (ring) begin
      ring_rst_n = 1'b0;
      for (int level = 0; level < 4; level++) begin
        ring_geometry[level] = GEOMETRY_RESET;
      end
      for (int node = 0; node < 6; node++) begin
        ring_scratch_known[node] = 1'b0;
      end
    end
    if (core) begin
      rst_n = 1'b0;
      query_queue.delete();
      expect_queue.delete();
      for (int index = 0; index < 2048; index++) begin
        position_users[index] = 0;
      end
      core_config = '{ring_config()};
      port_fills = '{0, 0, 0, 0};
    end
  endfunction

  function automatic void release_resets(input bit core, input bit ring);
    if (core) begin
      rst_n = 1'b1;
      clear_counts();
    end
    if (ring) begin
      ring_rst_n = 1'b1;
    end
  endfunction

  task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
    assert_resets(core, ring);
    #(length_ns);
    release_resets(core, ring);
  endtask

  // ---------------------------------------------------------------------------
  // Common test steps

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_quiet();
    int waited;
    waited = 0;
    while (query_queue.size() != 0 || query_busy || expect_queue.size() != 0
           || fill_queue.size() != 0 || fill_tvalid) begin
      @(posedge clk);
      waited++;
      if (waited == 60000) begin
        fail($sformatf("traffic did not drain: %0d queries queued, %0d awaiting results, %0d fills",
                       query_queue.size(), expect_queue.size(), fill_queue.size()));
        finish_test();
      end
    end
  endtask

  task automatic wait_ring_quiet();
    while (ring_send_queue.size() != 0 || ring_return_queue.size() != 0 || ring_busy) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic sync(input int node, input bit clear);
    ring_write(node, 8'h01, {30'd0, clear, 1'b1});
  endtask

  task automatic wait_idle(input int node);
    logic [31:0] state;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_read(node, 8'h02, state);
      if (!state[0]) begin
        return;
      end
    end
    fail($sformatf("node %0d stays BUSY", node));
    finish_test();
  endtask

  // timed SYNC at rest
  task automatic sync_timed(input int node, input bit clear);
    ring_packet  packet;
    ring_packet  read;
    logic [31:0] state;
    packet = ring_post(1'b1, node, 8'h01, {30'd0, clear, 1'b1});
    ring_wait(packet);
    forever begin
      read = ring_post(1'b0, node, 8'h02, '0);
      ring_wait(read);
      state = reply_value(read);
      if (!state[0]) begin
        return;
      end
      if (read.first_ns - packet.done_ns > BUSY_LIMIT_NS) begin
        fail($sformatf("node %0d still BUSY at a read sent %.0f ns after its SYNC came back", node,
                       read.first_ns - packet.done_ns));
        finish_test();
      end
    end
  endtask

  task automatic wait_loaded();
    logic [31:0] state;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_read(1, 8'h02, state);
      if (state[1]) begin
        return;
      end
    end
    fail("the front end never reports LOADED");
    finish_test();
  endtask

  // New geometry through the ring, with a transfer
  task automatic configure(input logic [127:0] geometry);
    ring_packet packet;
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry[32*level +: 32]);
    end
    ring_wait(packet);
    if (core_config[core_config.size() - 1] != geometry) begin
      core_config.push_back(geometry);
    end
    sync(1, 1'b0);
    wait_idle(1);
    core_config = '{geometry};
  endtask

  task automatic bring_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #100.3;
    release_resets(1'b1, 1'b1);
    wait_loaded();
    reset_checks = 1'b1;
  endtask

  // The whole window in fill order, head varying fastest
  function automatic logic [10:0] fill_order(input int index);
    /*verilator no_inline_task*/
    return position(index % 8, index / 512, (index / 64) % 8, (index / 8) % 8);
  endfunction

  task automatic load_window();
    for (int index = 0; index < 2048; index++) begin
      fill_push(FILL_VALUE, fill_order(index), source.features());
    end
    wait_quiet();
  endtask

  task automatic check_state(input int node, input logic [2:0] expected);
    logic [31:0] state;
    ring_read(node, 8'h02, state);
    if (state != {29'd0, expected}) begin
      fail($sformatf("node %0d STATE %h, expected %h", node, state, expected));
    end
  endtask

  function automatic logic [31:0] expected_status(input int node, input int index);
    case (node)
      0: begin
        case (index)
          0: return 32'(count_results);
          1: return 32'(count_fills);
          2: return 32'(count_completed);
          default: return 32'd0;
        endcase
      end
      1: begin
        case (index)
          0: return {29'd0, sticky_clamped, sticky_missing, sticky_early};
          1: return 32'(count_queries);
          2: return 32'(count_clamps);
          default: return 32'(128 * count_queries);
        endcase
      end
      default: begin
        case (index)
          0: return 32'(32 * count_completed);
          1: return 32'(count_slice_fills[node - 2]);
          2: return 32'd0;
          default: return 32'(2 * count_completed);
        endcase
      end
    endcase
  endfunction

  // Every node's status after a transfer at rest. The fence counter is only
  // known when no fill can have been pending.
  task automatic audit(input bit fence_known);
    ring_packet packets [$];
    wait_quiet();
    wait_cycles(100);
    for (int node = 0; node < 6; node++) begin
      sync_timed(node, 1'b0);
    end
    core_config = '{ring_config()};
    for (int node = 0; node < 6; node++) begin
      packets.push_back(ring_post_check(node, 8'h02, 32'd2));
      for (int index = 0; index < 4; index++) begin
        if (node >= 2 && index == 2 && !fence_known) begin
          continue;
        end
        packets.push_back(ring_post_check(node, 8'h20 + index, expected_status(node, index)));
      end
    end
    ring_wait(packets[packets.size() - 1]);
  endtask

  // Background ring traffic on the scratch registers
  bit ring_background_run = 1'b0;

  task automatic ring_background();
    ring_packet packet;
    int node;
    while (ring_background_run) begin
      node = random_range(0, 5);
      if (chance(50) || !ring_scratch_known[node]) begin
        packet = ring_post(1'b1, node, 8'h03, random32());
      end else begin
        packet = ring_post_check(node, 8'h03, ring_scratch[node]);
      end
      if (chance(30)) begin
        packet = ring_post_check(node, 8'h00, identity(node));
      end
      ring_wait(packet);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  // Hand-set queries with known answers
  task automatic test_directed();
    query_item query;
    int value;
    logic [255:0] data;
    int x;
    int y;

    // constant window: one value per head and channel
    for (int index = 0; index < 2048; index++) begin
      for (int channel = 0; channel < 32; channel++) begin
        data[8*channel +: 8] = 8'((fill_order(index) >> 8) * 37 + channel * 11);
      end
      fill_push(FILL_VALUE, fill_order(index), data);
    end
    wait_quiet();

    // uniform logits, zero offsets
    build_clear();
    build_reference(16'h3F00, 16'h3F00);
    query = build_query(49);
    push_query(query);

    // one-hot logits, offsets anywhere in the window
    build_random(CONFIG_RESET, 1'b0);
    for (int head = 0; head < 8; head++) begin
      for (int index = 0; index < 16; index++) begin
        build_logit(head, index, index == 5 ? 16'h4100 : 16'hC2C8);
      end
    end
    push_query(build_query(49));
    wait_quiet();
    for (int step = 0; step < 2; step++) begin
      query = completed[completed.size() - 2 + step];
      for (int head = 0; head < 8; head++) begin
        for (int channel = 0; channel < 32; channel++) begin
          value = int'($signed(8'(head * 37 + channel * 11)));
          if (query.expected[0][head][16*channel +: 16] != bf16_of_integer(value)) begin
            fail($sformatf("directed query %0d head %0d channel %0d: model gives %h for %0d", step,
                           head, channel, query.expected[0][head][16*channel +: 16], value));
          end
        end
      end
    end

    // one-hot logits on grid points of a rewritten level
    for (int head = 0; head < 8; head++) begin
      for (int index = 0; index < 64; index++) begin
        fill_push(FILL_VALUE, position(head, 1, index / 8, index % 8), source.features());
      end
    end
    wait_quiet();
    build_clear();
    for (int head = 0; head < 8; head++) begin
      for (int sample = 0; sample < 16; sample++) begin
        x = sample == 5 ? (head * 3 + 1) % 7 : 6;
        y = sample == 5 ? (head * 5 + 2) % 7 : 6;
        build_offset(head, sample, bf16_from_fixed(2 * x + 1, 1), bf16_from_fixed(2 * y + 1, 1));
        build_logit(head, sample, sample == 5 ? 16'h4100 : 16'hC2C8);
      end
    end
    push_query(build_query(49));
    wait_quiet();
    query = completed[completed.size() - 1];
    for (int head = 0; head < 8; head++) begin
      for (int channel = 0; channel < 32; channel++) begin
        value = int'(window[head][1][(head * 5 + 2) % 7][(head * 3 + 1) % 7][channel]);
        if (query.expected[0][head][16*channel +: 16] != bf16_of_integer(value)) begin
          fail($sformatf("one-hot head %0d channel %0d: model gives %h for %0d", head, channel,
                         query.expected[0][head][16*channel +: 16], value));
        end
      end
    end

    // Rounding ties on features summing to +-1. Head 0 has e of 32768, 32507 and
    // 5 (logits 0, BB81 and C10A), so esum 65280 gives r = 257 * 2^7 and a tie
    // that stays even. Head 1 has 32768, 31986 and 22 (logits 0, BCA1 and C0E9),
    // so esum 64776 gives r = 259 * 2^7 and a tie that rounds up to even.
    for (int head = 0; head < 2; head++) begin
      for (int channel = 0; channel < 32; channel++) begin
        data[8*channel +: 8] = channel % 2 ? 8'hFF : 8'h01;
      end
      fill_push(FILL_VALUE, position(head, 0, 0, 0), data);
      fill_push(FILL_VALUE, position(head, 0, 0, 1), '0);
      fill_push(FILL_VALUE, position(head, 0, 6, 6), '0);
    end
    wait_quiet();
    build_random(CONFIG_RESET, 1'b0);
    build_reference(16'h0000, 16'h0000);
    for (int head = 0; head < 2; head++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (sample == 0) begin
          build_offset(head, sample, 16'h3F80, 16'h3F00);
        end else begin
          build_offset(head, sample, 16'h40D0, 16'h40D0);
        end
        build_logit(head, sample, 16'hC2C8);
      end
      build_logit(head, 0, 16'h0000);
    end
    build_logit(0, 1, 16'hBB81);
    build_logit(0, 2, 16'hC10A);
    build_logit(1, 1, 16'hBCA1);
    build_logit(1, 2, 16'hC0E9);
    push_query(build_query(49));
    wait_quiet();
    query = completed[completed.size() - 1];
    for (int channel = 0; channel < 32; channel++) begin
      if (query.expected[0][0][16*channel +: 16] != (channel % 2 ? 16'hBE80 : 16'h3E80)
          || query.expected[0][1][16*channel +: 16] != (channel % 2 ? 16'hBE82 : 16'h3E82)) begin
        fail($sformatf("rounding tie channel %0d: model gives %h and %h", channel,
                       query.expected[0][0][16*channel +: 16], query.expected[0][1][16*channel +: 16]));
      end
    end

    // Queries from rest with the first beats of heads 2 and 3 held back at the port. Slice 3
    // is then still issuing head 3 when head 6 becomes ready, and in part of the grid head 6
    // must also wait for slices 0 and 1, so its first sample leaves two cycles after its
    // exponent sum is written.
    for (int head2_hold = 0; head2_hold < 16; head2_hold += 2) begin
      for (int head3_hold = 48; head3_hold < 64; head3_hold++) begin
        build_random(CONFIG_RESET, 1'b0);
        query = build_query(49);
        query.beat_delay[13] = head2_hold;
        query.beat_delay[19] = head3_hold;
        push_query(query);
        wait_quiet();
      end
    end

    push_random_queries(4, 1'b1);
    audit(1'b0);
  endtask

  // Random windows, legal queries, gaps and back-pressure everywhere
  task automatic test_random();
    ring_gap_percent = 30;
    ring_ready_percent = 60;
    configure(source.geometry(40));
    fill_gap_percent = 20;
    load_window();
    ring_background_run = 1'b1;
    fork
      ring_background();
    join_none
    for (int phase = 0; phase < 2; phase++) begin
      query_gap_percent = random_range(0, 40);
      fill_gap_percent = random_range(0, 60);
      result_ready_percent = random_range(30, 100);
      for (int index = 0; index < 12; index++) begin
        push_random_queries(1, 1'b1);
        for (int fill = 0; fill < 12; fill++) begin
          fill_push(FILL_RANDOM, 11'(random32()), '0);
        end
        wait_cycles(random_range(0, 150));
      end
      wait_quiet();
      if (phase == 0) begin
        configure(source.geometry(8));
      end
    end

    // Long stalls of the result stream back results up into the slices and the
    // front end while queries keep coming.
    query_gap_percent = 0;
    push_random_queries(8, 1'b0);
    for (int stall = 0; stall < 6; stall++) begin
      result_ready_percent = 0;
      wait_cycles(random_range(150, 600));
      result_ready_percent = 100;
      wait_cycles(random_range(5, 60));
    end
    wait_quiet();
    ring_background_run = 1'b0;
    wait_ring_quiet();
    result_ready_percent = 100;
    audit(1'b0);
  endtask

  // Back-to-back queries with no fill and no back-pressure
  task automatic test_peak();
    longint span;
    int peak;
    load_window();
    wait_cycles(300);
    latency_max = 0;
    tlast_cycles.delete();
    push_random_queries(16, 1'b0);
    wait_quiet();
    span = tlast_cycles[15] - tlast_cycles[3];
    peak = int'((span + 11) / 12);
    $display("FIGURE peak_cycles_per_query %0d", peak);
    $display("FIGURE head_latency_max %0d", latency_max);
    if (peak > PEAK_LIMIT) begin
      fail($sformatf("%0d cycles per query at peak, the limit is %0d", peak, PEAK_LIMIT));
    end
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("head latency %0d cycles, the limit is %0d", latency_max, LATENCY_LIMIT));
    end
    audit(1'b1);
  endtask

  // 64 queries while the fill stream rewrites 32 positions per query
  task automatic test_sustained();
    longint span;
    int sustained;
    load_window();
    wait_cycles(100);
    tlast_cycles.delete();
    for (int index = 0; index < 2048; index++) begin
      fill_push(FILL_REWRITE, fill_order(index), '0);
    end
    fill_spacing = 512 / LANES / 32;
    fill_credit = 0;
    fill_paced = 1'b1;
    push_random_queries(64, 1'b0);
    fork
      begin
        int started;
        started = 0;
        while (started < 64) begin
          @(posedge clk);
          if (count_queries > started) begin
            fill_credit += 32 * (count_queries - started);
            started = int'(count_queries);
          end
        end
      end
    join_none
    wait_quiet();
    fill_paced = 1'b0;
    fill_spacing = 0;
    span = tlast_cycles[63] - tlast_cycles[7];
    sustained = int'((span + 55) / 56);
    $display("FIGURE sustained_cycles_per_query %0d", sustained);
    if (sustained > SUSTAINED_LIMIT) begin
      fail($sformatf("%0d cycles per query sustained, the limit is %0d", sustained, SUSTAINED_LIMIT));
    end
    audit(1'b0);
  endtask

  // A query whose samples at level l, point p sit on corner (2p + dx, 2*row + dy) of a
  // tiling, so four of them read every position of the window with distinct weights
  function automatic void build_tiling(input int row);
    build_clear();
    for (int head = 0; head < 8; head++) begin
      for (int sample = 0; sample < 16; sample++) begin
        build_offset(head, sample, bf16_from_fixed(256 * (2 * (sample % 4)) + 128 + 40 + 8 * head, 8),
                     bf16_from_fixed(256 * (2 * row) + 128 + 96 + 4 * sample, 8));
        build_logit(head, sample, source.mild_logit());
      end
    end
  endfunction

  // Window load rate, fill-against-query ordering, and two beats to one position
  task automatic test_window();
    logic [255:0] data;
    query_item query;
    longint stalled_beats;
    load_window();
    $display("FIGURE window_load_cycles %0d", fill_last_cycle - fill_first_cycle + 1);

    // The slices take one beat a cycle in all, but heads h and h+4 at one position share
    // a macro and are written one after the other, so a quarter more is allowed.
    if (fill_last_cycle - fill_first_cycle + 1 > 2560) begin
      fail($sformatf("window load took %0d cycles for 2048 beats, expected at most 2560",
                     fill_last_cycle - fill_first_cycle + 1));
    end
    for (int row = 0; row < 4; row++) begin
      build_tiling(row);
      push_query(build_query(49));
    end
    wait_quiet();

    // Ten beats for head 4 in one macro of slice 0 (level 0, even x and y) keep
    // its fill engine busy, and a change for head 0 in the same macro waits
    // behind them. The next beat 0 follows it at once, and head 0, which slice 0
    // works on first, reads that position in its first pair.
    for (int gap = 0; gap < 8; gap += 1 + gap) begin
      for (int index = 0; index < 10; index++) begin
        fill_push(FILL_VALUE, position(4, 0, 2 * (index / 4), 2 * (index % 4)), source.features());
      end
      fill_push(FILL_VALUE, position(0, 0, 4, 4), source.features());
      while (fill_queue.size() != 0 || fill_tvalid) begin
        @(posedge clk);
      end
      wait_cycles(gap);
      build_clear();
      for (int head = 0; head < 8; head++) begin
        for (int sample = 0; sample < 16; sample++) begin
          if (head == 0 && sample < 4) begin
            build_offset(head, sample, bf16_from_fixed(256 * 4 + 128 + 3 * sample, 8), 16'h4090);
          end else if (head == 4 && sample < 4) begin
            build_offset(head, sample, bf16_from_fixed(256 * 2 * sample + 128 + 9, 8),
                         bf16_from_fixed(256 * 2 * (sample % 3) + 128 + 5, 8));
          end else begin
            build_offset(head, sample, bf16_from_fixed(128 + 100 * sample, 8), 16'h3F00);
          end
          build_logit(head, sample, source.mild_logit());
        end
      end
      push_query(build_query(49));
      wait_quiet();
    end

    // two beats to one position: the later one wins
    data = source.features();
    fill_push(FILL_VALUE, position(2, 1, 3, 3), ~data);
    fill_push(FILL_VALUE, position(2, 1, 3, 3), data);
    fill_push(FILL_VALUE, position(6, 0, 2, 5), data);
    fill_push(FILL_VALUE, position(6, 0, 2, 5), ~data);
    wait_quiet();
    build_clear();
    for (int head = 0; head < 8; head++) begin
      for (int sample = 0; sample < 16; sample++) begin
        if (head == 2 && sample == 4) begin
          build_offset(head, sample, 16'h4060, 16'h4060);
        end else if (head == 6 && sample == 0) begin
          build_offset(head, sample, 16'h40B0, 16'h4020);
        end else begin
          build_offset(head, sample, bf16_from_fixed(random_range(128, 1919), 8),
                       bf16_from_fixed(random_range(128, 1919), 8));
        end
        build_logit(head, sample, sample == ((head == 2) ? 4 : 0) ? 16'h4100 : 16'hC2C8);
      end
    end
    query = build_query(49);
    push_query(query);
    wait_quiet();
    if (window[2][1][3][3][0] != byte'(data[7:0]) || window[6][0][2][5][0] != byte'(~data[7:0])) begin
      fail("bench: model window did not keep the later beat");
    end

    // A long result stall backs results up through the slices into the front end,
    // which must then stop taking query beats. Rewrites go on meanwhile, and shorter
    // stalls follow while the queries drain.
    stalled_beats = count_results;
    push_random_queries(12, 1'b0);
    for (int index = 0; index < 200; index++) begin
      fill_push(FILL_REWRITE, 11'(random32()), '0);
    end
    while (count_results == stalled_beats) begin
      @(posedge clk);
    end
    result_ready_percent = 0;
    wait_cycles(2000);
    stalled_beats = query_beats;
    wait_cycles(1000);
    if (query_beats != stalled_beats) begin
      fail($sformatf("%0d query beats taken between 2000 and 3000 cycles into a result stall",
                     query_beats - stalled_beats));
    end
    if (query_queue.size() == 0) begin
      fail("bench: the queries ran out before the stall reached the query port");
    end
    for (int stall = 0; stall < 6; stall++) begin
      result_ready_percent = 100;
      wait_cycles(random_range(5, 60));
      result_ready_percent = 0;
      wait_cycles(random_range(150, 600));
    end
    result_ready_percent = 100;
    wait_quiet();
    audit(1'b0);
  endtask

  // Early and missing TLAST
  task automatic test_tlast();
    logic [31:0] status;
    int lengths [8] = '{1, 7, 34, 48, 50, 69, 49, 3};

    // zero offsets stay inside the window around the centre
    load_window();
    for (int index = 0; index < 8; index++) begin
      build_random(CONFIG_RESET, 1'b0);
      build_reference(16'h3F00, 16'h3F00);
      push_query(build_query(lengths[index]));
      push_random_queries(1, 1'b0);
      if (index == 3) begin
        wait_quiet();
        sync(1, 1'b0);
        wait_idle(1);
        ring_expect(1, 8'h20, {29'd0, sticky_clamped, 2'b01});
        ring_expect(1, 8'h21, 32'(count_queries));
      end
    end
    wait_quiet();
    if (!sticky_early || !sticky_missing) begin
      fail("bench: the framing errors were not counted");
    end
    audit(1'b0);

    // CLEAR with SYNC clears the sticky bits and counters
    for (int node = 0; node < 6; node++) begin
      sync(node, 1'b1);
      wait_idle(node);
    end
    clear_counts();
    push_random_queries(2, 1'b0);
    audit(1'b0);
    ring_read(1, 8'h20, status);
    if (status[1:0] != 2'b00) begin
      fail($sformatf("sticky framing bits %b after CLEAR", status[1:0]));
    end
  endtask

  // An offset on one axis giving position X exactly, searched over every BF16 value
  function automatic logic [16:0] offset_for(input logic [15:0] reference_point, input logic [7:0] size,
                                             input logic [7:0] origin, input longint target);
    /*verilator no_inline_task*/
    longint scaled;
    scaled = (fix(reference_point, 16, 0, 65536) * longint'(size)) >>> 8;
    for (int value = 0; value < 65536; value++) begin
      if (scaled + fix(16'(value), 8, -32768, 32767) - 128 - 256 * longint'(origin) == target) begin
        return {1'b1, 16'(value)};
      end
    end
    return '0;
  endfunction

  // Samples outside the window
  task automatic test_clamp();
    logic [127:0] geometry;
    logic [16:0] found;
    logic [15:0] wild [12] = '{16'h7F80, 16'hFF80, 16'h7FC1, 16'hFFFF, 16'h0001, 16'h8000,
                               16'h4780, 16'hC780, 16'h46FF, 16'hC6FF, 16'h3C00, 16'hBC00};
    longint edges [4] = '{-1, 0, 1791, 1792};
    logic [15:0] edge_x [4];
    logic [15:0] edge_y [4];
    logic [15:0] far_x [2] = '{16'h3F80, 16'h4780};
    logic [15:0] far_y [2] = '{16'h7F80, 16'h3F80};
    longint targets [3] = '{256, 896, 1536};
    logic [15:0] inside_x [2][4][3];
    logic [15:0] inside_y [2][4][3];
    load_window();
    geometry = {8'd250, 8'd3, 8'd16, 8'd200, 8'd0, 8'd1, 8'd255, 8'd7, 8'd2, 8'd0, 8'd1, 8'd8,
                GEOMETRY_RESET};
    configure(geometry);

    // wild offsets and reference points
    for (int index = 0; index < 6; index++) begin
      build_random(geometry, 1'b1);
      for (int head = 0; head < 8; head++) begin
        for (int sample = 0; sample < 16; sample++) begin
          if (chance(50)) begin
            build_offset(head, sample, wild[random_range(0, 11)], source.logit(1'b1));
          end
        end
      end
      if (index % 2 == 1) begin
        build_reference(wild[random_range(0, 11)], {1'b0, 8'(random_range(100, 140)), 7'(random32())});
      end
      push_query(build_query(49));
    end

    // both sides of each edge of the window
    for (int level = 0; level < 4; level++) begin
      for (int edge_index = 0; edge_index < 4; edge_index++) begin
        found = offset_for(16'h3B80, geometry[32*level +: 8], geometry[32*level+16 +: 8],
                           edges[edge_index]);
        edge_x[edge_index] = found[16] ? found[15:0] : 16'h40D0;
        found = offset_for(16'h3B80, geometry[32*level+8 +: 8], geometry[32*level+24 +: 8],
                           edges[edge_index]);
        edge_y[edge_index] = found[16] ? found[15:0] : 16'h40D0;
      end
      build_random(geometry, 1'b0);
      build_reference(16'h3B80, 16'h3B80);
      for (int head = 0; head < 8; head++) begin
        for (int sample = 4 * level; sample < 4 * level + 4; sample++) begin
          build_offset(head, sample, edge_x[sample % 4], edge_y[(sample + head) % 4]);
        end
      end
      push_query(build_query(49));
    end

    // reference points of 1.0 and above, with offsets back inside the window
    for (int index = 0; index < 2; index++) begin
      for (int level = 0; level < 4; level++) begin
        for (int target = 0; target < 3; target++) begin
          found = offset_for(far_x[index], geometry[32*level +: 8], geometry[32*level+16 +: 8],
                             targets[target]);
          inside_x[index][level][target] = found[16] ? found[15:0] : 16'h40D0;
          found = offset_for(far_y[index], geometry[32*level+8 +: 8], geometry[32*level+24 +: 8],
                             targets[target]);
          inside_y[index][level][target] = found[16] ? found[15:0] : 16'h40D0;
        end
      end
    end
    for (int index = 0; index < 2; index++) begin
      build_random(geometry, 1'b0);
      build_reference(far_x[index], far_y[index]);
      for (int head = 0; head < 8; head++) begin
        for (int sample = 0; sample < 16; sample++) begin
          build_offset(head, sample, inside_x[index][sample / 4][(sample + head) % 3],
                       inside_y[index][sample / 4][(sample + 2 * head) % 3]);
        end
      end
      push_query(build_query(49));
    end
    wait_quiet();
    $display("%0d of %0d samples clamped", count_clamps, 128 * count_queries);
    if (count_clamps == 0) begin
      fail("bench: no sample was clamped");
    end
    audit(1'b0);
  endtask

  // Configuration, counters under load, register map and ring framing
  task automatic test_config();
    logic [127:0] geometry_a;
    logic [127:0] geometry_b;
    logic [127:0] geometry_c;
    logic [31:0]  value;
    logic [31:0]  again;
    longint       low [3];
    longint       high [3];
    longint       previous [3];
    longint       floor;
    int           moving;
    ring_packet   packet;
    logic [7:0]   bytes [$];
    bit           lasts [$];
    query_item    query;
    int           switched;
    int           first_query;

    // First transfer of every node after reset. STATUS reads 0 until then, and
    // afterwards holds the counts of the window load.
    for (int node = 0; node < 6; node++) begin
      for (int index = 0; index < 4; index++) begin
        void'(ring_post_check(node, 8'h20 + index, 32'd0));
      end
    end
    load_window();
    wait_cycles(100);
    for (int node = 0; node < 6; node++) begin
      sync_timed(node, 1'b0);
      check_state(node, 3'b010);
      for (int index = 0; index < 4; index++) begin
        packet = ring_post_check(node, 8'h20 + index, expected_status(node, index));
      end
    end
    ring_wait(packet);

    // register map
    for (int node = 0; node < 6; node++) begin
      void'(ring_post_check(node, 8'h00, identity(node)));
      void'(ring_post(1'b1, node, 8'h03, random32()));
      void'(ring_post_check(node, 8'h03, ring_scratch[node]));
      void'(ring_post_check(node, 8'h01, 32'd0));
      void'(ring_post(1'b1, node, 8'h04, 32'hFFFF_FFFF));
      void'(ring_post_check(node, 8'h04, 32'd0));
      void'(ring_post_check(node, 8'h7F, 32'd0));
      void'(ring_post_check(node, 8'h24, 32'd0));
      void'(ring_post(1'b1, node, 8'h00, 32'h1234_5678));
      void'(ring_post_check(node, 8'h00, identity(node)));
      void'(ring_post(1'b1, node, 8'h02, 32'h0000_0003));
      void'(ring_post_check(node, 8'h02, 32'd2));
      if (node != 1) begin
        void'(ring_post(1'b1, node, 8'h10, 32'h0102_0304));
        void'(ring_post_check(node, 8'h10, 32'd0));
      end
    end
    for (int level = 0; level < 4; level++) begin
      void'(ring_post_check(1, 8'h10 + level, GEOMETRY_RESET));
    end
    void'(ring_post(1'b0, 6, 8'h00, 32'hCAFE_0006));
    void'(ring_post(1'b1, 7, 8'h03, 32'hCAFE_0007));
    packet = ring_post(1'b0, 7, 8'h02, 32'h0);
    ring_wait(packet);

    // malformed packets write nothing
    bytes = '{8'h83, 8'h03, 8'hAA, 8'hBB};
    lasts = '{0, 0, 0, 1};
    void'(ring_frame_post(bytes, lasts, "write with an early last"));
    bytes = '{8'h84, 8'h03, 8'h11, 8'h22, 8'h33, 8'h44, 8'h55, 8'h66};
    lasts = '{0, 0, 0, 0, 0, 0, 0, 1};
    void'(ring_frame_post(bytes, lasts, "write with a late last"));
    bytes = '{8'h82};
    lasts = '{1};
    void'(ring_frame_post(bytes, lasts, "header alone"));
    bytes = '{8'h81, 8'h10, 8'h01, 8'h02, 8'h03, 8'h04, 8'h85, 8'h03, 8'h01, 8'h02, 8'h03, 8'h04};
    lasts = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 1};
    void'(ring_frame_post(bytes, lasts, "two packets under one last"));
    for (int node = 0; node < 6; node++) begin
      void'(ring_post_check(node, 8'h03, ring_scratch[node]));
    end
    packet = ring_post_check(1, 8'h10, GEOMETRY_RESET);
    ring_wait(packet);

    // at rest: each new geometry is used from the next query on
    geometry_a = source.geometry(20);
    configure(geometry_a);
    push_random_queries(2, 1'b0);
    wait_quiet();

    // during traffic: queries between SYNC and BUSY = 0 use one of the two
    result_ready_percent = 70;
    query_gap_percent = 10;
    for (int index = 0; index < 40; index++) begin
      fill_push(FILL_REWRITE, 11'(random32()), '0);
    end
    geometry_b = source.geometry(20);
    first_query = completed.size();
    push_random_queries(10, 1'b0);
    wait_cycles(400);
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry_b[32*level +: 32]);
    end
    ring_wait(packet);
    core_config.push_back(geometry_b);
    sync(1, 1'b0);
    wait_idle(1);
    core_config = '{geometry_b};
    push_random_queries(3, 1'b0);

    // counters through the snapshot while traffic runs
    previous = '{0, 0, 0};
    moving = 0;
    for (int round = 0; round < 2; round++) begin
      low = '{count_results, count_fills, count_completed};
      sync(0, 1'b0);
      wait_idle(0);
      high = '{count_results, count_fills, count_completed};
      if (high[0] != low[0]) begin
        moving++;
      end
      for (int index = 0; index < 3; index++) begin
        ring_read(0, 8'h20 + index, value);
        ring_read(0, 8'h20 + index, again);
        if (value != again || value < low[index] || value > high[index] || value < previous[index]) begin
          fail($sformatf("top STATUS[%0d] read %0d then %0d, expected one value from %0d to %0d",
                         index, value, again, low[index], high[index]));
        end
        previous[index] = value;
      end

      // one beat 0 may still wait in the input skid
      floor = count_queries - 1;
      sync(1, 1'b0);
      wait_idle(1);
      ring_read(1, 8'h21, value);
      if (value < floor || value > count_queries) begin
        fail($sformatf("front-end queries accepted %0d, expected %0d to %0d", value, floor,
                       count_queries));
      end
      floor = 32 * count_completed;
      sync(3, 1'b0);
      wait_idle(3);
      ring_read(3, 8'h20, value);
      if (value < floor || value > 32 * count_queries) begin
        fail($sformatf("slice 1 samples %0d, expected %0d to %0d", value, floor, 32 * count_queries));
      end
    end
    if (moving == 0) begin
      fail("bench: no result beat moved while a snapshot was taken");
    end
    wait_quiet();
    switched = 0;
    for (int index = first_query; index < completed.size(); index++) begin
      query = completed[index];
      if (query.matched < 0) begin
        continue;
      end
      if (query.geometry[query.matched] == geometry_b) begin
        switched++;
      end else if (switched != 0) begin
        fail($sformatf("query %0d went back to the old configuration", query.id));
      end
    end
    $display("reconfiguration under traffic: %0d queries used the old geometry, %0d the new",
             completed.size() - first_query - switched, switched);
    result_ready_percent = 100;
    query_gap_percent = 0;

    // SYNC while BUSY: a query held after beat 20 keeps the transfer pending
    build_random(geometry_b, 1'b0);
    query = build_query(49);
    query.pause_at = 21;
    query_release = 1'b0;
    push_query(query);
    while (!(query_busy && query_current_id == query.id && query_index == 21)) begin
      @(posedge clk);
    end
    wait_cycles(50);
    geometry_a = source.geometry(20);
    geometry_c = source.geometry(20);
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry_a[32*level +: 32]);
    end
    ring_wait(packet);
    sync(1, 1'b0);
    check_state(1, 3'b011);
    ring_expect(1, 8'h21, 32'd0);
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry_c[32*level +: 32]);
    end
    ring_wait(packet);
    sync(1, 1'b0);
    check_state(1, 3'b111);
    query_release = 1'b1;
    wait_idle(1);
    check_state(1, 3'b110);
    ring_write(1, 8'h02, 32'd4);
    check_state(1, 3'b010);
    core_config = '{geometry_a};
    push_random_queries(2, 1'b0);
    wait_quiet();
    configure(geometry_c);
    push_random_queries(2, 1'b0);
    wait_quiet();

    // SYNC while BUSY on every node. With clk stopped no core can take its transfer,
    // so each node stays BUSY, reads 0 from STATUS and drops a second SYNC. That one
    // carries CLEAR, which must not reach the counters: the audit below expects them
    // uncleared.
    clk_stopped = 1'b1;
    for (int node = 0; node < 6; node++) begin
      sync(node, 1'b0);
      check_state(node, 3'b011);

      // other writes with bit 0 set are no SYNC
      ring_write(node, 8'h03, random32() | 32'd1);
      ring_write(node, 8'h02, 32'd1);
      check_state(node, 3'b011);
      for (int index = 0; index < 4; index++) begin
        void'(ring_post_check(node, 8'h20 + index, 32'd0));
      end
      sync(node, 1'b1);
      check_state(node, 3'b111);
    end
    clk_stopped = 1'b0;
    for (int node = 0; node < 6; node++) begin
      wait_idle(node);
      check_state(node, 3'b110);
      ring_write(node, 8'h02, 32'd4);
      check_state(node, 3'b010);
    end
    audit(1'b0);
  endtask

  // Core reset alone in mid-traffic
  task automatic test_reset_core();
    logic [127:0] geometry_a;
    logic [127:0] geometry_c;
    logic [31:0]  snapshot [3];
    logic [31:0]  value;
    ring_packet   packet;
    int           waited;

    load_window();
    geometry_a = source.geometry(10);
    configure(geometry_a);
    geometry_c = source.geometry(10);
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry_c[32*level +: 32]);
    end
    ring_wait(packet);
    push_random_queries(1, 1'b0);
    build_random(geometry_a, 1'b0);
    push_query(build_query(30));
    wait_quiet();
    sync(0, 1'b0);
    wait_idle(0);
    for (int index = 0; index < 3; index++) begin
      ring_read(0, 8'h20 + index, snapshot[index]);
    end

    // first reset: mid-query and mid-result, with the ring busy
    ring_background_run = 1'b1;
    fork
      ring_background();
    join_none
    result_ready_percent = 40;
    for (int index = 0; index < 300; index++) begin
      fill_push(FILL_REWRITE, 11'(random32()), '0);
    end
    fill_gap_percent = 50;
    push_random_queries(6, 1'b0);
    waited = 0;
    while (!(query_busy && query_index > 10 && query_index < 40 && result_beat > 0
             && result_beat < 31)) begin
      @(posedge clk);
      waited++;
      if (waited == 20000) begin
        fail("bench: traffic never reached mid-query and mid-result");
        break;
      end
    end
    #0.2;
    assert_resets(1'b1, 1'b0);
    push_random_queries(2, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b0);
    wait_quiet();
    result_ready_percent = 100;
    fill_gap_percent = 0;
    ring_background_run = 1'b0;
    wait_ring_quiet();
    for (int level = 0; level < 4; level++) begin
      void'(ring_post_check(1, 8'h10 + level, geometry_c[32*level +: 32]));
    end
    packet = ring_post_check(1, 8'h02, 32'd2);
    ring_wait(packet);

    // Which reset clears the snapshot is not settled, so either value will do
    for (int index = 0; index < 3; index++) begin
      ring_read(0, 8'h20 + index, value);
      if (value != snapshot[index] && value != 32'd0) begin
        fail($sformatf("top STATUS[%0d] reads %h after a core reset, expected %h or 0", index, value,
                       snapshot[index]));
      end
    end

    // second reset: results backed up, then changed fills ahead of the next query
    push_random_queries(3, 1'b0);
    while (count_results == 0) begin
      @(posedge clk);
    end
    result_ready_percent = 0;
    wait_cycles(300);
    #0.3;
    assert_resets(1'b1, 1'b0);
    for (int index = 0; index < 16; index++) begin
      fill_push(FILL_VALUE, fill_order(index * 97 % 2048), source.features());
    end
    query_hold = 1'b1;
    push_random_queries(2, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b0);
    result_ready_percent = 100;
    while (fill_queue.size() != 0 || fill_tvalid) begin
      @(posedge clk);
    end
    query_hold = 1'b0;
    audit(1'b0);
  endtask

  // Ring reset alone in mid-packet
  task automatic test_reset_ring();
    logic [127:0] geometry_a;
    ring_packet   packet;
    load_window();
    geometry_a = source.geometry(10);
    configure(geometry_a);
    sync(0, 1'b0);
    wait_idle(0);

    // queries keep running across the ring reset
    result_ready_percent = 80;
    for (int index = 0; index < 200; index++) begin
      fill_push(FILL_REWRITE, 11'(random32()), '0);
    end
    fill_gap_percent = 30;
    push_random_queries(6, 1'b0);
    for (int index = 0; index < 3; index++) begin
      void'(ring_post(1'b1, index + 2, 8'h03, random32()));
    end
    while (!(ring_busy && ring_index == 3)) begin
      @(posedge ring_clk);
    end
    #1.3;
    assert_resets(1'b0, 1'b1);
    void'(ring_post_check(5, 8'h00, identity(5)));
    for (int level = 0; level < 4; level++) begin
      void'(ring_post_check(1, 8'h10 + level, GEOMETRY_RESET));
    end
    void'(ring_post_check(1, 8'h02, 32'd2));
    void'(ring_post_check(0, 8'h21, 32'd0));
    packet = ring_post_check(1, 8'h21, 32'd0);
    #(RESET_NS);
    release_resets(1'b0, 1'b1);
    ring_wait(packet);
    wait_quiet();

    // the core kept its copy, until a transfer loads the reset values
    push_random_queries(2, 1'b0);
    wait_quiet();
    configure(CONFIG_RESET);
    push_random_queries(2, 1'b0);
    result_ready_percent = 100;
    fill_gap_percent = 0;
    audit(1'b0);
  endtask

  // Both resets, then each reset alone at every cycle of a transfer
  task automatic test_reset_both();
    logic [127:0] geometry [2];
    ring_packet   packet;
    int           current;
    int           target;
    string        outcome;
    logic [31:0]  state;
    bit           core;
    query_item    query;

    load_window();
    configure(source.geometry(10));
    ring_background_run = 1'b1;
    fork
      ring_background();
    join_none
    result_ready_percent = 60;
    query_gap_percent = 20;
    for (int index = 0; index < 60; index++) begin
      fill_push(FILL_RANDOM, 11'(random32()), '0);
    end
    push_random_queries(4, 1'b1);
    while (fill_queue.size() != 0 || fill_tvalid) begin
      @(posedge clk);
    end
    for (int index = 0; index < 200; index++) begin
      fill_push(FILL_REWRITE, 11'(random32()), '0);
    end
    wait_cycles(random_range(100, 400));
    ring_background_run = 1'b0;

    // together at minimum length, and accesses in the first cycle after
    #0.4;
    assert_resets(1'b1, 1'b1);
    fill_queue.delete();
    push_random_queries(1, 1'b0);
    void'(ring_post_check(1, 8'h10, GEOMETRY_RESET));
    #(RESET_NS);
    release_resets(1'b1, 1'b1);
    wait_quiet();
    result_ready_percent = 100;
    query_gap_percent = 0;
    wait_ring_quiet();

    // the core waits for the ring before it takes a query
    #1.1;
    assert_resets(1'b1, 1'b1);
    push_random_queries(1, 1'b0);
    #(RESET_NS);
    release_resets(1'b1, 1'b0);
    query_blocked = 1'b1;
    #(300.0);
    query_blocked = 1'b0;
    release_resets(1'b0, 1'b1);
    wait_quiet();
    audit(1'b0);

    // Sweep each reset over 12 ring cycles after a SYNC that moves the core from
    // geometry[current] to the other one, at a new clk phase every step
    geometry[0] = source.geometry(6);
    geometry[1] = source.geometry(6);
    configure(geometry[0]);
    current = 0;
    for (int step = 0; step < 60; step++) begin
      core = step % 2 == 0;
      target = 1 - current;
      for (int level = 0; level < 4; level++) begin
        packet = ring_post(1'b1, 1, 8'h10 + level, geometry[target][32*level +: 32]);
      end
      ring_wait(packet);
      packet = ring_post(1'b1, 1, 8'h01, 32'd1);
      while (!packet.sent) begin
        @(posedge ring_clk);
      end
      #(0.5 + (step / 2) * 4.1);
      assert_resets(core, !core);
      #(RESET_NS);
      release_resets(core, !core);
      if (!core) begin
        core_config = '{geometry[current], geometry[target]};
      end
      wait_ring_quiet();
      wait_loaded();
      push_random_queries(1, 1'b0);
      wait_quiet();
      query = completed[completed.size() - 1];
      if (query.matched >= 0) begin
        current = query.geometry[query.matched] == geometry[1] ? 1 : 0;
      end
      outcome = {outcome, core ? "c" : "r", current == target ? "N" : "o", " "};
      core_config = '{geometry[current]};
      push_random_queries(1, 1'b0);

      // A SYNC that reaches the front end while it reloads after its own reset
      // may be dropped, so DROPPED is only wrong after a ring reset.
      ring_read(1, 8'h02, state);
      if (state[1:0] != 2'b10 || (!core && state[2])) begin
        fail($sformatf("sweep step %0d: STATE %h after the reset", step, state));
      end
      if (state[2]) begin
        ring_write(1, 8'h02, 32'd4);
      end
      ring_expect(1, 8'h10, core ? geometry[target][31:0] : GEOMETRY_RESET);
      wait_quiet();
    end
    $display("reset sweep in steps of 4.1 ns (c core, r ring; N new geometry, o old): %s", outcome);
    audit(1'b0);
  endtask

  // Rewrites of heads slice and slice + 4 in turn, each position with the value it holds
  function automatic void push_slice_rewrites(input int slice, input int count);
    for (int index = 0; index < count; index++) begin
      fill_push(FILL_REWRITE, position(slice + 4 * (index % 2), (index / 128) % 4, (index / 16) % 8,
                                       (index / 2) % 8), '0);
    end
  endfunction

  // Rewrites of heads slice and slice + 4, consecutive beats in different macros
  function automatic void push_spread_rewrites(input int slice, input int count);
    for (int index = 0; index < count; index++) begin
      fill_push(FILL_REWRITE, position(slice + 4 * ((index / 128) % 2), 2 * (index % 2),
                                       2 * ((index / 8) % 4) + (index / 4) % 2,
                                       2 * ((index / 32) % 4) + (index / 2) % 2), '0);
    end
  endfunction

  task automatic wait_started(input query_item query, input int limit, input string what);
    int waited;
    waited = 0;
    while (!query.started && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!query.started) begin
      fail($sformatf("%s: beat 0 of query %0d not taken in %0d cycles", what, query.id, limit));
    end
  endtask

  task automatic wait_fills_taken(input int limit, input string what);
    longint start;
    int     queued;
    int     waited;
    start = count_fills;
    queued = fill_queue.size() + int'(fill_tvalid);
    waited = 0;
    while ((fill_queue.size() != 0 || fill_tvalid) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited == limit) begin
      fail($sformatf("%s: %0d of %0d fill beats taken in %0d cycles", what, count_fills - start, queued,
                     limit));
    end
  endtask

  // Wait for every query to finish. A core that stops sending results is reset, so
  // that the next case starts from a working design.
  task automatic drain_results(input int idle_limit, input string what);
    longint first;
    longint seen;
    longint due;
    int     idle;
    first = count_results;
    seen = count_results;
    due = 32 * (query_queue.size() + expect_queue.size() + int'(query_busy && query_index == 0))
          - result_beat;
    idle = 0;
    while (query_queue.size() != 0 || query_busy || expect_queue.size() != 0) begin
      @(posedge clk);
      if (count_results != seen) begin
        seen = count_results;
        idle = 0;
      end else begin
        idle++;
      end
      if (idle == idle_limit) begin
        fail($sformatf("%s: %0d of %0d result beats came out, then none in %0d cycles", what,
                       count_results - first, due, idle_limit));
        #0.3;
        pulse_resets(1'b1, 1'b0, RESET_NS);
        return;
      end
    end
  endtask

  // Fill counts running far past the fence of a query that waits
  task automatic test_fence_wrap();
    query_item query;
    query_item oldest;
    int        slice;
    int        waited;
    longint    hold_beats [4] = '{-1, -1, -1, -1};
    string     what;
    string     stops;
    load_window();

    // results held while 200 rewrites go to slice 1
    result_ready_percent = 0;
    push_random_queries(10, 1'b0);
    wait_cycles(2000);
    if (query_queue.size() == 0) begin
      fail("bench: the queries ran out before the stall reached the query port");
    end
    push_slice_rewrites(1, 200);
    wait_fills_taken(2000, "results held");
    result_ready_percent = 100;
    drain_results(7000, "results held");

    // one query paused after beat 0 while 200 rewrites go to slice 2
    build_random(core_config[0], 1'b0);
    query = build_query(49);
    query.pause_at = 1;
    query_release = 1'b0;
    push_query(query);
    while (!query.started) begin
      @(posedge clk);
    end
    push_slice_rewrites(2, 200);
    wait_fills_taken(2000, "query paused after beat 0");
    query_release = 1'b1;
    drain_results(7000, "query paused after beat 0");

    // Results held while 300 rewrites go to one slice. The third query takes its beat 0
    // after 24 of them, so the hold must count from the oldest beat 0. Both accumulators
    // of the slice are full before the rewrites start, so their pace need only suit an
    // idle slice, and three queries a round move the oldest over all eight fence entries.
    fill_spacing = 8;
    stops = "";
    for (int round = 0; round < 8; round++) begin
      slice = round % 4;
      what = $sformatf("hold round %0d, slice %0d", round, slice);
      result_ready_percent = 0;
      build_random(core_config[0], 1'b0);
      oldest = build_query(49);
      push_query(oldest);
      push_random_queries(1, 1'b0);
      build_random(core_config[0], 1'b0);
      query = build_query(49);
      query.pause_at = 0;
      query_release = 1'b0;
      push_query(query);
      wait_started(oldest, 2000, what);
      wait_cycles(600);
      hold_slice = slice;
      hold_first = -1;
      push_spread_rewrites(slice, 300);
      waited = 0;
      while (port_fills[slice] - oldest.fill_mark[slice] < 24 && waited < 2000) begin
        @(posedge clk);
        waited++;
      end
      query_release = 1'b1;
      waited = 0;
      while (hold_first < 0 && waited < 4000) begin
        @(posedge clk);
        waited++;
      end
      wait_cycles(300);
      if (!query.started) begin
        fail($sformatf("bench: %s: the third query never took its beat 0", what));
      end
      if (hold_first < 0) begin
        fail($sformatf("%s: fills never stopped with results held, %0d beats past the oldest beat 0", what,
                       port_fills[slice] - oldest.fill_mark[slice]));
      end else if (hold_first < HOLD_LEAST || hold_first > HOLD_MOST) begin
        fail($sformatf("%s: fills first stopped %0d beats past the oldest beat 0, expected %0d to %0d", what,
                       hold_first, HOLD_LEAST, HOLD_MOST));
      end
      hold_beats[slice] = hold_first;
      stops = {stops, $sformatf(" %0d", hold_first)};
      hold_slice = -1;
      result_ready_percent = 100;
      wait_fills_taken(6000, what);
      drain_results(7000, what);
    end
    fill_spacing = 0;
    $display("with results held, fills first stopped this many beats past the oldest beat 0:%s", stops);

    // Change held at the port. The last beat that the port takes before it stops is a
    // change at level 0, y 6, x 6 of head slice, which the next query reads in its first
    // pair. The count starts from a multiple of 256, so that query's fence is 128 or more
    // modulo 256.
    for (slice = 0; slice < 4; slice++) begin
      what = $sformatf("change held at the port, slice %0d", slice);
      if (hold_beats[slice] < HOLD_LEAST || hold_beats[slice] > HOLD_MOST) begin
        continue;
      end
      push_spread_rewrites(slice, int'((256 - port_fills[slice] % 256) % 256));
      wait_fills_taken(4000, what);
      result_ready_percent = 0;
      build_clear();
      build_reference(16'h3F00, 16'h3F00);
      for (int head = 0; head < 8; head++) begin
        for (int index = 0; index < 16; index++) begin
          build_logit(head, index, source.mild_logit());
        end
      end
      oldest = build_query(49);
      push_query(oldest);
      wait_started(oldest, 2000, what);
      wait_cycles(600);
      fill_spacing = 8;
      push_spread_rewrites(slice, int'(hold_beats[slice]) - 1);
      fill_push(FILL_VALUE, position(slice, 0, 6, 6), source.features());
      wait_fills_taken(4000, what);
      fill_spacing = 0;
      build_clear();
      for (int head = 0; head < 8; head++) begin
        for (int sample = 0; sample < 16; sample++) begin
          if (head == slice && sample < 4) begin
            build_offset(head, sample, bf16_from_fixed(256 * 6 + 128 + 3 * sample, 8), 16'h40D0);
          end else begin
            build_offset(head, sample, bf16_from_fixed(128 + 100 * sample, 8), 16'h3F00);
          end
          build_logit(head, sample, source.mild_logit());
        end
      end
      query = build_query(49);
      push_query(query);
      wait_started(query, 2000, what);
      if (query.fill_mark[slice] % 256 < 128) begin
        fail($sformatf("bench: %s: fence %0d modulo 256 is below 128", what, query.fill_mark[slice] % 256));
      end
      wait_cycles(400);
      result_ready_percent = 100;
      drain_results(7000, what);
    end
    audit(1'b0);
  endtask

  task automatic write_geometry(input logic [127:0] geometry);
    ring_packet packet;
    for (int level = 0; level < 4; level++) begin
      packet = ring_post(1'b1, 1, 8'h10 + level, geometry[32*level +: 32]);
    end
    ring_wait(packet);
  endtask

  // The new geometry may be in force from the edge at which the SYNC's last byte
  // enters the ring, and is sure to be once BUSY reads 0.
  task automatic sync_loaded(input ring_packet packet, input logic [127:0] geometry);
    while (!packet.sent) begin
      @(posedge clk);
    end
    core_config.push_back(geometry);
    ring_release = 1'b0;
    ring_wait(packet);
    wait_idle(1);
    core_config = '{geometry};
  endtask

  // A front-end SYNC with its last byte held back
  function automatic ring_packet post_held_sync();
    ring_packet packet;
    packet = ring_post(1'b1, 1, 8'h01, 32'd1);
    packet.hold_at = 5;
    ring_release = 1'b0;
    return packet;
  endfunction

  // Release the held byte so that it enters the ring within 5 ns of target_ns. It is
  // offered at the first ring_clk edge after the release and taken at the second.
  task automatic release_held_sync(input ring_packet packet, input realtime target_ns);
    while (!(ring_current == packet && ring_index == 5)) begin
      @(posedge ring_clk);
    end
    while ($realtime + 25.0 < target_ns) begin
      @(posedge ring_clk);
    end
    #1.0;
    ring_release = 1'b1;
  endtask

  function automatic int cycles_between(input realtime from_ns, input realtime to_ns);
    return int'((to_ns - from_ns) / clk_cycle_ns);
  endfunction

  // Geometry changes against the beat 0 that the port takes. Each query is judged
  // by the geometry in force at the edge that took its beat 0, and the next beat 0
  // waits at the port throughout.
  task automatic test_cfg_order();
    logic [127:0] geometry [2];
    query_item    anchor;
    query_item    query;
    ring_packet   packet;
    int           current;
    int           target;
    longint       taken;
    int           stalled;
    int           beat_delays [4] = '{68, 72, 76, 80};
    int           last_delays [4] = '{64, 68, 72, 76};
    string        landed;
    load_window();
    for (int level = 0; level < 4; level++) begin
      geometry[0][32*level +: 32] = GEOMETRY_RESET;
      geometry[1][32*level +: 32] = {8'd1, 8'd0, 8'd12, 8'(5 + level)};
    end
    current = 0;

    // Results held behind two queries. The port takes a query that ended on beat 0
    // and stops a few beats into the next one while the first is made up.
    result_ready_percent = 0;
    push_random_queries(2, 1'b0);
    build_clear();
    build_reference(16'h3F00, 16'h3F00);
    push_query(build_query(1));
    build_random(geometry[current], 1'b0);
    anchor = build_query(49);
    push_query(anchor);
    push_random_queries(1, 1'b0);
    taken = query_beats;
    stalled = 0;
    while (stalled < 200) begin
      @(posedge clk);
      stalled = query_beats == taken ? stalled + 1 : 0;
      taken = query_beats;
    end
    $display("with results held, the port stopped after %0d query beats", taken);
    target = 1 - current;
    write_geometry(geometry[target]);
    packet = ring_post(1'b1, 1, 8'h01, 32'd1);
    while (!packet.sent) begin
      @(posedge clk);
    end
    core_config.push_back(geometry[target]);
    ring_wait(packet);
    result_ready_percent = 100;
    wait_idle(1);
    core_config = '{geometry[target]};
    current = target;
    wait_quiet();
    landed = "";

    // missing operands still being made up as beat 0 of a full query arrives
    foreach (beat_delays[step]) begin
      target = 1 - current;
      write_geometry(geometry[target]);
      packet = post_held_sync();
      build_random(geometry[current], 1'b0);
      push_query(build_query(19));
      build_random(geometry[current], 1'b0);
      push_query(build_query(2));
      build_random(geometry[current], 1'b0);
      anchor = build_query(49);
      push_query(anchor);
      push_random_queries(1, 1'b0);
      while (!anchor.started) begin
        @(posedge clk);
      end
      release_held_sync(packet, anchor.start_ns + beat_delays[step] * clk_cycle_ns);
      sync_loaded(packet, geometry[target]);
      current = target;
      wait_quiet();
      landed = {landed, $sformatf(" %0d", cycles_between(anchor.start_ns, packet.sent_ns))};
    end

    // two-beat queries, the SYNC after the last beat of the fourth
    landed = {landed, " cycles after beat 0 of a full query, and"};
    foreach (last_delays[step]) begin
      target = 1 - current;
      write_geometry(geometry[target]);
      packet = post_held_sync();
      for (int index = 0; index < 6; index++) begin
        build_random(geometry[current], 1'b0);
        query = build_query(2);
        push_query(query);
        if (index == 3) begin
          anchor = query;
        end
      end
      push_random_queries(1, 1'b0);
      while (!anchor.ended) begin
        @(posedge clk);
      end
      release_held_sync(packet, anchor.end_ns + last_delays[step] * clk_cycle_ns);
      sync_loaded(packet, geometry[target]);
      current = target;
      wait_quiet();
      landed = {landed, $sformatf(" %0d", cycles_between(anchor.end_ns, packet.sent_ns))};
    end
    $display("SYNC entered the ring%s cycles after the last beat of a two-beat query", landed);
    audit(1'b0);
  endtask

  // What STATUS[1] of a node counts: fill beats at the port (top), queries
  // accepted (front end) or the slice's fill beats
  function automatic longint tally(input int node);
    case (node)
      0: return count_fills;
      1: return count_queries;
      default: return count_slice_fills[node - 2];
    endcase
  endfunction

  // A ring reset delay_ns after the last byte of a SYNC with CLEAR entered the ring.
  // The clear happens once at the load, which may come as late as 10 cycles after
  // ring_rst_n falls, or not at all.
  task automatic ring_reset_after_clear(input int node, input real delay_ns);
    ring_packet  packet;
    logic [31:0] status [2];
    longint      base;
    longint      posted;
    longint      entered;
    longint      floor;
    longint      total;
    longint      low;
    longint      high;
    realtime     fall_ns;
    bit          cleared;
    bit          kept;
    string       outcome;

    // known start, and for the front end a sticky bit and one query to clear
    sync(node, 1'b1);
    wait_idle(node);
    base = tally(node);
    if (node == 1) begin
      build_clear();
      build_reference(16'h3F00, 16'h3F00);
      push_query(build_query(1));
      wait_quiet();
    end

    // fills at one a cycle from before the SYNC to after the ring reset
    for (int index = 0; index < 600; index++) begin
      fill_push(FILL_REWRITE, fill_order(index), '0);
    end
    wait_cycles(40);
    posted = tally(node);
    packet = ring_post(1'b1, node, 8'h01, 32'd3);
    while (!packet.sent) begin
      @(posedge clk);
    end
    #0.1;
    entered = tally(node);

    // Half a nanosecond off the ring_clk edge, so that the reset checks count their
    // edges without doubt
    #(packet.sent_ns + delay_ns + 0.5 - $realtime);
    fall_ns = $realtime;
    assert_resets(1'b0, 1'b1);
    wait_cycles(10);
    #0.1;
    floor = tally(node);
    #(fall_ns + RESET_NS - $realtime);
    release_resets(1'b0, 1'b1);
    while (fill_queue.size() != 0 || fill_tvalid) begin
      @(posedge clk);
    end
    wait_cycles(50);

    // the ring reset cleared the snapshot and left the core's copy loaded
    check_state(node, 3'b010);
    ring_expect(node, 8'h21, 32'd0);

    sync(node, 1'b0);
    wait_idle(node);
    ring_read(node, 8'h20, status[0]);
    ring_read(node, 8'h21, status[1]);
    total = tally(node);

    // A slice counts beats as it writes them, so its bound starts when the SYNC was
    // posted, well before the last byte can have reached the slice.
    case (node)
      0: begin
        low = total - floor;
        high = total - entered;
      end
      1: begin
        low = 0;
        high = 0;
      end
      default: begin
        low = total - floor;
        high = total - posted;
      end
    endcase
    cleared = status[1] >= low && status[1] <= high && (node != 1 || status[0][1:0] == 2'b00);
    kept = status[1] == total - base && (node != 1 || status[0][0]);
    if (kept) begin
      outcome = "not cleared";
    end else if (cleared) begin
      outcome = "cleared at the load";
    end else begin
      outcome = "wrong";
      fail($sformatf("node %0d, ring reset %0.0f ns after SYNC with CLEAR: STATUS[1] %0d, expected %0d to %0d, or %0d if not cleared",
                     node, delay_ns, status[1], low, high, total - base));
    end
    $display("node %0d, ring reset %0.0f ns after SYNC with CLEAR: STATUS[1] %0d, %s", node, delay_ns,
             status[1], outcome);
  endtask

  // A ring reset delay_ns after a SYNC with CLEAR to a slice, with fills only from 12
  // cycles after ring_rst_n falls. A load that late is ruled out, so every beat must be
  // counted whether or not the CLEAR was done.
  task automatic ring_reset_before_fills(input int node, input real delay_ns);
    ring_packet  packet;
    logic [31:0] status;
    realtime     fall_ns;

    sync(node, 1'b1);
    wait_idle(node);
    packet = ring_post(1'b1, node, 8'h01, 32'd3);
    while (!packet.sent) begin
      @(posedge clk);
    end
    #(packet.sent_ns + delay_ns + 0.5 - $realtime);
    fall_ns = $realtime;
    assert_resets(1'b0, 1'b1);
    wait_cycles(12);
    push_spread_rewrites(node - 2, 200);
    #(fall_ns + RESET_NS - $realtime);
    release_resets(1'b0, 1'b1);
    while (fill_queue.size() != 0 || fill_tvalid) begin
      @(posedge clk);
    end
    wait_cycles(50);

    sync(node, 1'b0);
    wait_idle(node);
    ring_read(node, 8'h21, status);
    if (status != 32'd200) begin
      fail($sformatf("node %0d, ring reset %0.0f ns after SYNC with CLEAR: STATUS[1] %0d for the 200 fills after it",
                     node, delay_ns, status));
    end
  endtask

  // A SYNC with CLEAR under load. The snapshot it takes and the count after it must add
  // up to every event since the last clear at rest, whenever the load came.
  task automatic clear_under_load(input int node);
    logic [31:0] base [4];
    logic [31:0] at_clear [4];
    logic [31:0] at_rest [4];
    logic [31:0] expected;
    int          counters [3];
    int          busiest;

    case (node)
      0: counters = '{0, 1, 2};
      1: counters = '{1, 2, 3};
      default: counters = '{0, 1, 3};
    endcase
    busiest = node == 1 ? 3 : 1;

    // known start
    wait_quiet();
    wait_cycles(100);
    sync(node, 1'b1);
    wait_idle(node);
    for (int index = 0; index < 4; index++) begin
      base[index] = expected_status(node, index);
    end

    // queries back to back and fills at full rate across the load
    push_random_queries(5, 1'b0);
    if (node >= 2) begin
      push_spread_rewrites(node - 2, 500);
    end else begin
      for (int index = 0; index < 500; index++) begin
        fill_push(FILL_REWRITE, fill_order(index), '0);
      end
    end
    wait_cycles(60);
    sync(node, 1'b1);
    wait_idle(node);
    for (int index = 0; index < 4; index++) begin
      ring_read(node, 8'h20 + index, at_clear[index]);
    end

    wait_quiet();
    wait_cycles(100);
    sync(node, 1'b0);
    wait_idle(node);
    for (int index = 0; index < 4; index++) begin
      ring_read(node, 8'h20 + index, at_rest[index]);
    end

    foreach (counters[entry]) begin
      expected = expected_status(node, counters[entry]) - base[counters[entry]];
      if (at_clear[counters[entry]] + at_rest[counters[entry]] != expected) begin
        fail($sformatf("node %0d STATUS[%0d] %0d at a CLEAR under load and %0d after it, expected %0d in all",
                       node, counters[entry], at_clear[counters[entry]], at_rest[counters[entry]], expected));
      end
    end
    if (at_clear[busiest] == 0 || at_rest[busiest] == 0) begin
      fail($sformatf("bench: the CLEAR to node %0d missed the traffic", node));
    end
    $display("node %0d, CLEAR under load: STATUS[%0d] %0d before and %0d after", node, busiest,
             at_clear[busiest], at_rest[busiest]);
  endtask

  // Ring reset just after a SYNC with CLEAR, on the top, a slice and the front end, and a
  // SYNC with CLEAR under load on each
  task automatic test_ring_reset_clear();
    int  nodes [3] = '{0, 3, 1};
    real delays [4] = '{20.0, 50.0, 80.0, 110.0};
    load_window();
    foreach (nodes[index]) begin
      foreach (delays[step]) begin
        ring_reset_after_clear(nodes[index], delays[step]);
      end
    end
    for (int delay = 60; delay <= 110; delay += 10) begin
      ring_reset_before_fills(3, delay);
    end
    foreach (nodes[index]) begin
      clear_under_load(nodes[index]);
    end

    // every node cleared at rest before the audit
    for (int node = 0; node < 6; node++) begin
      sync(node, 1'b1);
      wait_idle(node);
    end
    clear_counts();
    push_random_queries(2, 1'b0);
    audit(1'b0);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    int failures;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    source.mix(seed);
    for (int index = 0; index < 2048; index++) begin
      position_users[index] = 0;
    end
    core_config = '{CONFIG_RESET};
    $display("FIGURE lanes %0d", LANES);
    failures = self_test();
    if (failures != 0) begin
      fail($sformatf("reference model self-test: %0d known answers differ", failures));
    end
    bring_up();
    case (test_name)
      "directed": test_directed();
      "random": test_random();
      "peak": test_peak();
      "sustained": test_sustained();
      "window": test_window();
      "tlast": test_tlast();
      "clamp": test_clamp();
      "config": test_config();
      "reset_core": test_reset_core();
      "reset_ring": begin
        test_reset_ring();
        test_ring_reset_clear();
      end
      "reset_both": test_reset_both();
      "ordering": begin
        test_fence_wrap();
        test_cfg_order();
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_test();
  end

  // Watchdog
  initial begin
    #(400_000.0);
    fail("watchdog: the test did not finish");
    finish_test();
  end

endmodule
