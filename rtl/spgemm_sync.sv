module spgemm_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              data_in,
  output logic [COPIES-1:0] data_out
);

  logic first_stage;

  // copies of the second stage share one first stage, so they agree in every cycle
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= {COPIES{first_stage}};
  end

endmodule
