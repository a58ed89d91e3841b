module rmc_secded_fix
  import rmc_pkg::*;
(
  input logic [ENTRY_USED_W-1:0] raw,
  input logic [5:0] syndrome,
  input logic odd,
  output logic [ENTRY_USED_W-1:0] fixed,
  output logic single,
  output logic double
);

  always_comb begin
    for (int i = 0; i < ENTRY_USED_W; i++) begin
      fixed[i] = raw[i] ^ (odd & (syndrome == 6'(data_position(i))));
    end
  end

  assign single = odd;
  assign double = ~odd & (syndrome != 6'd0);

endmodule
