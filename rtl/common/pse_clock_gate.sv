// Clock gate wrapper (synthesis maps it to the kit's integrated clock gate)
module pse_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  logic enable_latched;

  // Enable held open during reset so that control bits behind the gate see the synchronous reset
  always_latch begin
    if (!clk) begin
      enable_latched = enable | test_enable | ~rst_n;
    end
  end

  assign gated_clk = clk & enable_latched;

endmodule
