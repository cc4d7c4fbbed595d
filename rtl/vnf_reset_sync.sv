// Reset synchronizer from an active-low pin to an active-high synchronous reset.
module vnf_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset
);

  // The stages have no reset of their own because the ASAP7 scan flip-flops have none, so the reset asserts on the
  // second clock edge after the pin falls.
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= !reset_n_pin;
    sync <= meta;
  end

  // Test mode takes the pin directly
  assign reset = test_mode ? !reset_n_pin : sync;

endmodule
