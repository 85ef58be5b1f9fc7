// Free clocks, reset lengths and properties of the reset-crossing proof, on the global clock
module running_check (
  input  wire               clk,
  input  wire               apb_pclk,
  input  wire               rst_n,
  input  wire               apb_presetn,
  input  wire               core_rst_n,
  output reg                settled,
  output wire [2:0]         core_edges,
  output wire [1:0]         apb_reset_edges,
  input  wire               ports_hold,
  input  wire [12:0]        lemmas_hold,
  input  wire [2:0]         reached
);

  // Every low period of a reset spans at least three rising edges of clk and one of apb_pclk, fewer
  // than the interface's 40 ns give (four of clk). Two of clk are not enough: an APB reset of two
  // edges that begins in the first clk cycle after a core reset lets the mutant release its core half
  // of the handshakes one edge early, and a core register read then answers without PSLVERR one
  // apb_pclk cycle before the block's would.
  localparam [1:0] CLK_EDGES = 2'd3;
  localparam [1:0] APB_EDGES = 2'd1;

  reg       clk_previous;
  reg       apb_pclk_previous;
  reg       rst_n_previous;
  reg       apb_presetn_previous;
  reg       core_rst_n_previous;
  reg [1:0] core_reset_clk_edges;
  reg [1:0] core_reset_apb_edges;
  reg [1:0] apb_reset_clk_edges;
  reg [1:0] apb_reset_apb_edges;
  reg [2:0] core_release_edges;

  initial begin
    clk_previous         = 1'b1;
    apb_pclk_previous    = 1'b1;
    rst_n_previous       = 1'b1;
    apb_presetn_previous = 1'b1;
    core_rst_n_previous  = 1'b0;
    core_reset_clk_edges = 2'd0;
    core_reset_apb_edges = 2'd0;
    apb_reset_clk_edges  = 2'd0;
    apb_reset_apb_edges  = 2'd0;
    core_release_edges   = 3'd0;
    settled              = 1'b0;
  end

  // An edge counts as in reset when the reset was low in the step before it, as the flip-flops
  // sample it. The edge that releases core_rst_n is not counted after the release.
  wire clk_edge = clk && !clk_previous;
  wire apb_edge = apb_pclk && !apb_pclk_previous;

  wire [1:0] core_reset_clk_now = rst_n_previous ? 2'd0 :
                                  core_reset_clk_edges + {1'b0, clk_edge && core_reset_clk_edges != 2'd3};
  wire [1:0] core_reset_apb_now = rst_n_previous ? 2'd0 :
                                  core_reset_apb_edges + {1'b0, apb_edge && core_reset_apb_edges != 2'd3};
  wire [1:0] apb_reset_clk_now  = apb_presetn_previous ? 2'd0 :
                                  apb_reset_clk_edges + {1'b0, clk_edge && apb_reset_clk_edges != 2'd3};
  wire [1:0] apb_reset_apb_now  = apb_presetn_previous ? 2'd0 :
                                  apb_reset_apb_edges + {1'b0, apb_edge && apb_reset_apb_edges != 2'd3};

  assign core_edges = (!core_rst_n || !core_rst_n_previous) ? 3'd0 :
                      core_release_edges + {2'd0, clk_edge && core_release_edges != 3'd7};
  assign apb_reset_edges = apb_reset_clk_now;

  always @($global_clock) begin
    clk_previous         <= clk;
    apb_pclk_previous    <= apb_pclk;
    rst_n_previous       <= rst_n;
    apb_presetn_previous <= apb_presetn;
    core_rst_n_previous  <= core_rst_n;
    core_reset_clk_edges <= core_reset_clk_now;
    core_reset_apb_edges <= core_reset_apb_now;
    apb_reset_clk_edges  <= apb_reset_clk_now;
    apb_reset_apb_edges  <= apb_reset_apb_now;
    core_release_edges   <= core_edges;
    if (!rst_n && !apb_presetn) begin
      settled <= 1'b1;
    end
  end

  // The fault task lets both clocks toggle in every step to reach its depth in time. That only
  // removes traces, so a failure it finds is one with free clocks too.
`ifdef CLOCKS_TOGETHER
  always @* begin
    assume (clk != clk_previous && apb_pclk != apb_pclk_previous);
  end
`endif

  always @* begin
    if (rst_n && !rst_n_previous) begin
      assume (core_reset_clk_now >= CLK_EDGES && core_reset_apb_now >= APB_EDGES);
    end
    if (apb_presetn && !apb_presetn_previous) begin
      assume (apb_reset_clk_now >= CLK_EDGES && apb_reset_apb_now >= APB_EDGES);
    end
  end

  // The comparisons start at the power-on reset, when both resets are low together
  always @* begin
    if (settled) begin
      assert (ports_hold);
    end
  end

  genvar check;
  generate
    for (check = 0; check < 13; check = check + 1) begin : g_lemma
      always @* begin
        if (settled) begin
          assert (lemmas_hold[check]);
        end
      end
    end
    for (check = 0; check < 3; check = check + 1) begin : g_reached
      always @* begin
        if (settled) begin
          cover (reached[check]);
        end
      end
    end
  endgenerate

endmodule
