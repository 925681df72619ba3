module sram_2p1024x32 (
  input  wire        a_clk,
  input  wire        a_rst_n,
  input  wire        a_men,
  input  wire        a_wen,
  input  wire [9:0]  a_addr,
  input  wire [31:0] a_din,
  input  wire        a_bist_en,
  input  wire        a_bist_men,
  input  wire        a_bist_wen,
  input  wire        a_bist_ren,
  input  wire [9:0]  a_bist_addr,
  input  wire [31:0] a_bist_din,
  output wire [31:0] a_dout,
  input  wire        b_clk,
  input  wire        b_rst_n,
  input  wire        b_men,
  input  wire        b_ren,
  input  wire [9:0]  b_addr,
  input  wire        b_bist_en,
  input  wire        b_bist_men,
  input  wire        b_bist_wen,
  input  wire        b_bist_ren,
  input  wire [9:0]  b_bist_addr,
  input  wire [31:0] b_bist_din,
  output wire [31:0] b_dout
);

  reg         write_men;
  reg         write_wen;
  reg  [9:0]  write_addr;
  reg  [31:0] write_data;
  reg         a_read_done;
  reg  [31:0] a_dout_reg;
  reg         b_read_done;
  reg  [31:0] b_dout_reg;
  wire [31:0] macro_a_dout;
  wire [31:0] macro_b_dout;

  // port a write stage beside the macro pins
  // Address and data load only for this memory's own writes. Loaded every cycle, the eight
  // wrappers' registers are equal and synthesis merges them into one set that drives both blocks.
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      write_men <= 1'b0;
      write_wen <= 1'b0;
    end else begin
      write_men <= a_men;
      write_wen <= a_wen;
    end
  end

  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      write_addr <= 10'd0;
      write_data <= 32'd0;
    end else if (a_men) begin
      write_addr <= a_addr;
      write_data <= a_din;
    end
  end

  // port a reads come from bist only
  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_read_done <= 1'b0;
    end else begin
      a_read_done <= a_bist_en & a_bist_men & a_bist_ren;
    end
  end

  always @(posedge a_clk or negedge a_rst_n) begin
    if (!a_rst_n) begin
      a_dout_reg <= 32'd0;
    end else if (a_read_done) begin
      a_dout_reg <= macro_a_dout;
    end
  end

  assign a_dout = a_dout_reg;

  // port b read data
  wire b_read_now = b_bist_en ? (b_bist_men & b_bist_ren) : (b_men & b_ren);

  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_read_done <= 1'b0;
    end else begin
      b_read_done <= b_read_now;
    end
  end

  always @(posedge b_clk or negedge b_rst_n) begin
    if (!b_rst_n) begin
      b_dout_reg <= 32'd0;
    end else if (b_read_done) begin
      b_dout_reg <= macro_b_dout;
    end
  end

  assign b_dout = b_dout_reg;

  RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
    .A_CLK      (a_clk),
    .A_MEN      (write_men),
    .A_WEN      (write_wen),
    .A_REN      (1'b0),
    .A_ADDR     (write_addr),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (macro_a_dout),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (a_clk),
    .A_BIST_EN  (a_bist_en),
    .A_BIST_MEN (a_bist_men),
    .A_BIST_WEN (a_bist_wen),
    .A_BIST_REN (a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN (a_bist_din),
    .A_BIST_BM  ({32{1'b1}}),
    .B_CLK      (b_clk),
    .B_MEN      (b_men),
    .B_WEN      (1'b0),
    .B_REN      (b_ren),
    .B_ADDR     (b_addr),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (macro_b_dout),
    .B_BM       ({32{1'b1}}),
    .B_BIST_CLK (b_clk),
    .B_BIST_EN  (b_bist_en),
    .B_BIST_MEN (b_bist_men),
    .B_BIST_WEN (b_bist_wen),
    .B_BIST_REN (b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN (b_bist_din),
    .B_BIST_BM  ({32{1'b1}})
  );

endmodule
