// Local partials to flits for the local FIFO, and accumulator results to the retry queue.
// A particle's four sums wait in a three-entry buffer and leave as eight
// flits (x low first, potential high last); its pid goes to the merge with
// the first flit. The lane control keeps at most three particles between
// the lanes and the FIFO, so the buffer never overflows, and we pulse
// drain when a particle's last flit has gone.
module frn_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_se,
  input  logic         result_valid,
  input  logic [255:0] result_sum,
  input  logic [3:0]   result_flag,
  input  logic [31:0]  result_emax,
  input  logic [19:0]  result_excess,
  input  logic [3:0]   result_inf_nan,
  input  logic [8:0]   closed_pid,
  input  logic [31:0]  closed_exp,
  input  logic         closed_too_long,
  output logic         flit_valid,
  output logic [31:0]  flit_data,
  input  logic         flit_ready,
  output logic         pid_valid,
  output logic [8:0]   pid_value,
  input  logic         pid_ready,
  output logic         drain,
  output logic         acc_result_valid,
  output logic [8:0]   acc_result_pid,
  output logic [31:0]  acc_result_exp,
  output logic [3:0]   acc_result_flag,
  output logic [31:0]  acc_result_emax,
  output logic [19:0]  acc_result_excess,
  output logic         inf_nan_event
);

  localparam int ENTRIES = 3;

  logic [1:0] write_entry;
  logic [1:0] read_entry;
  logic [1:0] count;
  logic [2:0] flit;

  // Partial buffer
  logic [255:0] entry_sum [ENTRIES];
  logic [8:0]   entry_pid [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic         entry_clk;
    logic [255:0] sum;
    logic [8:0]   pid;

    frn_icg u_entry_icg (
      .clk         (clk),
      .enable      (result_valid && write_entry == 2'(i)),
      .test_enable (test_se),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
        pid <= '0;
      end else begin
        sum <= result_sum;
        pid <= closed_pid;
      end
    end

    assign entry_sum[i] = sum;
    assign entry_pid[i] = pid;
  end

  // Flit handshake: flit 0 and the pid move together
  logic occupied;
  logic flit_fire;
  logic last_fire;
  logic [255:0] head_sum;

  assign occupied = (count != 2'd0);
  // Read mux: the pointer never reaches 3, which reads entry 0 here rather than past the array
  logic [8:0] head_pid;

  always_comb begin
    case (read_entry)
      2'd1: begin
        head_sum = entry_sum[1];
        head_pid = entry_pid[1];
      end
      2'd2: begin
        head_sum = entry_sum[2];
        head_pid = entry_pid[2];
      end
      default: begin
        head_sum = entry_sum[0];
        head_pid = entry_pid[0];
      end
    endcase
  end

  assign flit_valid = occupied && ((flit != 3'd0) || pid_ready);
  assign pid_valid = occupied && (flit == 3'd0) && flit_ready;
  assign flit_data = head_sum[32*flit +: 32];
  assign pid_value = head_pid;

  assign flit_fire = flit_valid && flit_ready;
  assign last_fire = flit_fire && (flit == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_entry <= '0;
      read_entry  <= '0;
      count       <= '0;
      flit        <= '0;
      drain       <= 1'b0;
    end else begin
      if (result_valid) begin
        write_entry <= (write_entry == 2'(ENTRIES - 1)) ? 2'd0 : write_entry + 2'd1;
      end
      if (last_fire) begin
        read_entry <= (read_entry == 2'(ENTRIES - 1)) ? 2'd0 : read_entry + 2'd1;
      end
      if (flit_fire) begin
        flit <= flit + 3'd1;
      end
      count <= count + {1'b0, result_valid} - {1'b0, last_fire};
      drain <= last_fire;
    end
  end

  // Result to the retry queue
  logic result_clk;

  frn_icg u_result_icg (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (test_se),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_result_pid    <= '0;
      acc_result_exp    <= '0;
      acc_result_flag   <= '0;
      acc_result_emax   <= '0;
      acc_result_excess <= '0;
    end else begin
      acc_result_pid    <= closed_pid;
      acc_result_exp    <= closed_exp;
      acc_result_flag   <= result_flag | {4{closed_too_long}};
      acc_result_emax   <= result_emax;
      acc_result_excess <= result_excess;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_result_valid <= 1'b0;
      inf_nan_event    <= 1'b0;
    end else begin
      acc_result_valid <= result_valid;
      inf_nan_event    <= result_valid && (|result_inf_nan);
    end
  end

  // Buffer capacity
  assert property (@(posedge clk) disable iff (!rst_n) !(result_valid && count == 2'(ENTRIES) && !last_fire));

endmodule
