// Positional merge of the local partial with up to three child sums, one 32-bit half a cycle.
// A particle starts when its pid, every enabled head, a retry entry and uplink space are
// there, and flit k of every enabled head is then taken in the same cycle. Each half goes
// through a 4:2 compressor and a 34-bit adder, the low half's carry (0..3) goes into the high
// half, and the top bits of each 66-bit sum are tested for overflow. Once the particle's
// this-step word is read, the result goes to the retry queue and the root writes the proposal.
module frn_merge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // control register
  input  logic        root,
  input  logic [2:0]  child_enable,

  // FIFO heads
  input  logic        local_available,
  output logic        local_pop,
  input  logic [31:0] local_data,
  input  logic [2:0]  child_available,
  output logic [2:0]  child_pop,
  input  logic [95:0] child_data,

  // pid of each local partial
  input  logic        pid_valid,
  input  logic [8:0]  pid_value,
  output logic        pid_ready,

  // this-step exponent read
  output logic        read_valid,
  output logic [8:0]  read_pid,
  input  logic        read_grant,
  input  logic        read_word_valid,
  input  logic [31:0] read_word,

  // next-step exponent write at the root
  output logic        write_valid,
  output logic [8:0]  write_pid,
  output logic [31:0] write_word,
  input  logic        write_grant,

  // retry queue
  output logic        reserve,
  input  logic        reserve_ok,
  output logic        merge_result_valid,
  output logic [8:0]  merge_result_pid,
  output logic [31:0] merge_result_exp,
  output logic [3:0]  merge_result_flag,
  output logic [7:0]  merge_result_excess,

  // uplink
  output logic        sum_valid,
  output logic [31:0] sum_data,
  input  logic        sum_space,

  output logic        idle,
  output logic        merge_event
);

  logic [31:0][8:0] pid_table;
  logic [4:0]  pid_write_pointer;
  logic [4:0]  pid_read_pointer;
  logic [5:0]  pid_count;
  logic [5:0]  pid_count_next;
  logic        pid_push;
  logic        pid_available;
  logic        pid_full;

  logic        active;
  logic [2:0]  flit;
  logic [2:0]  enable_held;
  logic [2:0]  enable_used;
  logic        heads_ready;
  logic        start;
  logic        take;
  logic        last_take;
  logic        start_clk;
  logic [8:0]  pid_current;
  logic        root_current;

  logic        taken;
  logic [2:0]  taken_flit;
  logic [2:0]  taken_enable;
  logic        operands_valid;
  logic [2:0]  operand_flit;
  logic [2:0]  operand_enable;

  logic        high_half;
  logic [33:0] operand [0:3];
  logic [1:0]  carry_in;
  logic [33:0] first_sum;
  logic [33:0] first_carry;
  logic [33:0] second_sum;
  logic [33:0] second_carry;
  logic [33:0] total;
  logic        sum_clk;
  logic [2:0]  sum_flit;
  logic [1:0]  sum_upper;

  logic        high_done;
  logic        low_done;
  logic [1:0]  component;
  logic        low_clk;
  logic [31:0] low_hold;
  logic [3:0]  flags;
  logic [7:0]  excess;
  logic        results_ready;
  logic        result_clk;
  logic [8:0]  pid_result;
  logic        root_result;

  logic        word_clk;
  logic [31:0] word;
  logic        word_valid;
  logic        finish;
  logic        propose;
  logic        write_clk;

  // pid FIFO
  assign pid_push       = pid_valid & ~pid_full;
  assign pid_ready      = ~pid_full;
  assign pid_available  = pid_count != 6'd0;
  assign pid_count_next = pid_count + {5'd0, pid_push} - {5'd0, start};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_write_pointer <= '0;
      pid_read_pointer  <= '0;
      pid_count         <= '0;
      pid_full          <= 1'b0;
    end else begin
      pid_write_pointer <= pid_write_pointer + {4'd0, pid_push};
      pid_read_pointer  <= pid_read_pointer + {4'd0, start};
      pid_count         <= pid_count_next;
      pid_full          <= pid_count_next == 6'd32;
    end
  end

  generate
    for (genvar entry = 0; entry < 32; entry++) begin : g_pid_entry
      logic       entry_clk;
      logic [8:0] entry_pid;

      frn_icg u_gate (
        .clk         (clk),
        .enable      (pid_push && pid_write_pointer == 5'(entry)),
        .test_enable (test_se),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_pid <= '0;
        end else begin
          entry_pid <= pid_value;
        end
      end

      assign pid_table[entry] = entry_pid;
    end
  endgenerate

  // flit sequencing
  // The enables used at flit 0 are held for the rest of the particle, so a change of
  // CHILD_EN in mid-particle takes effect at the next one.
  assign enable_used = active ? enable_held : child_enable;
  assign heads_ready = local_available & (&(child_available | ~enable_used));

  // A start also waits until the previous particle's exponent read is granted and its root
  // write has issued, so at most one of each is ever outstanding.
  assign start       = ~active & heads_ready & pid_available & reserve_ok & sum_space & ~read_valid & ~write_valid;
  assign take        = start | (active & heads_ready);
  assign last_take   = take & (flit == 3'd7);
  assign local_pop   = take;
  assign child_pop   = {3{take}} & enable_used;
  assign reserve     = start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      flit         <= '0;
      enable_held  <= '0;
      root_current <= 1'b0;
    end else begin
      if (start) begin
        active       <= 1'b1;
        enable_held  <= child_enable;
        root_current <= root;
      end else if (last_take) begin
        active <= 1'b0;
      end
      if (take) begin
        flit <= flit + 3'd1;
      end
    end
  end

  frn_icg u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (test_se),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_current <= '0;
    end else begin
      pid_current <= pid_table[pid_read_pointer];
    end
  end

  // FIFO read latency
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken          <= 1'b0;
      taken_flit     <= '0;
      taken_enable   <= '0;
      operands_valid <= 1'b0;
      operand_flit   <= '0;
      operand_enable <= '0;
    end else begin
      taken          <= take;
      taken_flit     <= flit;
      taken_enable   <= enable_used;
      operands_valid <= taken;
      operand_flit   <= taken_flit;
      operand_enable <= taken_enable;
    end
  end

  // stage 1: 4:2 compression and 34-bit add
  // Low halves are added as unsigned, high halves as signed with the low half's carry.
  assign high_half = operand_flit[0];
  assign operand[0] = {{2{high_half & local_data[31]}}, local_data};
  assign carry_in   = high_half ? sum_upper : 2'b00;

  always_comb begin
    for (int child = 0; child < 3; child++) begin
      logic [31:0] half;
      half = child_data[32 * child +: 32] & {32{operand_enable[child]}};
      operand[child + 1] = {{2{high_half & half[31]}}, half};
    end
  end

  // The carry in is 2 * carry_in[1] + carry_in[0]. Bit 1 enters the empty bit 0 of both shifted
  // carry vectors and bit 0 is the final adder's carry in, so no third compressor row is needed.
  assign first_sum    = operand[0] ^ operand[1] ^ operand[2];
  assign first_carry  = (operand[0] & operand[1]) | (operand[0] & operand[2]) | (operand[1] & operand[2]);
  assign second_sum   = first_sum ^ {first_carry[32:0], carry_in[1]} ^ operand[3];
  assign second_carry = (first_sum & {first_carry[32:0], carry_in[1]})
                      | (first_sum & operand[3])
                      | ({first_carry[32:0], carry_in[1]} & operand[3]);
  assign total        = second_sum + {second_carry[32:0], carry_in[1]} + {33'd0, carry_in[0]};

  frn_icg u_sum_gate (
    .clk         (clk),
    .enable      (operands_valid),
    .test_enable (test_se),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_data  <= '0;
      sum_upper <= '0;
      sum_flit  <= '0;
    end else begin
      sum_data  <= total[31:0];
      sum_upper <= total[33:32];
      sum_flit  <= operand_flit;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= operands_valid;
    end
  end

  // stage 2: overflow test and detector input
  // Bits 65 to 63 of the sum are sum_upper and bit 31 of the high half.
  assign high_done = sum_valid & sum_flit[0];
  assign low_done  = sum_valid & ~sum_flit[0];
  assign component = sum_flit[2:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags         <= '0;
      excess        <= '0;
      results_ready <= 1'b0;
    end else begin
      // One constant slice per component: a part-select at a variable offset was written as one bit by the RTL reader of sign-off's mutant runs
      for (int slot = 0; slot < 4; slot++) begin
        if (high_done && component == 2'(slot)) begin
          flags[slot] <= (sum_upper[1] != sum_upper[0]) | (sum_upper[0] != sum_data[31]);
          if (sum_upper[1] != sum_upper[0]) begin
            excess[2 * slot +: 2] <= 2'd2;
          end else if (sum_upper[0] != sum_data[31]) begin
            excess[2 * slot +: 2] <= 2'd1;
          end else begin
            excess[2 * slot +: 2] <= 2'd0;
          end
        end
      end
      if (high_done && component == 2'd3) begin
        results_ready <= 1'b1;
      end else if (finish) begin
        results_ready <= 1'b0;
      end
    end
  end

  frn_icg u_low_gate (
    .clk         (clk),
    .enable      (low_done),
    .test_enable (test_se),
    .gated_clk   (low_clk)
  );

  always_ff @(posedge low_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_hold <= '0;
    end else begin
      low_hold <= sum_data;
    end
  end

  frn_lod u_lod (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_se          (test_se),
    .detect_valid     (high_done),
    .detect_component (component),
    .detect_sum       ({sum_data, low_hold}),
    .propose          (propose),
    .exponent         (word),
    .proposal         (write_word)
  );

  // particle identity for the result
  frn_icg u_result_gate (
    .clk         (clk),
    .enable      (last_take),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      pid_result  <= '0;
      root_result <= 1'b0;
    end else begin
      pid_result  <= pid_current;
      root_result <= root_current;
    end
  end

  // this-step word
  // A new particle starts only after the read for the one before has been granted. Its word
  // is then here before the next particle's results can overwrite flags and positions.
  assign read_pid = pid_current;

  frn_icg u_word_gate (
    .clk         (clk),
    .enable      (read_word_valid),
    .test_enable (test_se),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      word <= '0;
    end else begin
      word <= read_word;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      word_valid <= 1'b0;
    end else begin
      read_valid <= start | (read_valid & ~read_grant);
      word_valid <= read_word_valid | (word_valid & ~finish);
    end
  end

  // result and root write
  assign finish  = results_ready & word_valid & ~write_valid;
  assign propose = finish & root_result;

  assign merge_result_valid  = finish;
  assign merge_result_pid    = pid_result;
  assign merge_result_exp    = word;
  assign merge_result_flag   = flags;
  assign merge_result_excess = excess;
  assign merge_event         = finish;

  frn_icg u_write_gate (
    .clk         (clk),
    .enable      (propose),
    .test_enable (test_se),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pid <= '0;
    end else begin
      write_pid <= pid_result;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= propose | (write_valid & ~write_grant);
    end
  end

  assign idle = ~pid_available & ~active & ~taken & ~operands_valid & ~sum_valid & ~results_ready
              & ~read_valid & ~word_valid & ~write_valid;

  // pipeline checks
  results_consumed : assert property (@(posedge clk) disable iff (!rst_n)
    (high_done && component == 2'd0) |-> !results_ready);
  one_word_at_a_time : assert property (@(posedge clk) disable iff (!rst_n)
    read_word_valid |-> (!word_valid || finish));
  pops_from_heads : assert property (@(posedge clk) disable iff (!rst_n)
    take |-> local_available);

endmodule
