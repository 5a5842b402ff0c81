// Fill port stage and router.
// Fill beats enter a skid at the pins and move to one bus register shared by the four
// slices, with a valid for the slice that owns the beat's head (fill_tuser[9:8]). The
// beat stays on the bus until its slice takes it, and a slice without room holds back
// the whole fill stream, as does a slice whose fill_hold is set.
module dru_top_fill_router (
  input  logic         clk,
  input  logic         core_reset,
  input  logic [255:0] fill_tdata,
  input  logic [10:0]  fill_tuser,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  output logic [255:0] fill_data,
  output logic [10:0]  fill_user,
  output logic [3:0]   fill_valid,
  input  logic [3:0]   fill_ready,
  input  logic [3:0]   fill_hold
);

  logic [255:0] beat_data;
  logic [10:0]  beat_user;
  logic         beat_valid;
  logic         beat_ready;
  logic         bus_taken;
  logic         bus_free;
  logic         beat_held;
  logic         beat_move;

  // port skid
  dru_skid #(
    .WIDTH (267)
  ) u_skid (
    .clk       (clk),
    .reset     (core_reset),
    .in_valid  (fill_tvalid),
    .in_data   ({fill_tuser, fill_tdata}),
    .in_ready  (fill_tready),
    .in_stop   (1'b0),
    .out_valid (beat_valid),
    .out_data  ({beat_user, beat_data}),
    .out_ready (beat_ready)
  );

  // bus register
  assign bus_taken = |(fill_valid & fill_ready);
  assign bus_free = ~(|fill_valid) | bus_taken;
  assign beat_held = fill_hold[beat_user[9:8]];
  assign beat_move = beat_valid & ~beat_held;
  assign beat_ready = bus_free & ~beat_held;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      fill_valid <= 4'd0;
    end else if (bus_free) begin
      fill_valid <= beat_move ? 4'd1 << beat_user[9:8] : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_move & bus_free) begin
      fill_data <= beat_data;
      fill_user <= beat_user;
    end
  end

endmodule
