// Fill engine of the slice.
// Beats wait in a four-entry buffer and are written eight words each into the macro of
// their position. Only the two oldest beats write, one word a cycle each, in levels the
// running pair does not read and never both into one macro, so a later beat to the same
// position always lands after the earlier one. Beats retire in order, and written_count
// counts retired beats for the pair scheduler's fence.
module dru_slice_fill (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fill_valid,
  input  logic [255:0] fill_data,
  input  logic [8:0]   fill_position,
  output logic         fill_ready,

  input  logic [3:0]   level_busy,

  output logic [15:0]  write_a,
  output logic [15:0]  write_select_a,
  output logic [7:0]   write_address_a,
  output logic [31:0]  write_data_a,
  output logic [15:0]  write_b,
  output logic [7:0]   write_address_b,
  output logic [31:0]  write_data_b,

  output logic [7:0]   written_count,
  output logic         retire
);

  logic [255:0] beat_data [0:3];
  logic [8:0]   beat_position [0:3];

  logic [3:0]   beat_word [0:3];
  logic [31:0]  beat_next_word [0:3];
  logic [1:0]   buffer_write;
  logic [3:0]   read_a;
  logic [3:0]   read_b;
  logic [15:0]  beat_macro [0:3];
  logic [2:0]   buffer_count;
  logic [2:0]   count_next;
  logic         accept;
  logic         accepted;
  logic         fill_blocked;

  logic         valid_a;
  logic         valid_b;
  logic [8:0]   position_a;
  logic [8:0]   position_b;
  logic [3:0]   word_a;
  logic [3:0]   word_b;
  logic [3:0]   macro_a;
  logic [3:0]   macro_b;
  logic         go_a;
  logic         go_b;

  // The port flop holds the complement, which the kit's scan flops drive without an
  // inverter.
  assign fill_ready = ~fill_blocked;
  assign accept = fill_valid & fill_ready;

  // buffer
  generate
    for (genvar entry = 0; entry < 4; entry++) begin : g_entry
      logic         entry_clk;
      logic [255:0] data;
      logic [8:0]   position;

      dru_clock_gate u_cg_entry (
        .clk         (clk),
        .enable      (fill_ready & (buffer_write == 2'(entry))),
        .test_enable (scan_en),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= fill_data;
        position <= fill_position;
      end

      assign beat_data[entry] = data;
      assign beat_position[entry] = position;
      // the entry's macro, one-hot, decoded from the held position
      assign beat_macro[entry] = 16'd1 << {position[7:6], position[3], position[0]};
    end
  endgenerate

  // fill_valid arrives late in the cycle, so it reaches only fill_ready and accepted. The
  // next free entry takes the bus in every cycle that fill_ready is 1, whether or not a
  // beat is there, and a beat is counted a cycle after it is written. fill_ready stays 0
  // in that cycle, so the slice takes at most every other beat.
  assign count_next = buffer_count + {2'd0, accepted} - {2'd0, retire};

  always_ff @(posedge clk) begin
    if (reset) begin
      accepted <= 1'b0;
      buffer_write <= 2'd0;
      read_a <= 4'b0001;
      read_b <= 4'b0010;
      buffer_count <= 3'd0;
      fill_blocked <= 1'b1;
    end else begin
      accepted <= accept;
      if (accepted) begin
        buffer_write <= buffer_write + 2'd1;
      end
      if (retire) begin
        read_a <= {read_a[2:0], read_a[3]};
        read_b <= {read_b[2:0], read_b[3]};
      end
      buffer_count <= count_next;
      fill_blocked <= accept | count_next[2];
    end
  end

  // two oldest beats
  // The read pointer is one-hot (read_a marks the oldest entry, read_b the one after it)
  // and picks the entries by AND-OR selects: on the slice of commit 7f3df7d the decode of
  // a binary pointer in front of the word mux took 0.44 ns of the path into the bank
  // registers' write data, which missed setup by 20 ps at SS.
  assign valid_a = buffer_count != 3'd0;
  assign valid_b = buffer_count[2] | buffer_count[1];

  logic [31:0] data_a;
  logic [31:0] data_b;
  logic [15:0] select_a;
  always_comb begin
    position_a = 9'd0;
    position_b = 9'd0;
    word_a = 4'd0;
    word_b = 4'd0;
    data_a = 32'd0;
    data_b = 32'd0;
    select_a = 16'd0;
    for (int entry = 0; entry < 4; entry++) begin
      position_a |= {9{read_a[entry]}} & beat_position[entry];
      position_b |= {9{read_b[entry]}} & beat_position[entry];
      word_a |= {4{read_a[entry]}} & beat_word[entry];
      word_b |= {4{read_b[entry]}} & beat_word[entry];
      data_a |= {32{read_a[entry]}} & beat_next_word[entry];
      data_b |= {32{read_b[entry]}} & beat_next_word[entry];
      select_a |= {16{read_a[entry]}} & beat_macro[entry];
    end
  end

  // position {head[2], level, y, x}; the macro is {level, y[0], x[0]}
  assign macro_a = {position_a[7:6], position_a[3], position_a[0]};
  assign macro_b = {position_b[7:6], position_b[3], position_b[0]};

  assign go_a = valid_a & ~word_a[3] & ~level_busy[position_a[7:6]];
  assign go_b = valid_b & ~word_b[3] & ~level_busy[position_b[7:6]] & (macro_b != macro_a);

  assign write_a = go_a ? 16'd1 << macro_a : 16'd0;
  assign write_b = go_b ? 16'd1 << macro_b : 16'd0;
  assign write_select_a = select_a;
  assign write_address_a = {position_a[8], position_a[5:4], position_a[2:1], word_a[2:0]};
  assign write_address_b = {position_b[8], position_b[5:4], position_b[2:1], word_b[2:0]};
  assign write_data_a = data_a;
  assign write_data_b = data_b;

  // The oldest beat retires with its last word, or at once if it finished while second.
  assign retire = valid_a & (word_a[3] | (go_a & (word_a[2:0] == 3'd7)));

  // word progress
  // Each entry also holds the word that it writes next (beat_next_word), picked from its
  // beat as its word count moves. On the slice of commit 5004b54 the word mux behind the
  // count took 0.36 ns of the path into the bank registers' write data, which missed setup
  // by 53 ps at placement. An entry's data register is never written while it holds a
  // beat, so the held word stays the one that the count points at.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 4; entry++) begin
      if (accepted & (buffer_write == 2'(entry))) begin
        beat_word[entry] <= 4'd0;
        beat_next_word[entry] <= beat_data[entry][31:0];
      end else if ((go_a & read_a[entry]) | (go_b & read_b[entry])) begin
        beat_word[entry] <= beat_word[entry] + 4'd1;
        beat_next_word[entry] <= beat_data[entry][32*(3'(beat_word[entry][2:0] + 3'd1)) +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      written_count <= 8'd0;
    end else if (retire) begin
      written_count <= written_count + 8'd1;
    end
  end

endmodule
