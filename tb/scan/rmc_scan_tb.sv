`timescale 1ns/1ps

module rmc_scan_tb;

  localparam int CHAINS = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire west_req_ready;
  wire west_wr_ready;
  wire west_rsp_valid;
  wire [703:0] west_rsp_data;
  wire [6:0] west_rsp_tag;
  wire [1:0] west_rsp_status;
  wire east_cmd_valid;
  wire [95:0] east_cmd_data;
  wire east_wr_valid;
  wire [639:0] east_wr_data;
  wire east_ret_ready;
  wire east_replay_valid;
  wire [6:0] east_replay_tag;

  rmc dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .west_req_valid(1'b0),
    .west_req_ready(west_req_ready),
    .west_req_data(96'b0),
    .west_wr_valid(1'b0),
    .west_wr_ready(west_wr_ready),
    .west_wr_data(704'b0),
    .west_rsp_valid(west_rsp_valid),
    .west_rsp_ready(1'b1),
    .west_rsp_data(west_rsp_data),
    .west_rsp_tag(west_rsp_tag),
    .west_rsp_status(west_rsp_status),
    .east_cmd_valid(east_cmd_valid),
    .east_cmd_ready(1'b1),
    .east_cmd_data(east_cmd_data),
    .east_wr_valid(east_wr_valid),
    .east_wr_ready(1'b1),
    .east_wr_data(east_wr_data),
    .east_ret_valid(1'b0),
    .east_ret_ready(east_ret_ready),
    .east_ret_data(640'b0),
    .east_ret_tag(9'b0),
    .east_replay_valid(east_replay_valid),
    .east_replay_ready(1'b1),
    .east_replay_tag(east_replay_tag),
    .east_idle(1'b1)
  );

  // shift clock, 10 ns
  always #5 clk = ~clk;

  int length [CHAINS];
  int longest = 0;
  int cycles;
  bit stream [CHAINS][$];
  int mismatches [CHAINS];
  int inverted [CHAINS];
  int compared [CHAINS];
  int errors = 0;
  int unsigned state = 32'h1234_5678;

  // chain lengths come from the layout's chain report
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 64;
  end

  // a pattern of random bits into every chain, compared at scan_out after each chain's length
  initial begin
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in[chain] = state[7];
        stream[chain].push_back(state[7]);
      end
      @(posedge clk);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit sent;
          sent = stream[chain][cycle - length[chain] + 1];
          compared[chain]++;
          if (scan_out[chain] !== sent)
            mismatches[chain]++;
          if (scan_out[chain] !== ~sent)
            inverted[chain]++;
        end
      end
      @(negedge clk);
    end

    // each chain must carry the pattern exactly, either in true or in inverted form
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (compared[chain] < length[chain]) begin
        $display("SCAN chain %0d: only %0d bits compared", chain, compared[chain]);
        errors++;
      end
      else if (mismatches[chain] != 0 && inverted[chain] != 0) begin
        $display("SCAN chain %0d (length %0d): %0d of %0d bits differ from the pattern and %0d from its inverse",
                 chain, length[chain], mismatches[chain], compared[chain], inverted[chain]);
        errors++;
      end
      else begin
        $display("SCAN chain %0d length %0d: %0d bits %s", chain, length[chain], compared[chain],
                 mismatches[chain] == 0 ? "as sent" : "inverted");
      end
    end
    if (errors != 0)
      $fatal(1, "SCAN FAIL: %0d chains", errors);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
