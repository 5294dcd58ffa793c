// Reset synchronizer, asynchronous assertion and synchronous release
module fsb_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage <= '0;
    end else begin
      stage <= (stage << 1) | STAGES'(1);
    end
  end

  // scan controls the reset directly
  assign rst_n = test_mode ? arst_n : stage[STAGES-1];

endmodule
