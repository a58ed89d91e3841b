`timescale 1ns/1ps

module rmc_xcheck_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  logic west_req_valid = 1'b0;
  wire west_req_ready;
  logic [95:0] west_req_data = '0;
  logic west_wr_valid = 1'b0;
  wire west_wr_ready;
  logic [703:0] west_wr_data = '0;
  wire west_rsp_valid;
  logic west_rsp_ready = 1'b1;
  wire [703:0] west_rsp_data;
  wire [6:0] west_rsp_tag;
  wire [1:0] west_rsp_status;
  wire east_cmd_valid;
  logic east_cmd_ready = 1'b1;
  wire [95:0] east_cmd_data;
  wire east_wr_valid;
  logic east_wr_ready = 1'b1;
  wire [639:0] east_wr_data;
  logic east_ret_valid = 1'b0;
  wire east_ret_ready;
  logic [639:0] east_ret_data = '0;
  logic [8:0] east_ret_tag = '0;
  wire east_replay_valid;
  logic east_replay_ready = 1'b1;
  wire [6:0] east_replay_tag;
  logic east_idle = 1'b1;

  rmc dut (.*);

  always #0.4705 clk = ~clk;

  // control outputs
  wire [7:0] control = {west_req_ready, west_wr_ready, west_rsp_valid, east_cmd_valid,
                        east_wr_valid, east_ret_ready, east_replay_valid, |scan_out};

  int errors = 0;
  bit checking = 1'b0;

  always @(posedge clk) begin
    if (checking && $isunknown(control)) begin
      errors++;
      if (errors <= 10)
        $display("XCHECK unknown control output at %0t: %b", $time, control);
    end
  end

  // one read and one write in a beat, and the read's return
  task automatic send_beat(input logic [6:0] tag, input logic [31:0] read_address,
                           input logic [31:0] write_address);
    west_req_data = '0;
    west_req_data[31:0] = read_address;
    west_req_data[38:32] = tag;
    west_req_data[39] = 1'b1;
    west_req_data[71:40] = write_address;
    west_req_data[72] = 1'b1;
    west_wr_data = {11{64'h0123_4567_89ab_cdef}};
    west_req_valid = 1'b1;
    west_wr_valid = 1'b1;
    do @(posedge clk); while (!west_req_ready);
    #0.1;
    west_req_valid = 1'b0;
    west_wr_valid = 1'b0;
  endtask

  initial begin
    repeat (8) @(posedge clk);
    #0.1 rst_n = 1'b1;
    repeat (6) @(posedge clk);
    checking = 1'b1;

    // table clear and drain
    fork
      begin
        wait (west_req_ready === 1'b1);
      end
      begin
        repeat (400) @(posedge clk);
      end
    join_any
    disable fork;
    if (west_req_ready !== 1'b1) begin
      $display("XCHECK west_req_ready did not rise after the table clear");
      errors++;
    end

    for (int beat = 0; beat < 8; beat++)
      send_beat(beat[6:0], 32'h0000_1000 + beat * 2, 32'h0000_1001 + beat * 2);

    // return every read that left
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge clk);
      if (east_cmd_valid === 1'b1 && east_cmd_data[42] === 1'b1) begin
        #0.1;
        east_ret_valid = 1'b1;
        east_ret_tag = east_cmd_data[40:32];
        east_ret_data = {10{64'hfeed_0000_0000_0001}};
        @(posedge clk);
        #0.1 east_ret_valid = 1'b0;
      end
    end
    repeat (20) @(posedge clk);

    if (errors != 0)
      $fatal(1, "XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $display("XCHECK PASS");
    $finish;
  end

endmodule
