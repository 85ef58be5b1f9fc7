`timescale 1ns/1ps

// Reference model of the node's arithmetic, written from the interface specification
package frn_ref_pkg;

  typedef logic signed [127:0] wide_t;

  // one aligned operand
  typedef struct packed {
    logic signed [63:0] value;
    logic flag;
    logic inf_nan;
    logic [7:0] fp_exp;
  } operand_t;

  // running state of one component of a particle
  typedef struct packed {
    logic signed [127:0] sum;
    logic flag;
    logic [7:0] emax;
  } accumulator_t;

  // a closed particle as the accumulators leave it
  typedef struct packed {
    logic [3:0][63:0] partial;
    logic [3:0] flag;
    logic [31:0] raised;
    logic saturated;
  } local_t;

  // a merged particle
  typedef struct packed {
    logic [3:0][63:0] sum;
    logic [3:0] flag;
    logic [31:0] raised;
    logic saturated;
    logic [31:0] proposal;
  } merged_t;

  function automatic wide_t limit64();
    return wide_t'(1) <<< 63;
  endfunction

  function automatic bit fits64(wide_t sum);
    return (sum >= -limit64()) && (sum < limit64());
  endfunction

  // Position of the most significant bit that differs from the sign, -1 for 0 and -1
  function automatic int top_bit(wide_t sum);
    logic [127:0] folded;
    folded = (sum < 0) ? ~sum : sum;
    for (int i = 126; i >= 0; i--)
      if (folded[i])
        return i;
    return -1;
  endfunction

  function automatic logic [7:0] field_of(logic [31:0] word, int component);
    return word[8*component +: 8];
  endfunction

  function automatic logic [31:0] fp32(bit sign, int exponent, logic [22:0] fraction);
    logic [7:0] biased;
    biased = exponent[7:0];
    return {sign, biased, fraction};
  endfunction

  // alignment
  function automatic operand_t align(logic [31:0] number, logic [7:0] field);
    operand_t result;
    int exponent;
    int shift;
    logic [127:0] significand;
    logic [127:0] magnitude;
    logic [63:0] low;

    result = '0;
    result.fp_exp = number[30:23];

    if (number[30:23] == 8'hff) begin
      result.inf_nan = 1'b1;
      return result;
    end

    if (number[30:23] == 8'h00) begin
      exponent = 1;
      significand = {105'b0, 1'b0, number[22:0]};
    end else begin
      exponent = int'(number[30:23]);
      significand = {105'b0, 1'b1, number[22:0]};
    end

    if (exponent >= int'(field) + 2) begin
      result.flag = 1'b1;
      return result;
    end

    // Round to nearest on the magnitude, ties away from zero: add the top dropped bit
    shift = exponent - int'(field) + 38;
    if (shift >= 0)
      magnitude = significand << shift;
    else if (shift < -25)
      magnitude = '0;
    else
      magnitude = (significand >> (-shift)) + ((significand >> (-shift - 1)) & 128'd1);

    low = magnitude[63:0];
    result.value = number[31] ? -$signed(low) : $signed(low);
    return result;
  endfunction

  function automatic accumulator_t accumulate(accumulator_t state, operand_t operand);
    accumulator_t next;
    next = state;
    if (operand.flag) begin
      next.flag = 1'b1;
      if (operand.fp_exp > next.emax)
        next.emax = operand.fp_exp;
    end else begin
      next.sum = state.sum + wide_t'(operand.value);
    end
    return next;
  endfunction

  // R = max(E + 1, emax - 1, E + q - 62), the last two only where they apply
  function automatic int raise_field(int field, bit operand_flag, int emax, bit sum_fails, int q);
    int raised;
    raised = field + 1;
    if (operand_flag && emax - 1 > raised)
      raised = emax - 1;
    if (sum_fails && field + q - 62 > raised)
      raised = field + q - 62;
    return raised;
  endfunction

  // closing sums of one particle
  function automatic local_t close_particle(accumulator_t [3:0] state, logic [31:0] word, bit too_long);
    local_t result;
    bit fails;
    int raised;

    result = '0;
    for (int c = 0; c < 4; c++) begin
      fails = !fits64(state[c].sum);
      result.partial[c] = state[c].sum[63:0];
      result.flag[c] = state[c].flag || fails || too_long;
      raised = int'(field_of(word, c));
      if (result.flag[c])
        raised = raise_field(int'(field_of(word, c)), state[c].flag, int'(state[c].emax), fails, top_bit(state[c].sum));
      if (raised > 255)
        result.saturated = 1'b1;
      result.raised[8*c +: 8] = raised[7:0];
    end
    return result;
  endfunction

  // exact sum of the local partial and the enabled children, per component
  function automatic wide_t merge_component(logic [63:0] local_word, logic [2:0][63:0] child_word, logic [2:0] enable);
    wide_t sum;
    sum = wide_t'($signed(local_word));
    for (int n = 0; n < 3; n++)
      if (enable[n])
        sum = sum + wide_t'($signed(child_word[n]));
    return sum;
  endfunction

  // P = E + (p - 60), clamped; E for a sum of 0 or -1
  function automatic logic [7:0] propose_field(logic [7:0] field, logic [63:0] sum);
    int position;
    int proposal;
    position = top_bit(wide_t'($signed(sum)));
    if (position < 0)
      return field;
    proposal = int'(field) + position - 60;
    if (proposal < 0)
      proposal = 0;
    if (proposal > 255)
      proposal = 255;
    return proposal[7:0];
  endfunction

  function automatic merged_t merge(logic [3:0][63:0] local_partial, logic [2:0][3:0][63:0] child_partial,
                                    logic [2:0] enable, logic [31:0] word);
    merged_t result;
    logic [2:0][63:0] child_word;
    wide_t sum;
    bit fails;
    int raised;

    result = '0;
    for (int c = 0; c < 4; c++) begin
      for (int n = 0; n < 3; n++)
        child_word[n] = child_partial[n][c];
      sum = merge_component(local_partial[c], child_word, enable);
      fails = !fits64(sum);
      result.sum[c] = sum[63:0];
      result.flag[c] = fails;
      raised = int'(field_of(word, c));
      if (fails)
        raised = raise_field(int'(field_of(word, c)), 1'b0, 0, 1'b1, top_bit(sum));
      if (raised > 255)
        result.saturated = 1'b1;
      result.raised[8*c +: 8] = raised[7:0];
      result.proposal[8*c +: 8] = propose_field(field_of(word, c), sum[63:0]);
    end
    return result;
  endfunction

  // flit k of a partial or sum: x lo, x hi, y lo, y hi, z lo, z hi, pot lo, pot hi
  function automatic logic [31:0] flit(logic [3:0][63:0] words, int k);
    return words[k / 2][32 * (k % 2) +: 32];
  endfunction

endpackage
