// Partial FIFO in front of the merge, one two-port SRAM deep.
// The read port always addresses the head, so a pop only moves the read pointer and the
// flit shows up in read_data two cycles later, captured straight from the macro's DOUT.
// On a child link we owe the child 256 credits after reset and one more for every flit
// popped or discarded, and return them one per cycle.
module frn_fifo #(
  parameter bit CHILD = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_se,

  // local partials
  input  logic        write_valid,
  input  logic [31:0] write_data,
  output logic        write_ready,

  // child link
  input  logic        link_valid,
  input  logic [31:0] link_data,
  output logic        link_credit,
  input  logic        enable,
  output logic        overrun,

  // merge side
  output logic        available,
  input  logic        pop,
  output logic [31:0] read_data,
  output logic        empty
);

  logic        push;
  logic [31:0] push_data;
  logic [7:0]  write_pointer;
  logic [7:0]  read_pointer;
  logic [8:0]  count;
  logic [8:0]  count_next;
  logic        full;
  logic        not_empty;
  logic        pop_delayed;
  logic        read_clk;
  logic [31:0] sram_data;

  // write side
  generate
    if (CHILD) begin : g_link
      logic        flit_valid;
      logic [31:0] flit_data;
      logic        discard;
      logic        credit_next;
      logic [8:0]  issued;

      // input register at the link pins
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          flit_valid <= 1'b0;
          flit_data  <= '0;
        end else begin
          flit_valid <= link_valid;
          flit_data  <= link_data;
        end
      end

      assign push      = flit_valid & enable & ~full;
      assign push_data = flit_data;
      assign discard   = flit_valid & ~enable;
      assign overrun   = flit_valid & enable & full;

      // credit return
      // issued counts the credits held by the child or spent on flits still in the FIFO.
      // It resets to 0 rather than keeping an owed count of 256, so that every flop resets low.
      assign credit_next = (issued != 9'd256) | pop | discard;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          link_credit <= 1'b0;
          issued      <= '0;
        end else begin
          link_credit <= credit_next;
          issued      <= issued + {8'd0, credit_next} - {8'd0, pop} - {8'd0, discard};
        end
      end

      assign write_ready = 1'b0;
    end else begin : g_local
      assign push        = write_valid & ~full;
      assign push_data   = write_data;
      assign write_ready = ~full;
      assign link_credit = 1'b0;
      assign overrun     = 1'b0;
    end
  endgenerate

  // pointers and fill level
  assign count_next = count + {8'd0, push} - {8'd0, pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
      full          <= 1'b0;
      not_empty     <= 1'b0;
      pop_delayed   <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {7'd0, push};
      read_pointer  <= read_pointer + {7'd0, pop};
      count         <= count_next;
      full          <= count_next == 9'd256;
      not_empty     <= count_next != 9'd0;
      pop_delayed   <= pop;
    end
  end

  assign available = not_empty;
  assign empty     = ~not_empty;

  // storage
  // The read port reads the head whenever the FIFO holds a flit. A flit written in one cycle is
  // read from the next one on, so the two ports never meet on one address in the same cycle.
  frn_sram_2p256x32 u_sram (
    .clk           (clk),
    .write_enable  (push),
    .write_address (write_pointer),
    .write_data    (push_data),
    .read_enable   (not_empty),
    .read_address  (read_pointer),
    .read_data     (sram_data)
  );

  // DOUT capture
  frn_icg u_read_gate (
    .clk         (clk),
    .enable      (pop_delayed),
    .test_enable (test_se),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= sram_data;
    end
  end

  // protocol checks
  pop_needs_flit : assert property (@(posedge clk) disable iff (!rst_n) pop |-> not_empty);

endmodule
