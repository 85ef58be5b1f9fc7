// One FP32 operand to a 64-bit fixed-point magnitude at the block exponent.
// We shift the 24-bit significand left by u = e - E + 62 into an 87-bit
// window and keep bits 86..24 as the magnitude and bit 23 as the rounding
// bit (round to nearest, ties away from zero). The sign leaves separately
// because the accumulator applies it inside its carry-save tree, which
// saves a 64-bit incrementer per lane.
module frn_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,
  input  logic        in_valid,
  input  logic [31:0] in_value,
  input  logic [7:0]  in_exp,
  output logic        out_valid,
  output logic [63:0] out_magnitude,
  output logic        out_negative,
  output logic        out_flag,
  output logic [7:0]  out_fp_exp,
  output logic        out_inf_nan
);

  // Clock gates
  logic input_clk;
  logic decode_clk;
  logic shift_clk;
  logic input_valid;
  logic decode_valid;

  frn_icg u_input_icg (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_se),
    .gated_clk   (input_clk)
  );

  frn_icg u_decode_icg (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (test_se),
    .gated_clk   (decode_clk)
  );

  frn_icg u_shift_icg (
    .clk         (clk),
    .enable      (decode_valid),
    .test_enable (test_se),
    .gated_clk   (shift_clk)
  );

  // Valid chain
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid  <= 1'b0;
      decode_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      input_valid  <= in_valid;
      decode_valid <= input_valid;
      out_valid    <= decode_valid;
    end
  end

  // Input register
  logic [31:0] value;
  logic [7:0]  block;

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= '0;
      block <= '0;
    end else begin
      value <= in_value;
      block <= in_exp;
    end
  end

  // Decode
  logic [7:0]  field;
  logic        subnormal;
  logic        special;
  logic [7:0]  effective;
  logic [9:0]  distance;
  logic        underflow;
  logic        too_large;
  logic        keep;
  logic [23:0] significand;

  assign field = value[30:23];
  assign subnormal = (field == 8'd0);
  assign special = (field == 8'd255);
  assign effective = subnormal ? 8'd1 : field;

  // A subnormal takes e = 1 for the shift, and its small e never reaches the flag
  assign distance = {2'b00, effective} + 10'd62 - {2'b00, block};
  assign underflow = distance[9];
  assign too_large = !distance[9] && (distance[8:6] != 3'd0);
  assign keep = !special && !underflow && !too_large;
  assign significand = {!subnormal, value[22:0]};

  logic [26:0] decode_significand;
  logic [3:0]  decode_shift;
  logic        decode_negative;
  logic        decode_flag;
  logic        decode_inf_nan;
  logic [7:0]  decode_fp_exp;

  always_ff @(posedge decode_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_significand <= '0;
      decode_shift       <= '0;
      decode_negative    <= 1'b0;
      decode_flag        <= 1'b0;
      decode_inf_nan     <= 1'b0;
      decode_fp_exp      <= '0;
    end else begin
      decode_significand <= keep ? ({3'd0, significand} << distance[1:0]) : 27'd0;
      decode_shift       <= distance[5:2];
      decode_negative    <= keep && value[31];
      decode_flag        <= !special && too_large;
      decode_inf_nan     <= special;
      decode_fp_exp      <= field;
    end
  end

  // Shift and round
  logic [63:0] window;
  logic [23:0] rounded;

  // Bits 86..23 of the significand shifted left by u, the lowest being the rounding bit.
  // The two low bits of u are applied in the decode stage to shorten this one.
  assign window = 64'({60'd0, decode_significand} << {decode_shift, 2'b00} >> 23);

  // Where rounding applies the magnitude is below 2^23, so its carry stays in 24 bits
  assign rounded = window[24:1] + {23'd0, window[0]};

  logic [62:0] magnitude;

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude    <= '0;
      out_negative <= 1'b0;
      out_flag     <= 1'b0;
      out_inf_nan  <= 1'b0;
      out_fp_exp   <= '0;
    end else begin
      magnitude    <= {window[63:25], rounded};
      out_negative <= decode_negative;
      out_flag     <= decode_flag;
      out_inf_nan  <= decode_inf_nan;
      out_fp_exp   <= decode_fp_exp;
    end
  end

  assign out_magnitude = {1'b0, magnitude};

endmodule
