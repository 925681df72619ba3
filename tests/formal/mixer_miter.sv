module mixer_miter (
  input wire        clk,
  input wire        rst_n,
  input wire        smp_valid,
  input wire [3:0]  smp_slot,
  input wire [4:0]  smp_frame,
  input wire [15:0] smp_data,
  input wire [15:0] lo_cos,
  input wire [15:0] lo_sin
);

  wire        original_mix_valid;
  wire [3:0]  original_mix_slot;
  wire [4:0]  original_mix_frame;
  wire [16:0] original_mix_i;
  wire [16:0] original_mix_q;
  wire        mutant_mix_valid;
  wire [3:0]  mutant_mix_slot;
  wire [4:0]  mutant_mix_frame;
  wire [16:0] mutant_mix_i;
  wire [16:0] mutant_mix_q;

  mixer original (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_valid(smp_valid),
    .smp_slot (smp_slot),
    .smp_frame(smp_frame),
    .smp_data (smp_data),
    .lo_cos   (lo_cos),
    .lo_sin   (lo_sin),
    .mix_valid(original_mix_valid),
    .mix_slot (original_mix_slot),
    .mix_frame(original_mix_frame),
    .mix_i    (original_mix_i),
    .mix_q    (original_mix_q)
  );

  mixer_mutant mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .smp_valid(smp_valid),
    .smp_slot (smp_slot),
    .smp_frame(smp_frame),
    .smp_data (smp_data),
    .lo_cos   (lo_cos),
    .lo_sin   (lo_sin),
    .mix_valid(mutant_mix_valid),
    .mix_slot (mutant_mix_slot),
    .mix_frame(mutant_mix_frame),
    .mix_i    (mutant_mix_i),
    .mix_q    (mutant_mix_q)
  );

  reset_rule rule (
    .clk       (clk),
    .rst_n     (rst_n),
    .rst_n_last()
  );

  always_comb begin
    outputs: assert (original_mix_valid == mutant_mix_valid
                     && original_mix_slot == mutant_mix_slot
                     && original_mix_frame == mutant_mix_frame
                     && original_mix_i == mutant_mix_i
                     && original_mix_q == mutant_mix_q);
  end

endmodule
