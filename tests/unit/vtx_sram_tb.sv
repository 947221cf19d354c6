`timescale 1ns/1ps

module vtx_sram_check #(parameter int WIDTH = 32);

  logic        clk = 1'b0;
  logic        wr_en = 1'b0;
  logic [8:0]  wr_addr = '0;
  logic [WIDTH-1:0] wr_data = '0;
  logic [WIDTH-1:0] wr_mask = '0;
  logic        rd_en = 1'b0;
  logic [8:0]  rd_addr = '0;
  logic [WIDTH-1:0] rd_data;
  logic [WIDTH-1:0] model [512];
  int          errors = 0;
  logic        done = 1'b0;

  if (WIDTH == 32) begin : wide
    vtx_sram_512x32 dut (.*);
  end else begin : narrow
    vtx_sram_512x16 dut (.*);
  end

  always #4.1665 clk = ~clk;

  function automatic logic [WIDTH-1:0] pattern(input int address);
    return WIDTH'(32'h9E37_79B9 * (address + 1) ^ 32'h5A5A_0F0F);
  endfunction

  task automatic write_word(input int address, input logic [WIDTH-1:0] data, input logic [WIDTH-1:0] mask);
    @(negedge clk);
    wr_en = 1'b1;
    wr_addr = address[8:0];
    wr_data = data;
    wr_mask = mask;
    @(negedge clk);
    wr_en = 1'b0;
    model[address] = (model[address] & ~mask) | (data & mask);
  endtask

  // a read set up before edge t must show its word right after edge t+1 and hold it
  task automatic read_word(input int address);
    logic [WIDTH-1:0] previous_data;
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = address[8:0];
    previous_data = rd_data;
    @(posedge clk);
    #0.5;
    rd_en = 1'b0;
    rd_addr = 9'h1FF - address[8:0];
    if (rd_data !== previous_data) begin
      $display("error: rd_data changed one edge after the read of %0d", address);
      errors++;
    end
    @(posedge clk);
    #0.5;
    check(address, "after edge t+1");
    repeat (3) @(posedge clk);
    #0.5;
    check(address, "held");
  endtask

  task automatic check(input int address, input string phase);
    if (rd_data !== model[address]) begin
      $display("error: address %0d %s read %h expected %h", address, phase, rd_data, model[address]);
      errors++;
    end
  endtask

  initial begin
    // full write then read back
    for (int address = 0; address < 512; address++) begin
      model[address] = 'x;
      write_word(address, pattern(address), '1);
    end
    for (int address = 0; address < 512; address += 37) begin
      read_word(address);
    end
    read_word(511);

    // masked writes
    write_word(5, '0, WIDTH'(32'h0000_FF00));
    write_word(5, '1, WIDTH'(32'hF000_F001));
    read_word(5);
    write_word(300, WIDTH'(32'h1234_5678), '0);
    read_word(300);

    // back-to-back reads with a write to another address alongside
    @(negedge clk);
    rd_en = 1'b1;
    rd_addr = 9'd10;
    wr_en = 1'b1;
    wr_addr = 9'd11;
    wr_data = WIDTH'(32'hCAFE_F00D);
    wr_mask = '1;
    model[11] = WIDTH'(32'hCAFE_F00D);
    @(negedge clk);
    rd_addr = 9'd11;
    wr_en = 1'b0;
    @(negedge clk);
    rd_en = 1'b0;
    check(10, "back to back");
    @(negedge clk);
    check(11, "back to back");

    done = 1'b1;
  end

endmodule

module vtx_sram_tb;

  vtx_sram_check #(.WIDTH(32)) wide ();
  vtx_sram_check #(.WIDTH(16)) narrow ();

  initial begin
    wait (wide.done && narrow.done);
    $display("512x32: %0d errors, 512x16: %0d errors", wide.errors, narrow.errors);
    if (wide.errors + narrow.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", wide.errors + narrow.errors);
    end
    $finish;
  end

endmodule
