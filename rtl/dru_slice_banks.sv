// Sixteen feature macros of the slice with their input registers
module dru_slice_banks (
  input  logic         clk,

  input  logic [15:0]  read_enable,
  input  logic [127:0] read_address,

  input  logic [15:0]  write_a,
  input  logic [15:0]  write_select_a,
  input  logic [7:0]   write_address_a,
  input  logic [31:0]  write_data_a,
  input  logic [15:0]  write_b,
  input  logic [7:0]   write_address_b,
  input  logic [31:0]  write_data_b,

  output logic [511:0] rdata
);

  // Macro m holds level m/4 at parity m%4. Its input flops drive the macro pins directly,
  // and the scheduler never reads and writes one macro in the same cycle. The fill engine
  // never writes one macro from both of its beats, so the write data and address pick
  // beat a by macro number alone (write_select_a, one-hot from the fill engine), which
  // keeps the go decisions off the mux selects.
  generate
    for (genvar m = 0; m < 16; m++) begin : g_macro
      logic        ce;
      logic        we;
      logic [7:0]  addr;
      logic [31:0] wdata;

      always_ff @(posedge clk) begin
        ce <= read_enable[m] | write_a[m] | write_b[m];
        we <= write_a[m] | write_b[m];
        if (read_enable[m]) begin
          addr <= read_address[8*m +: 8];
        end else if (write_select_a[m]) begin
          addr <= write_address_a;
        end else begin
          addr <= write_address_b;
        end
      end

      // The write data register takes an enable, not a clock gate: a gate sits high in the
      // clock tree, and its enable would lose the gated branch's insertion delay.
      always_ff @(posedge clk) begin
        if (write_a[m] | write_b[m]) begin
          wdata <= write_select_a[m] ? write_data_a : write_data_b;
        end
      end

      dru_sram_256x32 u_sram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (addr),
        .wdata (wdata),
        .rdata (rdata[32*m +: 32])
      );
    end
  endgenerate

endmodule
