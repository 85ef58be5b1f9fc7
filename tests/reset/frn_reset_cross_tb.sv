// One reset alone during a core register access, on the netlist with a skewed reset tree and
// first stages that can resolve late
`timescale 1ns/1ps

module frn_reset_cross_tb;

  localparam real CLK_HALF = 4.3475;
  localparam real CLK_PERIOD = 2.0 * CLK_HALF;
  localparam real APB_HALF = 10.0;
  localparam real APB_PERIOD = 2.0 * APB_HALF;
  localparam real RESET_LENGTH = 40.0;
  localparam real DRIVE = 1.0;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_CMD = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_COUNTER [4] = '{12'h00C, 12'h010, 12'h014, 12'h018};

  // Every field of CTRL differs between the old and the new value, so a part of a write shows.
  localparam logic [31:0] CTRL_OLD = 32'h0000_000E;
  localparam logic [31:0] CTRL_NEW = 32'h0000_00E1;
  localparam logic [31:0] CTRL_AFTER = 32'h0000_004A;
  localparam logic [31:0] CMD_SWAP = 32'h0000_0001;

  localparam int STATUS_SWAP_PENDING = 0;
  localparam int STATUS_ROLE = 1;

  typedef enum {APB_RESET, CORE_RESET} reset_t;
  typedef enum {CTRL_WRITE, SWAP_WRITE, CTRL_READ} access_t;

  // settings
  real   skew = 3.0;
  real   late_window = 2.0;
  int    phases = 16;
  int    delivery_seeds = 2;
  real   delivery_step = 0.125;
  int    waiting_seeds = 1;
  real   waiting_step = 1.0;
  string only_sweeps = "";
  int    expected_flops = -1;
  int    expected_first_stages = -1;
  int    poll_limit = 24;
  bit    trace = 1'b0;

  logic        clk = 1'b0;
  logic        apb_pclk = 1'b0;
  logic        rst_n;
  logic        apb_presetn;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  bit          clocks_on = 1'b0;

  frn dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .tgt_valid    (1'b0),
    .tgt_pid      ('0),
    .lane_valid   ('0),
    .lane_last    ('0),
    .lane_ax      ('0),
    .lane_ay      ('0),
    .lane_az      ('0),
    .lane_pot     ('0),
    .retry_ready  (1'b0),
    .child0_valid (1'b0),
    .child0_data  ('0),
    .child1_valid (1'b0),
    .child1_data  ('0),
    .child2_valid (1'b0),
    .child2_data  ('0),
    .up_credit    (1'b0),
    .host_valid   (1'b0),
    .host_we      (1'b0),
    .host_addr    ('0),
    .host_wdata   ('0),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .test_mode    (1'b0),
    .test_se      (1'b0),
    .test_si      ('0)
  );

  // Clocks
  // Both stop low between cases and start again at the phase of the case, so every case repeats
  // its calibration run exactly up to the reset. Phase p of N starts apb_pclk p/N of a clk period
  // later than phase 0.
  int  phase = 0;
  real apb_delay = 0.0;

  always begin
    wait (clocks_on);
    #(CLK_HALF) clk = 1'b1;
    #(CLK_HALF) clk = 1'b0;
  end

  always begin
    wait (clocks_on);
    #(apb_delay);
    while (clocks_on) begin
      #(APB_HALF) apb_pclk = 1'b1;
      #(APB_HALF) apb_pclk = 1'b0;
    end
  end

  function automatic void set_phase(int value);
    phase = value;
    apb_delay = $rtoi(value * CLK_PERIOD / phases * 1000.0 + 0.5) / 1000.0;
  endfunction

  // Cases and failures
  int    cases = 0;
  int    failures = 0;
  int    printed = 0;
  string case_name;
  bit    case_failed;
  bit    quiet_case;
  int    unknown_outputs;
  int    late_cases = 0;

  function automatic void fail(string text);
    if (quiet_case)
      return;
    if (!case_failed)
      failures++;
    case_failed = 1'b1;
    if (printed < 10) begin
      printed++;
      $display("FAIL reset-cross: %s: %s", case_name, text);
    end
  endfunction

  function automatic string access_name(access_t access);
    case (access)
      CTRL_WRITE: return "CTRL write";
      SWAP_WRITE: return "CMD SWAP";
      default:    return "CTRL read";
    endcase
  endfunction

  // Outputs known
  bit checking = 1'b0;

  always @(negedge clk or negedge apb_pclk)
    if (checking) begin
      if ($isunknown({dut.tgt_ready, dut.lane_ready, dut.retry_valid, dut.child0_credit, dut.child1_credit,
                      dut.child2_credit, dut.up_valid, dut.host_ready, dut.host_rvalid, dut.apb_pready,
                      dut.apb_pslverr, dut.apb_prdata, dut.test_so})
          || (dut.retry_valid === 1'b1 && $isunknown({dut.retry_pid, dut.retry_exp}))
          || (dut.up_valid === 1'b1 && $isunknown(dut.up_data))
          || (dut.host_rvalid === 1'b1 && $isunknown(dut.host_rdata))) begin
        if (unknown_outputs == 0)
          fail($sformatf({"an output is unknown at %0.3f ns: tgt_ready %b lane_ready %b retry_valid %b ",
                          "credits %b%b%b up_valid %b host_ready %b host_rvalid %b apb_pready %b ",
                          "apb_pslverr %b apb_prdata %h"},
                         $realtime, dut.tgt_ready, dut.lane_ready, dut.retry_valid, dut.child0_credit,
                         dut.child1_credit, dut.child2_credit, dut.up_valid, dut.host_ready, dut.host_rvalid,
                         dut.apb_pready, dut.apb_pslverr, dut.apb_prdata));
        unknown_outputs++;
      end
    end

  // APB master
  bit          in_transfer = 1'b0;
  bit          aborted;
  bit          answered_error;
  bit          timed_out;
  logic [31:0] answered_data;
  int          access_edges;
  realtime     transfer_start;
  realtime     answer_edge;

  // The master is reset with the slave, so an APB reset ends the transfer without an answer.
  always @(negedge apb_presetn)
    if (in_transfer) begin
      aborted = 1'b1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end

  // Starts DRIVE after an edge of apb_pclk and returns DRIVE after the completing edge.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data);
    aborted = 1'b0;
    answered_error = 1'b0;
    timed_out = 1'b0;
    answered_data = 'x;
    access_edges = 0;
    answer_edge = -1.0;
    transfer_start = $realtime;
    in_transfer = 1'b1;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : '0;
    @(posedge apb_pclk or posedge aborted);
    if (!aborted) begin
      #(DRIVE);
      if (!aborted)
        apb_penable = 1'b1;
      while (!aborted) begin
        @(posedge apb_pclk or posedge aborted);
        if (aborted)
          break;
        access_edges++;
        if (dut.apb_pready === 1'b1) begin
          if ($isunknown(dut.apb_pslverr) || (!write && $isunknown(dut.apb_prdata)))
            fail($sformatf("the answer to %s of %03h is unknown", write ? "a write" : "a read", address));
          answered_error = dut.apb_pslverr;
          answered_data = dut.apb_prdata;
          answer_edge = $realtime;
          break;
        end
        if (dut.apb_pready !== 1'b0) begin
          fail($sformatf("apb_pready is %b", dut.apb_pready));
          break;
        end
        if (access_edges >= 200) begin
          timed_out = 1'b1;
          fail($sformatf("an access to %03h got no answer in 200 cycles", address));
          break;
        end
      end
      #(DRIVE);
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    in_transfer = 1'b0;
    if (trace)
      $display("%0.3f ns: %s %03h %h: %0d access edges, error %b, aborted %b, data %h", $realtime,
               write ? "write" : "read", address, data, access_edges, answered_error, aborted, answered_data);
  endtask

  task automatic next_edge();
    @(posedge apb_pclk);
    #(DRIVE);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, '0);
    data = answered_data;
    error = answered_error || aborted || timed_out;
  endtask

  // Reads CTRL until it answers OKAY, that is until a snapshot has arrived after the resets.
  task automatic await_snapshot(output logic [31:0] ctrl);
    bit error = 1'b1;
    for (int poll = 0; poll < poll_limit && error; poll++)
      read(ADDRESS_CTRL, ctrl, error);
    if (error)
      fail($sformatf("core registers still answer with an error %0d reads after the reset", poll_limit));
  endtask

  bit reset_in_transfer;

  always @(negedge rst_n)
    if (in_transfer)
      reset_in_transfer = 1'b1;

  // Both resets at the phase of the restarted clocks, then CTRL set to its starting value.
  // An extra write of CMD 0, which has no effect, flips the parity of the control handshake's
  // toggle and of the write toggle.
  task automatic restart(input int unsigned seed, input bit parity, input logic [31:0] ctrl_start);
    logic [31:0] ctrl;
    clocks_on = 1'b0;
    frn_reset_skew::late_window = 0.0;
    #30;
    checking = 1'b0;
    frn_reset_skew::seed = seed;
    frn_reset_skew::max_delay = (seed == 0) ? 0.0 : skew;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    #10 clocks_on = 1'b1;
    #5 checking = 1'b1;
    #30.5;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    next_edge();
    await_snapshot(ctrl);
    transfer(1'b1, ADDRESS_CTRL, ctrl_start);
    if (answered_error || aborted || timed_out)
      fail("the write of the starting CTRL did not complete");
    if (parity) begin
      transfer(1'b1, ADDRESS_CMD, '0);
      if (answered_error || aborted || timed_out)
        fail("the write of CMD 0 did not complete");
    end
  endtask

  // Outcome of a case, read after the resets
  logic [31:0] final_ctrl;
  logic [31:0] final_status;
  logic [31:0] final_counter [4];

  task automatic read_outcome(input bit counters);
    bit error;
    bit any_error;
    await_snapshot(final_ctrl);
    read(ADDRESS_STATUS, final_status, any_error);
    if (counters)
      foreach (final_counter[c]) begin
        read(ADDRESS_COUNTER[c], final_counter[c], error);
        any_error |= error;
      end
    if (any_error)
      fail("a read of STATUS or a counter ended with an error after the snapshot had arrived");
  endtask

  // Calibration results of the phase by parity, in ns from the start of the access
  real answered_at [2][3];
  real taken_at [2][2];

  // One case: the access starts at a fixed phase and the reset falls offset ns later. A read
  // starts three APB periods later than a write, so that its reset can fall ahead of PSEL. An
  // offset of NO_RESET runs without a reset. Seed 0 has no skew.
  localparam real NO_RESET = -1.0e6;
  localparam int  READ_LEAD = 3;

  real access_answer;

  task automatic run_case(input reset_t which, input access_t access, input real offset, input int unsigned seed,
                          input bit parity, input bit quiet = 1'b0, input bit counted = 1'b1);
    logic [31:0] data;
    bit          error;
    bit          access_error;
    bit          access_aborted;
    logic [31:0] access_data;
    real         lag_allowed;
    bit          resets;
    real         lead;

    resets = (offset > NO_RESET);
    lead = (access == CTRL_READ) ? READ_LEAD * APB_PERIOD : 0.0;
    if (!resets)
      case_name = $sformatf("%s without a reset, phase %0d", access_name(access), phase);
    else
      case_name = $sformatf("%s %s, reset at %0.4f ns, seed %0d, phase %0d",
                            which == APB_RESET ? "apb_presetn" : "rst_n", access_name(access), offset, seed, phase);
    case_failed = 1'b0;
    quiet_case = quiet;
    unknown_outputs = 0;
    restart(seed, parity, (access == CTRL_READ) ? CTRL_NEW : CTRL_OLD);
    next_edge();

    // First stages resolve late from here on, so that the case starts as calibrated.
    frn_reset_skew::case_seed = frn_reset_skew::name_hash(case_name);
    frn_reset_skew::case_start = $realtime;
    frn_reset_skew::late_in_case = 0;
    frn_reset_skew::late_window = (seed == 0) ? 0.0 : late_window;
    reset_in_transfer = 1'b0;
    fork
      begin
        #(lead);
        case (access)
          CTRL_WRITE: transfer(1'b1, ADDRESS_CTRL, CTRL_NEW);
          SWAP_WRITE: transfer(1'b1, ADDRESS_CMD, CMD_SWAP);
          default:    transfer(1'b0, ADDRESS_CTRL, '0);
        endcase
      end
      if (resets) begin
        #(lead + offset);
        if (which == APB_RESET)
          apb_presetn = 1'b0;
        else
          rst_n = 1'b0;
        #(RESET_LENGTH);
        apb_presetn = 1'b1;
        rst_n = 1'b1;
      end
    join
    access_answer = (answer_edge < 0.0) ? -1.0 : answer_edge - transfer_start;
    access_error = answered_error || timed_out;
    access_aborted = aborted;
    access_data = answered_data;
    next_edge();

    if (which == APB_RESET || !resets) begin
      // The core keeps CTRL and runs on: the write is taken whole or lost.
      read_outcome(1'b1);
      if (!resets && (access_error || access_aborted || answer_edge < 0.0))
        fail("the access did not complete without a reset");
      case (access)
        CTRL_WRITE:
          if (final_ctrl !== CTRL_OLD && final_ctrl !== CTRL_NEW)
            fail($sformatf("CTRL reads %h, neither the old %h nor the new %h", final_ctrl, CTRL_OLD, CTRL_NEW));
          else if (!resets && final_ctrl !== CTRL_NEW)
            fail($sformatf("CTRL reads %h after its write", final_ctrl));
        SWAP_WRITE:
          if (final_ctrl !== CTRL_OLD)
            fail($sformatf("CTRL reads %h after CMD SWAP, it was %h", final_ctrl, CTRL_OLD));
        default:
          if (!resets && access_data !== CTRL_NEW)
            fail($sformatf("CTRL read %h, written %h", access_data, CTRL_NEW));
      endcase
      if (final_status[STATUS_SWAP_PENDING] !== 1'b0)
        fail($sformatf("STATUS %h: a swap is still pending", final_status));
      if (final_status[STATUS_ROLE] !== 1'b0 && !(access == SWAP_WRITE && final_status[STATUS_ROLE] === 1'b1))
        fail($sformatf("STATUS %h: ROLE changed without a swap", final_status));
      if (!resets && access == SWAP_WRITE && final_status[STATUS_ROLE] !== 1'b1)
        fail($sformatf("STATUS %h: CMD SWAP did not swap the banks", final_status));
      if (final_status[8:3] !== '0)
        fail($sformatf("STATUS %h: a sticky bit is set", final_status));
      foreach (final_counter[c])
        if (final_counter[c] !== '0)
          fail($sformatf("the counter at %03h reads %h, it was 0", ADDRESS_COUNTER[c], final_counter[c]));
    end else begin
      // A waiting write ends with an error. The APB side may see rst_n up to two edges late
      // through a synchronizer, so OKAY is accepted only if the edge that raised apb_pready came
      // at most two periods after rst_n fell, or up to the late window more when a first stage
      // resolved late in the case.
      lag_allowed = 2.0 * APB_PERIOD + ((frn_reset_skew::late_in_case > 0) ? late_window : 0.0);
      if (access != CTRL_READ && reset_in_transfer && !access_error && !access_aborted && access_answer >= 0.0
          && access_answer - APB_PERIOD - offset > lag_allowed)
        fail($sformatf("the write ended with OKAY, although rst_n fell %0.3f ns before apb_pready rose",
                       access_answer - APB_PERIOD - offset));
      // A read that rst_n meets returns the last snapshot or an error, and a read set up after the
      // APB side has seen rst_n returns an error.
      if (access == CTRL_READ && offset < access_answer && !access_error && access_data !== CTRL_NEW)
        fail($sformatf("the read of CTRL during the reset returned %h with OKAY, the snapshot held %h",
                       access_data, CTRL_NEW));
      if (access == CTRL_READ && !access_error && APB_PERIOD - DRIVE - offset > lag_allowed)
        fail($sformatf("the read set up %0.3f ns after rst_n fell ended with OKAY", APB_PERIOD - DRIVE - offset));

      // the core reset clears CTRL and the role, whatever the access did
      read_outcome(1'b0);
      if (final_ctrl !== '0)
        fail($sformatf("CTRL reads %h after the core reset", final_ctrl));
      if (final_status[1:0] !== 2'b00)
        fail($sformatf("STATUS %h: ROLE or SWAP_PENDING set after the core reset", final_status));

      // the next write waits for the core and takes effect
      transfer(1'b1, ADDRESS_CTRL, CTRL_AFTER);
      if (answered_error || aborted || timed_out)
        fail("the next CTRL write ended with an error");
      else if (access_edges < 2)
        fail("the next CTRL write ended at its first access edge, so apb_pready was left high");
      read(ADDRESS_CTRL, data, error);
      if (error || data !== CTRL_AFTER)
        fail($sformatf("CTRL reads %h after the next write of %h", data, CTRL_AFTER));
    end

    if (counted) begin
      cases++;
      if (frn_reset_skew::late_in_case > 0)
        late_cases++;
    end
  endtask

  // Calibration, without skew or late resolution
  // The access alone gives the time of its answer. The earliest APB reset after which the write
  // is still applied is found by bisection. It lies just before the clk edge at which the core
  // takes the write, or as much earlier as the core's view of the APB reset lags.
  task automatic calibrate(input bit parity, input access_t access);
    real low;
    real high;
    bit  taken;
    printed = 0;
    run_case(APB_RESET, access, NO_RESET, 0, parity, 1'b0, 1'b0);
    answered_at[parity][access] = access_answer;
    if (case_failed)
      return;
    if (access == CTRL_READ)
      return;

    low = 0.0;
    high = answered_at[parity][access];
    while (high - low > 0.01) begin
      run_case(APB_RESET, access, (low + high) / 2.0, 0, parity, 1'b1, 1'b0);
      taken = (access == CTRL_WRITE) ? (final_ctrl === CTRL_NEW) : (final_status[STATUS_ROLE] === 1'b1);
      if (taken)
        high = (low + high) / 2.0;
      else
        low = (low + high) / 2.0;
    end
    taken_at[parity][access] = high;
  endtask

  task automatic calibrate_phase(input int value);
    int failures_before = failures;
    set_phase(value);
    for (int parity = 0; parity < 2; parity++)
      for (int access = CTRL_WRITE; access <= CTRL_READ; access++)
        calibrate(parity, access_t'(access));
    $display("calibration: phase %0d, apb_pclk %0.3f ns later: %s, %s", phase, apb_delay,
             $sformatf("writes answered %0.3f and %0.3f ns after PSEL rose", answered_at[0][CTRL_WRITE],
                       answered_at[1][CTRL_WRITE]),
             $sformatf("taken unless apb_presetn falls before %0.3f and %0.3f ns (CMD SWAP %0.3f and %0.3f), parity 0 and 1",
                       taken_at[0][CTRL_WRITE], taken_at[1][CTRL_WRITE], taken_at[0][SWAP_WRITE],
                       taken_at[1][SWAP_WRITE]));
    if (failures > failures_before) begin
      $display("reset-cross: calibration failed at phase %0d, no sweep run", phase);
      $fatal(1, "calibration failed");
    end
  endtask

  // A sweep runs an access with the reset at every offset of a window, for each seed of a phase.
  // The delivery window runs over the clk cycle before the write is taken, the whole window from
  // PSEL (for a read three APB periods earlier) to the answer, with the first offset moved by a
  // quarter step from one pair of seeds to the next, so that the phases of one parity fill in a
  // grid four times finer. The offsets keep off the edges of apb_pclk. Even seeds use the other
  // parity.
  typedef struct {
    reset_t  which;
    access_t access;
    bit      delivery;
  } sweep_t;

  localparam int SWEEPS = 7;
  localparam sweep_t SWEEP [SWEEPS] = '{
    '{APB_RESET, CTRL_WRITE, 1'b1},
    '{APB_RESET, CTRL_WRITE, 1'b0},
    '{APB_RESET, SWAP_WRITE, 1'b1},
    '{APB_RESET, SWAP_WRITE, 1'b0},
    '{CORE_RESET, CTRL_WRITE, 1'b0},
    '{CORE_RESET, SWAP_WRITE, 1'b0},
    '{CORE_RESET, CTRL_READ, 1'b0}
  };

  int sweep_cases [SWEEPS];
  int sweep_failures [SWEEPS];

  // +sweeps=46 runs sweeps 4 and 6 alone, in the order of SWEEP
  function automatic bit selected(input int index);
    if (only_sweeps == "")
      return 1'b1;
    foreach (only_sweeps[i])
      if (only_sweeps[i] == "0" + index)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic sweep(input int index);
    sweep_t  plan = SWEEP[index];
    int      group_cases = cases;
    int      group_failures = failures;
    int      seeds = plan.delivery ? delivery_seeds : waiting_seeds;
    real     step = plan.delivery ? delivery_step : waiting_step;
    int      seed;
    bit      parity;
    real     first;
    real     last;
    printed = 0;
    for (int j = 0; j < seeds; j++) begin
      seed = phase * seeds + j + 1;
      parity = (seed % 2 == 0);
      if (plan.delivery) begin
        first = taken_at[parity][plan.access] - CLK_PERIOD - 0.5 + step / 4.0;
        last = taken_at[parity][plan.access] + 0.5;
      end else begin
        first = step * (2 * (((seed - 1) / 2) % 4) + 1) / 8.0;
        if (plan.access == CTRL_READ)
          first -= READ_LEAD * APB_PERIOD;
        last = answered_at[parity][plan.access];
      end
      for (int k = 0; first + k * step <= last; k++)
        run_case(plan.which, plan.access, first + k * step, seed, parity);
    end
    sweep_cases[index] += cases - group_cases;
    sweep_failures[index] += failures - group_failures;
  endtask

  function automatic string sweep_name(input int index);
    sweep_t plan = SWEEP[index];
    int     seeds = plan.delivery ? delivery_seeds : waiting_seeds;
    return $sformatf("%s alone, %s, %s, by %0.3f ns at %0d phases, %0d seed%s each",
                     plan.which == APB_RESET ? "apb_presetn" : "rst_n", access_name(plan.access),
                     plan.delivery ? "the clk cycle before it is taken"
                     : plan.access == CTRL_READ ? "three periods before PSEL to the answer" : "the whole access",
                     plan.delivery ? delivery_step : waiting_step, phases, seeds, seeds == 1 ? "" : "s");
  endfunction

  // +rerun_reset=apb_presetn|rst_n +rerun_access=ctrl|swap|read +rerun_offset=NS +rerun_seed=N
  // +rerun_phase=N runs one case alone, with a trace of its transfers. The case repeats exactly
  // with the +phases, +skew and +late_window of its sweep and the offset as printed.
  task automatic rerun();
    string reset_name;
    string access;
    real   offset = 0.0;
    int    seed = 1;
    int    value = 0;
    void'($value$plusargs("rerun_reset=%s", reset_name));
    void'($value$plusargs("rerun_access=%s", access));
    void'($value$plusargs("rerun_offset=%f", offset));
    void'($value$plusargs("rerun_seed=%d", seed));
    void'($value$plusargs("rerun_phase=%d", value));
    calibrate_phase(value);
    trace = 1'b1;
    printed = 0;
    run_case(reset_name == "apb_presetn" ? APB_RESET : CORE_RESET,
             access == "swap" ? SWAP_WRITE : access == "read" ? CTRL_READ : CTRL_WRITE, offset, seed,
             seed != 0 && seed % 2 == 0);
  endtask

  // Shards take every shards-th phase.
  int shard = 0;
  int shards = 1;

  initial begin
    void'($value$plusargs("skew=%f", skew));
    void'($value$plusargs("late_window=%f", late_window));
    void'($value$plusargs("phases=%d", phases));
    void'($value$plusargs("delivery_seeds=%d", delivery_seeds));
    void'($value$plusargs("delivery_step=%f", delivery_step));
    void'($value$plusargs("waiting_seeds=%d", waiting_seeds));
    void'($value$plusargs("waiting_step=%f", waiting_step));
    void'($value$plusargs("flops=%d", expected_flops));
    void'($value$plusargs("first_stages=%d", expected_first_stages));
    void'($value$plusargs("sweeps=%s", only_sweeps));
    void'($value$plusargs("shard=%d", shard));
    void'($value$plusargs("shards=%d", shards));
    trace = $test$plusargs("trace");

    // the flops count themselves at time 0
    #1;
    if (frn_reset_skew::flops == 0 || frn_reset_skew::flops != expected_flops) begin
      $display("FAIL reset-cross: %0d flops have the skewed reset, the netlist has %0d", frn_reset_skew::flops,
               expected_flops);
      $fatal(1, "skew model not in place");
    end
    if (frn_reset_skew::list_missing || frn_reset_skew::first_stages == 0
        || frn_reset_skew::first_stages != expected_first_stages) begin
      $display("FAIL reset-cross: %0d flops are first stages, the list names %0d", frn_reset_skew::first_stages,
               expected_first_stages);
      $fatal(1, "first stages not in place");
    end
    if (phases < 1) begin
      $display("FAIL reset-cross: %0d phases", phases);
      $fatal(1, "no phases");
    end

    if ($test$plusargs("rerun_reset")) begin
      rerun();
    end else begin
      for (int value = shard; value < phases; value += shards) begin
        calibrate_phase(value);
        for (int index = 0; index < SWEEPS; index++)
          if (selected(index))
            sweep(index);
      end
      for (int index = 0; index < SWEEPS; index++)
        if (selected(index))
          $display("sweep: %s: %0d cases, %0d failures", sweep_name(index), sweep_cases[index], sweep_failures[index]);

      // late resolution must have happened where it is on
      foreach (frn_reset_skew::samples[register])
        $display("late: %s: %0d samples in the window, %0d resolved late", register,
                 frn_reset_skew::samples[register],
                 frn_reset_skew::resolved_late.exists(register) ? frn_reset_skew::resolved_late[register] : 0);
      $display("late resolution: window %0.3f ns, %0d first stages, %0d cases with a late first stage",
               late_window, frn_reset_skew::first_stages, late_cases);
      if (late_window > 0.0 && cases > 0 && late_cases == 0) begin
        $display("FAIL reset-cross: no first stage resolved late in %0d cases", cases);
        failures++;
      end
    end

    $display("shard %0d of %0d: %0d cases, %0d failures", shard, shards, cases, failures);
    if (failures > 0)
      $fatal(1, "reset-cross failed");
    $finish;
  end

endmodule
