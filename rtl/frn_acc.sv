// Sum of one force component over all lanes and all cycles of a particle.
// Each lane's magnitude enters a carry-save tree complemented when negative,
// and the count of negative lanes supplies the missing +1s and the sign
// extension. The tree takes two stages, then a one-cycle loop adds its pair
// to an 83-bit running sum (64 bits and 19 guard bits) that restarts from
// zero after a close. In the cycle after a close the loop register holds
// the closing sum, which we test and present as the result.
module frn_acc #(
  parameter int NUM_LANES = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_se,
  input  logic [NUM_LANES-1:0]    in_valid,
  input  logic [NUM_LANES*64-1:0] in_magnitude,
  input  logic [NUM_LANES-1:0]    in_negative,
  input  logic [NUM_LANES-1:0]    in_flag,
  input  logic [NUM_LANES*8-1:0]  in_fp_exp,
  input  logic [NUM_LANES-1:0]    in_inf_nan,
  input  logic                    close,
  output logic                    result_valid,
  output logic [63:0]             result_sum,
  output logic                    result_flag,
  output logic [7:0]              result_emax,
  output logic [4:0]              result_excess,
  output logic                    result_inf_nan
);

  // The tree is built for six rows; missing lanes read as zero
  localparam int ROWS = 6;

  logic [63:0] row [ROWS];
  logic [7:0]  flagged_exp [ROWS];
  logic [ROWS-1:0] negative;

  for (genvar i = 0; i < ROWS; i++) begin : g_row
    if (i < NUM_LANES) begin : g_lane
      assign negative[i] = in_valid[i] && in_negative[i];
      assign row[i] = in_valid[i] ? (in_magnitude[64*i +: 64] ^ {64{in_negative[i]}}) : 64'd0;
      assign flagged_exp[i] = (in_valid[i] && in_flag[i]) ? in_fp_exp[8*i +: 8] : 8'd0;
    end else begin : g_pad
      assign negative[i] = 1'b0;
      assign row[i] = 64'd0;
      assign flagged_exp[i] = 8'd0;
    end
  end

  // Count of negative lanes
  logic [2:0] negative_count;

  always_comb begin
    negative_count = 3'd0;
    for (int i = 0; i < ROWS; i++) begin
      negative_count = negative_count + {2'd0, negative[i]};
    end
  end

  // Largest exponent of a flagged operand, first by pairs
  logic [7:0] pair_max [3];

  for (genvar i = 0; i < 3; i++) begin : g_pair
    assign pair_max[i] = (flagged_exp[2*i] > flagged_exp[2*i+1]) ? flagged_exp[2*i] : flagged_exp[2*i+1];
  end

  // Tree levels 1 and 2
  logic [63:0] first_sum;
  logic [64:0] first_carry;
  logic [63:0] second_sum;
  logic [63:0] second_majority;
  logic [64:0] third_sum;
  logic [63:0] third_majority;

  assign first_sum = row[0] ^ row[1] ^ row[2];
  assign first_carry = {(row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2]), 1'b0};
  assign second_sum = row[3] ^ row[4] ^ row[5];
  assign second_majority = (row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5]);

  // The majority's bit 64 would need two of three top bits, and only the carry has one
  assign third_sum = {1'b0, first_sum} ^ first_carry ^ {1'b0, second_sum};
  assign third_majority = (first_sum & first_carry[63:0])
                        | (first_sum & second_sum)
                        | (first_carry[63:0] & second_sum);

  // Stage 1 register
  logic        tree_enable;
  logic        stage1_clk;
  logic        stage1_valid;
  logic        stage1_close;
  logic [64:0] stage1_sum;
  logic [63:0] stage1_carry;
  logic [63:0] stage1_rest;
  logic [2:0]  stage1_count;
  logic        stage1_flag;
  logic        stage1_inf_nan;
  logic [7:0]  stage1_pair_max [3];

  assign tree_enable = |in_valid;

  frn_icg u_stage1_icg (
    .clk         (clk),
    .enable      (tree_enable),
    .test_enable (test_se),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_sum     <= '0;
      stage1_carry   <= '0;
      stage1_count   <= '0;
      stage1_flag    <= 1'b0;
      stage1_inf_nan <= 1'b0;
      stage1_pair_max[0] <= '0;
      stage1_pair_max[1] <= '0;
    end else begin
      stage1_sum     <= third_sum;
      stage1_carry   <= third_majority;
      stage1_count   <= negative_count;
      stage1_flag    <= |(in_valid & in_flag);
      stage1_inf_nan <= |(in_valid & in_inf_nan);
      stage1_pair_max[0] <= pair_max[0];
      stage1_pair_max[1] <= pair_max[1];
    end
  end

  // With four lanes or fewer the fifth and sixth rows are zero, so we keep no register for them
  if (NUM_LANES > 4) begin : g_upper_rows
    logic [63:0] rest;
    logic [7:0]  upper_max;

    always_ff @(posedge stage1_clk or negedge rst_n) begin
      if (!rst_n) begin
        rest      <= '0;
        upper_max <= '0;
      end else begin
        rest      <= second_majority;
        upper_max <= pair_max[2];
      end
    end

    assign stage1_rest = rest;
    assign stage1_pair_max[2] = upper_max;
  end else begin : g_no_upper_rows
    assign stage1_rest = 64'd0;
    assign stage1_pair_max[2] = 8'd0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_close <= 1'b0;
    end else begin
      stage1_valid <= tree_enable;
      stage1_close <= close;
    end
  end

  // Tree levels 3 and 4
  logic [64:0] level3_x;
  logic [64:0] level3_y;
  logic [64:0] level3_z;
  logic [64:0] fourth_sum;
  logic [65:0] fourth_carry;
  logic [65:0] fifth_sum;
  logic [65:0] fifth_majority;
  logic [3:0]  upper;

  assign level3_x = stage1_sum;
  assign level3_y = {stage1_carry, 1'b0};
  assign level3_z = {stage1_rest, 1'b0};

  assign fourth_sum = level3_x ^ level3_y ^ level3_z;
  assign fourth_carry = {(level3_x & level3_y) | (level3_x & level3_z) | (level3_y & level3_z), 1'b0};

  assign fifth_sum = {1'b0, fourth_sum} ^ fourth_carry ^ {63'd0, stage1_count};
  assign fifth_majority = ({1'b0, fourth_sum} & fourth_carry)
                        | ({1'b0, fourth_sum} & {63'd0, stage1_count})
                        | (fourth_carry & {63'd0, stage1_count});

  // Every complemented lane reads 2^64 too high, so we take the count back off at bit 64
  assign upper = {2'b00, fifth_sum[65:64]} - {1'b0, stage1_count};

  // Largest flagged exponent of the cycle
  logic [7:0] quad_max;
  logic [7:0] cycle_emax;

  assign quad_max = (stage1_pair_max[0] > stage1_pair_max[1]) ? stage1_pair_max[0] : stage1_pair_max[1];
  assign cycle_emax = (quad_max > stage1_pair_max[2]) ? quad_max : stage1_pair_max[2];

  // Stage 2 register
  logic        stage2_clk;
  logic        stage2_valid;
  logic        stage2_close;
  logic [67:0] stage2_sum;
  logic [65:0] stage2_carry;
  logic        stage2_flag;
  logic        stage2_inf_nan;
  logic [7:0]  stage2_emax;

  frn_icg u_stage2_icg (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (test_se),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_sum     <= '0;
      stage2_carry   <= '0;
      stage2_flag    <= 1'b0;
      stage2_inf_nan <= 1'b0;
      stage2_emax    <= '0;
    end else begin
      stage2_sum     <= {upper, fifth_sum[63:0]};
      stage2_carry   <= fifth_majority;
      stage2_flag    <= stage1_flag;
      stage2_inf_nan <= stage1_inf_nan;
      stage2_emax    <= cycle_emax;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_close <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_close <= stage1_close;
    end
  end

  // Accumulator loop
  logic [82:0] sum;
  logic        clear;
  logic        sum_flag;
  logic        sum_inf_nan;
  logic [7:0]  sum_emax;
  logic [82:0] base;
  logic [82:0] operand_sum;
  logic [82:0] operand_carry;
  logic [82:0] loop_sum;
  logic [82:0] loop_carry;
  logic [7:0]  base_emax;
  logic [7:0]  operand_emax;

  assign base = clear ? 83'd0 : sum;
  assign operand_sum = stage2_valid ? {{15{stage2_sum[67]}}, stage2_sum} : 83'd0;
  assign operand_carry = stage2_valid ? {16'd0, stage2_carry, 1'b0} : 83'd0;

  assign loop_sum = base ^ operand_sum ^ operand_carry;
  assign loop_carry = {(base[81:0] & operand_sum[81:0])
                     | (base[81:0] & operand_carry[81:0])
                     | (operand_sum[81:0] & operand_carry[81:0]), 1'b0};

  assign base_emax = clear ? 8'd0 : sum_emax;
  assign operand_emax = stage2_valid ? stage2_emax : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum         <= '0;
      clear       <= 1'b0;
      sum_flag    <= 1'b0;
      sum_inf_nan <= 1'b0;
      sum_emax    <= '0;
    end else begin
      sum         <= loop_sum + loop_carry;
      clear       <= stage2_close;
      sum_flag    <= (!clear && sum_flag) || (stage2_valid && stage2_flag);
      sum_inf_nan <= (!clear && sum_inf_nan) || (stage2_valid && stage2_inf_nan);
      sum_emax    <= (operand_emax > base_emax) ? operand_emax : base_emax;
    end
  end

  // Closing sum test
  logic       sum_fails;
  logic [4:0] excess;

  assign sum_fails = !((&sum[82:63]) || !(|sum[82:63]));

  always_comb begin
    excess = 5'd0;
    for (int i = 63; i < 82; i++) begin
      if (sum[i] != sum[82]) begin
        excess = 5'(i - 62);
      end
    end
  end

  assign result_valid = clear;
  assign result_sum = sum[63:0];
  assign result_flag = sum_flag || sum_fails;
  assign result_emax = sum_emax;
  assign result_excess = excess;
  assign result_inf_nan = sum_inf_nan;

endmodule
