// Particle headers, exponent prefetch and the lane handshakes.
// Headers wait in a four-entry queue while their exponent words are read
// from the this-step bank; a host write to a queued pid replaces its word.
// The head opens when its word is known, a retry entry can be reserved and
// fewer than three particles are outstanding, and every lane is then ready
// until it has made its last transfer. At the close we push the particle's
// pid, word and length check into a small queue that is read out in step
// with the accumulators' results.
module frn_lane_ctrl #(
  parameter int NUM_LANES = 6
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_se,
  input  logic                 tgt_valid,
  output logic                 tgt_ready,
  input  logic [8:0]           tgt_pid,
  input  logic [NUM_LANES-1:0] lane_valid,
  output logic [NUM_LANES-1:0] lane_ready,
  input  logic [NUM_LANES-1:0] lane_last,
  output logic                 prefetch_valid,
  output logic [8:0]           prefetch_pid,
  input  logic                 prefetch_word_valid,
  input  logic [31:0]          prefetch_word,
  input  logic                 host_write_waiting,
  input  logic                 host_write_valid,
  input  logic [8:0]           host_write_pid,
  input  logic [31:0]          host_write_word,
  input  logic                 swap_pending,
  input  logic                 reserve_ok,
  output logic                 reserve,
  input  logic                 drain,
  output logic [NUM_LANES-1:0] lane_accept,
  output logic [31:0]          particle_exp,
  output logic                 acc_close,
  output logic                 closed_valid,
  output logic [8:0]           closed_pid,
  output logic [31:0]          closed_exp,
  output logic                 closed_too_long,
  output logic                 idle
);

  localparam int HEADERS = 4;
  localparam int CLOSED = 3;
  localparam int MAX_OUTSTANDING = 3;

  // Lanes from a close to the accumulator input, then to its result
  localparam int ALIGN_LATENCY = 3;
  localparam int RESULT_LATENCY = 6;

  // Ready after reset
  logic started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
    end else begin
      started <= 1'b1;
    end
  end

  // Header queue state
  logic [8:0]         header_pid [HEADERS];
  logic [31:0]        header_word [HEADERS];
  logic [HEADERS-1:0] header_used;
  logic [HEADERS-1:0] header_known;
  logic [1:0]         head;
  logic [1:0]         tail;
  logic               header_accept;

  assign tgt_ready = started && !(&header_used) && !swap_pending;
  assign header_accept = tgt_valid && tgt_ready;

  // Prefetch request and the slot its word returns to
  logic [1:0] request_slot;
  logic [1:0] fetch_slot [2];
  logic [1:0] fetch_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_valid <= 1'b0;
      prefetch_pid   <= '0;
      request_slot   <= '0;
      fetch_slot[0]  <= '0;
      fetch_slot[1]  <= '0;
      fetch_pending  <= '0;
    end else begin
      prefetch_valid <= header_accept;
      prefetch_pid   <= tgt_pid;
      request_slot   <= tail;
      fetch_slot[0]  <= request_slot;
      fetch_slot[1]  <= fetch_slot[0];
      fetch_pending  <= {fetch_pending[0], prefetch_valid};
    end
  end

  // Word updates, a host write taking precedence over an older read
  logic [HEADERS-1:0] host_hit;
  logic [HEADERS-1:0] fetch_hit;
  logic [HEADERS-1:0] word_load;

  for (genvar i = 0; i < HEADERS; i++) begin : g_header
    logic        word_clk;
    logic        pid_clk;
    logic        pid_load;
    logic [31:0] word;
    logic [8:0]  pid;

    assign host_hit[i] = host_write_valid && header_used[i] && (header_pid[i] == host_write_pid);
    assign fetch_hit[i] = prefetch_word_valid && header_used[i] && !header_known[i] && (fetch_slot[1] == 2'(i));
    assign word_load[i] = host_hit[i] || fetch_hit[i];
    assign pid_load = header_accept && (tail == 2'(i));

    frn_icg u_word_icg (
      .clk         (clk),
      .enable      (word_load[i]),
      .test_enable (test_se),
      .gated_clk   (word_clk)
    );

    frn_icg u_pid_icg (
      .clk         (clk),
      .enable      (pid_load),
      .test_enable (test_se),
      .gated_clk   (pid_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= host_hit[i] ? host_write_word : prefetch_word;
      end
    end

    always_ff @(posedge pid_clk or negedge rst_n) begin
      if (!rst_n) begin
        pid <= '0;
      end else begin
        pid <= tgt_pid;
      end
    end

    assign header_word[i] = word;
    assign header_pid[i] = pid;
  end

  // Open decision
  logic                 particle_open;
  logic [1:0]           outstanding;
  logic [NUM_LANES-1:0] finishing;
  logic                 closing;
  logic                 head_ready;
  logic                 room;
  logic                 open_now;
  logic                 write_waits;

  assign lane_accept = lane_valid & lane_ready;
  assign finishing = lane_accept & lane_last;
  assign closing = particle_open && !(|(lane_ready & ~finishing));

  assign head_ready = header_used[head] && header_known[head];
  assign room = (outstanding != 2'(MAX_OUTSTANDING)) || drain;
  // A host write to this pid that still waits for the bank must reach the particle, so it holds the open
  assign write_waits = host_write_waiting && (host_write_pid == header_pid[head]);
  assign open_now = head_ready && !write_waits && reserve_ok && room && (!particle_open || closing);
  assign reserve = open_now;

  // Queue pointers and flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      header_used  <= '0;
      header_known <= '0;
    end else begin
      if (header_accept) begin
        tail <= tail + 2'd1;
      end
      if (open_now) begin
        head <= head + 2'd1;
      end
      for (int i = 0; i < HEADERS; i++) begin
        if (header_accept && tail == 2'(i)) begin
          header_used[i]  <= 1'b1;
          header_known[i] <= 1'b0;
        end else begin
          if (open_now && head == 2'(i)) begin
            header_used[i] <= 1'b0;
          end
          if (word_load[i]) begin
            header_known[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Open particle
  logic       current_clk;
  logic [8:0] current_pid;

  frn_icg u_current_icg (
    .clk         (clk),
    .enable      (open_now),
    .test_enable (test_se),
    .gated_clk   (current_clk)
  );

  always_ff @(posedge current_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_pid  <= '0;
      particle_exp <= '0;
    end else begin
      current_pid  <= header_pid[head];
      particle_exp <= host_hit[head] ? host_write_word : header_word[head];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      particle_open <= 1'b0;
      lane_ready    <= '0;
    end else if (open_now) begin
      particle_open <= 1'b1;
      lane_ready    <= '1;
    end else begin
      if (closing) begin
        particle_open <= 1'b0;
      end
      lane_ready <= lane_ready & ~finishing;
    end
  end

  // Length check: bit 16 is set from the 65,537th cycle on
  logic        length_clk;
  logic        length_enable;
  logic [16:0] length;

  assign length_enable = open_now || (particle_open && !length[16]);

  frn_icg u_length_icg (
    .clk         (clk),
    .enable      (length_enable),
    .test_enable (test_se),
    .gated_clk   (length_clk)
  );

  always_ff @(posedge length_clk or negedge rst_n) begin
    if (!rst_n) begin
      length <= '0;
    end else if (open_now) begin
      length <= '0;
    end else begin
      length <= length + 17'd1;
    end
  end

  // Outstanding particles
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, open_now} - {1'b0, drain};
    end
  end

  assign idle = !(|header_used) && (outstanding == 2'd0);

  // Close marker
  logic [RESULT_LATENCY-1:0] close_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_delay <= '0;
    end else begin
      close_delay <= {close_delay[RESULT_LATENCY-2:0], closing};
    end
  end

  assign acc_close = close_delay[ALIGN_LATENCY-1];
  assign closed_valid = close_delay[RESULT_LATENCY-1];

  // Closed particles waiting for their sums
  logic [8:0]  closed_pid_entry [CLOSED];
  logic [31:0] closed_exp_entry [CLOSED];
  logic        closed_long_entry [CLOSED];
  logic [1:0]  closed_write;
  logic [1:0]  closed_read;

  for (genvar i = 0; i < CLOSED; i++) begin : g_closed
    logic        entry_clk;
    logic [8:0]  pid;
    logic [31:0] word;
    logic        too_long;

    frn_icg u_entry_icg (
      .clk         (clk),
      .enable      (closing && closed_write == 2'(i)),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        pid      <= '0;
        word     <= '0;
        too_long <= 1'b0;
      end else begin
        pid      <= current_pid;
        word     <= particle_exp;
        too_long <= length[16];
      end
    end

    assign closed_pid_entry[i] = pid;
    assign closed_exp_entry[i] = word;
    assign closed_long_entry[i] = too_long;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closed_write <= '0;
      closed_read  <= '0;
    end else begin
      if (closing) begin
        closed_write <= (closed_write == 2'(CLOSED - 1)) ? 2'd0 : closed_write + 2'd1;
      end
      if (closed_valid) begin
        closed_read <= (closed_read == 2'(CLOSED - 1)) ? 2'd0 : closed_read + 2'd1;
      end
    end
  end

  // Read mux: the pointer never reaches 3, which reads entry 0 here rather than past the array
  always_comb begin
    case (closed_read)
      2'd1: begin
        closed_pid = closed_pid_entry[1];
        closed_exp = closed_exp_entry[1];
        closed_too_long = closed_long_entry[1];
      end
      2'd2: begin
        closed_pid = closed_pid_entry[2];
        closed_exp = closed_exp_entry[2];
        closed_too_long = closed_long_entry[2];
      end
      default: begin
        closed_pid = closed_pid_entry[0];
        closed_exp = closed_exp_entry[0];
        closed_too_long = closed_long_entry[0];
      end
    endcase
  end

  // Interface checks
  assert property (@(posedge clk) disable iff (!rst_n) prefetch_word_valid == fetch_pending[1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(drain && outstanding == 2'd0));

endmodule
