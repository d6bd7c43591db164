module ocm_ingress (
  input  logic         dmx_clk,
  input  logic         dmx_rst,
  input  logic [1:0]   dmx_valid,
  input  logic [7:0]   dmx_client,
  input  logic [255:0] dmx_data,

  input  logic         clk,
  input  logic         rst,
  input  logic         ready,
  output logic         ingress_valid,
  output logic [3:0]   ingress_client,
  output logic [127:0] ingress_data
);

  logic [1:0]   pair_valid;
  logic [7:0]   pair_client;
  logic [255:0] pair_data;
  logic         pair_toggle;

  logic [1:0]   capture_valid;
  logic [7:0]   capture_client;
  logic [255:0] capture_data;
  logic         capture_toggle;
  logic         toggle_seen;
  logic         new_pair;
  logic         second_word;

  // west edge register, dmx_clk
  always_ff @(posedge dmx_clk) begin
    if (dmx_rst) begin
      pair_valid <= 2'b00;
      pair_toggle <= 1'b0;
    end else begin
      pair_valid <= dmx_valid;
      if (|dmx_valid) begin
        pair_toggle <= !pair_toggle;
      end
    end
  end

  always_ff @(posedge dmx_clk) begin
    pair_client <= dmx_client;
    pair_data <= dmx_data;
  end

  // flop to flop capture, timed as one core period. The dmx register holds for two core
  // cycles, so the captured pair is still there when word 1 is taken.
  always_ff @(posedge clk) begin
    capture_valid <= pair_valid;
    capture_client <= pair_client;
    capture_data <= pair_data;
    capture_toggle <= pair_toggle;
  end

  // toggle_seen also loads in reset, so no pair is seen at release
  always_ff @(posedge clk) begin
    toggle_seen <= capture_toggle;
  end

  assign new_pair = capture_toggle != toggle_seen;

  // word 0 in the cycle the pair is seen, word 1 in the next
  always_ff @(posedge clk) begin
    if (rst) begin
      second_word <= 1'b0;
      ingress_valid <= 1'b0;
    end else begin
      second_word <= new_pair;
      ingress_valid <= ready && ((new_pair && capture_valid[0]) || (second_word && capture_valid[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (second_word) begin
      ingress_client <= capture_client[7:4];
      ingress_data <= capture_data[255:128];
    end else begin
      ingress_client <= capture_client[3:0];
      ingress_data <= capture_data[127:0];
    end
  end

endmodule
