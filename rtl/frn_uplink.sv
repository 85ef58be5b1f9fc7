// Uplink: merged sums wait in a two-port SRAM and leave one flit per credit.
// A flit is sent when the buffer holds one and the parent has given a credit. Its read is
// issued at once and DOUT is captured in the output register, so up_data follows the read
// by two cycles. The credit count starts at 0 and saturates at 256.
module frn_uplink (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // from the merge
  input  logic        sum_valid,
  input  logic [31:0] sum_data,
  output logic        sum_space,

  // link
  output logic        up_valid,
  output logic [31:0] up_data,
  input  logic        up_credit,

  output logic        credit_error,
  output logic        empty
);

  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic        not_empty;
  logic        credit_in;
  logic [8:0]  credits;
  logic        credits_full;
  logic        send;
  logic        send_delayed;
  logic        output_clk;
  logic [31:0] sram_data;

  // credits
  assign credits_full = credits == 9'd256;
  assign credit_error = credit_in & credits_full;
  assign send         = not_empty & (credits != 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      credits   <= '0;
    end else begin
      credit_in <= up_credit;
      credits   <= credits + {8'd0, credit_in & ~credits_full} - {8'd0, send};
    end
  end

  // buffer pointers
  assign count_next = count + {8'd0, sum_valid} - {8'd0, send};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      not_empty     <= 1'b0;
      send_delayed  <= 1'b0;
      up_valid      <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, sum_valid};
      read_pointer  <= read_pointer + {7'd0, send};
      count         <= count_next;
      not_empty     <= count_next != 9'd0;
      send_delayed  <= send;
      up_valid      <= send_delayed;
    end
  end

  // The merge checks for space only when it starts a particle. Keeping 16 entries free leaves
  // room for that particle's 8 flits and for the last 3 of the one before, still in the merge.
  assign sum_space = count < 9'd240;
  assign empty     = ~not_empty & ~send_delayed;

  // buffer
  frn_sram_2p256x32 u_buffer (
    .clk           (clk),
    .write_enable  (sum_valid),
    .write_address (write_pointer),
    .write_data    (sum_data),
    .read_enable   (send),
    .read_address  (read_pointer),
    .read_data     (sram_data)
  );

  // output register
  frn_icg u_output_gate (
    .clk         (clk),
    .enable      (send_delayed),
    .test_enable (test_se),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_data <= '0;
    end else begin
      up_data <= sram_data;
    end
  end

  // protocol checks
  no_write_when_full : assert property (@(posedge clk) disable iff (!rst_n) sum_valid |-> count != 9'd256);

endmodule
