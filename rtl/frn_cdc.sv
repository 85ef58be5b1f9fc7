// Toggle handshake carrying a word between two asynchronous clock domains.
// The source loads the word into a holding register and flips its request; the
// destination synchronizes the request, captures the held word and returns the
// toggle as an acknowledge. The held word stays still from the flip until the
// acknowledge is back, so it is safe to sample once the request has synchronized.
module frn_cdc #(
  parameter int WIDTH = 8
) (
  input  logic             test_se,

  // source domain
  input  logic             source_clk,
  input  logic             source_rst_n,
  input  logic             source_valid,
  output logic             source_ready,
  input  logic [WIDTH-1:0] source_data,

  // destination domain
  input  logic             destination_clk,
  input  logic             destination_rst_n,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  // Source half
  logic             request;
  logic             acknowledge;
  logic             acknowledge_synced;
  logic             source_load;
  logic             source_gated_clk;
  logic [WIDTH-1:0] held_data;

  frn_sync u_acknowledge_sync (
    .clk   (source_clk),
    .rst_n (source_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  assign source_ready = (acknowledge_synced == request);
  assign source_load = source_valid && source_ready;

  always_ff @(posedge source_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      request <= 1'b0;
    end else if (source_load) begin
      request <= !request;
    end
  end

  frn_icg u_source_icg (
    .clk         (source_clk),
    .enable      (source_load),
    .test_enable (test_se),
    .gated_clk   (source_gated_clk)
  );

  always_ff @(posedge source_gated_clk or negedge source_rst_n) begin
    if (!source_rst_n) begin
      held_data <= '0;
    end else begin
      held_data <= source_data;
    end
  end

  // Destination half
  logic request_synced;
  logic new_word;
  logic destination_gated_clk;

  frn_sync u_request_sync (
    .clk   (destination_clk),
    .rst_n (destination_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  assign new_word = (request_synced != acknowledge);

  always_ff @(posedge destination_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
    end else begin
      acknowledge <= request_synced;
      destination_valid <= new_word;
    end
  end

  frn_icg u_destination_icg (
    .clk         (destination_clk),
    .enable      (new_word),
    .test_enable (test_se),
    .gated_clk   (destination_gated_clk)
  );

  always_ff @(posedge destination_gated_clk or negedge destination_rst_n) begin
    if (!destination_rst_n) begin
      destination_data <= '0;
    end else begin
      destination_data <= held_data;
    end
  end

endmodule
