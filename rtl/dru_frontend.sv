// Mordenite-DRU front end.
// Queries enter through a skid and are framed by count. Beat 0 sets the reference point,
// offset beats are mapped to window coordinates as they arrive, and logit beats go
// through the softmax, and the results land in the head's slot. A head's first operand
// beat waits until its slice has a free slot and is close to running out of samples.
// Ready heads issue one sample a cycle with their coefficients.
module dru_frontend (
  input  logic                           clk,
  input  logic                           ring_clk,
  input  logic                           core_reset,
  input  logic                           ring_reset,
  input  logic                           core_reset_ring,
  input  logic                           ring_reset_core,
  input  logic                           scan_en,
  input  logic [1:0]                     scan_in,
  output logic [1:0]                     scan_out,
  input  logic [7:0]                     ring_in_data,
  input  logic                           ring_in_valid,
  input  logic                           ring_in_last,
  output logic                           ring_in_ready,
  output logic [7:0]                     ring_out_data,
  output logic                           ring_out_valid,
  output logic                           ring_out_last,
  input  logic                           ring_out_ready,
  input  logic [127:0]                   query_data,
  input  logic                           query_valid,
  input  logic                           query_last,
  output logic                           query_ready,
  input  logic [31:0]                    query_fill_count,
  output logic                           query_hold,
  output logic                           query_started,
  input  logic                           query_waiting,
  output logic                           cfg_valid,
  output logic [3:0]                     coef_valid,
  output logic [dru_pkg::COEF_WIDTH-1:0] coef_data,
  input  logic [3:0]                     coef_credit
);

  logic         reset;
  logic         ring_reset_local;
  logic         input_reset;
  logic         query_valid_last;
  logic         query_busy_last;
  logic         query_busy;
  logic         query_took;
  logic         skid_held;
  logic         spare_before;
  logic         skid_valid;
  logic         spare_valid;
  logic         skid_load;
  logic         skid_pop;
  logic         skid_clk;
  logic [160:0] skid_data;
  logic         spare_clk;
  logic [160:0] spare_data;

  logic [5:0]   beat_index;
  logic [2:0]   head;
  logic [2:0]   head_beat;
  logic [2:0]   head_slot;
  logic         filling;
  logic         dropping;
  logic         at_reference;
  logic         at_head_start;
  logic         beat_present;
  logic         beat_allowed;
  logic         beat_take;
  logic         beat_last;
  logic         drop_take;
  logic         early_last;
  logic         missing_last;
  logic         query_taken;
  logic         fence_clk;
  logic [31:0]  fence;

  logic [127:0] lane_value;
  logic [127:0] lane_fixed;
  logic         offset_valid;
  logic         logit_low_valid;
  logic         logit_high_valid;
  logic [1:0]   beat_level;
  logic [2:0]   beat_slot;

  logic         coord_valid;
  logic [1:0]   coord_level;
  logic [2:0]   coord_slot;
  logic [87:0]  coord;
  logic [3:0]   clamped;
  logic         map_busy;
  logic         base_pending;
  logic         clamp_valid;
  logic [3:0]   clamp_flags;

  logic         exp_valid;
  logic [2:0]   exp_slot;
  logic [1:0]   exp_level;
  logic [63:0]  exp_data;
  logic         sum_valid;
  logic [2:0]   sum_slot;
  logic [19:0]  sum_value;

  logic [2:0]   admit_slot;
  logic [3:0]   admit_ready;
  logic [3:0]   credit;
  logic [3:0]   read_bank;
  logic [15:0]  read_position;
  logic [151:0] read_sample;
  logic [31:0]  read_fence;
  logic [159:0] sum_store;

  logic         reg_write;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wdata;
  logic [31:0]  reg_rdata;
  logic         core_safe;
  logic         core_pending;
  logic [2:0]   pending_age;
  logic         reference_waiting;
  logic         unused_core_load;
  logic         config_loaded;
  logic         config_idle;
  logic         core_clear;
  logic [127:0] core_config;
  logic [127:0] core_status;

  logic [2:0]   sticky;
  logic [2:0]   sticky_event;
  logic [31:0]  query_count;
  logic [31:0]  clamp_count;
  logic [2:0]   clamp_increment;
  logic [31:0]  issue_count;
  logic         unused_scan_in;

  // Both core-side resets pass a flop before their fan-out, because a port has only 30% of
  // the period on our side. Every control register therefore restarts with the slices', one
  // cycle after the top's own logic. A slice returns credits only for samples it was sent,
  // so the counts still agree when both sides leave reset.
  always_ff @(posedge clk) begin
    reset <= core_reset;
    ring_reset_local <= ring_reset_core;
  end

  // Query input stage, a two-entry skid held in reset until a configuration is loaded.
  // The spare register takes the port data whenever it is empty, so query_valid drives
  // no wide enable, and query_valid itself only enters a flop. The occupancy of the two
  // entries follows from the transfer seen one cycle later and from flops loaded by the
  // consumer side. The ready flop holds the complement, because the kit's scan flops
  // only have an inverted output. It falls after any cycle in which the spare could have
  // filled, which costs a ready cycle only while the skid is stalled.
  always_ff @(posedge clk) begin
    input_reset <= reset | ~config_loaded;
    query_valid_last <= query_valid;
    query_busy_last <= query_busy | input_reset;
  end

  assign query_took = query_valid_last & ~query_busy_last;
  assign skid_valid = skid_held | spare_before | query_took;
  assign spare_valid = skid_held & (spare_before | query_took);
  assign skid_load = skid_pop | ~skid_valid;

  always_ff @(posedge clk) begin
    if (input_reset) begin
      query_busy <= 1'b1;
      skid_held <= 1'b0;
      spare_before <= 1'b0;
    end else begin
      query_busy <= ~skid_load & (spare_valid | ~query_busy);
      skid_held <= ~skid_load;
      spare_before <= spare_valid;
    end
  end

  assign query_ready = ~query_busy;

  dru_clock_gate u_cg_skid (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gclk        (skid_clk)
  );

  dru_clock_gate u_cg_spare (
    .clk         (clk),
    .enable      (~spare_valid),
    .test_enable (scan_en),
    .gclk        (spare_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= spare_valid ? spare_data : {query_fill_count, query_last, query_data};
  end

  always_ff @(posedge spare_clk) begin
    spare_data <= {query_fill_count, query_last, query_data};
  end

  // framing
  assign at_reference = beat_index == 6'd0;
  assign at_head_start = ~at_reference & (head_beat == 3'd0);
  assign beat_present = filling | (skid_valid & ~dropping);
  assign beat_allowed = at_reference | ~at_head_start | (admit_ready[head[1:0]] & ~base_pending);
  assign beat_take = beat_present & beat_allowed;
  assign beat_last = ~filling & skid_data[128];
  assign drop_take = dropping & skid_valid;
  assign skid_pop = (beat_take & ~filling) | drop_take;

  assign early_last = beat_take & beat_last & (beat_index != 6'd48);
  assign missing_last = beat_take & ~filling & ~skid_data[128] & (beat_index == 6'd48);
  assign query_taken = beat_take & at_reference;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_index <= 6'd0;
      head <= 3'd0;
      head_beat <= 3'd0;
      filling <= 1'b0;
      dropping <= 1'b0;
    end else begin
      if (drop_take & skid_data[128]) begin
        dropping <= 1'b0;
      end
      if (beat_take) begin
        if (beat_index == 6'd48) begin
          beat_index <= 6'd0;
          filling <= 1'b0;
          dropping <= missing_last;
        end else begin
          beat_index <= beat_index + 6'd1;
          filling <= filling | beat_last;
        end
        if (!at_reference) begin
          if (head_beat == 3'd5) begin
            head_beat <= 3'd0;
            head <= head + 3'd1;
          end else begin
            head_beat <= head_beat + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_take & at_head_start) begin
      head_slot <= admit_slot;
    end
  end

  dru_clock_gate u_cg_fence (
    .clk         (clk),
    .enable      (query_taken),
    .test_enable (scan_en),
    .gclk        (fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    fence <= skid_data[160:129];
  end

  // operand lanes
  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    dru_bf16_fix #(
      .FRAC  (8),
      .WIDTH (16),
      .LOW   (-32768),
      .HIGH  (32767)
    ) u_fix (
      .value (skid_data[16*lane +: 16]),
      .fixed (lane_value[16*lane +: 16])
    );
  end

  // After an early TLAST the rest of the query is made up here, as beats of +0.0.
  always_ff @(posedge clk) begin
    lane_fixed <= filling ? 128'd0 : lane_value;
    beat_level <= head_beat[1:0];
    beat_slot <= at_head_start ? admit_slot : head_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      offset_valid <= 1'b0;
      logit_low_valid <= 1'b0;
      logit_high_valid <= 1'b0;
    end else begin
      offset_valid <= beat_take & ~at_reference & (head_beat < 3'd4);
      logit_low_valid <= beat_take & ~at_reference & (head_beat == 3'd4);
      logit_high_valid <= beat_take & ~at_reference & (head_beat == 3'd5);
    end
  end

  // window mapping
  dru_frontend_map u_map (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .reference_valid (query_taken),
    .reference_data  (skid_data[31:0]),
    .geometry        (core_config),
    .select_level    (head_beat[1:0]),
    .offset_fixed    (lane_fixed),
    .coord           (coord),
    .clamped         (clamped),
    .base_pending    (base_pending),
    .busy            (map_busy)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      coord_valid <= 1'b0;
      clamp_valid <= 1'b0;
    end else begin
      coord_valid <= offset_valid;
      clamp_valid <= coord_valid;
    end
  end

  always_ff @(posedge clk) begin
    coord_level <= beat_level;
    coord_slot <= beat_slot;
    clamp_flags <= clamped;
  end

  // softmax
  dru_frontend_softmax u_softmax (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .beat_logits (skid_data[127:0]),
    .beat_fill   (filling),
    .low_valid   (logit_low_valid),
    .high_valid  (logit_high_valid),
    .high_slot   (beat_slot),
    .logits      (lane_fixed),
    .write_valid (exp_valid),
    .write_slot  (exp_slot),
    .write_level (exp_level),
    .write_exp   (exp_data),
    .sum_valid   (sum_valid),
    .sum_slot    (sum_slot),
    .sum_value   (sum_value)
  );

  // head slots
  dru_frontend_slots u_slots (
    .clk           (clk),
    .scan_en       (scan_en),
    .coord_valid   (coord_valid),
    .coord_slot    (coord_slot),
    .coord_level   (coord_level),
    .coord_data    (coord),
    .coord_fence   (fence[8*coord_slot[1:0] +: 8]),
    .exp_valid     (exp_valid),
    .exp_slot      (exp_slot),
    .exp_level     (exp_level),
    .exp_data      (exp_data),
    .sum_valid     (sum_valid),
    .sum_slot      (sum_slot),
    .sum_value     (sum_value),
    .read_bank     (read_bank),
    .read_position (read_position),
    .read_sample   (read_sample),
    .read_fence    (read_fence),
    .sum_store     (sum_store)
  );

  // issue
  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 4'd0;
    end else begin
      credit <= coef_credit;
    end
  end

  dru_frontend_issue u_issue (
    .clk           (clk),
    .reset         (reset),
    .admit_valid   (beat_take & at_head_start),
    .admit_head    (head),
    .admit_slot    (admit_slot),
    .admit_ready   (admit_ready),
    .exp_valid     (exp_valid),
    .exp_slot      (exp_slot),
    .exp_level     (exp_level),
    .sum_valid     (sum_valid),
    .sum_slot      (sum_slot),
    .sum_value     (sum_value),
    .credit        (credit),
    .read_bank     (read_bank),
    .read_position (read_position),
    .read_sample   (read_sample),
    .read_fence    (read_fence),
    .sum_store     (sum_store),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data)
  );

  // Status counters. CLEAR restarts each count from the events of the load cycle, so no
  // event is lost between the snapshot and the restart.
  assign sticky_event = {clamp_valid & (clamp_flags != 4'd0), missing_last, early_last};
  assign clamp_increment = clamp_valid ? 3'(clamp_flags[0]) + 3'(clamp_flags[1]) + 3'(clamp_flags[2]) + 3'(clamp_flags[3]) : 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      sticky <= 3'd0;
      query_count <= 32'd0;
      clamp_count <= 32'd0;
      issue_count <= 32'd0;
    end else if (core_clear) begin
      sticky <= sticky_event;
      query_count <= 32'(query_taken);
      clamp_count <= 32'(clamp_increment);
      issue_count <= 32'(coef_valid != 4'd0);
    end else begin
      sticky <= sticky | sticky_event;
      query_count <= query_count + 32'(query_taken);
      clamp_count <= clamp_count + 32'(clamp_increment);
      issue_count <= issue_count + 32'(coef_valid != 4'd0);
    end
  end

  assign core_status = {issue_count, clamp_count, query_count, 29'd0, sticky};

  // Transfer hold. The top stops beat 0 at its port two cycles after a transfer becomes
  // pending, and reports the beats 0 that it took and we have not yet framed one cycle
  // late, which we register again. A transfer therefore waits for four cycles of pending
  // and then for a query boundary with no taken beat 0 left in the skids, so a query taken
  // before the hold is mapped with the configuration it was taken under.
  always_ff @(posedge clk) begin
    if (reset) begin
      query_hold <= 1'b0;
      query_started <= 1'b0;
      reference_waiting <= 1'b0;
      pending_age <= 3'd0;
    end else begin
      query_hold <= core_pending;
      query_started <= query_taken;
      reference_waiting <= query_waiting;
      pending_age <= core_pending ? {pending_age[1:0], 1'b1} : 3'd0;
    end
  end

  // A transfer waits for a query boundary with every offset beat mapped and counted.
  assign core_safe = at_reference & ~filling & ~offset_valid & ~coord_valid & ~clamp_valid & ~map_busy
                   & pending_age[2] & ~reference_waiting;

  // ring node 1
  dru_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .reset     (ring_reset),
    .node_id   (3'd1),
    .in_data   (ring_in_data),
    .in_valid  (ring_in_valid),
    .in_last   (ring_in_last),
    .in_ready  (ring_in_ready),
    .out_data  (ring_out_data),
    .out_valid (ring_out_valid),
    .out_last  (ring_out_last),
    .out_ready (ring_out_ready),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  dru_ring_regs #(
    .HAS_CONFIG (1'b1)
  ) u_ring_regs (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .node_id           (3'd1),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .core_reset        (reset),
    .ring_reset_core   (ring_reset_local),
    .core_safe         (core_safe),
    .core_pending      (core_pending),
    .core_load         (unused_core_load),
    .core_clear        (core_clear),
    .core_config_valid (config_loaded),
    .core_config       (core_config),
    .core_status       (core_status)
  );

  // The loaded flag reaches the port one cycle late through a flop of its own, in
  // complement like query_ready, so that it can sit next to its pin. The skid leaves
  // reset one cycle after the flag, so query_ready still rises after cfg_valid.
  always_ff @(posedge clk) begin
    config_idle <= ~config_loaded;
  end

  assign cfg_valid = ~config_idle;

  // scan chains are stitched later
  assign scan_out = 2'd0;
  assign unused_scan_in = ^scan_in;

endmodule
