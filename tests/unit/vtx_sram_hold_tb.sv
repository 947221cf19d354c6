`timescale 1ns/1ps

module vtx_sram_hold_tb;

  logic        clk = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [31:0] wr_data = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [15:0] narrow_data;
  logic [31:0] wide_data;
  logic [31:0] memory [512];
  int          errors = 0;

  vtx_sram_512x16 narrow (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data[15:0]),
    .wr_mask(16'hFFFF),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(narrow_data)
  );

  vtx_sram_512x32 wide (
    .clk(clk),
    .wr_en(wr_en),
    .wr_addr(wr_addr),
    .wr_data(wr_data),
    .wr_mask(32'hFFFF_FFFF),
    .rd_en(rd_en),
    .rd_addr(rd_addr),
    .rd_data(wide_data)
  );

  always #4.1665 clk = ~clk;

  function automatic logic [31:0] pattern(input int address, input int round);
    return 32'h9E37_79B9 * (address + 1) ^ (32'h0101_0101 * round);
  endfunction

  task automatic write_word(input int address, input logic [31:0] data);
    @(negedge clk);
    wr_en = 1'b1;
    wr_addr = 9'(address);
    wr_data = data;
    @(negedge clk);
    wr_en = 1'b0;
    memory[address] = data;
  endtask

  task automatic check(input logic [31:0] expected, input string what);
    if (narrow_data !== expected[15:0]) begin
      $display("error: 512x16 read data changed %s: held %h, now %h", what, expected[15:0], narrow_data);
      errors++;
    end
    if (wide_data !== expected) begin
      $display("error: 512x32 read data changed %s: held %h, now %h", what, expected, wide_data);
      errors++;
    end
  endtask

  // read a word, then write it and its neighbours for idle cycles of the read port
  task automatic read_and_hold(input int address, input int round);
    logic [31:0] word;
    word = memory[address];
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'(address);
    @(negedge clk);
    rd_en = 1'b0;
    rd_addr = 9'(address + 1);
    @(negedge clk);
    check(word, "two edges after the read");

    for (int cycle = 0; cycle < 12; cycle++) begin
      wr_en = 1'b1;
      wr_addr = 9'(cycle % 3 == 0 ? address : address + cycle);
      wr_data = pattern(int'(wr_addr), round + 1);
      memory[wr_addr] = wr_data;
      @(negedge clk);
      check(word, $sformatf("in idle cycle %0d", cycle));
    end
    wr_en = 1'b0;

    // the writes took effect
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'(address);
    @(negedge clk);
    rd_en = 1'b0;
    @(negedge clk);
    check(memory[address], "by the next read");
  endtask

  initial begin
    for (int address = 0; address < 512; address++) write_word(address, pattern(address, 0));

    read_and_hold(7, 0);
    read_and_hold(255, 2);
    read_and_hold(496, 4);

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish(0);
  end

endmodule
