// FP8 code to sign, integer mantissa and exponent (E4M3, or E5M2 when wide)
module fp8_decode (
  input  logic [7:0] code,
  input  logic       wide,
  output logic       sign,
  output logic [3:0] mantissa,
  output logic [4:0] exponent,
  output logic       nan,
  output logic       infinite
);

  logic [4:0] field;
  logic [2:0] fraction;
  logic       special;
  logic       normal;

  always_comb begin
    if (wide) begin
      field = code[6:2];
      fraction = {1'b0, code[1:0]};
      special = &code[6:2];
      normal = |code[6:2];
    end else begin
      field = {1'b0, code[6:3]};
      fraction = code[2:0];
      special = &code[6:0];
      normal = |code[6:3];
    end
  end

  // NaN and infinity decode as zero so that they add nothing to a sum
  assign sign = code[7];
  assign nan = special & (~wide | |code[1:0]);
  assign infinite = special & wide & ~|code[1:0];

  always_comb begin
    if (special) begin
      mantissa = 4'd0;
      exponent = 5'd1;
    end else if (wide) begin
      mantissa = {1'b0, normal, fraction[1:0]};
      exponent = normal ? field : 5'd1;
    end else begin
      mantissa = {normal, fraction};
      exponent = normal ? field : 5'd1;
    end
  end

endmodule
