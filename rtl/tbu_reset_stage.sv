// Unit reset register

module tbu_reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_n
);

  (* keep *) logic stage;

  // Assert with the core reset, release one edge after it
  (* keep *) always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_n = stage;

endmodule
