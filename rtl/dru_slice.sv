// Mordenite-DRU slice partition.
// The slice owns heads slice_id and slice_id + 4. It takes samples with their corner
// coefficients from the front end, reads the four bilinear corners of two samples at a
// time from its sixteen feature macros, accumulates the weighted features of each head
// and returns each finished head as four BF16 result beats. Fill beats for its heads are
// written into the macros between the reads.
module dru_slice (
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
  input  logic [1:0]                     slice_id,
  input  logic                           coef_valid,
  input  logic [dru_pkg::COEF_WIDTH-1:0] coef_data,
  output logic                           coef_credit,
  input  logic                           fill_valid,
  input  logic [255:0]                   fill_data,
  input  logic [10:0]                    fill_user,
  output logic                           fill_ready,
  output logic                           result_valid,
  output logic [127:0]                   result_data,
  output logic [2:0]                     result_head,
  output logic                           result_last,
  input  logic                           result_ready
);

  localparam int LANES = dru_pkg::LANES;
  localparam int GROUP_BITS = $clog2(dru_pkg::CYCLES_PER_SAMPLE);

  logic                  reset;
  logic                  reset_from_ring;
  logic [2:0]            node_id;

  logic                  reg_write;
  logic [7:0]            reg_addr;
  logic [31:0]           reg_wdata;
  logic [31:0]           reg_rdata;
  logic                  core_pending;
  logic                  core_load;
  logic                  core_clear;
  logic                  core_config_valid;
  logic [127:0]          core_config;
  logic [127:0]          core_status;

  logic [7:0]            written_count;
  logic                  retire;
  logic [1:0]            slot_release;
  logic                  read_active;
  logic [GROUP_BITS-1:0] read_group;
  logic [15:0]           read_enable;
  logic [127:0]          read_address;
  logic [3:0]            level_busy;
  logic                  pair_slot;
  logic                  pair_first;
  logic                  pair_last;
  logic [3:0]            pair_levels;
  logic [127:0]          pair_coef;
  logic                  head_start;
  logic                  head_slot;
  logic [19:0]           head_esum;
  logic [3:0]            slot_head_low;
  logic                  pair_start;
  logic                  fence_wait;

  logic [15:0]           write_a;
  logic [15:0]           write_select_a;
  logic [7:0]            write_address_a;
  logic [31:0]           write_data_a;
  logic [15:0]           write_b;
  logic [7:0]            write_address_b;
  logic [31:0]           write_data_b;
  logic [511:0]          rdata;

  logic                  head_done;
  logic                  head_end;
  logic                  head_done_slot;
  logic                  scale_read;
  logic                  scale_slot;
  logic [GROUP_BITS-1:0] scale_group;
  logic [LANES*31-1:0]   scale_data;
  logic [LANES*31-1:0]   accumulate_data;
  logic [31:0]           slot_quotient;
  logic [5:0]            slot_offset;
  logic                  head_sent;

  logic                  event_pair;
  logic                  event_retire;
  logic                  event_fence_wait;
  logic [31:0]           samples_processed;
  logic [31:0]           beats_written;
  logic [31:0]           fence_wait_cycles;
  logic [31:0]           heads_completed;

  // Scan chains are stitched by the flow.
  assign scan_out = 2'b00;

  // The core resets arrive late in the cycle and reach hundreds of registers, so each
  // takes one more stage here. The slice then leaves reset with the front end, one cycle
  // after the top's own logic. Nothing reaches it in that cycle, since fill_ready is still 0
  // and the front end sends no sample before its own configuration load.
  always_ff @(posedge clk) begin
    reset <= core_reset;
    reset_from_ring <= ring_reset_core;
  end

  // slice_id is static and timed on clk, so the ring side takes its own copy.
  always_ff @(posedge ring_clk) begin
    node_id <= 3'd2 + {1'b0, slice_id};
  end

  // register ring
  dru_ring_node u_ring_node (
    .ring_clk  (ring_clk),
    .reset     (ring_reset),
    .node_id   (node_id),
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
    .HAS_CONFIG (1'b0)
  ) u_ring_regs (
    .ring_clk          (ring_clk),
    .ring_reset        (ring_reset),
    .core_reset_ring   (core_reset_ring),
    .node_id           (node_id),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .clk               (clk),
    .core_reset        (reset),
    .ring_reset_core   (reset_from_ring),
    .core_safe         (1'b1),
    .core_pending      (core_pending),
    .core_load         (core_load),
    .core_clear        (core_clear),
    .core_config_valid (core_config_valid),
    .core_config       (core_config),
    .core_status       (core_status)
  );

  // queue and pair scheduler
  dru_slice_schedule u_schedule (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .coef_valid    (coef_valid),
    .coef_data     (coef_data),
    .coef_credit   (coef_credit),
    .written_count (written_count),
    .slot_release  (slot_release),
    .read_active   (read_active),
    .read_group    (read_group),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .level_busy    (level_busy),
    .pair_slot     (pair_slot),
    .pair_first    (pair_first),
    .pair_last     (pair_last),
    .pair_levels   (pair_levels),
    .pair_coef     (pair_coef),
    .head_start    (head_start),
    .head_slot     (head_slot),
    .head_esum     (head_esum),
    .slot_head_low (slot_head_low),
    .pair_start    (pair_start),
    .fence_wait    (fence_wait)
  );

  // fill engine
  dru_slice_fill u_fill (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .fill_valid      (fill_valid),
    .fill_data       (fill_data),
    .fill_position   ({fill_user[10], fill_user[7:0]}),
    .fill_ready      (fill_ready),
    .level_busy      (level_busy),
    .write_a         (write_a),
    .write_select_a  (write_select_a),
    .write_address_a (write_address_a),
    .write_data_a    (write_data_a),
    .write_b         (write_b),
    .write_address_b (write_address_b),
    .write_data_b    (write_data_b),
    .written_count   (written_count),
    .retire          (retire)
  );

  // feature macros
  dru_slice_banks u_banks (
    .clk             (clk),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .write_a         (write_a),
    .write_select_a  (write_select_a),
    .write_address_a (write_address_a),
    .write_data_a    (write_data_a),
    .write_b         (write_b),
    .write_address_b (write_address_b),
    .write_data_b    (write_data_b),
    .rdata           (rdata)
  );

  // multiply and accumulate
  dru_slice_datapath u_datapath (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .read_active    (read_active),
    .read_group     (read_group),
    .pair_slot      (pair_slot),
    .pair_first     (pair_first),
    .pair_last      (pair_last),
    .pair_levels    (pair_levels),
    .pair_coef      (pair_coef),
    .rdata          (rdata),
    .head_done      (head_done),
    .head_end       (head_end),
    .head_done_slot (head_done_slot),
    .accumulate_data (accumulate_data),
    .scale_read     (scale_read),
    .scale_slot     (scale_slot),
    .scale_group    (scale_group),
    .scale_data     (scale_data)
  );

  // normalization factor per accumulator slot
  generate
    for (genvar slot = 0; slot < 2; slot++) begin : g_divider
      dru_slice_divider u_divider (
        .clk             (clk),
        .reset           (reset),
        .load            (head_start & (head_slot == 1'(slot))),
        .esum            (head_esum),
        .quotient        (slot_quotient[16*slot +: 16]),
        .exponent_offset (slot_offset[3*slot +: 3])
      );
    end
  endgenerate

  // scaling and results
  dru_slice_scale u_scale (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .head_done      (head_done),
    .head_end       (head_end),
    .head_done_slot (head_done_slot),
    .slot_head_low  (slot_head_low),
    .slot_quotient  (slot_quotient),
    .slot_offset    (slot_offset),
    .accumulate_data (accumulate_data),
    .scale_read     (scale_read),
    .scale_slot     (scale_slot),
    .scale_group    (scale_group),
    .scale_data     (scale_data),
    .slot_release   (slot_release),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_head    (result_head),
    .result_last    (result_last),
    .result_ready   (result_ready),
    .head_sent      (head_sent)
  );

  // Status events are registered first, as head_sent already is in the scaler. A counter
  // cleared by a transfer keeps the event of the cycle in which it is cleared.
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pair <= 1'b0;
      event_retire <= 1'b0;
      event_fence_wait <= 1'b0;
    end else begin
      event_pair <= pair_start;
      event_retire <= retire;
      event_fence_wait <= fence_wait;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      samples_processed <= 32'd0;
      beats_written <= 32'd0;
      fence_wait_cycles <= 32'd0;
      heads_completed <= 32'd0;
    end else if (core_clear) begin
      samples_processed <= {30'd0, event_pair, 1'b0};
      beats_written <= {31'd0, event_retire};
      fence_wait_cycles <= {31'd0, event_fence_wait};
      heads_completed <= {31'd0, head_sent};
    end else begin
      samples_processed <= samples_processed + {30'd0, event_pair, 1'b0};
      beats_written <= beats_written + {31'd0, event_retire};
      fence_wait_cycles <= fence_wait_cycles + {31'd0, event_fence_wait};
      heads_completed <= heads_completed + {31'd0, head_sent};
    end
  end

  assign core_status = {heads_completed, fence_wait_cycles, beats_written, samples_processed};

  logic unused_signals;
  assign unused_signals = ^{scan_in, fill_user[9:8], core_pending, core_load, core_config_valid, core_config};

endmodule
