`timescale 1ns/1ps

// Top-level testbench of frn, checked against frn_ref_pkg

// A top whose NUM_LANES default is not 4 needs FRN_LANES among the bench's defines in its
// design file, because the bench cannot read the top's parameter.
`ifndef FRN_LANES
`define FRN_LANES 4
`endif

module frn_tb;
  import frn_ref_pkg::*;

  typedef class bench;

  localparam int LANES = `FRN_LANES;
  localparam int VERSION = 1;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] CMD = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] INF_NAN_COUNT = 12'h00c;
  localparam logic [11:0] SAT_COUNT = 12'h010;
  localparam logic [11:0] RETRY_COUNT = 12'h014;
  localparam logic [11:0] MERGE_COUNT = 12'h018;
  localparam logic [11:0] INFO = 12'h01c;

  localparam logic [31:0] CTRL_MASK = 32'h0000_00ef;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real RESET_MIN_NS = 40.0;
  // interactions per second and lane at 115 MHz, in millions
  localparam real LANE_RATE_MPS = 115.0;

  // clocks
  real period_ns = 8.695;
  logic clk = 1'b0;
  logic apb_pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    // an arbitrary phase to the core clock
    #3.0;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ports
  logic rst_n = 1'b1;
  logic apb_presetn = 1'b1;

  logic tgt_valid = 1'b0;
  logic [8:0] tgt_pid = '0;
  wire tgt_ready;
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_last = '0;
  logic [32*LANES-1:0] lane_ax = '0;
  logic [32*LANES-1:0] lane_ay = '0;
  logic [32*LANES-1:0] lane_az = '0;
  logic [32*LANES-1:0] lane_pot = '0;
  wire [LANES-1:0] lane_ready;
  wire retry_valid;
  logic retry_ready = 1'b0;
  wire [8:0] retry_pid;
  wire [31:0] retry_exp;
  logic [2:0] child_valid = '0;
  logic [2:0][31:0] child_data = '0;
  wire child0_credit;
  wire child1_credit;
  wire child2_credit;
  wire up_valid;
  wire [31:0] up_data;
  logic up_credit = 1'b0;
  logic host_valid = 1'b0;
  logic host_we = 1'b0;
  logic [9:0] host_addr = '0;
  logic [31:0] host_wdata = '0;
  wire host_ready;
  wire host_rvalid;
  wire [31:0] host_rdata;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode = 1'b0;
  logic test_se = 1'b0;
  logic [7:0] test_si = '0;
  wire [7:0] test_so;

  // The bench's methods set these, and module processes drive the reset ports from
  // them: Verilator 5.046 skips the design's continuous assignments after a class
  // method writes a port directly.
  bit core_reset_on = 1'b0;
  bit apb_reset_on = 1'b0;

  // nothing is judged before the first reset has reached the design
  bit started = 1'b0;

  initial forever begin
    wait (core_reset_on);
    rst_n = 1'b0;
    wait (!core_reset_on);
    rst_n = 1'b1;
  end

  initial forever begin
    wait (apb_reset_on);
    apb_presetn = 1'b0;
    wait (!apb_reset_on);
    apb_presetn = 1'b1;
  end

  frn dut (
    .clk(clk),
    .rst_n(rst_n),
    .tgt_valid(tgt_valid),
    .tgt_ready(tgt_ready),
    .tgt_pid(tgt_pid),
    .lane_valid(lane_valid),
    .lane_ready(lane_ready),
    .lane_last(lane_last),
    .lane_ax(lane_ax),
    .lane_ay(lane_ay),
    .lane_az(lane_az),
    .lane_pot(lane_pot),
    .retry_valid(retry_valid),
    .retry_ready(retry_ready),
    .retry_pid(retry_pid),
    .retry_exp(retry_exp),
    .child0_valid(child_valid[0]),
    .child0_data(child_data[0]),
    .child0_credit(child0_credit),
    .child1_valid(child_valid[1]),
    .child1_data(child_data[1]),
    .child1_credit(child1_credit),
    .child2_valid(child_valid[2]),
    .child2_data(child_data[2]),
    .child2_credit(child2_credit),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .host_valid(host_valid),
    .host_ready(host_ready),
    .host_we(host_we),
    .host_addr(host_addr),
    .host_wdata(host_wdata),
    .host_rvalid(host_rvalid),
    .host_rdata(host_rdata),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(test_mode),
    .test_se(test_se),
    .test_si(test_si),
    .test_so(test_so)
  );

  wire [2:0] child_credit = {child2_credit, child1_credit, child0_credit};

  // ------------------------------------------------------------------
  // errors and random numbers

  string test_name = "";
  int errors = 0;
  string first_error = "";
  bit trace = 1'b0;
  int cycle = 0;

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  always @(posedge clk)
    cycle <= cycle + 1;

  // ------------------------------------------------------------------
  // exponent banks as the board sees them

  logic [31:0] bank [2][512];
  bit bank_known [2][512];
  // the last host write of each word: its edge and the word it replaced
  int bank_write_edge [2][512];
  logic [31:0] bank_replaced [2][512];
  bit model_role = 1'b0;

  // ------------------------------------------------------------------
  // register model

  logic [7:0] model_ctrl = '0;
  int model_merge_count = 0;
  int model_retry_count = 0;
  int model_sat_count = 0;
  int model_inf_nan_count = 0;
  bit model_up_err = 1'b0;
  bit [2:0] model_child_err = '0;
  bit model_exp_sat = 1'b0;
  bit model_inf_nan = 1'b0;

  // ------------------------------------------------------------------
  // particle plans and expectations, indexed from the last core reset

  typedef struct packed {
    logic [8:0] pid;
    logic [2:0] enable;
    logic [2:0][3:0][63:0] child_partial;
    logic measure;
  } plan_t;

  typedef struct packed {
    logic [31:0] word;
    logic [8:0] pid;
    logic inf_nan;
    logic [31:0] transfers;
  } particle_t;

  typedef accumulator_t [3:0] accumulators_t;

  typedef struct packed {
    logic [31:0] index;
    logic [8:0] pid;
    logic [3:0][63:0] sum;
    logic root;
    logic [31:0] proposal;
  } expected_sum_t;

  typedef struct packed {
    logic [8:0] pid;
    logic [31:0] word;
  } post_t;

  plan_t plans[$];
  int index_of_pid [int];
  particle_t particle_info [int];
  accumulators_t particle_acc [int];
  int particle_close_edge [int];
  int particle_transfers [int];
  int particle_open_edge [int];
  int child_last_edge [int];
  expected_sum_t expected_sums[$];
  post_t expected_acc_posts[$];
  post_t expected_merge_posts[$];
  post_t observed_posts[$];
  local_t local_results [int];
  logic [3:0][63:0] received_sums [int];
  logic [31:0] operand_cases [0:255];
  merged_t merged_results [int];

  int closed_particles = 0;
  int total_sums = 0;
  int total_posts = 0;
  int total_host_reads = 0;
  int total_register_reads = 0;
  int sums_seen = 0;
  int sum_edge [int];
  int worst_latency = -1;
  int latency_samples = 0;
  int last_lane_transfer_edge = 0;
  int last_sum_edge = 0;

  // ------------------------------------------------------------------
  // header driver

  typedef struct packed {
    logic [8:0] pid;
    logic [31:0] at_cycle;
  } header_t;

  header_t header_queue[$];
  logic [8:0] accepted_pid[$];
  int header_edge [int];
  bit expect_header_blocked = 1'b0;
  // a swap was requested: the next header taken proves that the roles have swapped
  bit swap_requested = 1'b0;

  always @(posedge clk) begin
    if (rst_n && started && tgt_valid && tgt_ready) begin
      if (expect_header_blocked)
        bench::fail("header accepted while a swap is pending");
      if (swap_requested) begin
        model_role = !model_role;
        swap_requested = 1'b0;
      end
      header_edge[accepted_pid.size()] = cycle;
      accepted_pid.push_back(tgt_pid);
      if (header_queue.size() > 0)
        void'(header_queue.pop_front());
      bench::note($sformatf("header %0d pid %0d", accepted_pid.size() - 1, tgt_pid));
    end
    if (header_queue.size() > 0 && int'(header_queue[0].at_cycle) <= cycle + 1) begin
      tgt_valid <= 1'b1;
      tgt_pid <= header_queue[0].pid;
    end else begin
      tgt_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // lanes

  typedef struct packed {
    logic [3:0][31:0] value;
    logic last;
  } transfer_t;

  // Queue arrays have a power-of-two size: Verilator 5.046 corrupts a queue
  // method called through an index that it has to bound-check.
  transfer_t lane_queue [8][$];
  transfer_t stage [8][$];
  logic [LANES-1:0] lane_hold_last = '0;
  int lane_gap = 0;
  int lane_particle [LANES];

  // first edge at which the open particle's lane_ready was seen high
  int open_ready_edge [int];

  always @(posedge clk) begin
    if (rst_n && started && lane_ready != '0 && !open_ready_edge.exists(closed_particles))
      open_ready_edge[closed_particles] = cycle;
    for (int i = 0; i < LANES; i++) begin
      bit accepted;
      accepted = rst_n && started && lane_valid[i] && lane_ready[i];
      if (accepted) begin
        bench::lane_transfer(i, {lane_pot[32*i +: 32], lane_az[32*i +: 32], lane_ay[32*i +: 32], lane_ax[32*i +: 32]}, lane_last[i]);
        if (lane_queue[i].size() > 0)
          void'(lane_queue[i].pop_front());
      end
      if (lane_queue[i].size() == 0 || (lane_queue[i][0].last && lane_hold_last[i])) begin
        lane_valid[i] <= 1'b0;
      end else if ((lane_valid[i] && !accepted) || lane_gap == 0 || !bench::chance(lane_gap)) begin
        lane_valid[i] <= 1'b1;
        lane_last[i] <= lane_queue[i][0].last;
        lane_ax[32*i +: 32] <= lane_queue[i][0].value[0];
        lane_ay[32*i +: 32] <= lane_queue[i][0].value[1];
        lane_az[32*i +: 32] <= lane_queue[i][0].value[2];
        lane_pot[32*i +: 32] <= lane_queue[i][0].value[3];
      end else begin
        lane_valid[i] <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------
  // child chips

  typedef struct packed {
    logic [31:0] data;
    logic [31:0] particle;
    logic [2:0] index;
    logic junk;
  } flit_t;

  flit_t child_queue [4][$];
  flit_t child_wire [3];
  int child_credits [3];
  int child_release [3];
  bit [2:0] child_hold = '0;
  int child_extra [3];
  int child_gap = 0;
  // when 0 or more, a child sends a particle's partial that many cycles after the particle closes
  int child_delay = -1;
  bit child_junk_in_reset = 1'b0;
  int child_credit_total [3];
  int child_credit_last [3];
  int child_credit_gaps [3];
  int flit_and_credit [3];

  always @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      bit send;
      flit_t next;

      // what the link carried at this edge
      if (rst_n && started && child_valid[c]) begin
        if (!child_wire[c].junk && child_wire[c].index == 3'd7) begin
          int p;
          p = int'(child_wire[c].particle);
          if (!child_last_edge.exists(p) || child_last_edge[p] < cycle)
            child_last_edge[p] = cycle;
        end
        if (child_credit[c])
          flit_and_credit[c]++;
      end
      if (rst_n && started && child_credit[c]) begin
        child_credits[c]++;
        if (child_credits[c] > 256)
          bench::fail($sformatf("child %0d holds %0d credits, more than its FIFO", c, child_credits[c]));
        if (child_credit_total[c] != 0 && child_credit_last[c] != cycle - 1)
          child_credit_gaps[c]++;
        child_credit_total[c]++;
        child_credit_last[c] = cycle;
      end

      // next flit
      send = 1'b0;
      next = '0;
      if (!rst_n) begin
        if (child_junk_in_reset) begin
          send = 1'b1;
          next = '{data: bench::random32(), particle: '0, index: '0, junk: 1'b1};
        end
      end else if (child_extra[c] > 0) begin
        child_extra[c]--;
        send = 1'b1;
        next = '{data: bench::random32(), particle: '0, index: '0, junk: 1'b1};
      end else if (child_queue[c].size() > 0 && !child_hold[c] && child_credits[c] > 0
                   && int'(child_queue[c][0].particle) * 8 + int'(child_queue[c][0].index) < child_release[c]
                   && (child_delay < 0 || (particle_close_edge.exists(int'(child_queue[c][0].particle))
                                           && cycle >= particle_close_edge[int'(child_queue[c][0].particle)] + child_delay))
                   && (child_gap == 0 || !bench::chance(child_gap))) begin
        send = 1'b1;
        next = child_queue[c].pop_front();
        child_credits[c]--;
      end
      child_valid[c] <= send;
      child_data[c] <= send ? next.data : 32'h0;
      child_wire[c] <= next;
    end
  end

  // ------------------------------------------------------------------
  // parent: uplink credits and sums

  int up_held = 0;
  int up_owed = 0;
  int up_gap = 0;
  int up_extra = 0;
  bit up_junk_in_reset = 1'b0;
  bit core_ready_seen = 1'b0;
  logic [31:0] up_flits[$];

  always @(posedge clk) begin
    if (rst_n && started) begin
      if (host_ready || tgt_ready)
        core_ready_seen = 1'b1;
      if (up_valid) begin
        if (up_held <= 0)
          bench::fail("uplink flit without a credit");
        up_held--;
        up_owed++;
        up_flits.push_back(up_data);
        if (up_flits.size() == 8)
          bench::sum_complete();
      end
      if (up_credit) begin
        if (up_held >= 256)
          model_up_err = 1'b1;
        else
          up_held++;
      end
    end
    if (!rst_n) begin
      up_credit <= up_junk_in_reset;
    end else if (up_extra > 0) begin
      up_extra--;
      up_credit <= 1'b1;
    end else if (core_ready_seen && up_owed > 0 && (up_gap == 0 || !bench::chance(up_gap))) begin
      up_owed--;
      up_credit <= 1'b1;
    end else begin
      up_credit <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // board: retry posts

  int retry_gap = 0;
  bit retry_block = 1'b0;
  bit retry_waiting = 1'b0;
  post_t retry_waiting_post;

  always @(posedge clk) begin
    if (rst_n && started) begin
      if (retry_waiting && (!retry_valid || retry_pid !== retry_waiting_post.pid || retry_exp !== retry_waiting_post.word))
        bench::fail("retry post changed or withdrew before it was taken");
      retry_waiting = retry_valid && !retry_ready;
      retry_waiting_post = '{pid: retry_pid, word: retry_exp};
      if (retry_valid && retry_ready) begin
        post_t post;
        post = '{pid: retry_pid, word: retry_exp};
        observed_posts.push_back(post);
        total_posts++;
        if (expected_acc_posts.size() > 0 && expected_acc_posts[0] == post)
          void'(expected_acc_posts.pop_front());
        else if (expected_merge_posts.size() > 0 && expected_merge_posts[0] == post)
          void'(expected_merge_posts.pop_front());
        else
          bench::fail($sformatf("unexpected retry post pid %0d word %08h (next expected: accumulator %s, merge %s)", post.pid, post.word,
                         expected_acc_posts.size() ? $sformatf("%0d/%08h", expected_acc_posts[0].pid, expected_acc_posts[0].word) : "none",
                         expected_merge_posts.size() ? $sformatf("%0d/%08h", expected_merge_posts[0].pid, expected_merge_posts[0].word) : "none"));
        bench::note($sformatf("retry post pid %0d word %08h", post.pid, post.word));
      end
    end else begin
      retry_waiting = 1'b0;
    end
    retry_ready <= !retry_block && (retry_gap == 0 || !bench::chance(retry_gap));
  end

  // ------------------------------------------------------------------
  // host port

  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] at_cycle;
  } host_op_t;

  typedef struct packed {
    logic [9:0] address;
    logic [31:0] expected;
    logic check;
    logic [31:0] accept_edge;
  } host_read_t;

  typedef struct packed {
    logic write;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] accept_edge;
    logic [31:0] latency;
  } host_result_t;

  host_op_t host_queue[$];
  host_read_t host_pending[$];
  host_result_t host_results[$];
  bit host_exact = 1'b0;
  bit host_check = 1'b1;
  int host_gap = 0;

  always @(posedge clk) begin
    bit accepted;
    accepted = rst_n && started && host_valid && host_ready;
    if (accepted) begin
      int select;
      select = bench::physical_bank(host_addr[9]);
      if (host_queue.size() > 0)
        void'(host_queue.pop_front());
      if (host_we) begin
        bank_write_edge[select][host_addr[8:0]] = cycle;
        bank_replaced[select][host_addr[8:0]] = bank[select][host_addr[8:0]];
        bank[select][host_addr[8:0]] = host_wdata;
        bank_known[select][host_addr[8:0]] = 1'b1;
        host_results.push_back('{write: 1'b1, address: host_addr, data: host_wdata, accept_edge: cycle, latency: 0});
      end else begin
        host_pending.push_back('{address: host_addr, expected: bank[select][host_addr[8:0]],
                                 check: host_check && bank_known[select][host_addr[8:0]], accept_edge: cycle});
      end
    end
    if (rst_n && started && host_rvalid) begin
      if (host_pending.size() == 0) begin
        bench::fail("host_rvalid without a read");
      end else begin
        host_read_t read;
        int latency;
        read = host_pending.pop_front();
        latency = cycle - int'(read.accept_edge);
        if (latency < 3)
          bench::fail($sformatf("host read of %03h returned after %0d cycles", read.address, latency));
        if (host_exact && latency != 3)
          bench::fail($sformatf("host read of %03h returned after %0d cycles on an idle bank", read.address, latency));
        if (read.check)
          total_host_reads++;
        if (read.check && $isunknown(host_rdata))
          bench::fail($sformatf("host read of a written word (%03h) returned unknown data", read.address));
        if (read.check && host_rdata !== read.expected)
          bench::fail($sformatf("host read of bank %0d pid %0d returned %08h, expected %08h", read.address[9], read.address[8:0], host_rdata, read.expected));
        host_results.push_back('{write: 1'b0, address: read.address, data: host_rdata, accept_edge: read.accept_edge, latency: latency});
      end
    end
    if (host_queue.size() > 0 && int'(host_queue[0].at_cycle) <= cycle + 1
        && ((host_valid && !accepted) || host_gap == 0 || !bench::chance(host_gap))) begin
      host_valid <= 1'b1;
      host_we <= host_queue[0].write;
      host_addr <= host_queue[0].address;
      host_wdata <= host_queue[0].data;
    end else begin
      host_valid <= 1'b0;
    end
  end

  // ------------------------------------------------------------------
  // ports in reset and unknown values

  int rst_low_edges = 0;

  always @(posedge clk) begin
    if (!rst_n)
      rst_low_edges <= rst_low_edges + 1;
    else
      rst_low_edges <= 0;
    if (!rst_n && rst_low_edges > 0) begin
      if (tgt_ready !== 1'b0 || lane_ready !== '0 || host_ready !== 1'b0)
        bench::fail("a ready output is high during the core reset");
      if (retry_valid !== 1'b0 || up_valid !== 1'b0 || host_rvalid !== 1'b0 || child_credit !== 3'b000)
        bench::fail("a valid or credit output is high during the core reset");
    end
    if (rst_n && started && rst_low_edges == 0) begin
      if ($isunknown({tgt_ready, lane_ready, retry_valid, child_credit, up_valid, host_ready, host_rvalid}))
        bench::fail("a control output is unknown");
      if (up_valid && $isunknown(up_data))
        bench::fail("up_data is unknown while up_valid is high");
      if (retry_valid && $isunknown({retry_pid, retry_exp}))
        bench::fail("the retry post is unknown while retry_valid is high");
    end
    if (expect_header_blocked && rst_n && started && tgt_ready)
      bench::fail("tgt_ready is high while a swap is pending");
  end

  // ------------------------------------------------------------------
  // APB master

  bit apb_write_request = 1'b0;
  logic [11:0] apb_address_request = '0;
  logic [31:0] apb_data_request = '0;
  int apb_issued = 0;
  int apb_finished = 0;
  logic [31:0] apb_read_data = '0;
  bit apb_error = 1'b0;
  bit apb_aborted = 1'b0;
  int apb_wait = 0;
  int apb_cycles = 0;
  int apb_state = 0;
  int apb_cycle = 0;

  always @(posedge apb_pclk)
    apb_cycle <= apb_cycle + 1;

  always @(posedge apb_pclk or negedge apb_presetn) begin
    if (!apb_presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      if (apb_state != 0) begin
        apb_aborted = 1'b1;
        apb_finished = apb_issued;
      end
      apb_state = 0;
    end else begin
      case (apb_state)
        0: if (apb_issued != apb_finished) begin
          apb_psel <= 1'b1;
          apb_penable <= 1'b0;
          apb_pwrite <= apb_write_request;
          apb_paddr <= apb_address_request;
          apb_pwdata <= apb_data_request;
          apb_wait = 0;
          apb_state = 1;
        end
        1: begin
          apb_penable <= 1'b1;
          apb_state = 2;
        end
        default: begin
          apb_wait++;
          if (apb_pready === 1'b1) begin
            if (!apb_pwrite && !apb_pslverr && $isunknown(apb_prdata))
              bench::fail($sformatf("APB read of %03h returned unknown data", apb_paddr));
            if ($isunknown(apb_pslverr))
              bench::fail("apb_pslverr is unknown");
            apb_read_data = apb_prdata;
            apb_error = apb_pslverr;
            apb_cycles = apb_wait;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_finished = apb_issued;
          end else if (apb_wait > 2000) begin
            bench::fail($sformatf("APB access to %03h never completed", apb_paddr));
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_state = 0;
            apb_aborted = 1'b1;
            apb_finished = apb_issued;
          end
        end
      endcase
    end
  end

  typedef logic [2:0][3:0][63:0] children_t;

  int core_release_edge = 0;

  // test values
  localparam logic [31:0] ONE = 32'h3f80_0000;
  localparam logic [31:0] ONE_HALF = 32'h3fc0_0000;
  localparam logic [31:0] FOUR = 32'h4080_0000;
  localparam logic [31:0] EIGHT = 32'h4100_0000;
  localparam logic [31:0] POSITIVE_INF = 32'h7f80_0000;
  localparam logic [31:0] NEGATIVE_INF = 32'hff80_0000;
  localparam logic [31:0] QUIET_NAN = 32'h7fc0_0001;
  localparam logic [63:0] BIGGEST = 64'h7fff_ffff_ffff_ffff;

  // forces of one particle that stay the same from step to step
  typedef struct packed {
    logic [LANES-1:0][3:0][3:0][31:0] lane;
    logic [2:0][3:0][3:0][31:0] child;
  } steady_t;

  steady_t steady [16];

  int seed = 1;
  real watchdog_us = 3000.0;

  // Helpers and tests are static methods of one class. Verilator then compiles each once
  // instead of inlining it at every call, which kept the bench's C++ to a size that builds in seconds.
  class bench;

    static function void fail(string text);
      if (errors == 0)
        first_error = text;
      errors++;
      if (errors <= 40)
        $display("ERROR %0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    static function void note(string text);
      if (trace)
        $display("%0.1f ns cycle %0d: %s", $realtime, cycle, text);
    endfunction

    static function logic [31:0] random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[47:16];
    endfunction

    static function logic [63:0] random64();
      return {random32(), random32()};
    endfunction

    static function logic [22:0] random_fraction();
      logic [31:0] bits;
      bits = random32();
      return bits[22:0];
    endfunction

    static function logic [2:0] random3();
      logic [31:0] bits;
      bits = random32();
      return bits[2:0];
    endfunction

    static function logic random_bit();
      logic [31:0] bits;
      bits = random32();
      return bits[0];
    endfunction

    static function int random_range(int low, int high);
      return low + int'(random32() % (high - low + 1));
    endfunction

    static function bit chance(int percent);
      return int'(random32() % 100) < percent;
    endfunction

    static function logic [31:0] this_word(logic [8:0] pid);
      return bank[model_role][pid];
    endfunction

    static function int physical_bank(logic select);
      return int'(model_role ^ select);
    endfunction

    static function void clear_status_model();
      model_merge_count = 0;
      model_retry_count = 0;
      model_sat_count = 0;
      model_inf_nan_count = 0;
      model_up_err = 1'b0;
      model_child_err = '0;
      model_exp_sat = 1'b0;
      model_inf_nan = 1'b0;
    endfunction

    static function int saturate16(int value);
      return (value > 65535) ? 65535 : value;
    endfunction

    static function void close_particle_at(int n);
      plan_t plan;
      particle_t info;
      local_t result;
      merged_t merged;
      logic [31:0] merge_word;
      expected_sum_t expected;

      plan = plans[n];
      info = particle_info[n];
      result = close_particle(particle_acc[n], info.word, 1'b0);
      local_results[n] = result;
      particle_close_edge[n] = cycle;
      particle_transfers[n] = int'(info.transfers);

      // accumulator post
      if (result.flag != '0) begin
        if (result.saturated) begin
          model_sat_count++;
          model_exp_sat = 1'b1;
        end else begin
          expected_acc_posts.push_back('{pid: info.pid, word: result.raised});
          model_retry_count++;
        end
      end
      if (info.inf_nan) begin
        model_inf_nan_count++;
        model_inf_nan = 1'b1;
      end

      // merge, with the word the block holds now
      merge_word = this_word(info.pid);
      merged = merge(result.partial, plan.child_partial, plan.enable, merge_word);
      merged_results[n] = merged;
      if (merged.flag != '0) begin
        if (merged.saturated) begin
          model_sat_count++;
          model_exp_sat = 1'b1;
        end else begin
          expected_merge_posts.push_back('{pid: info.pid, word: merged.raised});
          model_retry_count++;
        end
      end

      expected.index = n;
      expected.pid = info.pid;
      expected.sum = merged.sum;
      expected.root = model_ctrl[0];
      expected.proposal = merged.proposal;
      expected_sums.push_back(expected);
      note($sformatf("particle %0d pid %0d closed, flags %b merge flags %b", n, info.pid, result.flag, merged.flag));
      particle_acc.delete(n);
    endfunction

    static function void lane_transfer(int lane, logic [3:0][31:0] value, bit last);
      int n;
      particle_t info;
      accumulators_t state;
      operand_t operand;

      n = lane_particle[lane];
      last_lane_transfer_edge = cycle;
      if (n != closed_particles) begin
        fail($sformatf("lane %0d took a transfer of particle %0d while particle %0d is open", lane, n, closed_particles));
        return;
      end
      if (n >= accepted_pid.size()) begin
        fail($sformatf("lane %0d took a transfer of particle %0d before its header", lane, n));
        return;
      end
      if (n >= plans.size()) begin
        fail($sformatf("lane %0d took a transfer of particle %0d, which was never sent", lane, n));
        return;
      end

      // opening
      if (!particle_info.exists(n)) begin
        info = '0;
        info.pid = accepted_pid[n];
        info.word = this_word(accepted_pid[n]);
        // A write taken in the cycle the particle opened, or later, comes too late for it.
        if (open_ready_edge.exists(n) && bank_write_edge[model_role][accepted_pid[n]] >= open_ready_edge[n] - 1)
          info.word = bank_replaced[model_role][accepted_pid[n]];
        if (accepted_pid[n] != plans[n].pid)
          fail($sformatf("particle %0d opened with pid %0d, expected %0d", n, accepted_pid[n], plans[n].pid));
        particle_info[n] = info;
        particle_acc[n] = '0;
        particle_open_edge[n] = cycle;
      end

      info = particle_info[n];
      state = particle_acc[n];
      for (int c = 0; c < 4; c++) begin
        operand = align(value[c], field_of(info.word, c));
        state[c] = accumulate(state[c], operand);
        if (operand.inf_nan)
          info.inf_nan = 1'b1;
      end
      info.transfers = info.transfers + 1;
      particle_info[n] = info;
      particle_acc[n] = state;

      if (last) begin
        lane_particle[lane]++;
        for (int i = 0; i < LANES; i++)
          if (lane_particle[i] <= n)
            return;
        close_particle_at(n);
        closed_particles++;
      end
    endfunction

    static function void sum_complete();
      expected_sum_t expected;
      int latency;
      logic [31:0] got;

      if (expected_sums.size() == 0) begin
        fail("uplink sent a sum that no particle produced");
        up_flits.delete();
        return;
      end
      expected = expected_sums.pop_front();
      for (int k = 0; k < 8; k++) begin
        got = up_flits[k];
        received_sums[int'(expected.index)][k / 2][32 * (k % 2) +: 32] = got;
        if (got !== flit(expected.sum, k))
          fail($sformatf("sum %0d (pid %0d) flit %0d is %08h, expected %08h", expected.index, expected.pid, k, got, flit(expected.sum, k)));
      end
      up_flits.delete();
      sum_edge[sums_seen] = cycle;
      sums_seen++;
      total_sums++;
      last_sum_edge = cycle;
      model_merge_count++;
      if (expected.root) begin
        bank[physical_bank(1'b1)][expected.pid] = expected.proposal;
        bank_known[physical_bank(1'b1)][expected.pid] = 1'b1;
      end
      if (plans[expected.index].measure) begin
        if (!child_last_edge.exists(int'(expected.index))) begin
          fail($sformatf("sum %0d was measured but no child sent its last flit", expected.index));
        end else begin
          latency = cycle - child_last_edge[int'(expected.index)];
          latency_samples++;
          if (latency > worst_latency)
            worst_latency = latency;
          note($sformatf("merge latency %0d", latency));
        end
      end
      note($sformatf("sum %0d pid %0d done", expected.index, expected.pid));
    endfunction

    static task apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
      apb_write_request = write;
      apb_address_request = address;
      apb_data_request = data;
      apb_aborted = 1'b0;
      apb_issued++;
      while (apb_finished != apb_issued)
        @(posedge apb_pclk);
      read_data = apb_read_data;
      error = apb_error;
      aborted = apb_aborted;
    endtask

    static task apb_write(input logic [11:0] address, input logic [31:0] data);
      logic [31:0] read_data;
      bit error;
      bit aborted;
      apb_access(1'b1, address, data, read_data, error, aborted);
      if (error || aborted)
        fail($sformatf("APB write of %08h to %03h failed (pslverr %0d)", data, address, error));
    endtask

    static task apb_read(input logic [11:0] address, output logic [31:0] data);
      bit error;
      bit aborted;
      apb_access(1'b0, address, '0, data, error, aborted);
      if (error || aborted)
        fail($sformatf("APB read of %03h failed (pslverr %0d)", address, error));
    endtask

    static task apb_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
      logic [31:0] data;
      apb_read(address, data);
      total_register_reads++;
      if (data !== expected)
        fail($sformatf("%s reads %08h, expected %08h", name, data, expected));
    endtask

    static task set_ctrl(input bit root, input logic [2:0] enable, input logic [2:0] spare);
      logic [7:0] value;
      value = {spare, 1'b0, enable, root};
      apb_write(CTRL, {24'h0, value});
      model_ctrl = value;
    endtask

    static task apb_cycles_wait(input int count);
      repeat (count) @(posedge apb_pclk);
    endtask

    // ------------------------------------------------------------------
    // stimulus helpers

    static task cycles(input int count);
      repeat (count) @(posedge clk);
    endtask

    static function void stage_clear();
      for (int i = 0; i < LANES; i++)
        stage[i].delete();
    endfunction

    static function void stage_push(int lane, logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [31:0] pot, bit last);
      transfer_t transfer;
      transfer.value[0] = x;
      transfer.value[1] = y;
      transfer.value[2] = z;
      transfer.value[3] = pot;
      transfer.last = last;
      stage[lane].push_back(transfer);
    endfunction

    // an ordinary value well below the block scale of its field
    static function logic [31:0] random_value(logic [7:0] field, int below);
      int exponent;
      logic [31:0] bits;
      // A quarter of the values sit below bit 0 at the block scale, so rounding is exercised.
      if (random_range(0, 3) == 0)
        exponent = int'(field) - random_range(39, 64);
      else
        exponent = int'(field) - below - random_range(0, 20);
      bits = random32();
      if (exponent < 1)
        return {bits[31], 8'h00, bits[22:0]};
      return fp32(bits[31], exponent, bits[22:0]);
    endfunction

    // every lane gets the same number of transfers, so no lane waits for another
    static function void stage_random(logic [31:0] word, int length, int below);
      stage_clear();
      for (int i = 0; i < LANES; i++)
        for (int t = 0; t < length; t++)
          stage_push(i, random_value(word[7:0], below), random_value(word[15:8], below),
                     random_value(word[23:16], below), random_value(word[31:24], below), t == length - 1);
    endfunction

    static function void stage_zero();
      stage_clear();
      for (int i = 0; i < LANES; i++)
        stage_push(i, 32'h0, 32'h0, 32'h0, 32'h0, 1'b1);
    endfunction

    static function logic [63:0] random_signed(int bits);
      logic [63:0] value;
      value = random64() & ((64'h1 << bits) - 1);
      return random32() < 32'h8000_0000 ? -value : value;
    endfunction

    static function children_t random_children(int bits);
      children_t partial;
      for (int n = 0; n < 3; n++)
        for (int c = 0; c < 4; c++)
          partial[n][c] = random_signed(bits);
      return partial;
    endfunction

    // a particle from the staged lanes; children in `send` put their partials on their links
    static function void submit(logic [8:0] pid, logic [2:0] enable, logic [2:0] send, children_t partial,
                                   bit measure, int at_cycle);
      plan_t plan;
      int n;
      n = plans.size();
      plan.pid = pid;
      plan.enable = enable;
      plan.child_partial = partial;
      plan.measure = measure;
      plans.push_back(plan);
      index_of_pid[pid] = n;
      header_queue.push_back('{pid: pid, at_cycle: at_cycle});
      for (int i = 0; i < LANES; i++)
        for (int t = 0; t < stage[i].size(); t++)
          lane_queue[i].push_back(stage[i][t]);
      for (int c = 0; c < 3; c++)
        if (send[c])
          for (int k = 0; k < 8; k++)
            child_queue[c].push_back('{data: flit(partial[c], k), particle: n, index: k, junk: 1'b0});
    endfunction

    static function void submit_simple(logic [8:0] pid, logic [2:0] enable, children_t partial);
      submit(pid, enable, enable, partial, 1'b0, 0);
    endfunction

    static function void send_junk(int child, int count);
      for (int k = 0; k < count; k++)
        child_queue[child].push_back('{data: random32(), particle: '0, index: '0, junk: 1'b1});
    endfunction

    static function void host_write(logic select, logic [8:0] pid, logic [31:0] word, int at_cycle);
      host_queue.push_back('{write: 1'b1, address: {select, pid}, data: word, at_cycle: at_cycle});
    endfunction

    static function void host_read(logic select, logic [8:0] pid, int at_cycle);
      host_queue.push_back('{write: 1'b0, address: {select, pid}, data: '0, at_cycle: at_cycle});
    endfunction

    static function bit drained();
      for (int i = 0; i < LANES; i++)
        if (lane_queue[i].size() != 0)
          return 1'b0;
      for (int c = 0; c < 3; c++)
        if (child_queue[c].size() != 0)
          return 1'b0;
      return header_queue.size() == 0 && expected_sums.size() == 0 && expected_acc_posts.size() == 0
             && expected_merge_posts.size() == 0 && host_queue.size() == 0 && host_pending.size() == 0
             && up_flits.size() == 0;
    endfunction

    static task wait_drained(input int limit);
      int waited;
      waited = 0;
      while (!drained() && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!drained())
        fail($sformatf("traffic did not drain in %0d cycles: %0d headers, %0d sums, %0d+%0d posts, %0d host, lanes %0d, children %0d/%0d/%0d, closed %0d of %0d",
                       limit, header_queue.size(), expected_sums.size(), expected_acc_posts.size(), expected_merge_posts.size(),
                       host_queue.size() + host_pending.size(), lane_queue[0].size(), child_queue[0].size(), child_queue[1].size(),
                       child_queue[2].size(), closed_particles, plans.size()));
    endtask

    static task host_wait();
      int waited;
      waited = 0;
      while ((host_queue.size() != 0 || host_pending.size() != 0) && waited < 5000) begin
        @(posedge clk);
        waited++;
      end
      if (host_queue.size() != 0 || host_pending.size() != 0)
        fail("host accesses did not complete");
    endtask

    static task read_word(input logic select, input logic [8:0] pid, output logic [31:0] data);
      bit saved;
      saved = host_check;
      host_check = 1'b0;
      host_results.delete();
      host_read(select, pid, 0);
      host_wait();
      host_check = saved;
      data = host_results.size() > 0 ? host_results[host_results.size() - 1].data : 32'hx;
    endtask

    // both banks of a pid, as the board loads them
    static function void load_word(logic [8:0] pid, logic [31:0] this_step, logic [31:0] next_step);
      host_write(1'b0, pid, this_step, 0);
      host_write(1'b1, pid, next_step, 0);
    endfunction

    static function void read_back(logic select, logic [8:0] pid);
      host_read(select, pid, 0);
    endfunction

    static function logic [31:0] word_of(int x, int y, int z, int pot);
      return {pot[7:0], z[7:0], y[7:0], x[7:0]};
    endfunction

    static function logic [31:0] random_word(int low, int high);
      return word_of(random_range(low, high), random_range(low, high), random_range(low, high), random_range(low, high));
    endfunction

    // ------------------------------------------------------------------
    // registers

    static function logic [31:0] status_expected(bit idle);
      return {23'h0, model_inf_nan, model_exp_sat, model_child_err, model_up_err, idle, model_role, 1'b0};
    endfunction

    static task check_registers();
      logic [31:0] data;
      // Status is a snapshot up to eight APB cycles old.
      cycles(8);
      apb_cycles_wait(12);
      apb_expect(CTRL, {24'h0, model_ctrl} & CTRL_MASK, "CTRL");
      apb_expect(STATUS, status_expected(1'b1), "STATUS");
      apb_expect(INF_NAN_COUNT, saturate16(model_inf_nan_count), "INF_NAN_COUNT");
      apb_expect(SAT_COUNT, saturate16(model_sat_count), "SAT_COUNT");
      apb_expect(RETRY_COUNT, saturate16(model_retry_count), "RETRY_COUNT");
      apb_expect(MERGE_COUNT, model_merge_count & 32'hffff, "MERGE_COUNT");
      apb_expect(CMD, 32'h0, "CMD");
      apb_read(INFO, data);
      if (data[3:0] != LANES || data[15:8] != VERSION || data[31:16] != 0 || data[7:4] != 0)
        fail($sformatf("INFO reads %08h, expected %0d lanes and version %0d", data, LANES, VERSION));
    endtask

    static task clear_status();
      apb_write(CMD, 32'h2);
      clear_status_model();
    endtask

    // polls until core registers answer after a reset
    static task wait_registers(input int limit);
      logic [31:0] data;
      bit error;
      bit aborted;
      int tries;
      tries = 0;
      do begin
        apb_access(1'b0, STATUS, '0, data, error, aborted);
        tries++;
      end while ((error || aborted) && tries < limit);
      if (error || aborted)
        fail("core registers still answer with pslverr after a reset");
    endtask

    // ------------------------------------------------------------------
    // resets

    static function void flush_core();
      header_queue.delete();
      accepted_pid.delete();
      header_edge.delete();
      for (int i = 0; i < LANES; i++) begin
        lane_queue[i].delete();
        lane_particle[i] = 0;
      end
      lane_hold_last = '0;
      plans.delete();
      index_of_pid.delete();
      particle_info.delete();
      particle_acc.delete();
      particle_close_edge.delete();
      particle_transfers.delete();
      particle_open_edge.delete();
      open_ready_edge.delete();
      child_last_edge.delete();
      local_results.delete();
      merged_results.delete();
      received_sums.delete();
      expected_sums.delete();
      expected_acc_posts.delete();
      expected_merge_posts.delete();
      closed_particles = 0;
      sums_seen = 0;
      sum_edge.delete();
      for (int c = 0; c < 3; c++) begin
        child_queue[c].delete();
        child_credits[c] = 0;
        child_extra[c] = 0;
        child_release[c] = 32'h7fff_ffff;
        child_credit_total[c] = 0;
        child_credit_gaps[c] = 0;
        child_credit_last[c] = 0;
      end
      child_hold = '0;
      child_delay = -1;
      swap_requested = 1'b0;
      up_held = 0;
      up_owed = 256;
      up_flits.delete();
      core_ready_seen = 1'b0;
      host_queue.delete();
      host_pending.delete();
      retry_waiting = 1'b0;
      model_role = 1'b0;
      model_ctrl = '0;
      clear_status_model();
    endfunction

    static task core_reset_assert();
      core_reset_on = 1'b1;
      flush_core();
    endtask

    static task core_reset_release();
      core_reset_on = 1'b0;
      core_release_edge = cycle;
    endtask

    // asserted a quarter period after a clock edge
    static task core_reset(input real length_ns);
      @(posedge clk);
      #(period_ns / 4.0);
      core_reset_assert();
      #(length_ns);
      core_reset_release();
    endtask

    static task apb_reset(input real length_ns);
      @(posedge apb_pclk);
      #(APB_PERIOD_NS / 4.0);
      apb_reset_on = 1'b1;
      #(length_ns);
      apb_reset_on = 1'b0;
    endtask

    static task both_resets(input real length_ns);
      @(posedge apb_pclk);
      #(APB_PERIOD_NS / 4.0);
      apb_reset_on = 1'b1;
      core_reset_assert();
      #(length_ns);
      apb_reset_on = 1'b0;
      core_reset_release();
    endtask

    // ------------------------------------------------------------------
    // model self-check against the worked examples of the specification

    static task check_model();
      operand_t operand;
      int bad;
      bad = 0;
      operand = align(32'h3f80_0000, 8'd127);
      if (operand.value != 64'sh2000_0000_0000_0000 || operand.flag) bad++;
      operand = align(32'h3fc0_0000, 8'd127);
      if (operand.value != 64'sh3000_0000_0000_0000 || operand.flag) bad++;
      operand = align(32'h407f_5c29, 8'd127);
      if (operand.flag) bad++;
      operand = align(32'h4080_0000, 8'd127);
      if (!operand.flag || operand.value != 0) bad++;
      operand = align(fp32(0, 127 - 40, '0), 8'd127);
      if (operand.value != 64'sh20_0000) bad++;
      operand = align(fp32(0, 127 - 62, '0), 8'd127);
      if (operand.value != 64'sh1) bad++;
      operand = align(fp32(0, 127 - 63, '0), 8'd127);
      if (operand.value != 64'sh0) bad++;
      operand = align(fp32(1, 127 - 62, '0), 8'd127);
      if (operand.value != -64'sh1) bad++;
      operand = align(32'h7f80_0000, 8'd127);
      if (!operand.inf_nan || operand.flag || operand.value != 0) bad++;
      if (propose_field(8'd100, 64'h2000_0000_0000_0000) != 8'd101) bad++;
      if (propose_field(8'd100, 64'h0400_0000_0000_0000) != 8'd98) bad++;
      if (propose_field(8'd100, 64'h0) != 8'd100 || propose_field(8'd100, '1) != 8'd100) bad++;
      if (raise_field(127, 1'b1, 129, 1'b0, 0) != 128 || raise_field(127, 1'b1, 147, 1'b0, 0) != 146) bad++;
      if (bad != 0)
        fail($sformatf("the reference model disagrees with %0d worked examples of the specification", bad));
    endtask

    // ------------------------------------------------------------------
    // start-up

    static task start_up();
      logic [31:0] data;
      for (int i = 0; i < LANES; i++)
        lane_particle[i] = 0;
      flush_core();
      // Power-on reset, then a second one: from a random start state the synchronizers can
      // already be low at power-on, and flops behind a closed clock gate then see no edge
      // to reset on. The second assertion is a falling edge everywhere.
      #1.0;
      core_reset_on = 1'b1;
      apb_reset_on = 1'b1;
      #100.0;
      core_reset_on = 1'b0;
      apb_reset_on = 1'b0;
      #100.0;
      core_reset_on = 1'b1;
      apb_reset_on = 1'b1;
      started = 1'b1;
      #100.0;
      @(posedge clk);
      #(period_ns / 4.0);
      apb_reset_on = 1'b0;
      core_reset_release();
      cycles(6);
      if (!core_ready_seen)
        fail("the core is not ready six cycles after its reset");
      wait_registers(20);
      apb_read(INFO, data);
      if (data[3:0] != LANES)
        fail($sformatf("INFO.NUM_LANES is %0d, the bench drives %0d lanes", data[3:0], LANES));
      if (data[15:8] != VERSION)
        fail($sformatf("INFO version is %0d", data[15:8]));
      check_model();
      retry_block = 1'b0;
    endtask

    static function void stage_set(int lane, int transfer, int component, logic [31:0] value);
      transfer_t entry;
      entry = stage[lane][transfer];
      entry.value[component] = value;
      stage[lane][transfer] = entry;
    endfunction

    static function children_t no_children();
      return '0;
    endfunction

    static function int count_posts(logic [8:0] pid, logic [31:0] word);
      int count;
      count = 0;
      foreach (observed_posts[k])
        if (observed_posts[k].pid == pid && observed_posts[k].word == word)
          count++;
      return count;
    endfunction

    static task expect_post(input logic [8:0] pid, input logic [31:0] word, input int count, input string what);
      if (count_posts(pid, word) != count)
        fail($sformatf("%s: pid %0d posted word %08h %0d times, expected %0d", what, pid, word, count_posts(pid, word), count));
    endtask

    static task expect_no_post(input logic [8:0] pid, input string what);
      foreach (observed_posts[k])
        if (observed_posts[k].pid == pid)
          fail($sformatf("%s: pid %0d was posted", what, pid));
    endtask

    static task wait_until_closed(input int count, input int limit);
      int waited;
      waited = 0;
      while (closed_particles < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (closed_particles < count)
        fail($sformatf("only %0d of %0d particles closed in %0d cycles", closed_particles, count, limit));
    endtask

    static task wait_until_sums(input int count, input int limit);
      int waited;
      waited = 0;
      while (sums_seen < count && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (sums_seen < count)
        fail($sformatf("only %0d of %0d sums arrived in %0d cycles", sums_seen, count, limit));
    endtask

    static task wait_until_opened(input int index, input int limit);
      int waited;
      waited = 0;
      while (!particle_open_edge.exists(index) && waited < limit) begin
        @(posedge clk);
        waited++;
      end
      if (!particle_open_edge.exists(index))
        fail($sformatf("particle %0d did not open in %0d cycles", index, limit));
    endtask

    static task swap_banks();
      logic [31:0] data;
      int tries;
      apb_write(CMD, 32'h1);
      tries = 0;
      do begin
        apb_read(STATUS, data);
        tries++;
      end while (data[0] && tries < 50);
      if (data[0])
        fail("SWAP_PENDING stays set with the block idle");
      if (data[1] == model_role)
        fail("STATUS.ROLE did not toggle on a swap");
      model_role = !model_role;
    endtask

    static task load_range(input int first, input int count, input int low, input int high);
      for (int pid = first; pid < first + count; pid++)
        load_word(pid, random_word(low, high), random_word(low, high));
      host_wait();
    endtask

    // ------------------------------------------------------------------
    // sustained workload

    static task test_workload();
      int interactions;
      int window_cycles;
      real rate;
      int reduce_first;
      int reduce_particles;
      int reduce_cycles;
      int first;
      int n;

      set_ctrl(1'b0, 3'b111, 3'b000);
      load_range(0, 128, 118, 136);

      // every lane streams, particles back to back
      for (int p = 0; p < 20; p++) begin
        stage_random(this_word(p), random_range(32, 64), 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_drained(6000);
      interactions = 0;
      for (int p = 2; p <= 17; p++)
        interactions += particle_transfers[p];
      window_cycles = particle_close_edge[17] - particle_open_edge[2] + 1;
      if (interactions != window_cycles * LANES)
        fail($sformatf("lanes took %0d interactions in %0d cycles, expected %0d", interactions, window_cycles, window_cycles * LANES));
      rate = real'(interactions) * 1000.0 / (real'(window_cycles) * period_ns);
      if (rate < LANE_RATE_MPS * LANES)
        fail($sformatf("%0.2f M interactions/s at %0.3f ns, the target at %0d lanes is %0.0f", rate, period_ns, LANES, LANE_RATE_MPS * LANES));
      $display("interaction rate %0.2f M/s at %0d lanes and %0.3f ns", rate, LANES, period_ns);

      // the merge with its inputs queued up: child 0 holds back until the other FIFOs are full
      first = plans.size();
      reduce_first = sums_seen;
      child_hold[0] = 1'b1;
      for (int p = 0; p < 48; p++) begin
        stage_random(this_word(20 + p), 2, 8);
        submit_simple(20 + p, 3'b111, random_children(58));
      end
      cycles(900);
      if (sums_seen != reduce_first)
        fail("the merge went on without child 0");
      child_hold[0] = 1'b0;
      wait_drained(6000);
      reduce_particles = 24;
      reduce_cycles = sum_edge[reduce_first + 28] - sum_edge[reduce_first + 4];
      if (reduce_cycles > 8 * reduce_particles)
        fail($sformatf("the merge took %0d cycles for %0d particles", reduce_cycles, reduce_particles));

      // children late: the last child flit decides when the sum leaves
      for (int p = 0; p < 8; p++) begin
        n = plans.size();
        for (int c = 0; c < 3; c++)
          child_release[c] = 8 * n;
        stage_random(this_word(80 + p), 4, 10);
        submit(80 + p, 3'b111, 3'b111, random_children(58), 1'b1, 0);
        wait_until_closed(n + 1, 2000);
        wait_until_sums(n, 2000);
        cycles(16 + p % 3);
        child_release[0] = 8 * n + 8;
        child_release[1] = 8 * n + 8;
        cycles(2);
        child_release[2] = 8 * n + 8;
        wait_until_sums(n + 1, 2000);
      end
      for (int c = 0; c < 3; c++)
        child_release[c] = 32'h7fff_ffff;
      wait_drained(2000);
      if (latency_samples != 8)
        fail($sformatf("merge latency was measured on %0d particles, expected 8", latency_samples));
      if (worst_latency > 11)
        fail($sformatf("merge latency %0d cycles, the limit is 11", worst_latency));

      check_registers();

      $display("FIGURE lanes %0d", LANES);
      $display("FIGURE interactions %0d", interactions);
      $display("FIGURE cycles %0d", window_cycles);
      $display("FIGURE reduce_particles %0d", reduce_particles);
      $display("FIGURE reduce_cycles %0d", reduce_cycles);
      $display("FIGURE merge_latency %0d", worst_latency);
    endtask

    static function logic [31:0] steady_value(int base, bit sign);
      logic [31:0] bits;
      bits = random32();
      return fp32(sign, base - random_range(0, 6), bits[22:0]);
    endfunction

    static function children_t steady_children(int index, logic [31:0] word);
      children_t partial;
      operand_t operand;
      logic [63:0] sum;
      for (int n = 0; n < 3; n++)
        for (int c = 0; c < 4; c++) begin
          sum = '0;
          for (int t = 0; t < 4; t++) begin
            operand = align(steady[index].child[n][t][c], field_of(word, c));
            sum = sum + operand.value;
          end
          partial[n][c] = sum;
        end
      return partial;
    endfunction

    static task test_root();
      logic [31:0] word;
      logic [63:0] value;
      children_t partial;
      int exponents [12] = '{1, 20, 60, 100, 127, 140, 200, 230, 250, 254, 255, 0};
      int position;
      int retries;
      int saturations;
      int base;
      logic [31:0] signs;

      set_ctrl(1'b1, 3'b111, 3'b000);

      // proposals across exponents and leading-one positions
      for (int p = 0; p < 36; p++) begin
        word = word_of(exponents[random_range(0, 11)], exponents[random_range(0, 11)],
                       exponents[random_range(0, 11)], exponents[random_range(0, 11)]);
        load_word(200 + p, word, 32'ha5a5_a5a5);
      end
      host_wait();
      for (int p = 0; p < 36; p++) begin
        partial = '0;
        for (int c = 0; c < 4; c++) begin
          position = (p < 4) ? -1 : random_range(0, 62);
          if (p == 4) position = 62;
          if (p == 5) position = 0;
          if (position < 0)
            value = (p % 2) ? '1 : '0;
          else
            value = (64'h1 << position) | (random64() & ((64'h1 << position) - 1));
          if (position >= 0 && random32() < 32'h8000_0000)
            value = ~value;
          partial[random_range(0, 2)][c] = value;
        end
        stage_zero();
        submit_simple(200 + p, 3'b111, partial);
      end
      wait_drained(4000);
      for (int p = 0; p < 36; p++)
        read_back(1'b1, 200 + p);
      host_results.delete();
      host_wait();
      if (host_results.size() != 36)
        fail("root proposals were not all read back");

      // lane values and flagged particles get a proposal as well
      for (int p = 0; p < 8; p++)
        load_word(240 + p, random_word(110, 140), 32'h5a5a_5a5a);
      host_wait();
      for (int p = 0; p < 8; p++) begin
        stage_random(this_word(240 + p), 3, 2);
        if (p < 2)
          stage_set(0, 0, 0, fp32(1'b0, int'(this_word(240 + p)) % 256 + 3, '0));
        submit_simple(240 + p, 3'b111, random_children(59));
      end
      wait_drained(3000);
      for (int p = 0; p < 8; p++)
        read_back(1'b1, 240 + p);
      host_wait();

      // steady forces over several steps, with the board swapping the banks
      for (int p = 0; p < 16; p++) begin
        base = random_range(112, 134);
        signs = random32();
        for (int i = 0; i < LANES; i++)
          for (int t = 0; t < 4; t++)
            for (int c = 0; c < 4; c++)
              steady[p].lane[i][t][c] = steady_value(base, signs[c]);
        for (int n = 0; n < 3; n++)
          for (int t = 0; t < 4; t++)
            for (int c = 0; c < 4; c++)
              steady[p].child[n][t][c] = steady_value(base, signs[c]);
        load_word(300 + p, word_of(150, 150, 150, 150), 32'h0);
      end
      host_wait();
      retries = model_retry_count;
      saturations = model_sat_count;
      for (int step = 0; step < 4; step++) begin
        for (int p = 0; p < 16; p++) begin
          stage_clear();
          for (int i = 0; i < LANES; i++)
            for (int t = 0; t < 4; t++)
              stage_push(i, steady[p].lane[i][t][0], steady[p].lane[i][t][1], steady[p].lane[i][t][2], steady[p].lane[i][t][3], t == 3);
          submit_simple(300 + p, 3'b111, steady_children(p, this_word(300 + p)));
        end
        wait_drained(4000);
        if (model_retry_count != retries || model_sat_count != saturations)
          fail($sformatf("step %0d: a particle overflowed with the proposed exponents", step));
        for (int p = 0; p < 16; p++)
          read_back(1'b1, 300 + p);
        host_wait();
        swap_banks();
      end
      if (observed_posts.size() != 0 && model_retry_count == 0)
        fail("retry posts in root mode without a flag");
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // host port

    // offsets from `base` of host reads that waited for their bank
    static function void waited_reads(int base, ref int offsets[$]);
      offsets.delete();
      foreach (host_results[k])
        if (!host_results[k].write && host_results[k].latency > 3)
          offsets.push_back(int'(host_results[k].accept_edge) - base);
    endfunction

    // one particle of one transfer a lane, x of lane 0 at 1.5, from a fixed start
    static task timed_particle(input logic [8:0] pid, input int base);
      stage_zero();
      stage_set(0, 0, 0, ONE_HALF);
      stage_set(1, 0, 1, ONE);
      stage_set(2, 0, 2, ONE_HALF);
      stage_set(3, 0, 3, ONE);
      submit(pid, 3'b000, 3'b000, no_children(), 1'b0, base);
    endtask

    // one particle of one transfer a lane with a value in each component
    static function void stage_marked();
      stage_zero();
      stage_set(0, 0, 0, ONE);
      stage_set(1, 0, 1, ONE_HALF);
      stage_set(2, 0, 2, ONE);
      stage_set(3, 0, 3, ONE_HALF);
    endfunction

    // Pid first is held open; the header of first + 20 is queued behind it, and its
    // this-step word is written `offset` cycles after that header is offered.
    static task queued_header_trial(input int offset, input int first, input logic [31:0] old_word,
                                    input logic [31:0] new_word);
      int base;
      int n;
      load_word(first, old_word, '0);
      load_word(first + 20, old_word, '0);
      host_wait();
      n = plans.size();
      stage_random(old_word, 2, 4);
      lane_hold_last[0] = 1'b1;
      submit_simple(first, 3'b000, no_children());
      wait_until_opened(n, 200);
      cycles(3);
      base = cycle + 4;
      stage_marked();
      submit(first + 20, 3'b000, 3'b000, no_children(), 1'b0, base);
      host_write(1'b0, first + 20, new_word, base + offset);
      host_wait();
      cycles(10);
      lane_hold_last[0] = 1'b0;
      wait_drained(500);
      if (!local_results.exists(n + 1) || expected_sums.size() != 0)
        fail("queued-header case did not run");
      else if (particle_info[n + 1].word != new_word)
        fail("queued-header case: the bench opened the particle with the old word");
    endtask

    // Pid first is held open with pid first + 1 queued behind it; the hold ends so that
    // first + 1 opens at `base`, its word is written at base + offset, and the header of
    // first + 2 is offered a cycle earlier, so its prefetch holds the bank.
    static task open_cycle_trial(input int offset, input int first, input logic [31:0] old_word,
                                 input logic [31:0] new_word);
      int base;
      int n;
      load_word(first, old_word, '0);
      load_word(first + 1, old_word, '0);
      load_word(first + 2, old_word, '0);
      host_wait();
      n = plans.size();
      stage_random(old_word, 2, 4);
      lane_hold_last = '1;
      submit_simple(first, 3'b000, no_children());
      wait_until_opened(n, 200);
      stage_marked();
      submit_simple(first + 1, 3'b000, no_children());
      cycles(12);
      base = cycle + 4;
      stage_zero();
      submit(first + 2, 3'b000, 3'b000, no_children(), 1'b0, base + offset - 1);
      host_write(1'b0, first + 1, new_word, base + offset);
      @(posedge clk);
      while (cycle < base - 1)
        @(posedge clk);
      lane_hold_last = '0;
      wait_drained(500);
      note($sformatf("write at %0d: particle opened at %0d with the %s word", base + offset,
                     open_ready_edge[n + 1] - 1, particle_info[n + 1].word == new_word ? "new" : "old"));
    endtask

    // Pid first is held open with first + 1 queued and fetched behind it. From base three more
    // headers are offered back to back, so their prefetches hold the this-step bank, and a write
    // of `target` is offered at base + write_offset with a read behind it, which is taken in the
    // cycle in which the write issues. The hold ends at base + close_offset. `waited` tells
    // whether the write was still waiting in the cycle in which first closed.
    static task waiting_write_trial(input int close_offset, input int write_offset, input int first,
                                    input logic [8:0] target, input logic [31:0] old_word,
                                    input logic [31:0] new_word, output bit waited);
      int base;
      int n;
      int write_edge;
      int issue_edge;
      int close_edge;
      int open_edge;

      for (int p = first; p < first + 6; p++)
        load_word(p, old_word, '0);
      host_wait();
      n = plans.size();
      stage_random(old_word, 2, 4);
      lane_hold_last = '1;
      submit_simple(first, 3'b000, no_children());
      wait_until_opened(n, 200);
      stage_marked();
      submit_simple(first + 1, 3'b000, no_children());
      cycles(12);
      base = cycle + 4;
      stage_zero();
      for (int q = 0; q < 3; q++)
        submit(first + 2 + q, 3'b000, 3'b000, no_children(), 1'b0, base + q);
      host_results.delete();
      host_write(1'b0, target, new_word, base + write_offset);
      host_read(1'b0, first + 5, base + write_offset);
      @(posedge clk);
      while (cycle < base + close_offset - 1)
        @(posedge clk);
      lane_hold_last = '0;
      wait_drained(500);

      waited = 1'b0;
      if (host_results.size() != 2 || !particle_close_edge.exists(n) || !open_ready_edge.exists(n + 1)) begin
        fail("waiting-write trial did not run");
        return;
      end
      write_edge = int'(host_results[0].accept_edge);
      issue_edge = int'(host_results[1].accept_edge);
      close_edge = particle_close_edge[n];
      open_edge = open_ready_edge[n + 1];
      waited = write_edge < close_edge && issue_edge > close_edge;
      note($sformatf("write of pid %0d taken at %0d, issued at %0d; %0d closed at %0d, %0d opened at %0d",
                     target, write_edge, issue_edge - 1, first, close_edge, first + 1, open_edge - 1));
      if (target == first + 1) begin
        if (write_edge < open_edge - 1 && open_edge < issue_edge + 1)
          fail($sformatf("pid %0d opened %0d cycles before the write to its word issued", target, issue_edge + 1 - open_edge));
      end else if (open_edge != close_edge + 1) begin
        fail($sformatf("pid %0d opened %0d cycles after pid %0d closed, with a write to pid %0d waiting",
                       first + 1, open_edge - close_edge, first, target));
      end
    endtask

    static task test_host();
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] host_word;
      logic [31:0] data;
      logic [31:0] expected;
      int offsets[$];
      int merge_offset;
      int root_offset;
      int base;
      int n;

      // both banks loaded and read back, one access a cycle
      host_results.delete();
      for (int a = 0; a < 1024; a++)
        host_write(a[9], a[8:0], random32(), 0);
      host_wait();
      host_exact = 1'b1;
      for (int a = 0; a < 1024; a++)
        host_read(a[9], a[8:0], 0);
      host_write(1'b0, 9'd7, 32'h1234_5678, 0);
      host_read(1'b0, 9'd7, 0);
      host_wait();
      host_exact = 1'b0;
      for (int k = 1; k < 2048; k++)
        if (host_results[k].write == host_results[k - 1].write && host_results[k].accept_edge != host_results[k - 1].accept_edge + 1)
          fail("host_ready dropped between accesses to an idle block");
      if (host_results.size() != 2050)
        fail($sformatf("%0d of 2050 host accesses completed", host_results.size()));

      // a write to the this-step word of a queued header, swept around the header
      set_ctrl(1'b0, 3'b000, 3'b000);
      old_word = word_of(127, 127, 127, 127);
      new_word = word_of(125, 126, 128, 124);
      for (int d = -2; d <= 7; d++)
        queued_header_trial(d, 100 + d + 2, old_word, new_word);

      // The same write swept across the cycle in which the particle opens, with another
      // header's prefetch in the way: taken before the opening, the write must reach the
      // particle even if it still waits for the bank; taken at or after it, it must not.
      for (int d = -3; d <= 5; d++)
        open_cycle_trial(d, 140 + 3 * (d + 3), old_word, new_word);

      // A write that still waits for the bank when the particle could open, behind the
      // prefetches of three headers: a write to that pid holds the opening, and a write to
      // another pid must not cost the lanes a cycle.
      for (int same = 1; same >= 0; same--) begin
        int waited_trials;
        bit waited;
        string which;
        waited_trials = 0;
        for (int close_offset = 0; close_offset <= 5; close_offset++)
          for (int write_offset = -1; write_offset <= 2; write_offset++) begin
            waiting_write_trial(close_offset, write_offset, 170, same ? 9'd171 : 9'd175, old_word, new_word, waited);
            waited_trials += waited;
          end
        which = same ? "the queued" : "another";
        $display("write to %s pid waited at the close in %0d of 24 trials", which, waited_trials);
        if (waited_trials == 0)
          fail($sformatf("bench: no write to %s pid waited in the cycle of the close", which));
      end

      // host write against the merge read of the same pid, at the root
      set_ctrl(1'b1, 3'b000, 3'b000);
      old_word = word_of(130, 131, 132, 133);
      new_word = word_of(120, 121, 122, 123);
      for (int p = 0; p < 4; p++)
        load_word(400 + p, old_word, '0);
      load_word(410, old_word, old_word);
      host_wait();
      base = cycle + 10;
      n = plans.size();
      timed_particle(400, base);
      host_results.delete();
      for (int k = 0; k < 60; k++)
        host_read(1'b0, 410, base + k);
      wait_drained(1000);
      waited_reads(base, offsets);
      merge_offset = -1;
      foreach (offsets[k])
        if (base + offsets[k] > particle_close_edge[n])
          merge_offset = offsets[k];
      if (merge_offset < 0) begin
        fail("no host read waited for the merge read");
      end else begin
        // Trial 1 collides with the merge read, trial 2 comes a cycle earlier.
        for (int trial = 1; trial <= 2; trial++) begin
          cycles(20);
          base = cycle + 10;
          n = plans.size();
          timed_particle(400 + trial, base);
          host_write(1'b0, 400 + trial, new_word, base + merge_offset - (trial - 1));
          wait_drained(1000);
          bank_known[physical_bank(1'b1)][400 + trial] = 1'b0;
          read_word(1'b1, 400 + trial, data);
          expected = merge(local_results[n].partial, no_children(), 3'b000, trial == 1 ? old_word : new_word).proposal;
          if (data !== expected)
            fail($sformatf("host write %s the merge read: proposal %08h, expected %08h", trial == 1 ? "with" : "before", data, expected));
          read_word(1'b0, 400 + trial, data);
          if (data !== new_word)
            fail("host write to the this-step bank was lost");
          bank[physical_bank(1'b0)][400 + trial] = new_word;
        end
      end

      // host write against the root write of the same pid in the next-step bank
      for (int p = 0; p < 5; p++)
        load_word(420 + p, old_word, '0);
      load_word(430, old_word, old_word);
      host_wait();
      cycles(20);
      base = cycle + 10;
      n = plans.size();
      timed_particle(420, base);
      host_results.delete();
      for (int k = 0; k < 60; k++)
        host_read(1'b1, 430, base + k);
      wait_drained(1000);
      waited_reads(base, offsets);
      root_offset = -1;
      foreach (offsets[k])
        if (base + offsets[k] > particle_close_edge[n])
          root_offset = offsets[k];
      if (root_offset < 0) begin
        fail("no host read waited for the root write");
      end else begin
        host_word = 32'hc3c3_c3c3;
        for (int trial = 1; trial <= 3; trial++) begin
          cycles(20);
          base = cycle + 10;
          n = plans.size();
          timed_particle(420 + trial, base);
          // trial 1 in the root write's cycle, 2 a cycle before it, 3 a cycle after
          host_write(1'b1, 420 + trial, host_word, base + root_offset + (trial == 2 ? -1 : (trial == 3 ? 1 : 0)));
          wait_drained(1000);
          bank_known[physical_bank(1'b1)][420 + trial] = 1'b0;
          read_word(1'b1, 420 + trial, data);
          expected = (trial == 2) ? merged_results[n].proposal : host_word;
          if (data !== expected)
            fail($sformatf("host write %0d cycles from the root write: word %08h, expected %08h", trial == 2 ? -1 : trial - 1, data, expected));
          bank[physical_bank(1'b1)][420 + trial] = data;
          bank_known[physical_bank(1'b1)][420 + trial] = 1'b1;
        end
      end

      // reads in order under traffic
      set_ctrl(1'b0, 3'b111, 3'b000);
      host_gap = 30;
      for (int p = 0; p < 16; p++) begin
        stage_random(this_word(p), random_range(4, 12), 10);
        submit_simple(p, 3'b111, random_children(58));
        for (int k = 0; k < 6; k++)
          host_read(random32() < 32'h8000_0000, random_range(0, 511), 0);
      end
      wait_drained(4000);
      host_gap = 0;
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // bank swap

    static task test_swap();
      logic [31:0] data;
      bit old_role;
      int n;

      set_ctrl(1'b1, 3'b111, 3'b000);
      load_range(0, 64, 118, 136);

      // the last particle's child 0 partial is held back, so the merge is busy
      child_release[0] = 8 * 9;
      for (int p = 0; p < 10; p++) begin
        stage_random(this_word(p), 6, 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_until_closed(10, 2000);
      wait_until_sums(9, 2000);
      cycles(20);
      old_role = model_role;
      apb_write(CMD, 32'h1);
      expect_header_blocked = 1'b1;
      apb_read(STATUS, data);
      if (!data[0] || data[1] != old_role || data[2])
        fail($sformatf("STATUS %03h with a swap requested and a sum in flight", data));

      // host accesses while pending use the old roles
      for (int p = 20; p < 40; p++) begin
        read_back(1'b0, p);
        read_back(1'b1, p);
      end
      host_wait();
      apb_write(CMD, 32'h1);
      cycles(100);
      apb_read(STATUS, data);
      if (!data[0] || data[1] != old_role)
        fail($sformatf("STATUS %03h: the swap did not wait for the merge", data));

      expect_header_blocked = 1'b0;
      child_release[0] = 32'h7fff_ffff;
      wait_drained(2000);
      swap_banks_after_request();

      // proposals, pid 9 included, are in the new this-step bank; the other bank is untouched
      for (int p = 0; p < 10; p++) begin
        read_back(1'b0, p);
        read_back(1'b1, p);
      end
      host_wait();

      // traffic with the new roles
      for (int p = 0; p < 8; p++) begin
        stage_random(this_word(p), 4, 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_drained(2000);
      check_registers();

      // a core reset after one swap puts bank0 back as this step
      if (model_role != 1'b1)
        fail("bench: the swap test expected ROLE at 1");
      core_reset(RESET_MIN_NS);
      cycles(8);
      wait_registers(30);
      for (int p = 0; p < 10; p++) begin
        read_back(1'b0, p);
        read_back(1'b1, p);
      end
      host_wait();
      set_ctrl(1'b1, 3'b111, 3'b000);
      load_range(0, 16, 118, 136);
      for (int p = 0; p < 8; p++) begin
        stage_random(this_word(p), 4, 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_drained(2000);
      check_registers();
      swap_banks();
      swap_banks();
      check_registers();
    endtask

    // the request was made earlier; waits for the swap at idle
    static task swap_banks_after_request();
      logic [31:0] data;
      int tries;
      tries = 0;
      do begin
        apb_read(STATUS, data);
        tries++;
      end while (data[0] && tries < 50);
      if (data[0])
        fail("SWAP_PENDING stays set with the block idle");
      if (data[1] == model_role)
        fail("STATUS.ROLE did not toggle");
      model_role = !model_role;
      cycles(50);
      apb_read(STATUS, data);
      if (data[1] != model_role)
        fail("a second swap request while pending swapped the banks again");
    endtask

    // ------------------------------------------------------------------
    // overflow, saturation, Inf and NaN, rounding

    // the hand-worked alignment cases of tests/cases/operands.hex
    static task run_operand_cases();
      int rows;
      int index;
      logic [31:0] row [8];

      for (int k = 0; k < 256; k++)
        operand_cases[k] = '0;
      $readmemh("tests/cases/operands.hex", operand_cases);
      rows = 0;
      while (rows < 32 && operand_cases[8 * rows] != '0)
        rows++;
      if (rows < 10)
        fail($sformatf("tests/cases/operands.hex gave %0d cases", rows));

      set_ctrl(1'b0, 3'b000, 3'b000);
      for (int r = 0; r < rows; r++) begin
        load_word(200 + r, operand_cases[8 * r], '0);
        host_wait();
        stage_zero();
        for (int i = 0; i < 4; i++)
          stage_set(i, 0, 0, operand_cases[8 * r + 1 + i]);
        submit_simple(200 + r, 3'b000, no_children());
      end
      wait_drained(2000);

      for (int r = 0; r < rows; r++) begin
        for (int k = 0; k < 8; k++)
          row[k] = operand_cases[8 * r + k];
        index = index_of_pid[200 + r];
        if (!received_sums.exists(index))
          fail($sformatf("operand case %0d: no sum", r));
        else if (received_sums[index][0] !== {row[7], row[6]})
          fail($sformatf("operand case %0d: x sum %016h, expected %016h", r, received_sums[index][0], {row[7], row[6]}));
        if (row[5] == '0)
          expect_no_post(200 + r, $sformatf("operand case %0d", r));
        else
          expect_post(200 + r, row[5], 1, $sformatf("operand case %0d", r));
      end
    endtask

    static task test_overflow();
      logic [31:0] word;
      logic [31:0] bits;
      children_t partial;
      int n;
      int first;

      run_operand_cases();

      word = word_of(127, 127, 127, 127);
      for (int p = 0; p < 128; p++)
        load_word(p, word, '0);
      host_wait();

      // operands of 4 times the scale or more (DR2)
      stage_zero();
      stage_set(0, 0, 0, FOUR);
      submit_simple(10, 3'b000, no_children());
      stage_zero();
      stage_set(1, 0, 0, EIGHT);
      submit_simple(11, 3'b000, no_children());
      stage_zero();
      stage_set(2, 0, 0, fp32(1'b0, 147, '0));
      submit_simple(12, 3'b000, no_children());
      stage_zero();
      stage_set(3, 0, 0, 32'h407f_5c29);
      submit_simple(13, 3'b000, no_children());
      // closing sums that fail, positive and negative; four lanes carry values at any lane count
      stage_zero();
      for (int i = 0; i < 4; i++)
        stage_set(i, 0, 1, 32'h3ff3_3333);
      submit_simple(14, 3'b000, no_children());
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        stage_push(i, 0, (i < 4) ? 32'h3ff3_3333 : 0, 0, (i < 4) ? 32'hbff3_3333 : 0, 1'b0);
        stage_push(i, 0, (i < 4) ? 32'h3ff3_3333 : 0, 0, (i < 4) ? 32'hbff3_3333 : 0, 1'b1);
      end
      submit_simple(15, 3'b000, no_children());
      // the largest operand that still aligns, and a raise from emax
      load_word(16, word_of(120, 127, 253, 127), '0);
      host_wait();
      stage_zero();
      stage_set(0, 0, 0, fp32(1'b0, 125, 23'h7fffff));
      stage_set(1, 0, 0, fp32(1'b1, 123, '0));
      stage_set(2, 0, 1, fp32(1'b0, 128, 23'h7fffff));
      stage_set(3, 0, 2, fp32(1'b1, 254, 23'h7fffff));
      submit_simple(16, 3'b000, no_children());
      // Inf and NaN
      stage_zero();
      stage_set(0, 0, 0, POSITIVE_INF);
      stage_set(1, 0, 1, QUIET_NAN);
      stage_set(2, 0, 3, NEGATIVE_INF);
      stage_set(3, 0, 2, ONE);
      submit_simple(17, 3'b000, no_children());
      stage_zero();
      stage_set(3, 0, 3, 32'hffc0_0000);
      submit_simple(18, 3'b000, no_children());
      // the same interactions in two lane orders (DR7): all +1.5 in one cycle would wrap a 64-bit running sum
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        stage_push(i, ONE_HALF, 0, 0, 0, 1'b0);
        stage_push(i, ONE_HALF | 32'h8000_0000, 0, 0, 0, 1'b1);
      end
      submit_simple(19, 3'b000, no_children());
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        stage_push(i, (i < LANES / 2) ? ONE_HALF : ONE_HALF | 32'h8000_0000, 0, 0, 0, 1'b0);
        stage_push(i, (i < LANES / 2) ? ONE_HALF | 32'h8000_0000 : ONE_HALF, 0, 0, 0, 1'b1);
      end
      submit_simple(20, 3'b000, no_children());
      wait_drained(2000);
      expect_post(10, word_of(128, 127, 127, 127), 1, "4.0 at E = 127");
      expect_post(11, word_of(129, 127, 127, 127), 1, "8.0 at E = 127");
      expect_post(12, word_of(146, 127, 127, 127), 1, "2^20 at E = 127");
      expect_no_post(13, "3.99 at E = 127");
      expect_post(14, word_of(127, 128, 127, 127), 1, "four lanes of 1.9");
      expect_post(15, word_of(127, 129, 127, 129), 1, "eight transfers of +1.9 and -1.9");
      expect_post(16, word_of(124, 127, 253, 127), 1, "raise from the largest flagged operand");
      expect_no_post(17, "Inf and NaN");
      expect_no_post(19, "lane order A");
      expect_no_post(20, "lane order B");
      if (merged_results[index_of_pid[19]].sum != merged_results[index_of_pid[20]].sum)
        fail("bench: the two lane orders give different model sums");

      // random lane orders of the same values with rounding
      word = random_word(100, 150);
      load_word(21, word, '0);
      load_word(22, word, '0);
      host_wait();
      stage_clear();
      for (int i = 0; i < LANES; i++)
        for (int t = 0; t < 4; t++)
          stage_push(i, random_value(word[7:0], -1), random_value(word[15:8], 0), random_value(word[23:16], 2), random_value(word[31:24], 30), t == 3);
      submit_simple(21, 3'b000, no_children());
      begin
        transfer_t pool[$];
        for (int i = 0; i < LANES; i++)
          for (int t = 0; t < stage[i].size(); t++)
            pool.push_back(stage[i][t]);
        pool.shuffle();
        stage_clear();
        for (int i = 0; i < LANES; i++)
          for (int t = 0; t < 4; t++) begin
            transfer_t entry;
            entry = pool.pop_front();
            entry.last = (t == 3);
            stage[i].push_back(entry);
          end
      end
      submit_simple(22, 3'b000, no_children());

      // subnormals and ties
      load_word(23, word_of(0, 1, 2, 127), '0);
      load_word(24, word_of(166, 167, 167, 167), '0);
      host_wait();
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        bits = random32();
        stage_push(i, {bits[31], 8'h00, random_fraction()}, {~bits[31], 8'h00, random_fraction()},
                   {bits[30], 8'h00, random_fraction()}, {bits[29], 8'h00, random_fraction()}, 1'b1);
      end
      submit_simple(23, 3'b000, no_children());
      stage_zero();
      stage_set(0, 0, 0, fp32(1'b0, 127, 23'h000001));
      stage_set(1, 0, 0, fp32(1'b1, 127, 23'h000001));
      stage_set(2, 0, 1, fp32(1'b0, 127, 23'h000002));
      stage_set(3, 0, 2, fp32(1'b1, 127, 23'h000001));
      submit_simple(24, 3'b000, no_children());
      load_word(25, word_of(166, 167, 167, 167), '0);
      host_wait();
      stage_zero();
      stage_set(0, 0, 3, fp32(1'b0, 127, 23'h000003));
      stage_set(1, 0, 3, fp32(1'b1, 127, 23'h000006));
      submit_simple(25, 3'b000, no_children());
      wait_drained(2000);
      if (merged_results[index_of_pid[21]].sum != merged_results[index_of_pid[22]].sum)
        fail("bench: the shuffled lane order gives a different model sum");
      if (merged_results[index_of_pid[24]].sum[0] != 64'h0 || merged_results[index_of_pid[24]].sum[1] != 64'h20_0001
          || merged_results[index_of_pid[24]].sum[2] != -64'sh20_0000 || merged_results[index_of_pid[25]].sum[3] != '1)
        fail("bench: the model rounds ties differently from the specification");

      // the merge wraps; a pid flagged by both sides (DR3)
      set_ctrl(1'b0, 3'b111, 3'b000);
      word = word_of(127, 127, 127, 127);
      partial = '0;
      partial[0][0] = 64'h4000_0000_0000_0000;
      partial[1][0] = 64'h4000_0000_0000_0000;
      stage_zero();
      stage_set(0, 0, 0, ONE_HALF);
      submit_simple(30, 3'b111, partial);
      partial = '0;
      for (int c = 0; c < 3; c++)
        partial[c][3] = BIGGEST;
      stage_zero();
      stage_set(0, 0, 3, 32'h3ff3_3333);
      submit_simple(31, 3'b111, partial);
      partial = '0;
      for (int c = 0; c < 3; c++)
        partial[c][2] = 64'h8000_0000_0000_0000;
      stage_zero();
      submit_simple(32, 3'b111, partial);
      partial = '0;
      partial[0][1] = BIGGEST;
      partial[2][1] = BIGGEST;
      stage_zero();
      stage_set(3, 0, 0, FOUR);
      submit_simple(33, 3'b111, partial);
      wait_drained(2000);
      expect_post(30, word_of(128, 127, 127, 127), 1, "merge sum of 1.375 x 2^63");
      expect_post(31, word_of(127, 127, 127, 129), 1, "merge sum near 3 x 2^63");
      expect_post(32, word_of(127, 127, 129, 127), 1, "merge sum of -3 x 2^63");
      expect_post(33, word_of(128, 127, 127, 127), 1, "pid flagged by both: accumulator post");
      expect_post(33, word_of(127, 128, 127, 127), 1, "pid flagged by both: merge post");
      read_back(1'b0, 33);
      host_wait();

      // saturation at 255 (DR12), once from the accumulator and once from the merge
      load_word(40, word_of(127, 254, 127, 127), '0);
      load_word(41, word_of(127, 127, 255, 127), '0);
      host_wait();
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        stage_push(i, 0, (i < 4) ? fp32(1'b0, 254, 23'h733333) : 0, 0, 0, 1'b0);
        stage_push(i, 0, (i < 4) ? fp32(1'b0, 254, 23'h733333) : 0, 0, 0, 1'b1);
      end
      submit_simple(40, 3'b111, no_children());
      partial = '0;
      partial[0][2] = BIGGEST;
      partial[1][2] = BIGGEST;
      stage_zero();
      submit_simple(41, 3'b111, partial);
      wait_drained(2000);
      expect_no_post(40, "saturated accumulator raise");
      expect_no_post(41, "saturated merge raise");
      if (model_sat_count != 2 || model_inf_nan_count != 3)
        fail("bench: the overflow cases did not reach saturation and Inf/NaN as planned");
      check_registers();

      far_overflow();
      check_registers();

      // CMD.CLEAR
      clear_status();
      check_registers();
    endtask

    // 2^length_log transfers on each of four lanes, every component at e = E + 1 with an odd
    // significand, so each aligned operand lies strictly between 2^62 and 2^63 and the closing
    // sum has its top bit at q = 64 + length_log whatever the signs. With `flagged` lane 0 sends
    // one more transfer that carries operands[c] in every component.
    static function void stage_far(logic [31:0] word, int length_log, logic [3:0] sign, bit flagged,
                                   logic [3:0][31:0] operands);
      logic [31:0] value [4];
      stage_clear();
      for (int i = 0; i < LANES; i++) begin
        for (int t = 0; t < (1 << length_log); t++) begin
          for (int c = 0; c < 4; c++)
            value[c] = (i < 4) ? fp32(sign[c], int'(field_of(word, c)) + 1, random_fraction() | 23'h1) : 32'h0;
          stage_push(i, value[0], value[1], value[2], value[3], t == (1 << length_log) - 1 && !(flagged && i == 0));
        end
        if (flagged && i == 0)
          stage_push(i, operands[0], operands[1], operands[2], operands[3], 1'b1);
      end
    endfunction

    // Accumulator overflows with q from 64 to 77, so the raise E + q - 62 reaches E + 15
    static task far_overflow();
      logic [31:0] word;
      logic [31:0] expected;
      logic [3:0][31:0] operands;
      int field;
      int raised;
      int flag_exp;

      set_ctrl(1'b0, 3'b000, 3'b000);
      for (int k = 0; k <= 13; k++) begin
        word = random_word(90, 140);
        load_word(60 + k, word, '0);
        host_wait();
        stage_far(word, k, 4'(random32()), 1'b0, '0);
        submit_simple(60 + k, 3'b000, no_children());
      end

      // a flagged operand in the same field: e_max - 1 one below, equal to and above E + q - 62
      word = random_word(90, 140);
      load_word(80, word, '0);
      host_wait();
      for (int c = 0; c < 4; c++)
        operands[c] = fp32(random_bit(), int'(field_of(word, c)) + 8 + c, random_fraction());
      stage_far(word, 6, 4'(random32()), 1'b1, operands);
      submit_simple(80, 3'b000, no_children());

      // a potential raised to exactly 255, and one that would pass it
      load_word(81, word_of(120, 121, 122, 250), '0);
      load_word(82, word_of(120, 121, 122, 251), '0);
      host_wait();
      stage_far(this_word(81), 3, 4'b1010, 1'b0, '0);
      submit_simple(81, 3'b000, no_children());
      stage_far(this_word(82), 3, 4'b0101, 1'b0, '0);
      submit_simple(82, 3'b000, no_children());
      wait_drained(20000);

      for (int k = 0; k <= 13; k++) begin
        word = this_word(60 + k);
        for (int c = 0; c < 4; c++)
          expected[8*c +: 8] = 8'(int'(field_of(word, c)) + 2 + k);
        expect_post(60 + k, expected, 1, $sformatf("closing sums with their top bit at %0d", 64 + k));
      end
      word = this_word(80);
      for (int c = 0; c < 4; c++) begin
        field = int'(field_of(word, c));
        flag_exp = field + 8 + c;
        raised = (flag_exp - 1 > field + 8) ? flag_exp - 1 : field + 8;
        expected[8*c +: 8] = 8'(raised);
      end
      expect_post(80, expected, 1, "closing sums at bit 70 with a flagged operand");
      expect_post(81, word_of(125, 126, 127, 255), 1, "potential raised to 255");
      expect_no_post(82, "potential raised past 255");
    endtask

    // ------------------------------------------------------------------
    // retry back-pressure (DR6)

    static task test_retry();
      children_t partial;
      int posts;

      set_ctrl(1'b0, 3'b001, 3'b000);
      for (int p = 0; p < 64; p++)
        load_word(p, word_of(127, 127, 127, 127), '0);
      host_wait();

      retry_block = 1'b1;
      for (int p = 0; p < 24; p++) begin
        stage_random(this_word(p), 2, 6);
        stage_set(0, 0, 0, FOUR);
        partial = random_children(50);
        if (p % 2) begin
          stage_set(1, 0, 1, 32'h3ff3_3333);
          partial[0][1] = BIGGEST;
        end
        submit_simple(p, 3'b001, partial);
      end
      cycles(600);
      if (observed_posts.size() != 0)
        fail("a retry post was taken while retry_ready was low");
      if (closed_particles > 8 || closed_particles < 3)
        fail($sformatf("%0d particles closed with the retry queue blocked", closed_particles));
      if (cycle - last_lane_transfer_edge < 300)
        fail("the lanes did not stop with the retry queue full");
      if (sums_seen > 0 && cycle - last_sum_edge < 300)
        fail("the merge did not stop with the retry queue full");
      $display("retry blocked: %0d particles closed, %0d sums out", closed_particles, sums_seen);
      apb_expect(STATUS, status_expected(1'b0), "STATUS with the retry queue blocked");
      retry_block = 1'b0;
      wait_drained(4000);
      posts = observed_posts.size();
      if (posts != 36)
        fail($sformatf("%0d retry posts, expected 36", posts));

      // The merge starts at a swept offset from the lanes opening the next particle, so some
      // trial reserves both ways in one cycle with a single entry free.
      for (int delay = 0; delay < 16; delay++) begin
        posts = observed_posts.size();
        retry_block = 1'b1;
        child_delay = delay;
        for (int p = 0; p < 12; p++) begin
          stage_random(this_word(p), 1 + (delay + p) % 3, 6);
          stage_set(0, 0, 0, FOUR);
          partial = random_children(50);
          if (p % 2) begin
            stage_set(1, 0, 1, 32'h3ff3_3333);
            partial[0][1] = BIGGEST;
          end
          submit_simple(p, 3'b001, partial);
        end
        cycles(300);
        retry_block = 1'b0;
        wait_drained(3000);
        if (observed_posts.size() - posts != 18)
          fail($sformatf("retry delay %0d: %0d posts, expected 18", delay, observed_posts.size() - posts));
      end
      child_delay = -1;

      // random back-pressure
      retry_gap = 70;
      for (int p = 24; p < 48; p++) begin
        stage_random(this_word(p), random_range(1, 4), 6);
        if (p % 3 == 0)
          stage_set(2, 0, 2, EIGHT);
        submit_simple(p, 3'b001, random_children(50));
      end
      wait_drained(6000);
      retry_gap = 0;
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // child links and uplink

    static task test_children();
      int n;
      int first;

      load_range(0, 128, 118, 136);

      // child 1 disabled: its flits are discarded and credited back
      set_ctrl(1'b0, 3'b101, 3'b000);
      send_junk(1, 300);
      for (int p = 0; p < 12; p++) begin
        stage_random(this_word(p), random_range(2, 6), 10);
        submit_simple(p, 3'b101, random_children(58));
      end
      wait_drained(3000);
      cycles(20);
      for (int c = 0; c < 3; c++)
        if (child_credits[c] != 256)
          fail($sformatf("child %0d holds %0d credits at idle, expected 256", c, child_credits[c]));

      // an enable set while the merge is inside a particle applies from the next one (DR8)
      set_ctrl(1'b0, 3'b011, 3'b000);
      n = plans.size();
      child_release[0] = 8 * (n + 1) + 4;
      child_release[2] = 0;
      for (int p = 0; p < 4; p++) begin
        stage_random(this_word(20 + p), 3, 10);
        submit(20 + p, p < 2 ? 3'b011 : 3'b111, p < 2 ? 3'b011 : 3'b111, random_children(58), 1'b0, 0);
      end
      wait_until_sums(n + 1, 2000);
      cycles(30);
      set_ctrl(1'b0, 3'b111, 3'b000);
      child_release[0] = 32'h7fff_ffff;
      child_release[2] = 32'h7fff_ffff;
      wait_drained(2000);

      // and a cleared enable likewise; the disabled child's later flits are discarded
      n = plans.size();
      child_release[1] = 8 * (n + 1) + 5;
      for (int p = 0; p < 4; p++) begin
        stage_random(this_word(30 + p), 3, 10);
        submit(30 + p, p < 2 ? 3'b111 : 3'b110, p < 2 ? 3'b111 : 3'b110, random_children(58), 1'b0, 0);
      end
      wait_until_sums(n + 1, 2000);
      cycles(30);
      set_ctrl(1'b0, 3'b110, 3'b000);
      send_junk(0, 20);
      child_release[1] = 32'h7fff_ffff;
      wait_drained(2000);
      cycles(30);
      if (child_credits[0] != 256)
        fail($sformatf("child 0 holds %0d credits after its flits were discarded", child_credits[0]));

      // children fill their FIFOs before the lanes start: credits then come back one pop at a time
      set_ctrl(1'b0, 3'b111, 3'b000);
      for (int c = 0; c < 3; c++)
        flit_and_credit[c] = 0;
      first = cycle + 700;
      for (int p = 0; p < 40; p++) begin
        stage_random(this_word(40 + p), random_range(1, 3), 10);
        submit(40 + p, 3'b111, 3'b111, random_children(58), 1'b0, p == 0 ? first : 0);
      end
      cycles(500);
      for (int c = 0; c < 3; c++)
        if (child_credits[c] != 0)
          fail($sformatf("child %0d has %0d credits left with its FIFO full", c, child_credits[c]));
      // a flit without a credit is dropped and flagged, and the stream stays framed
      child_extra[1] = 1;
      model_child_err[1] = 1'b1;
      wait_drained(6000);
      for (int c = 0; c < 3; c++)
        if (flit_and_credit[c] == 0)
          fail($sformatf("child %0d never sent a flit in the cycle of a credit", c));
      check_registers();

      // a credit beyond 256 on the uplink
      cycles(20);
      if (up_held != 256)
        fail($sformatf("the block holds %0d uplink credits at idle, expected 256", up_held));
      up_extra = 1;
      cycles(10);
      if (!model_up_err)
        fail("bench: the extra uplink credit was not given");
      check_registers();
      clear_status();
      check_registers();

      // traffic after the errors
      for (int p = 0; p < 8; p++) begin
        stage_random(this_word(p), 4, 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_drained(2000);
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // core reset

    static task busy_traffic(input int count, input int first_pid);
      children_t partial;
      for (int p = 0; p < count; p++) begin
        stage_random(this_word(first_pid + p), random_range(4, 10), 10);
        if (p % 5 == 2)
          stage_set(1, 0, 2, EIGHT);
        submit_simple(first_pid + p, model_ctrl[3:1], random_children(58));
        host_read(1'b0, random_range(0, 127), 0);
      end
    endtask

    static task test_core_reset();
      logic [31:0] data;
      bit error;
      bit aborted;
      int ready_edge;
      int release_apb_cycle;

      set_ctrl(1'b1, 3'b111, 3'b000);
      for (int p = 0; p < 512; p++)
        load_word(p, random_word(118, 136), random_word(118, 136));
      host_wait();

      // in mid-traffic, at the minimum length, with every input port driven through it
      busy_traffic(30, 0);
      wait_until_closed(12, 4000);
      child_junk_in_reset = 1'b1;
      up_junk_in_reset = 1'b1;
      @(posedge clk);
      #(period_ns / 4.0);
      core_reset_assert();
      stage_random(this_word(100), 3, 10);
      submit_simple(100, 3'b000, no_children());
      stage_random(this_word(101), 2, 10);
      submit_simple(101, 3'b000, no_children());
      host_read(1'b0, 9'd100, 0);
      host_write(1'b1, 9'd102, 32'h8181_8181, 0);
      // Junk stops a cycle before release, so none is still on a link when the core wakes.
      #(RESET_MIN_NS - 1.5 * period_ns);
      child_junk_in_reset = 1'b0;
      up_junk_in_reset = 1'b0;
      #(1.5 * period_ns);
      core_reset_release();
      ready_edge = -1;
      for (int k = 0; k < 8 && ready_edge < 0; k++) begin
        @(posedge clk);
        if (accepted_pid.size() > 0)
          ready_edge = header_edge[0];
      end
      if (ready_edge < 0)
        fail("no header was accepted in the eight cycles after the core reset");
      else if (ready_edge > core_release_edge + 3)
        fail($sformatf("the first header after the core reset was taken %0d cycles after release", ready_edge - core_release_edge));
      // APB access at once: pslverr until the first snapshot, then normal
      release_apb_cycle = apb_cycle;
      do begin
        apb_access(1'b0, STATUS, '0, data, error, aborted);
        if (!error && data[2:0] !== 3'b000 && data[2:0] !== 3'b100)
          fail($sformatf("STATUS right after the core reset reads %03h", data));
      end while (error && apb_cycle - release_apb_cycle < 40);
      $display("first header %0d cycles and first register answer %0d APB cycles after the core reset",
               ready_edge - core_release_edge, apb_cycle - release_apb_cycle);
      // ready after 3 APB cycles, first snapshot within 8, and the access itself
      if (apb_cycle - release_apb_cycle > 14)
        fail($sformatf("core registers answered %0d APB cycles after the core reset", apb_cycle - release_apb_cycle));
      cycles(300);
      for (int c = 0; c < 3; c++)
        if (child_credit_total[c] != 256 || child_credit_gaps[c] != 0)
          fail($sformatf("child %0d got %0d credits after the core reset with %0d gaps, expected 256 in a run",
                         c, child_credit_total[c], child_credit_gaps[c]));
      wait_drained(2000);
      read_back(1'b1, 9'd102);
      host_wait();
      check_registers();

      // APB access to a core register during a long core reset
      fork
        core_reset(1000.0);
        begin
          #(period_ns * 2.0);
          apb_access(1'b1, CTRL, 32'h0000_000f, data, error, aborted);
          if (!error)
            fail("CTRL write during the core reset completed without pslverr");
          apb_access(1'b0, STATUS, '0, data, error, aborted);
          if (!error)
            fail("STATUS read during the core reset completed without pslverr");
          apb_access(1'b0, INFO, '0, data, error, aborted);
          if (error || data[3:0] != LANES)
            fail("INFO does not read during the core reset");
        end
      join
      cycles(6);
      wait_registers(12);
      check_registers();

      // A core reset while the merge is inside a particle: first at each flit of the second
      // sum on the uplink, then at random points with gaps on the child links. Nothing may
      // leave the uplink after the reset until a new particle is merged.
      for (int trial = 0; trial < 16; trial++) begin
        int flits;
        int waited;
        flits = trial % 8;
        set_ctrl(1'b1, 3'b111, 3'b000);
        child_gap = (trial < 8) ? 0 : 30;
        for (int p = 0; p < 4; p++) begin
          stage_random(this_word(300 + p), 2, 10);
          submit_simple(300 + p, 3'b111, random_children(58));
        end
        waited = 0;
        while ((sums_seen < 1 || up_flits.size() < flits) && waited < 1000) begin
          @(posedge clk);
          waited++;
        end
        if (waited >= 1000)
          fail("the merge did not reach the point of the core reset");
        if (trial >= 8)
          cycles(random_range(0, 8));
        core_reset(RESET_MIN_NS);
        child_gap = 0;
        cycles(40);
        if (up_flits.size() != 0 || sums_seen != 0)
          fail($sformatf("%0d uplink flits left after a core reset in mid-merge", 8 * sums_seen + up_flits.size()));
        wait_registers(12);
        set_ctrl(1'b1, 3'b111, 3'b000);
        for (int p = 0; p < 2; p++) begin
          stage_random(this_word(310 + p), 2, 10);
          submit_simple(310 + p, 3'b111, random_children(58));
        end
        wait_drained(1000);
      end
      check_registers();

      // the reset at its minimum length with the block idle, then normal operation
      core_reset(RESET_MIN_NS);
      cycles(6);
      wait_registers(12);
      set_ctrl(1'b1, 3'b111, 3'b000);
      busy_traffic(12, 200);
      wait_drained(4000);
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // APB reset

    static task test_apb_reset();
      logic [31:0] data;
      bit error;
      bit aborted;
      logic [11:0] unmapped [4] = '{12'h020, 12'h024, 12'h100, 12'hffc};

      // register map: unmapped addresses, unused CTRL bits, byte address bits ignored
      set_ctrl(1'b1, 3'b101, 3'b011);
      foreach (unmapped[k]) begin
        apb_access(1'b1, unmapped[k], '1, data, error, aborted);
        if (!error)
          fail($sformatf("write to unmapped address %03h completed without pslverr", unmapped[k]));
        apb_access(1'b0, unmapped[k], '0, data, error, aborted);
        if (!error)
          fail($sformatf("read of unmapped address %03h completed without pslverr", unmapped[k]));
      end
      apb_write(CTRL, 32'hffff_ffff);
      model_ctrl = 8'hef;
      apb_expect(CTRL | 12'h003, 32'h0000_00ef, "CTRL with all bits written");
      apb_expect(INFO | 12'h002, {16'h0, 8'(VERSION), 4'h0, 4'(LANES)}, "INFO at a byte address");
      check_registers();

      set_ctrl(1'b1, 3'b111, 3'b101);
      for (int p = 0; p < 128; p++)
        load_word(p, random_word(118, 136), random_word(118, 136));
      host_wait();

      // the core runs on through an APB reset at the minimum length
      busy_traffic(30, 0);
      wait_until_closed(8, 4000);
      apb_reset(RESET_MIN_NS);
      apb_access(1'b0, CTRL, '0, data, error, aborted);
      if (!error && data !== {24'h0, model_ctrl})
        fail($sformatf("CTRL right after the APB reset reads %08h", data));
      wait_registers(12);
      apb_expect(CTRL, {24'h0, model_ctrl}, "CTRL after the APB reset");
      wait_drained(6000);
      check_registers();

      // a write in the first cycle after the reset: either refused without effect, or done
      apb_reset(RESET_MIN_NS);
      apb_access(1'b1, CTRL, 32'h0000_0021, data, error, aborted);
      if (!error)
        model_ctrl = 8'h21;
      wait_registers(12);
      apb_expect(CTRL, {24'h0, model_ctrl}, "CTRL after a write right after the APB reset");
      set_ctrl(1'b0, 3'b111, 3'b010);
      busy_traffic(10, 40);
      wait_drained(4000);
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // resets across the clock-domain handshakes

    static task test_reset_cross();
      logic [31:0] data;
      logic [7:0] previous;
      logic [7:0] value;
      bit error;
      bit aborted;
      int length;

      load_range(0, 32, 118, 136);

      // resets at the minimum length alone and together, idle
      core_reset(RESET_MIN_NS);
      cycles(6);
      wait_registers(12);
      apb_reset(RESET_MIN_NS);
      wait_registers(12);
      both_resets(RESET_MIN_NS);
      cycles(6);
      wait_registers(12);
      check_registers();

      // how long a CTRL write takes
      apb_write(CTRL, 32'h0000_0002);
      model_ctrl = 8'h02;
      length = apb_cycles + 2;
      $display("a CTRL write takes %0d APB cycles in its access phase", apb_cycles);

      for (int kind = 0; kind < 3; kind++) begin
        for (int offset = 0; offset <= length + 2; offset++) begin
          previous = model_ctrl;
          value = {random3(), 1'b0, random3(), random_bit()};
          if (value == previous)
            value = value ^ 8'h20;
          fork
            apb_access(1'b1, CTRL, {24'h0, value}, data, error, aborted);
            begin
              apb_cycles_wait(offset);
              #(7.0);
              if (kind == 0) begin
                core_reset_assert();
                #(RESET_MIN_NS);
                core_reset_release();
              end else if (kind == 1) begin
                apb_reset_on = 1'b1;
                #(RESET_MIN_NS);
                apb_reset_on = 1'b0;
              end else begin
                apb_reset_on = 1'b1;
                core_reset_assert();
                #(RESET_MIN_NS);
                apb_reset_on = 1'b0;
                core_reset_release();
              end
            end
          join
          cycles(6);
          wait_registers(12);
          apb_read(CTRL, data);
          if (kind != 1) begin
            if (data !== 32'h0)
              fail($sformatf("CTRL reads %02h after a core reset during a write (offset %0d)", data, offset));
          end else if (!error && !aborted) begin
            if (data !== {24'h0, value})
              fail($sformatf("CTRL reads %02h after a completed write and an APB reset (offset %0d)", data, offset));
          end else if (data !== {24'h0, value} && data !== {24'h0, previous}) begin
            fail($sformatf("CTRL reads %02h after an APB reset during a write (offset %0d)", data, offset));
          end
          note($sformatf("sweep kind %0d offset %0d: write %02h pslverr %0d aborted %0d in %0d cycles, CTRL then %02h", kind, offset, value, error, aborted, apb_cycles, data[7:0]));
          model_ctrl = data[7:0];

          // the handshake works again
          set_ctrl(1'b0, 3'b000, offset[2:0]);
          stage_random(this_word(offset), 2, 10);
          submit_simple(offset, 3'b000, no_children());
          wait_drained(1000);
        end
      end
      check_registers();

      // and normal operation with children
      set_ctrl(1'b1, 3'b111, 3'b000);
      busy_traffic(10, 0);
      wait_drained(4000);
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // random traffic

    static task test_random();
      logic [8:0] pids[$];
      logic [31:0] word;
      children_t partial;
      logic [2:0] enable;
      bit root;
      int kind;
      int pid;

      for (int p = 0; p < 512; p++)
        load_word(p, random_word(112, 140), random_word(112, 140));
      host_wait();

      for (int phase = 0; phase < 30; phase++) begin
        root = random32() < 32'h8000_0000;
        enable = random3();
        set_ctrl(root, enable, random3());
        lane_gap = random_range(0, 40);
        child_gap = random_range(0, 40);
        up_gap = random_range(0, 60);
        retry_gap = random_range(0, 80);
        host_gap = random_range(0, 50);
        pids.delete();
        for (int p = 0; p < 512; p++)
          pids.push_back(p);
        pids.shuffle();

        for (int p = 0; p < 24; p++) begin
          pid = pids.pop_front();
          word = this_word(pid);
          stage_random(word, random_range(1, 10), random_range(6, 12));
          partial = random_children(random_range(40, 58));
          kind = random_range(0, 99);
          if (kind < 10) begin
            stage_set(random_range(0, LANES - 1), 0, random_range(0, 3), fp32(1'b0, 254, random_fraction()));
          end else if (kind < 15) begin
            stage_set(random_range(0, LANES - 1), 0, random_range(0, 3), random32() | 32'h7f80_0000);
          end else if (kind < 23 && enable != 3'b000) begin
            for (int n = 0; n < 3; n++)
              if (enable[n])
                partial[n][random_range(0, 3)] = BIGGEST - random32();
          end else if (kind < 26) begin
            // a field at 254 that the accumulator pushes past 255
            host_write(1'b0, pid, {word[31:8], 8'd254}, 0);
            host_wait();
            stage_clear();
            for (int i = 0; i < LANES; i++) begin
              stage_push(i, fp32(1'b0, 254, 23'h7fffff), 0, 0, 0, 1'b0);
              stage_push(i, fp32(1'b0, 254, 23'h7fffff), 0, 0, 0, 1'b1);
            end
            partial = '0;
          end
          submit_simple(pid, enable, partial);
          for (int n = 0; n < 3; n++)
            if (!enable[n] && chance(20))
              send_junk(n, random_range(1, 6));
          for (int k = random_range(0, 3); k > 0; k--)
            host_read(root ? 1'b0 : random_bit(), pids[random_range(0, 400)], 0);
          if (!root && chance(30))
            host_write(1'b1, pids[random_range(0, 400)], random32(), 0);
          if (chance(30))
            cycles(random_range(1, 40));
          if (chance(10))
            apb_expect(CTRL, {24'h0, model_ctrl}, "CTRL under traffic");
        end
        wait_drained(20000);
        lane_gap = 0;
        child_gap = 0;
        up_gap = 0;
        retry_gap = 0;
        host_gap = 0;
        cycles(20);
        check_registers();
        if (chance(40))
          clear_status();
        if (root && chance(50))
          swap_banks();
      end
      check_registers();
    endtask

    // ------------------------------------------------------------------
    // counterexamples of the protocol models

    static task test_model_cases();
      logic [31:0] data;
      logic [31:0] old_word;
      logic [31:0] new_word;
      int credits_before [3];
      int n;

      load_range(0, 64, 118, 136);

      // 1: a core reset of this chip alone with the children's credits partly spent
      set_ctrl(1'b0, 3'b111, 3'b000);
      for (int p = 0; p < 5; p++) begin
        stage_random(this_word(p), 2, 10);
        submit(p, 3'b111, 3'b111, random_children(58), 1'b0, cycle + 400);
      end
      cycles(100);
      for (int c = 0; c < 3; c++)
        credits_before[c] = child_credits[c];
      core_reset(RESET_MIN_NS);
      cycles(300);
      for (int c = 0; c < 3; c++) begin
        if (child_credit_total[c] != 256 || child_credit_gaps[c] != 0)
          fail($sformatf("case 1: child %0d got %0d credits in %0d runs after the reset", c, child_credit_total[c], child_credit_gaps[c] + 1));
        if (credits_before[c] >= 256 || credits_before[c] + child_credit_total[c] <= 256)
          fail($sformatf("case 1: child %0d held %0d credits before the reset, so a child kept out of the reset would not overflow", c, credits_before[c]));
      end
      wait_registers(12);

      // 3: swap with the last particle still in the pid FIFO while all its children are late, then
      // while child 2 alone is late; 6: a header offered while the swap is pending
      set_ctrl(1'b1, 3'b111, 3'b000);
      for (int late = 0; late < 2; late++) begin
        bit old_role;
        load_range(0, 64, 118, 136);
        n = plans.size();
        for (int c = (late == 0) ? 0 : 2; c < 3; c++)
          child_release[c] = 8 * (n + 5);
        for (int p = 0; p < 6; p++) begin
          stage_random(this_word(p), 3, 10);
          submit_simple(p, 3'b111, random_children(58));
        end
        wait_until_closed(n + 6, 1000);
        wait_until_sums(n + 5, 1000);
        old_role = model_role;
        apb_write(CMD, 32'h1);
        expect_header_blocked = 1'b1;
        stage_random(this_word(40), 3, 10);
        submit_simple(40, 3'b111, random_children(58));
        for (int poll = 0; poll < 5; poll++) begin
          cycles(20);
          apb_read(STATUS, data);
          if (!data[0] || data[1] != old_role || data[2])
            fail($sformatf("case 3: STATUS %03h while the last particle waits for its children", data));
        end
        expect_header_blocked = 1'b0;
        swap_requested = 1'b1;
        for (int c = 0; c < 3; c++)
          child_release[c] = 32'h7fff_ffff;
        wait_drained(2000);
        if (swap_requested)
          fail("case 6: the header offered during the swap was never taken");
        apb_read(STATUS, data);
        if (data[0] || data[1] == old_role || data[1] != model_role)
          fail($sformatf("case 6: STATUS %03h after the swap", data));
        for (int p = 0; p < 6; p++)
          read_back(1'b0, p);
        host_wait();
      end

      // 4: the retry queue with one entry left, lanes and merge ready in one cycle
      set_ctrl(1'b0, 3'b001, 3'b000);
      for (int delay = 0; delay < 16; delay++) begin
        children_t partial;
        retry_block = 1'b1;
        child_delay = delay;
        for (int p = 0; p < 12; p++) begin
          stage_random(this_word(p), 1 + (delay + p) % 3, 6);
          stage_set(0, 0, 0, fp32(1'b0, int'(this_word(p) & 32'hff) + 3, '0));
          partial = random_children(50);
          if (p % 2) begin
            stage_set(1, 0, 1, fp32(1'b0, int'((this_word(p) >> 8) & 32'hff), 23'h733333));
            partial[0][1] = BIGGEST;
          end
          submit_simple(p, 3'b001, partial);
        end
        cycles(200);
        retry_block = 1'b0;
        wait_drained(2000);
      end
      child_delay = -1;

      // 5: a host write against the prefetch of its queued header
      set_ctrl(1'b0, 3'b000, 3'b000);
      old_word = word_of(127, 127, 127, 127);
      new_word = word_of(126, 129, 125, 127);
      for (int d = 0; d <= 6; d++)
        queued_header_trial(d, 300 + d, old_word, new_word);

      // 7: a write one cycle after its particle opened; 9: a write waiting while its particle could open
      open_cycle_trial(1, 340, old_word, new_word);
      if (particle_info[plans.size() - 2].word != old_word)
        fail("case 7: the bench expected the new word for an open particle");
      open_cycle_trial(-1, 350, old_word, new_word);
      if (particle_info[plans.size() - 2].word != new_word)
        fail("case 9: the bench expected the old word for a write taken before the opening");

      // 8: a core reset after an odd number of swaps, the this-step bank rewritten
      if (model_role == 1'b0)
        swap_banks();
      core_reset(RESET_MIN_NS);
      cycles(6);
      wait_registers(12);
      apb_expect(STATUS, status_expected(1'b1), "case 8: STATUS after the core reset");
      for (int p = 0; p < 32; p++)
        host_write(1'b0, p, random_word(118, 136), 0);
      host_wait();
      set_ctrl(1'b0, 3'b111, 3'b000);
      for (int p = 0; p < 32; p++) begin
        stage_random(this_word(p), 2, 10);
        submit_simple(p, 3'b111, random_children(58));
      end
      wait_drained(3000);
      check_registers();
    endtask

    static task finish();
      $display("checked %0d sums, %0d retry posts, %0d host reads and %0d register reads", total_sums, total_posts,
               total_host_reads, total_register_reads);
      if (total_sums == 0 && errors == 0)
        fail("the run checked no sum");
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL %s: %0d errors, first: %s", test_name, errors, first_error);
        $error("testbench %s failed", test_name);
      end
      $finish;
    endtask
  endclass


  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    if ($test$plusargs("trace"))
      trace = 1'b1;
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    void'(bench::random64());
    $display("test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);
    bench::start_up();
    case (test_name)
      "workload": bench::test_workload();
      "root": bench::test_root();
      "host": bench::test_host();
      "swap": bench::test_swap();
      "overflow": bench::test_overflow();
      "retry": bench::test_retry();
      "children": bench::test_children();
      "core_reset": bench::test_core_reset();
      "apb_reset": bench::test_apb_reset();
      "reset_cross": bench::test_reset_cross();
      "random": bench::test_random();
      "model_cases": bench::test_model_cases();
      default: bench::fail($sformatf("no test named %s", test_name));
    endcase
    bench::finish();
  end

  initial begin
    #(watchdog_us * 1000.0);
    bench::fail($sformatf("watchdog: the run did not end in %0.0f us", watchdog_us));
    bench::finish();
  end
endmodule
