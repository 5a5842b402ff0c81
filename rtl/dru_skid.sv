// Two-entry skid buffer with registered ready; in_stop holds ready low in the next cycle
module dru_skid #(
  parameter int WIDTH = 8,
  parameter bit CLEAR_DATA = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  input  logic             in_stop,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             in_take;
  logic             main_load;
  logic             spare_next;

  assign in_take = in_valid & in_ready;
  assign main_load = out_ready | ~out_valid;
  assign spare_next = main_load ? 1'b0 : (spare_valid | in_take);

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_load) begin
        out_valid <= spare_valid | in_take;
      end
      spare_valid <= spare_next;
      in_ready <= ~spare_next & ~in_stop;
    end
  end

  // Data enables do not depend on in_valid, which at a port arrives late in the cycle.
  // A port skid with CLEAR_DATA loads only with a beat instead, so its outputs stay known.
  always_ff @(posedge clk) begin
    if (CLEAR_DATA & reset) begin
      out_data <= '0;
    end else if (main_load & (~CLEAR_DATA | spare_valid | in_take)) begin
      out_data <= spare_valid ? spare_data : in_data;
    end
    if (~main_load & in_ready) begin
      spare_data <= in_data;
    end
  end

endmodule
