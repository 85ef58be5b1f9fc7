// Reset crossings and registers of the block against the same with u_apb_running_sync.stage1 unreset
//
// Both copies are the block's own cone, cut from the flattened frn at the registers' inputs from the
// core (running_cone.ys), and they share every input with free start states. The rest of the block
// reads nothing of the cone but the outputs that running_pair compares, so if those are equal for
// every input sequence, they stay equal when the rest of the block closes the loop, and the block
// with the mutant behaves at its ports as the block itself.
//
// Assumptions, from the interface's resets: test_mode and test_se are 0, and every low period of
// rst_n or apb_presetn spans at least three rising edges of clk and one of apb_pclk (running_check).
// The clocks are free and independent, and both may rise in the same step. Nothing is assumed about
// the APB master or the core's inputs. The comparison starts when both resets are low together, as
// at power-on.
module running_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_pclk,
  input  logic        apb_presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        swap_pending,
  input  logic        role,
  input  logic        block_idle,
  input  logic        up_error_event,
  input  logic [2:0]  child_error_event,
  input  logic        saturate_event,
  input  logic        inf_nan_event,
  input  logic [1:0]  post_count,
  input  logic        merge_event
);

  // both cones, with every output compared
  logic differ;

  running_pair u_pair (
    .in_clk               (clk),
    .in_rst_n             (rst_n),
    .in_apb_pclk          (apb_pclk),
    .in_apb_presetn       (apb_presetn),
    .in_apb_psel          (apb_psel),
    .in_apb_penable       (apb_penable),
    .in_apb_pwrite        (apb_pwrite),
    .in_apb_paddr         (apb_paddr),
    .in_apb_pwdata        (apb_pwdata),
    .in_test_mode         (1'b0),
    .in_test_se           (1'b0),
    .in_swap_pending      (swap_pending),
    .in_role              (role),
    .in_block_idle        (block_idle),
    .in_up_error_event    (up_error_event),
    .in_child_error_event (child_error_event),
    .in_saturate_event    (saturate_event),
    .in_inf_nan_event     (inf_nan_event),
    .in_post_count        (post_count),
    .in_merge_event       (merge_event),
    .trigger              (differ)
  );

  // clocks, resets and properties
  logic        core_rst_n;
  logic        settled;
  logic [2:0]  core_edges;
  logic [1:0]  apb_reset_edges;
  logic [12:0] lemmas_hold;
  logic [2:0]  reached;

  running_check u_check (
    .clk             (clk),
    .apb_pclk        (apb_pclk),
    .rst_n           (rst_n),
    .apb_presetn     (apb_presetn),
    .core_rst_n      (core_rst_n),
    .settled         (settled),
    .core_edges      (core_edges),
    .apb_reset_edges (apb_reset_edges),
    .ports_hold      (!differ),
    .lemmas_hold     (lemmas_hold),
    .reached         (reached)
  );

  // synchronizer stages of both copies
  logic reference_stage1;
  logic reference_stage2;
  logic mutant_stage1;
  logic mutant_stage2;
  logic reference_link_stage1;
  logic reference_link_stage2;
  logic mutant_link_stage1;
  logic mutant_link_stage2;

  assign core_rst_n            = u_pair.gold.core_rst_n;
  assign reference_stage1      = u_pair.gold.\u_apb_running_sync.stage1 ;
  assign reference_stage2      = u_pair.gold.\u_apb_running_sync.stage2 ;
  assign mutant_stage1         = u_pair.gate.\u_apb_running_sync.stage1 ;
  assign mutant_stage2         = u_pair.gate.\u_apb_running_sync.stage2 ;
  assign reference_link_stage1 = u_pair.gold.\u_core_link_reset.stage1 ;
  assign reference_link_stage2 = u_pair.gold.\u_core_link_reset.stage2 ;
  assign mutant_link_stage1    = u_pair.gate.\u_core_link_reset.stage1 ;
  assign mutant_link_stage2    = u_pair.gate.\u_core_link_reset.stage2 ;

  // Registers of each domain. The core's half of the handshakes is apart: the mutant may run it for
  // up to two clk edges after an APB reset has cleared the reference's.
  localparam int CORE_WIDTH = 80;
  localparam int APB_WIDTH = 94;
  localparam int APB_LINK_WIDTH = 102;
  localparam int CORE_LINK_WIDTH = 103;

  logic [CORE_WIDTH-1:0]      reference_core;
  logic [CORE_WIDTH-1:0]      mutant_core;
  logic [APB_WIDTH-1:0]       reference_apb;
  logic [APB_WIDTH-1:0]       mutant_apb;
  logic [APB_LINK_WIDTH-1:0]  reference_apb_link;
  logic [APB_LINK_WIDTH-1:0]  mutant_apb_link;
  logic [CORE_LINK_WIDTH-1:0] reference_core_link;
  logic [CORE_LINK_WIDTH-1:0] mutant_core_link;

  assign reference_core = {
    u_pair.gold.\u_core_reset.stage1 , u_pair.gold.\u_core_reset.stage2 , u_pair.gold.\u_regs.ctrl ,
    u_pair.gold.\u_regs.swap_request , u_pair.gold.\u_regs.up_error , u_pair.gold.\u_regs.child_error ,
    u_pair.gold.\u_regs.exponent_saturated , u_pair.gold.\u_regs.inf_nan ,
    u_pair.gold.\u_regs.g_counter[0].count , u_pair.gold.\u_regs.g_counter[1].count ,
    u_pair.gold.\u_regs.g_counter[2].count , u_pair.gold.\u_regs.g_counter[3].count
  };
  assign mutant_core = {
    u_pair.gate.\u_core_reset.stage1 , u_pair.gate.\u_core_reset.stage2 , u_pair.gate.\u_regs.ctrl ,
    u_pair.gate.\u_regs.swap_request , u_pair.gate.\u_regs.up_error , u_pair.gate.\u_regs.child_error ,
    u_pair.gate.\u_regs.exponent_saturated , u_pair.gate.\u_regs.inf_nan ,
    u_pair.gate.\u_regs.g_counter[0].count , u_pair.gate.\u_regs.g_counter[1].count ,
    u_pair.gate.\u_regs.g_counter[2].count , u_pair.gate.\u_regs.g_counter[3].count
  };

  assign reference_apb = {
    u_pair.gold.\u_apb_reset.stage1 , u_pair.gold.\u_apb_reset.stage2 ,
    u_pair.gold.\u_core_reset_seen.stage1 , u_pair.gold.\u_core_reset_seen.stage2 ,
    u_pair.gold.\u_regs.snapshot , u_pair.gold.\u_regs.write_busy , u_pair.gold.\u_regs.word_sent ,
    u_pair.gold.\u_regs.responded , u_pair.gold.\u_regs.apb_pready , u_pair.gold.\u_regs.apb_pslverr ,
    u_pair.gold.\u_regs.read_index , u_pair.gold.\u_regs.read_zero
  };
  assign mutant_apb = {
    u_pair.gate.\u_apb_reset.stage1 , u_pair.gate.\u_apb_reset.stage2 ,
    u_pair.gate.\u_core_reset_seen.stage1 , u_pair.gate.\u_core_reset_seen.stage2 ,
    u_pair.gate.\u_regs.snapshot , u_pair.gate.\u_regs.write_busy , u_pair.gate.\u_regs.word_sent ,
    u_pair.gate.\u_regs.responded , u_pair.gate.\u_regs.apb_pready , u_pair.gate.\u_regs.apb_pslverr ,
    u_pair.gate.\u_regs.read_index , u_pair.gate.\u_regs.read_zero
  };

  assign reference_apb_link = {
    u_pair.gold.\u_apb_link_reset.stage1 , u_pair.gold.\u_apb_link_reset.stage2 ,
    u_pair.gold.\u_regs.snapshot_pending , u_pair.gold.\u_regs.snapshot_seen ,
    u_pair.gold.\u_regs.write_toggle , u_pair.gold.\u_regs.u_control_cdc.request ,
    u_pair.gold.\u_regs.u_control_cdc.held_data ,
    u_pair.gold.\u_regs.u_control_cdc.u_acknowledge_sync.stage1 ,
    u_pair.gold.\u_regs.u_control_cdc.u_acknowledge_sync.stage2 ,
    u_pair.gold.\u_regs.u_status_cdc.u_request_sync.stage1 ,
    u_pair.gold.\u_regs.u_status_cdc.u_request_sync.stage2 , u_pair.gold.\u_regs.u_status_cdc.acknowledge ,
    u_pair.gold.\u_regs.u_status_cdc.destination_valid , u_pair.gold.\u_regs.u_status_cdc.destination_data
  };
  assign mutant_apb_link = {
    u_pair.gate.\u_apb_link_reset.stage1 , u_pair.gate.\u_apb_link_reset.stage2 ,
    u_pair.gate.\u_regs.snapshot_pending , u_pair.gate.\u_regs.snapshot_seen ,
    u_pair.gate.\u_regs.write_toggle , u_pair.gate.\u_regs.u_control_cdc.request ,
    u_pair.gate.\u_regs.u_control_cdc.held_data ,
    u_pair.gate.\u_regs.u_control_cdc.u_acknowledge_sync.stage1 ,
    u_pair.gate.\u_regs.u_control_cdc.u_acknowledge_sync.stage2 ,
    u_pair.gate.\u_regs.u_status_cdc.u_request_sync.stage1 ,
    u_pair.gate.\u_regs.u_status_cdc.u_request_sync.stage2 , u_pair.gate.\u_regs.u_status_cdc.acknowledge ,
    u_pair.gate.\u_regs.u_status_cdc.destination_valid , u_pair.gate.\u_regs.u_status_cdc.destination_data
  };

  assign reference_core_link = {
    u_pair.gold.\u_core_link_reset.stage1 , u_pair.gold.\u_core_link_reset.stage2 ,
    u_pair.gold.\u_regs.applied_delay , u_pair.gold.\u_regs.applied , u_pair.gold.\u_regs.control_arrived ,
    u_pair.gold.\u_regs.u_control_cdc.u_request_sync.stage1 ,
    u_pair.gold.\u_regs.u_control_cdc.u_request_sync.stage2 , u_pair.gold.\u_regs.u_control_cdc.acknowledge ,
    u_pair.gold.\u_regs.u_control_cdc.destination_valid , u_pair.gold.\u_regs.u_control_cdc.destination_data ,
    u_pair.gold.\u_regs.u_status_cdc.request , u_pair.gold.\u_regs.u_status_cdc.held_data ,
    u_pair.gold.\u_regs.u_status_cdc.u_acknowledge_sync.stage1 ,
    u_pair.gold.\u_regs.u_status_cdc.u_acknowledge_sync.stage2
  };
  assign mutant_core_link = {
    u_pair.gate.\u_core_link_reset.stage1 , u_pair.gate.\u_core_link_reset.stage2 ,
    u_pair.gate.\u_regs.applied_delay , u_pair.gate.\u_regs.applied , u_pair.gate.\u_regs.control_arrived ,
    u_pair.gate.\u_regs.u_control_cdc.u_request_sync.stage1 ,
    u_pair.gate.\u_regs.u_control_cdc.u_request_sync.stage2 , u_pair.gate.\u_regs.u_control_cdc.acknowledge ,
    u_pair.gate.\u_regs.u_control_cdc.destination_valid , u_pair.gate.\u_regs.u_control_cdc.destination_data ,
    u_pair.gate.\u_regs.u_status_cdc.request , u_pair.gate.\u_regs.u_status_cdc.held_data ,
    u_pair.gate.\u_regs.u_status_cdc.u_acknowledge_sync.stage1 ,
    u_pair.gate.\u_regs.u_status_cdc.u_acknowledge_sync.stage2
  };

  // Control word pipeline of each copy after the core reset ends: the core's half of the handshakes
  // is released no earlier, so no word reaches control_valid within four clk edges.
  logic [5:0] reference_pipeline;
  logic [5:0] mutant_pipeline;

  assign reference_pipeline = {
    u_pair.gold.\u_regs.u_control_cdc.u_request_sync.stage1 ,
    u_pair.gold.\u_regs.u_control_cdc.u_request_sync.stage2 ,
    u_pair.gold.\u_regs.u_control_cdc.acknowledge , u_pair.gold.\u_regs.u_control_cdc.destination_valid ,
    u_pair.gold.\u_regs.control_arrived
  };
  assign mutant_pipeline = {
    u_pair.gate.\u_regs.u_control_cdc.u_request_sync.stage1 ,
    u_pair.gate.\u_regs.u_control_cdc.u_request_sync.stage2 ,
    u_pair.gate.\u_regs.u_control_cdc.acknowledge , u_pair.gate.\u_regs.u_control_cdc.destination_valid ,
    u_pair.gate.\u_regs.control_arrived
  };

  function automatic logic pipeline_ok(input logic [5:0] pipeline, input logic [2:0] edges);
    // {request stage1, request stage2, acknowledge, destination_valid, control_arrived[1:0]}
    pipeline_ok = (edges > 3'd0 || pipeline == 6'd0)
               && (edges > 3'd1 || pipeline[4:0] == 5'd0)
               && (edges > 3'd2 || pipeline[2:0] == 3'd0)
               && (edges > 3'd3 || pipeline[1:0] == 2'd0)
               && (edges > 3'd4 || !pipeline[1]);
  endfunction

  // The only state in which the core's halves differ: apb_presetn fell after the first clk edge of a
  // core release, the reference's half is held and the mutant's is running on its raised apb_running.
  logic window;

  assign window = core_rst_n && !apb_presetn && !reference_link_stage1 && !reference_link_stage2
               && ((core_edges == 3'd1 && apb_reset_edges == 2'd0 && reference_stage1 && mutant_stage1
                    && !reference_stage2 && mutant_stage2)
                || (core_edges == 3'd2 && apb_reset_edges == 2'd1 && !reference_stage1 && !mutant_stage1
                    && reference_stage2 && mutant_stage2));

  // lemmas
  assign lemmas_hold[0]  = reference_core == mutant_core;
  assign lemmas_hold[1]  = reference_apb == mutant_apb;
  assign lemmas_hold[2]  = reference_apb_link == mutant_apb_link;
  assign lemmas_hold[3]  = reference_core_link == mutant_core_link || window;

  // apb_running's synchronizers by clk edges since the core reset ended, and against apb_presetn
  assign lemmas_hold[4]  = !core_rst_n || core_edges != 3'd0
                        || (!reference_stage1 && !reference_stage2 && !mutant_stage2);
  assign lemmas_hold[5]  = !core_rst_n || core_edges != 3'd1
                        || (reference_stage1 == mutant_stage1 && !reference_stage2);
  assign lemmas_hold[6]  = !core_rst_n || core_edges < 3'd2
                        || (reference_stage1 == mutant_stage1 && reference_stage2 == mutant_stage2);
  assign lemmas_hold[7]  = !core_rst_n || apb_presetn || (!reference_stage1 && !mutant_stage1)
                        || apb_reset_edges == 2'd0;
  assign lemmas_hold[8]  = !core_rst_n || core_edges != 3'd1 || !mutant_stage2 || reference_stage1
                        || (!apb_presetn && apb_reset_edges == 2'd1);

  // the core's half of the handshakes is released no earlier than the core
  assign lemmas_hold[9]  = (!reference_link_stage1 || u_pair.gold.\u_core_reset.stage1 )
                        && (!reference_link_stage2 || u_pair.gold.\u_core_reset.stage2 );
  assign lemmas_hold[10] = (!mutant_link_stage1 || u_pair.gate.\u_core_reset.stage1 )
                        && (!mutant_link_stage2 || u_pair.gate.\u_core_reset.stage2 );
  assign lemmas_hold[11] = !core_rst_n || pipeline_ok(reference_pipeline, core_edges);
  assign lemmas_hold[12] = !core_rst_n || pipeline_ok(mutant_pipeline, core_edges);

  // States the proof must reach: apb_running apart after a core reset, apb_presetn falling within
  // two clk edges after the core reset ends with the copies' core halves then reset apart, and the
  // mutant's half still running at the second clk edge
  assign reached[0] = u_pair.gold.apb_running != u_pair.gate.apb_running;
  assign reached[1] = !apb_presetn && core_rst_n && core_edges <= 3'd2 && apb_reset_edges == 2'd0
                   && u_pair.gold.core_link_rst_n != u_pair.gate.core_link_rst_n;
  assign reached[2] = window && core_edges == 3'd2;

endmodule
