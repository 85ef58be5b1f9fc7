// APB3 register slave with the core-side control, status and counters.
// Core registers live in the clk domain. A write travels to the core as a control
// word through one handshake, and the core returns a status snapshot through the
// other without pause; the snapshot carries an applied toggle, so a write ends
// only when a snapshot taken after its effect has reached the APB side.
module frn_regs #(
  parameter int NUM_LANES = 4
) (
  input  logic        test_se,

  // APB domain
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_link_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core domain
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic        core_link_rst_n,
  input  logic        swap_pending,
  input  logic        role,
  input  logic        block_idle,
  input  logic        up_error_event,
  input  logic [2:0]  child_error_event,
  input  logic        saturate_event,
  input  logic        inf_nan_event,
  input  logic [1:0]  post_count,
  input  logic        merge_event,
  output logic        root,
  output logic [2:0]  child_enable,
  output logic [2:0]  spare,
  output logic        swap_request
);

  localparam logic [7:0] VERSION = 8'd1;

  // Register offsets (word index)
  localparam logic [2:0] INDEX_CTRL = 3'd0;
  localparam logic [2:0] INDEX_CMD = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_INF_NAN_COUNT = 3'd3;
  localparam logic [2:0] INDEX_SAT_COUNT = 3'd4;
  localparam logic [2:0] INDEX_RETRY_COUNT = 3'd5;
  localparam logic [2:0] INDEX_MERGE_COUNT = 3'd6;
  localparam logic [2:0] INDEX_INFO = 3'd7;

  // Control word: {is_command, CTRL[7:5], CTRL[3:0]} or {is_command, CMD[1:0]}
  localparam int CONTROL_WIDTH = 8;

  // Snapshot: {merge, retry, sat, inf_nan counts, status, ctrl, applied}
  localparam int SNAPSHOT_WIDTH = 4 * 16 + 9 + 7 + 1;

  //--------------------------------------------------------------------------
  // Core domain
  //--------------------------------------------------------------------------

  logic                     control_valid;
  logic [CONTROL_WIDTH-1:0] control_word;
  logic                     write_ctrl;
  logic                     write_cmd;
  logic                     clear;
  logic [6:0]               ctrl;

  assign write_ctrl = control_valid && !control_word[7];
  assign write_cmd = control_valid && control_word[7];
  assign clear = write_cmd && control_word[1];

  // CTRL and the swap command
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ctrl <= '0;
      swap_request <= 1'b0;
    end else begin
      if (write_ctrl) begin
        ctrl <= control_word[6:0];
      end
      swap_request <= write_cmd && control_word[0];
    end
  end

  assign root = ctrl[0];
  assign child_enable = ctrl[3:1];
  assign spare = ctrl[6:4];

  // The applied toggle flips two cycles after the write, by which time a swap
  // request has reached SWAP_PENDING or ROLE, so the next snapshot shows it.
  logic [1:0] applied_delay;
  logic       applied;

  always_ff @(posedge clk or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      applied_delay <= '0;
      applied <= 1'b0;
    end else begin
      applied_delay <= {applied_delay[0], control_valid};
      applied <= applied ^ applied_delay[1];
    end
  end

  // Sticky status bits
  logic       up_error;
  logic [2:0] child_error;
  logic       exponent_saturated;
  logic       inf_nan;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      up_error <= 1'b0;
      child_error <= '0;
      exponent_saturated <= 1'b0;
      inf_nan <= 1'b0;
    end else begin
      up_error <= (up_error && !clear) || up_error_event;
      child_error <= (child_error & {3{!clear}}) | child_error_event;
      exponent_saturated <= (exponent_saturated && !clear) || saturate_event;
      inf_nan <= (inf_nan && !clear) || inf_nan_event;
    end
  end

  // Counters: INF_NAN_COUNT, SAT_COUNT and RETRY_COUNT saturate, MERGE_COUNT wraps.
  // An event in the cycle of a clear is counted after the clear.
  logic [1:0] increment [4];

  assign increment[0] = {1'b0, inf_nan_event};
  assign increment[1] = {1'b0, saturate_event};
  assign increment[2] = post_count;
  assign increment[3] = {1'b0, merge_event};

  for (genvar c = 0; c < 4; c++) begin : g_counter
    localparam bit SATURATE = (c != 3);

    logic [15:0] count;
    logic [16:0] sum;
    logic        counter_gated_clk;

    assign sum = (clear ? 17'd0 : {1'b0, count}) + {15'd0, increment[c]};

    frn_icg u_icg (
      .clk         (clk),
      .enable      (clear || (increment[c] != 2'd0)),
      .test_enable (test_se),
      .gated_clk   (counter_gated_clk)
    );

    always_ff @(posedge counter_gated_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        count <= '0;
      end else if (SATURATE && sum[16]) begin
        count <= '1;
      end else begin
        count <= sum[15:0];
      end
    end
  end

  // Status snapshot, sent without pause
  logic [8:0]                status;
  logic [SNAPSHOT_WIDTH-1:0] core_snapshot;

  assign status = {inf_nan, exponent_saturated, child_error, up_error, block_idle, role, swap_pending};
  assign core_snapshot = {g_counter[3].count, g_counter[2].count, g_counter[1].count, g_counter[0].count,
                          status, ctrl, applied};

  //--------------------------------------------------------------------------
  // Crossings
  //--------------------------------------------------------------------------

  logic                      control_load;
  logic                      control_ready;
  logic [CONTROL_WIDTH-1:0]  apb_control_word;
  logic                      snapshot_valid;
  logic [SNAPSHOT_WIDTH-1:0] snapshot;

  frn_cdc #(
    .WIDTH (CONTROL_WIDTH)
  ) u_control_cdc (
    .test_se           (test_se),
    .source_clk        (apb_pclk),
    .source_rst_n      (apb_link_rst_n),
    .source_valid      (control_load),
    .source_ready      (control_ready),
    .source_data       (apb_control_word),
    .destination_clk   (clk),
    .destination_rst_n (core_link_rst_n),
    .destination_valid (control_valid),
    .destination_data  (control_word)
  );

  frn_cdc #(
    .WIDTH (SNAPSHOT_WIDTH)
  ) u_status_cdc (
    .test_se           (test_se),
    .source_clk        (clk),
    .source_rst_n      (core_link_rst_n),
    .source_valid      (1'b1),
    .source_ready      (),
    .source_data       (core_snapshot),
    .destination_clk   (apb_pclk),
    .destination_rst_n (apb_link_rst_n),
    .destination_valid (snapshot_valid),
    .destination_data  (snapshot)
  );

  //--------------------------------------------------------------------------
  // APB domain
  //--------------------------------------------------------------------------

  // Link state, cleared with the APB half of the handshakes
  logic snapshot_seen;
  logic write_toggle;

  always_ff @(posedge apb_pclk or negedge apb_link_rst_n) begin
    if (!apb_link_rst_n) begin
      snapshot_seen <= 1'b0;
      write_toggle <= 1'b0;
    end else begin
      if (snapshot_valid) begin
        snapshot_seen <= 1'b1;
      end
      if (control_load) begin
        write_toggle <= !write_toggle;
      end
    end
  end

  // Snapshot fields
  logic        snapshot_applied;
  logic [6:0]  snapshot_ctrl;
  logic [8:0]  snapshot_status;
  logic [15:0] snapshot_inf_nan_count;
  logic [15:0] snapshot_sat_count;
  logic [15:0] snapshot_retry_count;
  logic [15:0] snapshot_merge_count;

  assign {snapshot_merge_count, snapshot_retry_count, snapshot_sat_count, snapshot_inf_nan_count,
          snapshot_status, snapshot_ctrl, snapshot_applied} = snapshot;

  // Address decode
  logic       write_busy;
  logic       responded;
  logic       request;
  logic [2:0] index;
  logic       mapped;
  logic       core_register;
  logic       core_write;
  logic       access_error;

  assign request = apb_psel && !responded && !write_busy;
  assign index = apb_paddr[4:2];
  assign mapped = (apb_paddr[11:5] == '0);
  assign core_register = mapped && (index != INDEX_INFO);
  assign access_error = !mapped || (core_register && !snapshot_seen);
  assign core_write = apb_pwrite && !access_error && (index == INDEX_CTRL || index == INDEX_CMD);

  // Write of a core register: send the control word, then wait for a snapshot
  // that carries its applied toggle. PADDR and PWDATA stay put until PREADY.
  logic word_sent;
  logic write_done;
  logic write_lost;

  assign apb_control_word = {index == INDEX_CMD, apb_pwdata[7:5], apb_pwdata[3:0]};
  assign control_load = write_busy && !word_sent && control_ready;
  assign write_done = write_busy && word_sent && snapshot_seen && (snapshot_applied == write_toggle);
  assign write_lost = write_busy && !snapshot_seen;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      write_busy <= 1'b0;
      word_sent <= 1'b0;
    end else if (request && core_write) begin
      write_busy <= 1'b1;
      word_sent <= 1'b0;
    end else begin
      if (write_done || write_lost) begin
        write_busy <= 1'b0;
      end
      if (control_load) begin
        word_sent <= 1'b1;
      end
    end
  end

  // PREADY and PSLVERR come from flops because the APB port budget leaves no
  // time for decoding. A transfer is answered once, normally from its setup phase.
  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      responded <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (request) begin
      responded <= 1'b1;
      apb_pready <= !core_write;
      apb_pslverr <= access_error;
    end else if (write_done || write_lost) begin
      apb_pready <= 1'b1;
      apb_pslverr <= write_lost;
    end else if (apb_psel && apb_penable && apb_pready) begin
      responded <= 1'b0;
    end
  end

  // Read data: the register is chosen from the request, and the data comes
  // live from the snapshot so a read returns the newest one.
  logic [2:0] read_index;
  logic       read_zero;

  always_ff @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      read_index <= '0;
      read_zero <= 1'b1;
    end else if (request) begin
      read_index <= index;
      read_zero <= access_error || apb_pwrite;
    end
  end

  always_comb begin
    if (read_zero) begin
      apb_prdata = '0;
    end else begin
      case (read_index)
        INDEX_CTRL:          apb_prdata = {24'd0, snapshot_ctrl[6:4], 1'b0, snapshot_ctrl[3:0]};
        INDEX_CMD:           apb_prdata = '0;
        INDEX_STATUS:        apb_prdata = {23'd0, snapshot_status};
        INDEX_INF_NAN_COUNT: apb_prdata = {16'd0, snapshot_inf_nan_count};
        INDEX_SAT_COUNT:     apb_prdata = {16'd0, snapshot_sat_count};
        INDEX_RETRY_COUNT:   apb_prdata = {16'd0, snapshot_retry_count};
        INDEX_MERGE_COUNT:   apb_prdata = {16'd0, snapshot_merge_count};
        default:             apb_prdata = {16'd0, VERSION, 4'd0, 4'(NUM_LANES)};
      endcase
    end
  end

endmodule
