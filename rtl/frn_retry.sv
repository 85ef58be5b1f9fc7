// Retry queue: up to eight posts, sent on the retry port in the order they were made.
// The lanes reserve an entry when a particle opens and the merge when it starts one, so a
// flagged result always finds room, and an unflagged one frees its entry. A post carries the
// pid and the raised word, max(E + 1, e_max - 1, E + excess) in each flagged field, and is
// dropped with a saturation event when a field would pass 255.
module frn_retry (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // reservations
  input  logic        lane_reserve,
  output logic        lane_reserve_ok,
  input  logic        merge_reserve,
  output logic        merge_reserve_ok,

  // accumulator results
  input  logic        acc_result_valid,
  input  logic [8:0]  acc_result_pid,
  input  logic [31:0] acc_result_exp,
  input  logic [3:0]  acc_result_flag,
  input  logic [31:0] acc_result_emax,
  input  logic [19:0] acc_result_excess,

  // merge results
  input  logic        merge_result_valid,
  input  logic [8:0]  merge_result_pid,
  input  logic [31:0] merge_result_exp,
  input  logic [3:0]  merge_result_flag,
  input  logic [7:0]  merge_result_excess,

  // retry port
  output logic        retry_valid,
  input  logic        retry_ready,
  output logic [8:0]  retry_pid,
  output logic [31:0] retry_exp,

  // status events
  output logic [1:0]  post_count,
  output logic        saturate_event,
  output logic        idle
);

  logic [31:0]      acc_word;
  logic             acc_saturated;
  logic             acc_flagged;
  logic [31:0]      merge_word;
  logic             merge_saturated;
  logic             merge_flagged;
  logic             result_clk;
  logic [40:0]      acc_entry;
  logic [40:0]      merge_entry;
  logic             acc_post;
  logic             acc_release;
  logic             acc_saturate;
  logic             merge_post;
  logic             merge_release;
  logic             merge_saturate;

  logic [7:0][40:0] entries;
  logic [2:0]       write_pointer;
  logic [2:0]       merge_slot;
  logic [2:0]       read_pointer;
  logic [3:0]       count;
  logic [3:0]       used;
  logic [3:0]       used_next;
  logic             pop;
  logic [1:0]       saturate_pending;
  logic [1:0]       saturate_pending_next;

  function automatic logic [8:0] raise(input logic [7:0] base, input logic [7:0] emax, input logic [4:0] excess);
    logic [8:0] one_up;
    logic [8:0] operand_fit;
    logic [8:0] sum_fit;
    logic [8:0] result;
    one_up      = {1'b0, base} + 9'd1;
    operand_fit = (emax == 8'd0) ? 9'd0 : {1'b0, emax} - 9'd1;
    sum_fit     = {1'b0, base} + {4'd0, excess};
    result      = one_up;
    if (operand_fit > result) begin
      result = operand_fit;
    end
    if (sum_fit > result) begin
      result = sum_fit;
    end
    return result;
  endfunction

  // raised words
  always_comb begin
    acc_word        = acc_result_exp;
    acc_saturated   = 1'b0;
    merge_word      = merge_result_exp;
    merge_saturated = 1'b0;
    for (int field = 0; field < 4; field++) begin
      logic [8:0] acc_field;
      logic [8:0] merge_field;
      acc_field   = raise(acc_result_exp[8 * field +: 8], acc_result_emax[8 * field +: 8],
                          acc_result_excess[5 * field +: 5]);
      merge_field = raise(merge_result_exp[8 * field +: 8], 8'd0,
                          {3'd0, merge_result_excess[2 * field +: 2]});
      if (acc_result_flag[field]) begin
        acc_word[8 * field +: 8] = acc_field[7:0];
        acc_saturated            = acc_saturated | acc_field[8];
      end
      if (merge_result_flag[field]) begin
        merge_word[8 * field +: 8] = merge_field[7:0];
        merge_saturated            = merge_saturated | merge_field[8];
      end
    end
  end

  assign acc_flagged   = |acc_result_flag;
  assign merge_flagged = |merge_result_flag;

  // result register
  // The raise is too deep to share a cycle with the queue write, so each result waits here
  // for one cycle. Its entry stays counted as reserved meanwhile.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_post       <= 1'b0;
      acc_release    <= 1'b0;
      acc_saturate   <= 1'b0;
      merge_post     <= 1'b0;
      merge_release  <= 1'b0;
      merge_saturate <= 1'b0;
    end else begin
      acc_post       <= acc_result_valid & acc_flagged & ~acc_saturated;
      acc_release    <= acc_result_valid & ~(acc_flagged & ~acc_saturated);
      acc_saturate   <= acc_result_valid & acc_flagged & acc_saturated;
      merge_post     <= merge_result_valid & merge_flagged & ~merge_saturated;
      merge_release  <= merge_result_valid & ~(merge_flagged & ~merge_saturated);
      merge_saturate <= merge_result_valid & merge_flagged & merge_saturated;
    end
  end

  frn_icg u_result_gate (
    .clk         (clk),
    .enable      (acc_result_valid | merge_result_valid),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_entry   <= '0;
      merge_entry <= '0;
    end else begin
      acc_entry   <= {acc_result_pid, acc_word};
      merge_entry <= {merge_result_pid, merge_word};
    end
  end

  // queue
  // The accumulator's post takes the first free entry when both post in one cycle.
  assign merge_slot = write_pointer + {2'd0, acc_post};

  generate
    for (genvar entry = 0; entry < 8; entry++) begin : g_entry
      logic        load_acc;
      logic        load_merge;
      logic        entry_clk;
      logic [40:0] value;

      assign load_acc   = acc_post && write_pointer == 3'(entry);
      assign load_merge = merge_post && merge_slot == 3'(entry);

      frn_icg u_gate (
        .clk         (clk),
        .enable      (load_acc | load_merge),
        .test_enable (test_se),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          value <= '0;
        end else if (load_acc) begin
          value <= acc_entry;
        end else begin
          value <= merge_entry;
        end
      end

      assign entries[entry] = value;
    end
  endgenerate

  assign retry_valid = count != 4'd0;
  assign pop         = retry_valid & retry_ready;
  assign retry_pid   = entries[read_pointer][40:32];
  assign retry_exp   = entries[read_pointer][31:0];

  // entries in use, reserved or posted
  // The lanes may reserve only with two entries free and the merge with one, so both can
  // reserve in the same cycle without looking at each other.
  assign used_next = used + {3'd0, lane_reserve} + {3'd0, merge_reserve}
                   - {3'd0, acc_release} - {3'd0, merge_release} - {3'd0, pop};

  assign lane_reserve_ok  = used <= 4'd6;
  assign merge_reserve_ok = used <= 4'd7;
  assign idle             = used == 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      used          <= '0;
    end else begin
      write_pointer <= write_pointer + {2'd0, acc_post} + {2'd0, merge_post};
      read_pointer  <= read_pointer + {2'd0, pop};
      count         <= count + {3'd0, acc_post} + {3'd0, merge_post} - {3'd0, pop};
      used          <= used_next;
    end
  end

  // events
  // Two saturations in one cycle leave one pending, so the counter sees each.
  assign post_count     = {1'b0, acc_post} + {1'b0, merge_post};
  assign saturate_event = acc_saturate | merge_saturate | (saturate_pending != 2'd0);

  always_comb begin
    logic [2:0] backlog;
    backlog = {2'd0, acc_saturate} + {2'd0, merge_saturate} + {1'b0, saturate_pending} - {2'd0, saturate_event};
    saturate_pending_next = (backlog > 3'd3) ? 2'd3 : backlog[1:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturate_pending <= '0;
    end else begin
      saturate_pending <= saturate_pending_next;
    end
  end

  // reservation checks
  lane_reserve_allowed : assert property (@(posedge clk) disable iff (!rst_n) lane_reserve |-> lane_reserve_ok);
  merge_reserve_allowed : assert property (@(posedge clk) disable iff (!rst_n) merge_reserve |-> merge_reserve_ok);
  results_were_reserved : assert property (@(posedge clk) disable iff (!rst_n)
    ({3'd0, acc_result_valid} + {3'd0, merge_result_valid} + {3'd0, acc_post} + {3'd0, merge_post}) <= used - count);

endmodule
