// Mordenite-DRU top level.
// The top holds the front end and four slices, and joins them with registered paths
// only: the query and fill port stages, the fill router, the coefficient bus and its
// credits, the result merge, ring node 0 with the ring's port stages, and the reset
// synchronizers. Every stream port meets a skid next to its pins.
module dru_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic [127:0] query_tdata,
  input  logic         query_tvalid,
  input  logic         query_tlast,
  output logic         query_tready,
  input  logic [255:0] fill_tdata,
  input  logic [10:0]  fill_tuser,
  input  logic         fill_tvalid,
  output logic         fill_tready,
  output logic [127:0] result_tdata,
  output logic [2:0]   result_tuser,
  output logic         result_tvalid,
  output logic         result_tlast,
  input  logic         result_tready,
  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_valid,
  input  logic         ring_in_last,
  output logic         ring_in_ready,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_valid,
  output logic         ring_out_last,
  input  logic         ring_out_ready,
  input  logic         scan_en,
  input  logic [5:0]   scan_in,
  output logic [5:0]   scan_out
);

  localparam int COEF_WIDTH = dru_pkg::COEF_WIDTH;

  logic                  core_reset;
  logic                  ring_reset;
  logic                  core_reset_ring;
  logic                  ring_reset_core;

  logic [127:0]          query_data;
  logic                  query_valid;
  logic                  query_last;
  logic                  query_ready;
  logic [31:0]           query_fill_count;
  logic                  query_hold;
  logic                  query_started;
  logic                  query_waiting;
  logic                  cfg_valid;

  logic [255:0]          fill_data;
  logic [10:0]           fill_user;
  logic [3:0]            fill_valid;
  logic [3:0]            fill_ready;
  logic [3:0]            fill_hold;

  logic [COEF_WIDTH-1:0] frontend_coef_data;
  logic [3:0]            frontend_coef_valid;
  logic [3:0]            frontend_coef_credit;
  logic [COEF_WIDTH-1:0] slice_coef_data;
  logic [3:0]            slice_coef_valid;
  logic [3:0]            slice_coef_credit;

  logic [511:0]          slice_result_data;
  logic [11:0]           slice_result_head;
  logic [3:0]            slice_result_valid;
  logic [3:0]            slice_result_last;
  logic [3:0]            slice_result_ready;

  // Hop 0 enters node 0 and hop k leaves node k-1 (hop 6 leaves slice 3).
  logic [8*7-1:0]        hop_data;
  logic [6:0]            hop_valid;
  logic [6:0]            hop_last;
  logic [6:0]            hop_ready;

  // ring_clk scan chain
  logic [4:0]            ring_scan;

  // resets
  dru_top_resets u_resets (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core)
  );

  // query port
  dru_top_query_in u_query_in (
    .clk              (clk),
    .core_reset       (core_reset),
    .query_tdata      (query_tdata),
    .query_tvalid     (query_tvalid),
    .query_tlast      (query_tlast),
    .query_tready     (query_tready),
    .fill_accept      (fill_tvalid & fill_tready),
    .fill_slice       (fill_tuser[9:8]),
    .fill_hold        (fill_hold),
    .query_done       (result_tvalid & result_tready & result_tlast),
    .cfg_valid        (cfg_valid),
    .query_hold       (query_hold),
    .query_started    (query_started),
    .query_waiting    (query_waiting),
    .query_data       (query_data),
    .query_valid      (query_valid),
    .query_last       (query_last),
    .query_fill_count (query_fill_count),
    .query_ready      (query_ready)
  );

  // fill port
  dru_top_fill_router u_fill_router (
    .clk         (clk),
    .core_reset  (core_reset),
    .fill_tdata  (fill_tdata),
    .fill_tuser  (fill_tuser),
    .fill_tvalid (fill_tvalid),
    .fill_tready (fill_tready),
    .fill_data   (fill_data),
    .fill_user   (fill_user),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_hold   (fill_hold)
  );

  // coefficient bus
  dru_top_coef_bus u_coef_bus (
    .clk                  (clk),
    .core_reset           (core_reset),
    .frontend_coef_data   (frontend_coef_data),
    .frontend_coef_valid  (frontend_coef_valid),
    .frontend_coef_credit (frontend_coef_credit),
    .slice_coef_data      (slice_coef_data),
    .slice_coef_valid     (slice_coef_valid),
    .slice_coef_credit    (slice_coef_credit)
  );

  // result port
  dru_top_result_merge u_result_merge (
    .clk                (clk),
    .core_reset         (core_reset),
    .slice_result_data  (slice_result_data),
    .slice_result_head  (slice_result_head),
    .slice_result_valid (slice_result_valid),
    .slice_result_last  (slice_result_last),
    .slice_result_ready (slice_result_ready),
    .result_tdata       (result_tdata),
    .result_tuser       (result_tuser),
    .result_tvalid      (result_tvalid),
    .result_tlast       (result_tlast),
    .result_tready      (result_tready)
  );

  // ring input stage
  dru_skid #(
    .WIDTH (9)
  ) u_ring_in_skid (
    .clk       (ring_clk),
    .reset     (ring_reset),
    .in_valid  (ring_in_valid),
    .in_data   ({ring_in_last, ring_in_data}),
    .in_ready  (ring_in_ready),
    .in_stop   (1'b0),
    .out_valid (hop_valid[0]),
    .out_data  ({hop_last[0], hop_data[7:0]}),
    .out_ready (hop_ready[0])
  );

  // node 0 and counters
  dru_top_status u_status (
    .ring_clk        (ring_clk),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .clk             (clk),
    .core_reset      (core_reset),
    .ring_reset_core (ring_reset_core),
    .ring_in_data    (hop_data[7:0]),
    .ring_in_valid   (hop_valid[0]),
    .ring_in_last    (hop_last[0]),
    .ring_in_ready   (hop_ready[0]),
    .ring_out_data   (hop_data[15:8]),
    .ring_out_valid  (hop_valid[1]),
    .ring_out_last   (hop_last[1]),
    .ring_out_ready  (hop_ready[1]),
    .result_beat     (result_tvalid & result_tready),
    .fill_beat       (fill_tvalid & fill_tready),
    .query_done      (result_tvalid & result_tready & result_tlast)
  );

  // front end
  dru_frontend u_frontend (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .core_reset       (core_reset),
    .ring_reset       (ring_reset),
    .core_reset_ring  (core_reset_ring),
    .ring_reset_core  (ring_reset_core),
    .scan_en          (scan_en),
    .scan_in          ({scan_in[5], scan_in[0]}),
    .scan_out         ({ring_scan[0], scan_out[0]}),
    .ring_in_data     (hop_data[15:8]),
    .ring_in_valid    (hop_valid[1]),
    .ring_in_last     (hop_last[1]),
    .ring_in_ready    (hop_ready[1]),
    .ring_out_data    (hop_data[23:16]),
    .ring_out_valid   (hop_valid[2]),
    .ring_out_last    (hop_last[2]),
    .ring_out_ready   (hop_ready[2]),
    .query_data       (query_data),
    .query_valid      (query_valid),
    .query_last       (query_last),
    .query_ready      (query_ready),
    .query_fill_count (query_fill_count),
    .query_hold       (query_hold),
    .query_started    (query_started),
    .query_waiting    (query_waiting),
    .cfg_valid        (cfg_valid),
    .coef_valid       (frontend_coef_valid),
    .coef_data        (frontend_coef_data),
    .coef_credit      (frontend_coef_credit)
  );

  // slices
  dru_slice u_slice0 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[0], scan_in[1]}),
    .scan_out        ({ring_scan[1], scan_out[1]}),
    .ring_in_data    (hop_data[23:16]),
    .ring_in_valid   (hop_valid[2]),
    .ring_in_last    (hop_last[2]),
    .ring_in_ready   (hop_ready[2]),
    .ring_out_data   (hop_data[31:24]),
    .ring_out_valid  (hop_valid[3]),
    .ring_out_last   (hop_last[3]),
    .ring_out_ready  (hop_ready[3]),
    .slice_id        (2'd0),
    .coef_valid      (slice_coef_valid[0]),
    .coef_data       (slice_coef_data),
    .coef_credit     (slice_coef_credit[0]),
    .fill_valid      (fill_valid[0]),
    .fill_data       (fill_data),
    .fill_user       (fill_user),
    .fill_ready      (fill_ready[0]),
    .result_valid    (slice_result_valid[0]),
    .result_data     (slice_result_data[127:0]),
    .result_head     (slice_result_head[2:0]),
    .result_last     (slice_result_last[0]),
    .result_ready    (slice_result_ready[0])
  );

  dru_slice u_slice1 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[1], scan_in[2]}),
    .scan_out        ({ring_scan[2], scan_out[2]}),
    .ring_in_data    (hop_data[31:24]),
    .ring_in_valid   (hop_valid[3]),
    .ring_in_last    (hop_last[3]),
    .ring_in_ready   (hop_ready[3]),
    .ring_out_data   (hop_data[39:32]),
    .ring_out_valid  (hop_valid[4]),
    .ring_out_last   (hop_last[4]),
    .ring_out_ready  (hop_ready[4]),
    .slice_id        (2'd1),
    .coef_valid      (slice_coef_valid[1]),
    .coef_data       (slice_coef_data),
    .coef_credit     (slice_coef_credit[1]),
    .fill_valid      (fill_valid[1]),
    .fill_data       (fill_data),
    .fill_user       (fill_user),
    .fill_ready      (fill_ready[1]),
    .result_valid    (slice_result_valid[1]),
    .result_data     (slice_result_data[255:128]),
    .result_head     (slice_result_head[5:3]),
    .result_last     (slice_result_last[1]),
    .result_ready    (slice_result_ready[1])
  );

  dru_slice u_slice2 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[2], scan_in[3]}),
    .scan_out        ({ring_scan[3], scan_out[3]}),
    .ring_in_data    (hop_data[39:32]),
    .ring_in_valid   (hop_valid[4]),
    .ring_in_last    (hop_last[4]),
    .ring_in_ready   (hop_ready[4]),
    .ring_out_data   (hop_data[47:40]),
    .ring_out_valid  (hop_valid[5]),
    .ring_out_last   (hop_last[5]),
    .ring_out_ready  (hop_ready[5]),
    .slice_id        (2'd2),
    .coef_valid      (slice_coef_valid[2]),
    .coef_data       (slice_coef_data),
    .coef_credit     (slice_coef_credit[2]),
    .fill_valid      (fill_valid[2]),
    .fill_data       (fill_data),
    .fill_user       (fill_user),
    .fill_ready      (fill_ready[2]),
    .result_valid    (slice_result_valid[2]),
    .result_data     (slice_result_data[383:256]),
    .result_head     (slice_result_head[8:6]),
    .result_last     (slice_result_last[2]),
    .result_ready    (slice_result_ready[2])
  );

  dru_slice u_slice3 (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .core_reset      (core_reset),
    .ring_reset      (ring_reset),
    .core_reset_ring (core_reset_ring),
    .ring_reset_core (ring_reset_core),
    .scan_en         (scan_en),
    .scan_in         ({ring_scan[3], scan_in[4]}),
    .scan_out        ({ring_scan[4], scan_out[4]}),
    .ring_in_data    (hop_data[47:40]),
    .ring_in_valid   (hop_valid[5]),
    .ring_in_last    (hop_last[5]),
    .ring_in_ready   (hop_ready[5]),
    .ring_out_data   (hop_data[55:48]),
    .ring_out_valid  (hop_valid[6]),
    .ring_out_last   (hop_last[6]),
    .ring_out_ready  (hop_ready[6]),
    .slice_id        (2'd3),
    .coef_valid      (slice_coef_valid[3]),
    .coef_data       (slice_coef_data),
    .coef_credit     (slice_coef_credit[3]),
    .fill_valid      (fill_valid[3]),
    .fill_data       (fill_data),
    .fill_user       (fill_user),
    .fill_ready      (fill_ready[3]),
    .result_valid    (slice_result_valid[3]),
    .result_data     (slice_result_data[511:384]),
    .result_head     (slice_result_head[11:9]),
    .result_last     (slice_result_last[3]),
    .result_ready    (slice_result_ready[3])
  );

  // ring closing stage
  dru_skid #(
    .WIDTH      (9),
    .CLEAR_DATA (1'b1)
  ) u_ring_out_skid (
    .clk       (ring_clk),
    .reset     (ring_reset),
    .in_valid  (hop_valid[6]),
    .in_data   ({hop_last[6], hop_data[55:48]}),
    .in_ready  (hop_ready[6]),
    .in_stop   (1'b0),
    .out_valid (ring_out_valid),
    .out_data  ({ring_out_last, ring_out_data}),
    .out_ready (ring_out_ready)
  );

  assign scan_out[5] = ring_scan[4];

endmodule
