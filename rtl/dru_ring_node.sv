// Register ring node: byte stream, packet framing and register access.
// Bytes pass through an input skid and an output skid. The node counts the bytes of
// each packet, marks the header of a packet to its own number with the hit bit, puts
// the register value into the data bytes of a read and writes the register at the end
// of a well-formed write. A packet of the wrong length is passed on and does nothing.
module dru_ring_node (
  input  logic        ring_clk,
  input  logic        reset,
  input  logic [2:0]  node_id,
  input  logic [7:0]  in_data,
  input  logic        in_valid,
  input  logic        in_last,
  output logic        in_ready,
  output logic [7:0]  out_data,
  output logic        out_valid,
  output logic        out_last,
  input  logic        out_ready,
  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata
);

  localparam logic [2:0] BYTE_HEADER = 3'd0;
  localparam logic [2:0] BYTE_ADDRESS = 3'd1;
  localparam logic [2:0] BYTE_DATA0 = 3'd2;
  localparam logic [2:0] BYTE_DATA3 = 3'd5;
  localparam logic [2:0] BYTE_EXTRA = 3'd6;

  logic [7:0]  byte_data;
  logic        byte_last;
  logic        byte_valid;
  logic        byte_take;
  logic        pass_ready;
  logic [7:0]  pass_data;
  logic [2:0]  byte_count;
  logic        packet_match;
  logic        packet_write;
  logic [31:8] read_word;

  // input skid
  dru_skid #(
    .WIDTH (9)
  ) u_in_skid (
    .clk       (ring_clk),
    .reset     (reset),
    .in_valid  (in_valid),
    .in_data   ({in_last, in_data}),
    .in_ready  (in_ready),
    .in_stop   (1'b0),
    .out_valid (byte_valid),
    .out_data  ({byte_last, byte_data}),
    .out_ready (pass_ready)
  );

  assign byte_take = byte_valid & pass_ready;

  // byte count and packet state
  always_ff @(posedge ring_clk) begin
    if (reset) begin
      byte_count <= BYTE_HEADER;
      packet_match <= 1'b0;
      packet_write <= 1'b0;
    end else if (byte_take) begin
      if (byte_last) begin
        byte_count <= BYTE_HEADER;
      end else if (byte_count != BYTE_EXTRA) begin
        byte_count <= byte_count + 3'd1;
      end
      if (byte_count == BYTE_HEADER) begin
        packet_match <= byte_data[2:0] == node_id;
        packet_write <= byte_data[7];
      end
    end
  end

  // address and write data
  always_ff @(posedge ring_clk) begin
    if (byte_take) begin
      if (byte_count == BYTE_ADDRESS) begin
        reg_addr <= byte_data;
      end
      case (byte_count)
        3'd2: reg_wdata[7:0] <= byte_data;
        3'd3: reg_wdata[15:8] <= byte_data;
        3'd4: reg_wdata[23:16] <= byte_data;
        3'd5: reg_wdata[31:24] <= byte_data;
        default: ;
      endcase
      if (byte_count == BYTE_DATA0) begin
        read_word <= reg_rdata[31:8];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (reset) begin
      reg_write <= 1'b0;
    end else begin
      reg_write <= byte_take & byte_last & (byte_count == BYTE_DATA3) & packet_match & packet_write;
    end
  end

  // outgoing byte
  always_comb begin
    pass_data = byte_data;
    if (byte_count == BYTE_HEADER) begin
      if (byte_data[2:0] == node_id) begin
        pass_data = byte_data | 8'h40;
      end
    end else if (packet_match & ~packet_write) begin
      case (byte_count)
        3'd2: pass_data = reg_rdata[7:0];
        3'd3: pass_data = read_word[15:8];
        3'd4: pass_data = read_word[23:16];
        3'd5: pass_data = read_word[31:24];
        default: ;
      endcase
    end
  end

  // output skid
  dru_skid #(
    .WIDTH (9)
  ) u_out_skid (
    .clk       (ring_clk),
    .reset     (reset),
    .in_valid  (byte_valid),
    .in_data   ({byte_last, pass_data}),
    .in_ready  (pass_ready),
    .in_stop   (1'b0),
    .out_valid (out_valid),
    .out_data  ({out_last, out_data}),
    .out_ready (out_ready)
  );

endmodule
