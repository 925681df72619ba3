module output_delay (
  input  wire in,
  output wire out
);

  wire [1:0] stage;

  sg13g2_dlygate4sd3_1 u_stage0 (
    .A(in),
    .X(stage[0])
  );

  sg13g2_dlygate4sd3_1 u_stage1 (
    .A(stage[0]),
    .X(stage[1])
  );

  sg13g2_dlygate4sd3_1 u_stage2 (
    .A(stage[1]),
    .X(out)
  );

endmodule
