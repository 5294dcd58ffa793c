// Formal model of the synchronizer with a first stage that may resolve late
module fsb_sync #(
  parameter int WIDTH = 1,
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // A bit that changed in the last solver step before the edge may still
  // resolve to its old value, as the solver picks, so a change is seen at
  // most one cycle late and two synchronizers fed together can disagree.
  // The pick is made in fsb_sync_sample next to the harness, because
  // read_slang has no $anyseq and no global clock.
  logic [7:0]                   sample;
  logic [STAGES-1:0][WIDTH-1:0] stage;

  fsb_sync_sample first_stage (
    .d(8'(d)),
    .q(sample)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage[0] <= sample[WIDTH-1:0];
      for (int k = 1; k < STAGES; k++) begin
        stage[k] <= stage[k-1];
      end
    end
  end

  assign q = stage[STAGES-1];

endmodule
