// Slot control, admission, credits and sample issue.
// Each slice has two slots used in turn, with an admission bank and an issue bank. A
// slot is ready once its level 0 exponentials are written, and issue takes one sample a
// cycle, round robin among the slices whose issue slot is ready and which hold a credit.
// The grant and the slot read share a cycle, and the coefficients take three more.
module dru_frontend_issue (
  input  logic         clk,
  input  logic         reset,
  input  logic         admit_valid,
  input  logic [2:0]   admit_head,
  output logic [2:0]   admit_slot,
  output logic [3:0]   admit_ready,
  input  logic         exp_valid,
  input  logic [2:0]   exp_slot,
  input  logic [1:0]   exp_level,
  input  logic         sum_valid,
  input  logic [2:0]   sum_slot,
  input  logic [19:0]  sum_value,
  input  logic [3:0]   credit,
  output logic [3:0]   read_bank,
  output logic [15:0]  read_position,
  input  logic [151:0] read_sample,
  input  logic [31:0]  read_fence,
  input  logic [159:0] sum_store,
  output logic [3:0]   coef_valid,
  output logic [104:0] coef_data
);

  // Admission rule. The work of a slice is its samples still to issue at SAMPLE_CYCLES
  // each (4 at four lanes, 8 at two) plus a backlog, which adds SAMPLE_CYCLES for every
  // sample granted and counts down each cycle. The backlog models the slice at full rate
  // without waiting for credits, whose return time belongs to the slice. A grant moves
  // SAMPLE_CYCLES from the samples to the backlog, so the work itself only grows by a
  // head's 16 samples on admission and falls by one each cycle the backlog is not empty.
  //
  // A head admitted in cycle 0 has its first sample granted in cycle 13 (five more operand
  // beats, the maximum in 1, the exponentials in 5, the write in 1). That sample reaches
  // the slice in cycle 19 (coefficients 3, the output register and the two bus stages in
  // the top), the second one in cycle 20, and the first pair can start in cycle 22. A
  // granted sample reaches the slice about 7 cycles before the slice can start it, so the
  // slice runs dry about 7 cycles after its work reaches 0. We admit at a work of at most
  // 22 - 7 = 15 cycles. The new head then starts 0 to 3 cycles after the slice's previous
  // pair ends, which leaves the slice no gap and keeps the head's wait inside the 4 cycles
  // the latency budget allows.
  localparam int SAMPLE_CYCLES = dru_pkg::CYCLES_PER_SAMPLE / 2;
  localparam int ADMIT_LEAD = 15;
  localparam logic [8:0] HEAD_WORK = 9'(16 * SAMPLE_CYCLES);

  logic [7:0]   occupied;
  logic [7:0]   ready;
  logic [7:0]   head_high;
  logic [15:0]  position;
  logic [3:0]   admit_bank;
  logic [3:0]   issue_bank;
  logic [15:0]  credit_count;
  logic [35:0]  work;
  logic [27:0]  backlog;
  logic [1:0]   last_grant;
  logic [3:0]   eligible;
  logic [3:0]   final_sample;
  logic         grant_valid;
  logic [1:0]   grant;
  logic [2:0]   grant_slot;
  logic [3:0]   grant_position;
  logic [3:0]   issue_valid;
  logic [37:0]  issue_sample;
  logic [14:0]  issue_side;
  logic [2:0]   issue_slot;
  logic [3:0]   first_valid;
  logic [2:0]   first_slot;
  logic [3:0]   second_valid;
  logic [2:0]   second_slot;
  logic [19:0]  second_sum;
  logic [3:0]   coef_idle;

  // admission
  assign admit_slot = {admit_bank[admit_head[1:0]], admit_head[1:0]};

  // candidates, one position counter per slice for its issue slot
  for (genvar slice = 0; slice < 4; slice++) begin : g_candidate
    assign read_bank[slice] = issue_bank[slice];
    assign read_position[4*slice +: 4] = position[4*slice +: 4];
    assign final_sample[slice] = position[4*slice +: 4] == 4'd15;
    assign eligible[slice] = ready[{issue_bank[slice], 2'(slice)}] & (credit_count[4*slice +: 4] != 4'd0);
  end

  // round robin, starting after the last grant
  always_comb begin
    grant_valid = 1'b0;
    grant = 2'd0;
    for (int offset = 1; offset <= 4; offset++) begin
      if (!grant_valid && eligible[2'(last_grant + 2'(offset))]) begin
        grant_valid = 1'b1;
        grant = 2'(last_grant + 2'(offset));
      end
    end
  end

  assign grant_slot = {issue_bank[grant], grant};
  assign grant_position = position[4*grant +: 4];

  // slot state
  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 8'd0;
      ready <= 8'd0;
      position <= 16'd0;
      admit_bank <= 4'd0;
      issue_bank <= 4'd0;
      last_grant <= 2'd3;
    end else begin
      if (admit_valid) begin
        occupied[admit_slot] <= 1'b1;
        admit_bank[admit_head[1:0]] <= ~admit_bank[admit_head[1:0]];
      end
      // The other levels follow one a cycle, so they are written before the level-order
      // issue of one sample a cycle can reach them.
      if (exp_valid & (exp_level == 2'd0)) begin
        ready[exp_slot] <= 1'b1;
      end
      if (grant_valid) begin
        for (int slice = 0; slice < 4; slice++) begin
          if (grant == 2'(slice)) begin
            position[4*slice +: 4] <= grant_position + 4'd1;
          end
        end
        last_grant <= grant;
        if (final_sample[grant]) begin
          occupied[grant_slot] <= 1'b0;
          ready[grant_slot] <= 1'b0;
          issue_bank[grant] <= ~issue_bank[grant];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (admit_valid) begin
      head_high[admit_slot] <= admit_head[2];
    end
  end

  // Credits, the backlog and the work. The admission flag looks at the slot that the
  // next head would take after this cycle, and it comes from a flop.
  for (genvar slice = 0; slice < 4; slice++) begin : g_credit
    logic       taken;
    logic       admitted;
    logic       draining;
    logic       work_low;
    logic       freed;
    logic [2:0] next_slot;

    assign taken = grant_valid & (grant == 2'(slice));
    assign admitted = admit_valid & (admit_head[1:0] == 2'(slice));
    assign draining = backlog[7*slice +: 7] != 7'd0;
    assign work_low = work[9*slice +: 9] <= 9'(ADMIT_LEAD) + 9'(draining);
    assign next_slot = {admit_bank[slice], 2'(slice)};
    assign freed = taken & final_sample[slice] & (issue_bank[slice] == admit_bank[slice]);

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[4*slice +: 4] <= 4'd8;
        work[9*slice +: 9] <= 9'd0;
        backlog[7*slice +: 7] <= 7'd0;
        admit_ready[slice] <= 1'b0;
      end else begin
        credit_count[4*slice +: 4] <= credit_count[4*slice +: 4] - 4'(taken) + 4'(credit[slice]);
        work[9*slice +: 9] <= work[9*slice +: 9] - 9'(draining) + (admitted ? HEAD_WORK : 9'd0);
        backlog[7*slice +: 7] <= backlog[7*slice +: 7] - 7'(draining) + (taken ? 7'(SAMPLE_CYCLES) : 7'd0);
        admit_ready[slice] <= ~admitted & work_low & (~occupied[next_slot] | freed);
      end
    end
  end

  // Issue valids. The output flops hold the complement, like the coefficient register.
  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 4'd0;
      first_valid <= 4'd0;
      second_valid <= 4'd0;
      coef_idle <= 4'hf;
    end else begin
      issue_valid <= grant_valid ? 4'(1) << grant : 4'd0;
      first_valid <= issue_valid;
      second_valid <= first_valid;
      coef_idle <= ~second_valid;
    end
  end

  assign coef_valid = ~coef_idle;

  // issue register, loaded every cycle and used only with its valid

  always_ff @(posedge clk) begin
    issue_sample <= read_sample[38*grant +: 38];
    issue_side <= {read_fence[8*grant +: 8], final_sample[grant], grant_position == 4'd0,
                   head_high[grant_slot], grant, grant_position[1:0]};
    issue_slot <= grant_slot;
    first_slot <= issue_slot;
    second_slot <= first_slot;
  end

  // The first sample can reach the output stage in the cycle its esum is written.
  assign second_sum = (sum_valid & (sum_slot == second_slot)) ? sum_value : sum_store[20*second_slot +: 20];

  dru_frontend_coef u_coef (
    .clk    (clk),
    .sample (issue_sample),
    .side   (issue_side),
    .sum    (second_sum),
    .coef   (coef_data)
  );

endmodule
