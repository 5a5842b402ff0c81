// Result merge onto the result port.
// Heads finish in query order, and head h comes from slice h mod 4. The merge serves the
// slices in strict rotation 0, 1, 2, 3 and moves on after the slice's fourth beat of a head.
// Beats go through a skid at the pins, which gives a registered output and full
// throughput while result_tready is high.
module dru_top_result_merge (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [511:0] slice_result_data,
  input  logic [11:0]  slice_result_head,
  input  logic [3:0]   slice_result_valid,
  input  logic [3:0]   slice_result_last,
  output logic [3:0]   slice_result_ready,
  output logic [127:0] result_tdata,
  output logic [2:0]   result_tuser,
  output logic         result_tvalid,
  output logic         result_tlast,
  input  logic         result_tready
);

  logic [1:0]   turn;
  logic [127:0] pick_data;
  logic [2:0]   pick_head;
  logic         pick_valid;
  logic         pick_last;
  logic         merge_ready;

  // slice in turn
  assign pick_data = slice_result_data[128*turn +: 128];
  assign pick_head = slice_result_head[3*turn +: 3];
  assign pick_valid = slice_result_valid[turn];
  assign pick_last = slice_result_last[turn];

  assign slice_result_ready = merge_ready ? 4'd1 << turn : 4'd0;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      turn <= 2'd0;
    end else if (pick_valid & merge_ready & pick_last) begin
      turn <= turn + 2'd1;
    end
  end

  // The port's tuser and tlast are cleared in reset, so no control output is unknown
  // before the first result.
  dru_skid #(
    .WIDTH      (132),
    .CLEAR_DATA (1'b1)
  ) u_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (pick_valid),
    .in_data   ({pick_last & (pick_head == 3'd7), pick_head, pick_data}),
    .in_ready  (merge_ready),
    .in_stop   (1'b0),
    .out_valid (result_tvalid),
    .out_data  ({result_tlast, result_tuser, result_tdata}),
    .out_ready (result_tready)
  );

endmodule
