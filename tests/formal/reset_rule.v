module reset_rule (
  input  wire clk,
  input  wire rst_n,
  output reg  rst_n_last
);

  reg rst_n_before;
  reg powered;

  // power-up counts as a fall of rst_n
  initial begin
    rst_n_last = 1'b1;
    rst_n_before = 1'b1;
    powered = 1'b0;
  end

  always @(posedge clk) begin
    powered <= 1'b1;
    rst_n_last <= rst_n;
    rst_n_before <= rst_n_last;
  end

  // rst_n is low in the first cycle, and every low pulse lasts at least two cycles
  always @* begin
    if (!powered) begin
      assume (!rst_n);
    end
    if (!rst_n_last && rst_n_before) begin
      assume (!rst_n);
    end
  end

endmodule
