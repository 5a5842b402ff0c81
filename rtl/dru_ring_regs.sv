// Common node registers and the ring-to-core transfer.
// The ring side holds ID, CONTROL, STATE, SCRATCH and, in the front end, GEOMETRY. A SYNC
// copies GEOMETRY into a transfer register and raises a request; the core side waits for
// its safe point, loads the copy and captures its status in one cycle, and acknowledges.
// Both sides reset on both resets, so a reset of either domain abandons a transfer cleanly.
module dru_ring_regs #(
  parameter bit HAS_CONFIG = 1'b0
) (
  input  logic         ring_clk,
  input  logic         ring_reset,
  input  logic         core_reset_ring,
  input  logic [2:0]   node_id,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         clk,
  input  logic         core_reset,
  input  logic         ring_reset_core,
  input  logic         core_safe,
  output logic         core_pending,
  output logic         core_load,
  output logic         core_clear,
  output logic         core_config_valid,
  output logic [127:0] core_config,
  input  logic [127:0] core_status
);

  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATE = 8'h02;
  localparam logic [7:0] ADDR_SCRATCH = 8'h03;
  localparam logic [5:0] ADDR_GEOMETRY = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h08;
  localparam logic [31:0] GEOMETRY_RESET = 32'h0000_0808;

  logic         handshake_reset_ring;
  logic         handshake_reset_core;
  logic [31:0]  scratch;
  logic [127:0] geometry;
  logic [127:0] transfer_config;
  logic         transfer_clear;
  logic         sync_wanted;
  logic         clear_wanted;
  logic         request;
  logic         acknowledge_ring;
  logic         loaded_ring;
  logic         snapshot_valid;
  logic         dropped;
  logic         busy;
  logic         request_start;
  logic         request_core;
  logic         request_seen_low;
  logic         acknowledge;
  logic [127:0] snapshot;

  assign handshake_reset_ring = ring_reset | core_reset_ring;
  assign handshake_reset_core = core_reset | ring_reset_core;

  // ring registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      scratch <= 32'd0;
    end else if (reg_write & (reg_addr == ADDR_SCRATCH)) begin
      scratch <= reg_wdata;
    end
  end

  generate
    if (HAS_CONFIG) begin : g_geometry
      for (genvar level = 0; level < 4; level++) begin : g_level
        always_ff @(posedge ring_clk) begin
          if (ring_reset) begin
            geometry[32*level +: 32] <= GEOMETRY_RESET;
          end else if (reg_write & (reg_addr == {ADDR_GEOMETRY, 2'(level)})) begin
            geometry[32*level +: 32] <= reg_wdata;
          end
        end
      end
    end else begin : g_no_geometry
      assign geometry = 128'd0;
    end
  endgenerate

  // transfer, ring side
  dru_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_ring)
  );

  generate
    if (HAS_CONFIG) begin : g_loaded_sync
      dru_sync u_loaded_sync (
        .clk (ring_clk),
        .d   (core_config_valid),
        .q   (loaded_ring)
      );
    end else begin : g_loaded_tie
      assign loaded_ring = 1'b1;
    end
  endgenerate

  assign busy = sync_wanted | request | acknowledge_ring;
  assign request_start = ~request & ~acknowledge_ring & (sync_wanted | ~loaded_ring);

  always_ff @(posedge ring_clk) begin
    if (handshake_reset_ring) begin
      sync_wanted <= 1'b0;
      clear_wanted <= 1'b0;
      request <= 1'b0;
      snapshot_valid <= 1'b0;
    end else begin
      if (reg_write & (reg_addr == ADDR_CONTROL) & reg_wdata[0] & ~busy) begin
        sync_wanted <= 1'b1;
        clear_wanted <= reg_wdata[1];
      end else if (request_start) begin
        sync_wanted <= 1'b0;
        clear_wanted <= 1'b0;
      end
      if (request_start) begin
        request <= 1'b1;
      end else if (acknowledge_ring) begin
        request <= 1'b0;
      end
      if (request & acknowledge_ring) begin
        snapshot_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      dropped <= 1'b0;
    end else if (reg_write & (reg_addr == ADDR_CONTROL) & reg_wdata[0] & busy) begin
      dropped <= 1'b1;
    end else if (reg_write & (reg_addr == ADDR_STATE) & reg_wdata[2]) begin
      dropped <= 1'b0;
    end
  end

  // The clear flag is not reset, so that it stays still while a reset of the ring side
  // reaches the core side, which may still load in those few cycles.
  always_ff @(posedge ring_clk) begin
    if (request_start) begin
      transfer_clear <= clear_wanted & sync_wanted;
    end
  end

  // read data
  always_comb begin
    reg_rdata = 32'd0;
    case (reg_addr[7:2])
      6'h00: begin
        case (reg_addr[1:0])
          2'd0: reg_rdata = {16'h4452, 8'(dru_pkg::LANES), 5'd0, node_id};
          2'd2: reg_rdata = {29'd0, dropped, loaded_ring, busy};
          2'd3: reg_rdata = scratch;
          default: ;
        endcase
      end
      ADDR_GEOMETRY: reg_rdata = geometry[32*reg_addr[1:0] +: 32];
      ADDR_STATUS: begin
        // The snapshot belongs to the core clock; it is read only while no transfer can change it.
        if (snapshot_valid & ~busy) begin
          reg_rdata = snapshot[32*reg_addr[1:0] +: 32];
        end
      end
      default: ;
    endcase
  end

  // transfer, core side
  dru_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_core)
  );

  // After a reset of either side the core waits to see the request low before it takes
  // one, because a request that a ring reset abandons falls on the core side only some
  // cycles after the reset, and loading it then would repeat its load and clear.
  always_ff @(posedge clk) begin
    if (handshake_reset_core) begin
      request_seen_low <= 1'b0;
    end else if (~request_core) begin
      request_seen_low <= 1'b1;
    end
  end

  assign core_pending = request_core & ~acknowledge & request_seen_low;
  assign core_load = core_pending & core_safe;
  assign core_clear = core_load & transfer_clear;

  always_ff @(posedge clk) begin
    if (handshake_reset_core) begin
      acknowledge <= 1'b0;
    end else if (core_load) begin
      acknowledge <= 1'b1;
    end else if (~request_core) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (core_load) begin
      snapshot <= core_status;
    end
  end

  generate
    if (HAS_CONFIG) begin : g_core_config
      always_ff @(posedge ring_clk) begin
        if (request_start) begin
          transfer_config <= geometry;
        end
      end

      always_ff @(posedge clk) begin
        if (core_reset) begin
          core_config_valid <= 1'b0;
          core_config <= 128'd0;
        end else if (core_load) begin
          core_config_valid <= 1'b1;
          core_config <= transfer_config;
        end
      end
    end else begin : g_no_core_config
      assign transfer_config = 128'd0;
      assign core_config_valid = 1'b1;
      assign core_config = 128'd0;
    end
  endgenerate

endmodule
