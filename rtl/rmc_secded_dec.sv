module rmc_secded_dec (
  input logic [63:0] word,
  output logic [5:0] syndrome,
  output logic odd
);

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      syndrome[k] = 1'b0;
      for (int p = 1; p < 64; p++) begin
        if (((p >> k) & 1) == 1) begin
          syndrome[k] = syndrome[k] ^ word[p];
        end
      end
    end
  end

  assign odd = ^word;

endmodule
