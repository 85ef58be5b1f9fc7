// Leading-one detector at the root: next step's exponent word from the four final sums.
// As each component's sum completes we store the position p of its top bit that differs
// from the sign bit. When the merge has the particle's exponent word it asks for the
// proposal, and each field becomes E + (p - 60), clamped to 0..255, or E for a sum of 0 or -1.
module frn_lod (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  input  logic        detect_valid,
  input  logic [1:0]  detect_component,
  input  logic [63:0] detect_sum,

  input  logic        propose,
  input  logic [31:0] exponent,
  output logic [31:0] proposal
);

  logic [63:0] differs;
  logic        found    [0:6][0:63];
  logic [5:0]  position [0:6][0:63];
  logic [3:0]  stored_found;
  logic [5:0]  stored_position [0:3];
  logic [31:0] proposal_next;
  logic        proposal_clk;

  // leading-bit search as a binary tree, six mux levels deep
  assign differs = {1'b0, detect_sum[62:0] ^ {63{detect_sum[63]}}};

  always_comb begin
    for (int level = 0; level <= 6; level++) begin
      for (int node = 0; node < 64; node++) begin
        found[level][node] = 1'b0;
        position[level][node] = 6'd0;
      end
    end
    for (int node = 0; node < 64; node++) begin
      found[0][node] = differs[node];
    end
    for (int level = 1; level <= 6; level++) begin
      for (int node = 0; node < (64 >> level); node++) begin
        found[level][node] = found[level - 1][2 * node + 1] | found[level - 1][2 * node];
        if (found[level - 1][2 * node + 1]) begin
          position[level][node] = position[level - 1][2 * node + 1] | 6'(1 << (level - 1));
        end else begin
          position[level][node] = position[level - 1][2 * node];
        end
      end
    end
  end

  // one position per component
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored_found <= '0;
      for (int component = 0; component < 4; component++) begin
        stored_position[component] <= '0;
      end
    end else if (detect_valid) begin
      stored_found[detect_component]    <= found[6][0];
      stored_position[detect_component] <= position[6][0];
    end
  end

  // proposal
  always_comb begin
    for (int component = 0; component < 4; component++) begin
      logic [9:0] shifted;
      shifted = {2'b00, exponent[8 * component +: 8]} + {4'd0, stored_position[component]} - 10'd60;
      if (!stored_found[component]) begin
        proposal_next[8 * component +: 8] = exponent[8 * component +: 8];
      end else if (shifted[9]) begin
        proposal_next[8 * component +: 8] = 8'd0;
      end else if (shifted[8]) begin
        proposal_next[8 * component +: 8] = 8'd255;
      end else begin
        proposal_next[8 * component +: 8] = shifted[7:0];
      end
    end
  end

  frn_icg u_proposal_gate (
    .clk         (clk),
    .enable      (propose),
    .test_enable (test_se),
    .gated_clk   (proposal_clk)
  );

  always_ff @(posedge proposal_clk or negedge rst_n) begin
    if (!rst_n) begin
      proposal <= '0;
    end else begin
      proposal <= proposal_next;
    end
  end

endmodule
