// Force accumulation and reduction node
module frn #(
  parameter int NUM_LANES = 4
) (
  // core clock and reset
  input  logic                      clk,
  input  logic                      rst_n,

  // particle headers
  input  logic                      tgt_valid,
  output logic                      tgt_ready,
  input  logic [8:0]                tgt_pid,

  // force lanes
  input  logic [NUM_LANES-1:0]      lane_valid,
  output logic [NUM_LANES-1:0]      lane_ready,
  input  logic [NUM_LANES-1:0]      lane_last,
  input  logic [32*NUM_LANES-1:0]   lane_ax,
  input  logic [32*NUM_LANES-1:0]   lane_ay,
  input  logic [32*NUM_LANES-1:0]   lane_az,
  input  logic [32*NUM_LANES-1:0]   lane_pot,

  // retry port
  output logic                      retry_valid,
  input  logic                      retry_ready,
  output logic [8:0]                retry_pid,
  output logic [31:0]               retry_exp,

  // child links
  input  logic                      child0_valid,
  input  logic [31:0]               child0_data,
  output logic                      child0_credit,
  input  logic                      child1_valid,
  input  logic [31:0]               child1_data,
  output logic                      child1_credit,
  input  logic                      child2_valid,
  input  logic [31:0]               child2_data,
  output logic                      child2_credit,

  // uplink
  output logic                      up_valid,
  output logic [31:0]               up_data,
  input  logic                      up_credit,

  // host port to the exponent banks
  input  logic                      host_valid,
  output logic                      host_ready,
  input  logic                      host_we,
  input  logic [9:0]                host_addr,
  input  logic [31:0]               host_wdata,
  output logic                      host_rvalid,
  output logic [31:0]               host_rdata,

  // APB
  input  logic                      apb_pclk,
  input  logic                      apb_presetn,
  input  logic                      apb_psel,
  input  logic                      apb_penable,
  input  logic                      apb_pwrite,
  input  logic [11:0]               apb_paddr,
  input  logic [31:0]               apb_pwdata,
  output logic [31:0]               apb_prdata,
  output logic                      apb_pready,
  output logic                      apb_pslverr,

  // test
  input  logic                      test_mode,
  input  logic                      test_se,
  input  logic [7:0]                test_si,
  output logic [7:0]                test_so
);

  localparam int L = NUM_LANES;

  // Scan chains are stitched in the layout
  assign test_so = '0;

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------

  logic core_rst_n;
  logic apb_rst_n;
  logic core_link_rst_n;
  logic apb_link_rst_n;
  logic link_rst_in_n;

  // The handshakes are cleared by either reset
  assign link_rst_in_n = rst_n && apb_presetn;

  frn_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  frn_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_in_n  (apb_presetn),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_n)
  );

  frn_reset_sync u_core_link_reset (
    .clk       (clk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (core_link_rst_n)
  );

  frn_reset_sync u_apb_link_reset (
    .clk       (apb_pclk),
    .rst_in_n  (link_rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (apb_link_rst_n)
  );

  //--------------------------------------------------------------------------
  // Nets between the units
  //--------------------------------------------------------------------------

  // control and status
  logic                    root;
  logic [2:0]              child_enable;
  logic [2:0]              spare;             // child mask of the second stepping
  logic                    swap_request;
  logic                    swap_pending;
  logic                    role;
  logic                    block_idle;
  logic [2:0]              child_error_event;
  logic                    up_error_event;
  logic                    saturate_event;
  logic                    inf_nan_event;
  logic [1:0]              post_count;
  logic                    merge_event;

  // lane control
  logic                    prefetch_valid;
  logic [8:0]              prefetch_pid;
  logic                    prefetch_word_valid;
  logic [31:0]             prefetch_word;
  logic                    host_write_waiting;
  logic                    host_write_valid;
  logic [8:0]              host_write_pid;
  logic [31:0]             host_write_word;
  logic                    lane_reserve;
  logic                    lane_reserve_ok;
  logic                    drain;
  logic [L-1:0]            lane_accept;
  logic [31:0]             particle_exp;
  logic                    acc_close;
  logic                    closed_valid;
  logic [8:0]              closed_pid;
  logic [31:0]             closed_exp;
  logic                    closed_too_long;
  logic                    lane_idle;

  // accumulator results, component c at [64*c +: 64] and so on
  logic [3:0]              result_valid;
  logic [255:0]            result_sum;
  logic [3:0]              result_flag;
  logic [31:0]             result_emax;
  logic [19:0]             result_excess;
  logic [3:0]              result_inf_nan;

  // packer
  logic                    flit_valid;
  logic [31:0]             flit_data;
  logic                    flit_ready;
  logic                    pid_valid;
  logic [8:0]              pid_value;
  logic                    pid_ready;
  logic                    acc_result_valid;
  logic [8:0]              acc_result_pid;
  logic [31:0]             acc_result_exp;
  logic [3:0]              acc_result_flag;
  logic [31:0]             acc_result_emax;
  logic [19:0]             acc_result_excess;

  // FIFO heads
  logic                    local_available;
  logic                    local_pop;
  logic [31:0]             local_data;
  logic                    local_empty;
  logic [2:0]              child_available;
  logic [2:0]              child_pop;
  logic [95:0]             child_data;

  // merge
  logic                    read_valid;
  logic [8:0]              read_pid;
  logic                    read_grant;
  logic                    read_word_valid;
  logic [31:0]             read_word;
  logic                    write_valid;
  logic [8:0]              write_pid;
  logic [31:0]             write_word;
  logic                    write_grant;
  logic                    merge_reserve;
  logic                    merge_reserve_ok;
  logic                    merge_result_valid;
  logic [8:0]              merge_result_pid;
  logic [31:0]             merge_result_exp;
  logic [3:0]              merge_result_flag;
  logic [7:0]              merge_result_excess;
  logic                    sum_valid;
  logic [31:0]             sum_data;
  logic                    sum_space;
  logic                    merge_idle;
  logic                    retry_idle;

  //--------------------------------------------------------------------------
  // Front end
  //--------------------------------------------------------------------------

  frn_lane_ctrl #(
    .NUM_LANES (L)
  ) u_lane_ctrl (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_se             (test_se),
    .tgt_valid           (tgt_valid),
    .tgt_ready           (tgt_ready),
    .tgt_pid             (tgt_pid),
    .lane_valid          (lane_valid),
    .lane_ready          (lane_ready),
    .lane_last           (lane_last),
    .prefetch_valid      (prefetch_valid),
    .prefetch_pid        (prefetch_pid),
    .prefetch_word_valid (prefetch_word_valid),
    .prefetch_word       (prefetch_word),
    .host_write_waiting  (host_write_waiting),
    .host_write_valid    (host_write_valid),
    .host_write_pid      (host_write_pid),
    .host_write_word     (host_write_word),
    .swap_pending        (swap_pending),
    .reserve_ok          (lane_reserve_ok),
    .reserve             (lane_reserve),
    .drain               (drain),
    .lane_accept         (lane_accept),
    .particle_exp        (particle_exp),
    .acc_close           (acc_close),
    .closed_valid        (closed_valid),
    .closed_pid          (closed_pid),
    .closed_exp          (closed_exp),
    .closed_too_long     (closed_too_long),
    .idle                (lane_idle)
  );

  // Component bands: x, y, z and potential, each with its aligners and accumulator
  logic [32*L-1:0] lane_component [4];

  assign lane_component[0] = lane_ax;
  assign lane_component[1] = lane_ay;
  assign lane_component[2] = lane_az;
  assign lane_component[3] = lane_pot;

  for (genvar c = 0; c < 4; c++) begin : u_band
    logic [L-1:0]    aligned_valid;
    logic [64*L-1:0] aligned_magnitude;
    logic [L-1:0]    aligned_negative;
    logic [L-1:0]    aligned_flag;
    logic [8*L-1:0]  aligned_fp_exp;
    logic [L-1:0]    aligned_inf_nan;

    for (genvar i = 0; i < L; i++) begin : u_lane
      frn_align u_align (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_se       (test_se),
        .in_valid      (lane_accept[i]),
        .in_value      (lane_component[c][32*i +: 32]),
        .in_exp        (particle_exp[8*c +: 8]),
        .out_valid     (aligned_valid[i]),
        .out_magnitude (aligned_magnitude[64*i +: 64]),
        .out_negative  (aligned_negative[i]),
        .out_flag      (aligned_flag[i]),
        .out_fp_exp    (aligned_fp_exp[8*i +: 8]),
        .out_inf_nan   (aligned_inf_nan[i])
      );
    end

    frn_acc #(
      .NUM_LANES (L)
    ) u_acc (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .test_se        (test_se),
      .in_valid       (aligned_valid),
      .in_magnitude   (aligned_magnitude),
      .in_negative    (aligned_negative),
      .in_flag        (aligned_flag),
      .in_fp_exp      (aligned_fp_exp),
      .in_inf_nan     (aligned_inf_nan),
      .close          (acc_close),
      .result_valid   (result_valid[c]),
      .result_sum     (result_sum[64*c +: 64]),
      .result_flag    (result_flag[c]),
      .result_emax    (result_emax[8*c +: 8]),
      .result_excess  (result_excess[5*c +: 5]),
      .result_inf_nan (result_inf_nan[c])
    );
  end

  // The lane control and the four accumulators close a particle in the same cycle
  particle_closes_together : assert property (@(posedge clk) disable iff (!core_rst_n)
    result_valid == {4{closed_valid}});

  frn_pack u_pack (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_se           (test_se),
    .result_valid      (result_valid[0]),
    .result_sum        (result_sum),
    .result_flag       (result_flag),
    .result_emax       (result_emax),
    .result_excess     (result_excess),
    .result_inf_nan    (result_inf_nan),
    .closed_pid        (closed_pid),
    .closed_exp        (closed_exp),
    .closed_too_long   (closed_too_long),
    .flit_valid        (flit_valid),
    .flit_data         (flit_data),
    .flit_ready        (flit_ready),
    .pid_valid         (pid_valid),
    .pid_value         (pid_value),
    .pid_ready         (pid_ready),
    .drain             (drain),
    .acc_result_valid  (acc_result_valid),
    .acc_result_pid    (acc_result_pid),
    .acc_result_exp    (acc_result_exp),
    .acc_result_flag   (acc_result_flag),
    .acc_result_emax   (acc_result_emax),
    .acc_result_excess (acc_result_excess),
    .inf_nan_event     (inf_nan_event)
  );

  //--------------------------------------------------------------------------
  // Partial FIFOs
  //--------------------------------------------------------------------------

  frn_fifo #(
    .CHILD (1'b0)
  ) u_fifo_local (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_se     (test_se),
    .write_valid (flit_valid),
    .write_data  (flit_data),
    .write_ready (flit_ready),
    .link_valid  (1'b0),
    .link_data   (32'd0),
    .link_credit (),
    .enable      (1'b1),
    .overrun     (),
    .available   (local_available),
    .pop         (local_pop),
    .read_data   (local_data),
    .empty       (local_empty)
  );

  frn_fifo #(
    .CHILD (1'b1)
  ) u_fifo_child0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_se     (test_se),
    .write_valid (1'b0),
    .write_data  (32'd0),
    .write_ready (),
    .link_valid  (child0_valid),
    .link_data   (child0_data),
    .link_credit (child0_credit),
    .enable      (child_enable[0]),
    .overrun     (child_error_event[0]),
    .available   (child_available[0]),
    .pop         (child_pop[0]),
    .read_data   (child_data[31:0]),
    .empty       ()
  );

  frn_fifo #(
    .CHILD (1'b1)
  ) u_fifo_child1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_se     (test_se),
    .write_valid (1'b0),
    .write_data  (32'd0),
    .write_ready (),
    .link_valid  (child1_valid),
    .link_data   (child1_data),
    .link_credit (child1_credit),
    .enable      (child_enable[1]),
    .overrun     (child_error_event[1]),
    .available   (child_available[1]),
    .pop         (child_pop[1]),
    .read_data   (child_data[63:32]),
    .empty       ()
  );

  frn_fifo #(
    .CHILD (1'b1)
  ) u_fifo_child2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_se     (test_se),
    .write_valid (1'b0),
    .write_data  (32'd0),
    .write_ready (),
    .link_valid  (child2_valid),
    .link_data   (child2_data),
    .link_credit (child2_credit),
    .enable      (child_enable[2]),
    .overrun     (child_error_event[2]),
    .available   (child_available[2]),
    .pop         (child_pop[2]),
    .read_data   (child_data[95:64]),
    .empty       ()
  );

  //--------------------------------------------------------------------------
  // Merge and uplink
  //--------------------------------------------------------------------------

  frn_merge u_merge (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_se             (test_se),
    .root                (root),
    .child_enable        (child_enable),
    .local_available     (local_available),
    .local_pop           (local_pop),
    .local_data          (local_data),
    .child_available     (child_available),
    .child_pop           (child_pop),
    .child_data          (child_data),
    .pid_valid           (pid_valid),
    .pid_value           (pid_value),
    .pid_ready           (pid_ready),
    .read_valid          (read_valid),
    .read_pid            (read_pid),
    .read_grant          (read_grant),
    .read_word_valid     (read_word_valid),
    .read_word           (read_word),
    .write_valid         (write_valid),
    .write_pid           (write_pid),
    .write_word          (write_word),
    .write_grant         (write_grant),
    .reserve             (merge_reserve),
    .reserve_ok          (merge_reserve_ok),
    .merge_result_valid  (merge_result_valid),
    .merge_result_pid    (merge_result_pid),
    .merge_result_exp    (merge_result_exp),
    .merge_result_flag   (merge_result_flag),
    .merge_result_excess (merge_result_excess),
    .sum_valid           (sum_valid),
    .sum_data            (sum_data),
    .sum_space           (sum_space),
    .idle                (merge_idle),
    .merge_event         (merge_event)
  );

  frn_uplink u_uplink (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_se      (test_se),
    .sum_valid    (sum_valid),
    .sum_data     (sum_data),
    .sum_space    (sum_space),
    .up_valid     (up_valid),
    .up_data      (up_data),
    .up_credit    (up_credit),
    .credit_error (up_error_event),
    .empty        ()
  );

  //--------------------------------------------------------------------------
  // Exponent banks and retry queue
  //--------------------------------------------------------------------------

  frn_expo u_expo (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_se             (test_se),
    .swap_request        (swap_request),
    .block_idle          (block_idle),
    .swap_pending        (swap_pending),
    .role                (role),
    .prefetch_valid      (prefetch_valid),
    .prefetch_pid        (prefetch_pid),
    .prefetch_word_valid (prefetch_word_valid),
    .prefetch_word       (prefetch_word),
    .read_valid          (read_valid),
    .read_pid            (read_pid),
    .read_grant          (read_grant),
    .read_word_valid     (read_word_valid),
    .read_word           (read_word),
    .write_valid         (write_valid),
    .write_pid           (write_pid),
    .write_word          (write_word),
    .write_grant         (write_grant),
    .host_valid          (host_valid),
    .host_ready          (host_ready),
    .host_we             (host_we),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_rvalid         (host_rvalid),
    .host_rdata          (host_rdata),
    .host_write_waiting  (host_write_waiting),
    .host_write_valid    (host_write_valid),
    .host_write_pid      (host_write_pid),
    .host_write_word     (host_write_word)
  );

  frn_retry u_retry (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .test_se             (test_se),
    .lane_reserve        (lane_reserve),
    .lane_reserve_ok     (lane_reserve_ok),
    .merge_reserve       (merge_reserve),
    .merge_reserve_ok    (merge_reserve_ok),
    .acc_result_valid    (acc_result_valid),
    .acc_result_pid      (acc_result_pid),
    .acc_result_exp      (acc_result_exp),
    .acc_result_flag     (acc_result_flag),
    .acc_result_emax     (acc_result_emax),
    .acc_result_excess   (acc_result_excess),
    .merge_result_valid  (merge_result_valid),
    .merge_result_pid    (merge_result_pid),
    .merge_result_exp    (merge_result_exp),
    .merge_result_flag   (merge_result_flag),
    .merge_result_excess (merge_result_excess),
    .retry_valid         (retry_valid),
    .retry_ready         (retry_ready),
    .retry_pid           (retry_pid),
    .retry_exp           (retry_exp),
    .post_count          (post_count),
    .saturate_event      (saturate_event),
    .idle                (retry_idle)
  );

  //--------------------------------------------------------------------------
  // Registers
  //--------------------------------------------------------------------------

  // The uplink may still be sending while the block counts as idle
  assign block_idle = lane_idle && local_empty && merge_idle && retry_idle;

  frn_regs #(
    .NUM_LANES (L)
  ) u_regs (
    .test_se           (test_se),
    .apb_pclk          (apb_pclk),
    .apb_rst_n         (apb_rst_n),
    .apb_link_rst_n    (apb_link_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .core_link_rst_n   (core_link_rst_n),
    .swap_pending      (swap_pending),
    .role              (role),
    .block_idle        (block_idle),
    .up_error_event    (up_error_event),
    .child_error_event (child_error_event),
    .saturate_event    (saturate_event),
    .inf_nan_event     (inf_nan_event),
    .post_count        (post_count),
    .merge_event       (merge_event),
    .root              (root),
    .child_enable      (child_enable),
    .spare             (spare),
    .swap_request      (swap_request)
  );

endmodule
