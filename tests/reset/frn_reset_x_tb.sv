// Control outputs of frn known after reset, in four-state simulation
`timescale 1ns/1ps

module frn_reset_x_tb;

  localparam int CYCLES = 400;

  logic clk = 1'b0;
  logic apb_pclk = 1'b0;
  logic rst_n = 1'b0;
  logic apb_presetn = 1'b0;
  logic checking = 1'b0;
  int   failures = 0;
  int   samples = 0;

  // Every input sits at its idle value. Outputs are read through the instance, so the bench
  // follows the RTL's lane count.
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
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .test_mode    (1'b0),
    .test_se      (1'b0),
    .test_si      ('0)
  );

  always #4.3475 clk = ~clk;
  always #10 apb_pclk = ~apb_pclk;

  function automatic void expect_known(string name, string bits);
    foreach (bits[i])
      if (bits[i] inside {"x", "X", "z", "Z"}) begin
        failures++;
        if (failures <= 20)
          $display("FAIL reset: %s is %s at %0.3f ns", name, bits, $realtime);
        return;
      end
  endfunction

  // between the edges of either clock
  always @(negedge clk or negedge apb_pclk) begin
    if (checking) begin
      samples++;
      expect_known("tgt_ready", $sformatf("%b", dut.tgt_ready));
      expect_known("lane_ready", $sformatf("%b", dut.lane_ready));
      expect_known("retry_valid", $sformatf("%b", dut.retry_valid));
      expect_known("child0_credit", $sformatf("%b", dut.child0_credit));
      expect_known("child1_credit", $sformatf("%b", dut.child1_credit));
      expect_known("child2_credit", $sformatf("%b", dut.child2_credit));
      expect_known("up_valid", $sformatf("%b", dut.up_valid));
      expect_known("host_ready", $sformatf("%b", dut.host_ready));
      expect_known("host_rvalid", $sformatf("%b", dut.host_rvalid));
      expect_known("apb_pready", $sformatf("%b", dut.apb_pready));
      expect_known("apb_pslverr", $sformatf("%b", dut.apb_pslverr));
      expect_known("test_so", $sformatf("%b", dut.test_so));
    end
  end

  initial begin
    // both resets from the start, for 100 ns (the minimum is 40 ns)
    #100;
    rst_n = 1'b1;
    apb_presetn = 1'b1;
    checking = 1'b1;
    repeat (CYCLES) @(posedge clk);

    // each reset alone, 40 ns
    rst_n = 1'b0;
    #40 rst_n = 1'b1;
    repeat (CYCLES / 4) @(posedge clk);
    apb_presetn = 1'b0;
    #40 apb_presetn = 1'b1;
    repeat (CYCLES / 4) @(posedge clk);

    $display("reset: 12 control outputs sampled %0d times after reset, %0d unknown", samples, failures);
    if (failures > 0)
      $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
