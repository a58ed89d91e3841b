module rmc_secded_enc
  import rmc_pkg::*;
(
  input logic [ENTRY_DATA_W-1:0] data,
  output logic [63:0] word
);

  logic [63:0] placed;
  logic [5:0] check;

  always_comb begin
    placed = '0;
    for (int i = 0; i < ENTRY_DATA_W; i++) begin
      placed[data_position(i)] = data[i];
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      check[k] = 1'b0;
      for (int p = 3; p < 64; p++) begin
        if (((p >> k) & 1) == 1) begin
          check[k] = check[k] ^ placed[p];
        end
      end
    end
  end

  always_comb begin
    word = placed;
    for (int k = 0; k < 6; k++) begin
      word[1 << k] = check[k];
    end
    word[0] = ^word[63:1];
  end

endmodule
