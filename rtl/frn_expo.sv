// Exponent unit: this step's and next step's words in two single-port banks.
// The role register says which bank holds this step. Prefetch and merge reads go to that
// bank, the root write to the other, and the host to either, with fixed priority per bank:
// prefetch, merge read, root write, host. A host access waits in a one-entry holding
// register with its bank resolved at acceptance, and each read returns from a register at
// the bank's DOUT two cycles after it issues.
module frn_expo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // bank roles
  input  logic        swap_request,
  input  logic        block_idle,
  output logic        swap_pending,
  output logic        role,

  // prefetch from the lane control
  input  logic        prefetch_valid,
  input  logic [8:0]  prefetch_pid,
  output logic        prefetch_word_valid,
  output logic [31:0] prefetch_word,

  // merge read
  input  logic        read_valid,
  input  logic [8:0]  read_pid,
  output logic        read_grant,
  output logic        read_word_valid,
  output logic [31:0] read_word,

  // root write
  input  logic        write_valid,
  input  logic [8:0]  write_pid,
  input  logic [31:0] write_word,
  output logic        write_grant,

  // host port
  input  logic        host_valid,
  output logic        host_ready,
  input  logic        host_we,
  input  logic [9:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_rvalid,
  output logic [31:0] host_rdata,

  // host writes to the this-step bank, for queued headers
  output logic        host_write_waiting,
  output logic        host_write_valid,
  output logic [8:0]  host_write_pid,
  output logic [31:0] host_write_word
);

  logic        running;
  logic        host_accept;
  logic        held_valid;
  logic        held_we;
  logic        held_bank;
  logic        held_clk;
  logic [8:0]  held_pid;
  logic [31:0] held_data;
  logic        held_issue;

  logic [1:0]  prefetch_on;
  logic [1:0]  merge_on;
  logic [1:0]  root_on;
  logic [1:0]  host_on;
  logic [1:0]  merge_issue;
  logic [1:0]  root_issue;
  logic [1:0]  host_issue;
  logic [1:0]  bank_enable;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [0:1];
  logic [31:0] bank_write_data [0:1];
  logic [31:0] bank_dout [0:1];
  logic [1:0]  bank_read;
  logic [1:0]  bank_read_delayed;
  logic [1:0]  capture_clk;
  logic [1:0][31:0] capture;

  logic [1:0]  prefetch_stage;
  logic [1:0]  prefetch_bank;
  logic [1:0]  merge_stage;
  logic [1:0]  merge_bank;
  logic [1:0]  host_stage;
  logic [1:0]  host_bank;

  // roles
  // A swap waits until the whole block is idle, so no merge read, root write or queued
  // header can see the banks change under it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running      <= 1'b0;
      role         <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      running <= 1'b1;
      if (swap_pending && block_idle) begin
        role         <= ~role;
        swap_pending <= 1'b0;
      end else if (swap_request) begin
        swap_pending <= 1'b1;
      end
    end
  end

  // host holding register
  assign host_ready  = running & (~held_valid | held_issue);
  assign host_accept = host_valid & host_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_we    <= 1'b0;
      held_bank  <= 1'b0;
    end else begin
      if (host_accept) begin
        held_valid <= 1'b1;
        held_we    <= host_we;
        held_bank  <= host_addr[9] ^ role;
      end else if (held_issue) begin
        held_valid <= 1'b0;
      end
    end
  end

  frn_icg u_held_gate (
    .clk         (clk),
    .enable      (host_accept),
    .test_enable (test_se),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_pid  <= '0;
      held_data <= '0;
    end else begin
      held_pid  <= host_addr[8:0];
      held_data <= host_wdata;
    end
  end

  // arbitration per bank
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      prefetch_on[bank] = prefetch_valid & (role == 1'(bank));
      merge_on[bank]    = read_valid & (role == 1'(bank));
      root_on[bank]     = write_valid & (role != 1'(bank));
      host_on[bank]     = held_valid & (held_bank == 1'(bank));

      merge_issue[bank] = merge_on[bank] & ~prefetch_on[bank];
      root_issue[bank]  = root_on[bank] & ~prefetch_on[bank] & ~merge_on[bank];
      host_issue[bank]  = host_on[bank] & ~prefetch_on[bank] & ~merge_on[bank] & ~root_on[bank];

      bank_enable[bank] = prefetch_on[bank] | merge_on[bank] | root_on[bank] | host_on[bank];
      bank_write[bank]  = root_issue[bank] | (host_issue[bank] & held_we);
      bank_read[bank]   = prefetch_on[bank] | merge_issue[bank] | (host_issue[bank] & ~held_we);

      if (prefetch_on[bank]) begin
        bank_address[bank] = prefetch_pid;
      end else if (merge_on[bank]) begin
        bank_address[bank] = read_pid;
      end else if (root_on[bank]) begin
        bank_address[bank] = write_pid;
      end else begin
        bank_address[bank] = held_pid;
      end
      bank_write_data[bank] = root_on[bank] ? write_word : held_data;
    end
  end

  assign read_grant  = |merge_issue;
  assign write_grant = |root_issue;
  assign held_issue  = |host_issue;

  assign host_write_waiting = held_valid & held_we & (held_bank == role);
  assign host_write_valid = held_issue & held_we & (held_bank == role);
  assign host_write_pid   = held_pid;
  assign host_write_word  = held_data;

  // banks
  frn_sram_1p512x32 u_bank0 (
    .clk          (clk),
    .enable       (bank_enable[0]),
    .write_enable (bank_write[0]),
    .address      (bank_address[0]),
    .write_data   (bank_write_data[0]),
    .read_data    (bank_dout[0])
  );

  frn_sram_1p512x32 u_bank1 (
    .clk          (clk),
    .enable       (bank_enable[1]),
    .write_enable (bank_write[1]),
    .address      (bank_address[1]),
    .write_data   (bank_write_data[1]),
    .read_data    (bank_dout[1])
  );

  // DOUT capture at each bank
  generate
    for (genvar bank = 0; bank < 2; bank++) begin : g_capture
      logic [31:0] word;

      frn_icg u_gate (
        .clk         (clk),
        .enable      (bank_read_delayed[bank]),
        .test_enable (test_se),
        .gated_clk   (capture_clk[bank])
      );

      always_ff @(posedge capture_clk[bank] or negedge rst_n) begin
        if (!rst_n) begin
          word <= '0;
        end else begin
          word <= bank_dout[bank];
        end
      end

      assign capture[bank] = word;
    end
  endgenerate

  // read return, two cycles after issue
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_read_delayed <= '0;
      prefetch_stage    <= '0;
      prefetch_bank     <= '0;
      merge_stage       <= '0;
      merge_bank        <= '0;
      host_stage        <= '0;
      host_bank         <= '0;
    end else begin
      bank_read_delayed <= bank_read;
      prefetch_stage    <= {prefetch_stage[0], prefetch_valid};
      prefetch_bank     <= {prefetch_bank[0], role};
      merge_stage       <= {merge_stage[0], read_grant};
      merge_bank        <= {merge_bank[0], role};
      host_stage        <= {host_stage[0], held_issue & ~held_we};
      host_bank         <= {host_bank[0], held_bank};
    end
  end

  assign prefetch_word_valid = prefetch_stage[1];
  assign prefetch_word       = capture[prefetch_bank[1]];
  assign read_word_valid     = merge_stage[1];
  assign read_word           = capture[merge_bank[1]];
  assign host_rvalid         = host_stage[1];
  assign host_rdata          = capture[host_bank[1]];

endmodule
