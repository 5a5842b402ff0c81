// Query port stage with the fill count attach.
// Query beats enter a skid at the pins. Each beat carries the number of fill beats the
// fill port had accepted for each slice before it (modulo 256), which the front end keeps
// as the fill fence of the query. The stage frames the port's beats as the front end does,
// so that it can stop beat 0 at the pins while a front-end transfer is pending, and it
// keeps the fences of the queries in flight to hold back fills that would run a fence's
// slice more than 224 beats ahead of it.
module dru_top_query_in (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [127:0] query_tdata,
  input  logic         query_tvalid,
  input  logic         query_tlast,
  output logic         query_tready,
  input  logic         fill_accept,
  input  logic [1:0]   fill_slice,
  output logic [3:0]   fill_hold,
  input  logic         query_done,
  input  logic         cfg_valid,
  input  logic         query_hold,
  input  logic         query_started,
  output logic         query_waiting,
  output logic [127:0] query_data,
  output logic         query_valid,
  output logic         query_last,
  output logic [31:0]  query_fill_count,
  input  logic         query_ready
);

  localparam int FENCES = 8;

  logic [31:0] fill_count;
  logic [31:0] fill_count_copy;
  logic        skid_reset;
  logic        port_take;
  logic [5:0]  port_index;
  logic        port_dropping;
  logic        port_reference;
  logic        reference_take;
  logic        block_next;
  logic [3:0]  waiting_count;
  logic [3:0]  waiting_next;

  logic [31:0] fence [0:FENCES-1];
  logic [2:0]  fence_write;
  logic [2:0]  fence_read;
  logic [3:0]  fence_count;
  logic        done;
  logic [31:0] oldest;

  // fill beats per slice
  for (genvar slice = 0; slice < 4; slice++) begin : g_fill_count
    always_ff @(posedge clk) begin
      if (core_reset) begin
        fill_count[8*slice +: 8] <= 8'd0;
      end else if (fill_accept & (fill_slice == 2'(slice))) begin
        fill_count[8*slice +: 8] <= fill_count[8*slice +: 8] + 8'd1;
      end
    end
  end

  // port framing, by count as in the front end
  assign port_take = query_tvalid & query_tready;
  assign port_reference = (port_index == 6'd0) & ~port_dropping;
  assign reference_take = port_take & port_reference;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      port_index <= 6'd0;
      port_dropping <= 1'b0;
    end else if (port_take) begin
      if (port_dropping) begin
        port_dropping <= ~query_tlast;
      end else if (port_index == 6'd48) begin
        port_index <= 6'd0;
        port_dropping <= ~query_tlast;
      end else if (query_tlast) begin
        port_index <= 6'd0;
      end else begin
        port_index <= port_index + 6'd1;
      end
    end
  end

  // Beat 0 waits at the pins while a transfer is pending or seven fence entries are taken,
  // with query_tready low from the skid's ready flop. The front end holds the transfer
  // until every beat 0 taken here has been framed there. After a beat is taken the next
  // one is beat 0 exactly when that beat had query_tlast, which keeps the late port inputs
  // two gates from the ready flop; at most one entry fills a cycle, so seven in use leave
  // room for the beat 0 taken in the cycle that they are counted.
  assign block_next = (port_take ? query_tlast : port_reference) & (query_hold | (fence_count >= 4'd7));

  assign waiting_next = waiting_count + 4'(reference_take) - 4'(query_started);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      waiting_count <= 4'd0;
      query_waiting <= 1'b0;
    end else begin
      waiting_count <= waiting_next;
      query_waiting <= waiting_next != 4'd0;
    end
  end

  // Fences of the queries in flight, from beat 0 to the last result beat. They and the
  // hold below read a copy of the counts one cycle late, which keeps the new loads off
  // the counters' paths from the fill port. A late copy only holds fills up to a beat
  // early.
  always_ff @(posedge clk) begin
    fill_count_copy <= fill_count;
  end

  for (genvar entry = 0; entry < FENCES; entry++) begin : g_fence
    always_ff @(posedge clk) begin
      if (reference_take & (fence_write == 3'(entry))) begin
        fence[entry] <= fill_count_copy;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      done <= 1'b0;
      fence_write <= 3'd0;
      fence_read <= 3'd0;
      fence_count <= 4'd0;
    end else begin
      done <= query_done;
      if (reference_take) begin
        fence_write <= fence_write + 3'd1;
      end
      if (done) begin
        fence_read <= fence_read + 3'd1;
      end
      fence_count <= fence_count + 4'(reference_take) - 4'(done);
    end
  end

  assign oldest = fence[fence_read];

  // A slice compares its written count with a fence modulo 256 and reads a fence that
  // it has passed by more than 240 beats as not passed, so fills stop 224 beats ahead of
  // the oldest fence in flight.
  for (genvar slice = 0; slice < 4; slice++) begin : g_fill_hold
    logic [7:0] lead;

    assign lead = fill_count_copy[8*slice +: 8] - oldest[8*slice +: 8];

    always_ff @(posedge clk) begin
      if (core_reset) begin
        fill_hold[slice] <= 1'b0;
      end else begin
        fill_hold[slice] <= (fence_count != 4'd0) & (lead[7:5] == 3'b111);
      end
    end
  end

  // The skid is held in reset until the front end holds a configuration. This keeps
  // query_tready low from the skid's own flop. cfg_valid falls only with core_reset,
  // when the skid is empty anyway.
  assign skid_reset = core_reset | ~cfg_valid;

  dru_skid #(
    .WIDTH (161)
  ) u_skid (
    .clk       (clk),
    .reset     (skid_reset),
    .in_valid  (query_tvalid),
    .in_data   ({fill_count, query_tlast, query_tdata}),
    .in_ready  (query_tready),
    .in_stop   (block_next),
    .out_valid (query_valid),
    .out_data  ({query_fill_count, query_last, query_data}),
    .out_ready (query_ready)
  );

endmodule
