`timescale 1ns/1ps

// Stands in for the kit's model with the same function. A read bit sticks at the address that the
// fault plusargs give, in the instance whose path contains +fault_sram.
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  reg [63:0] memory [0:511];
  reg [63:0] read_data;
  reg faulty;
  integer fault_address;
  integer fault_bit;
  integer fault_value;

  wire clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [63:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [63:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [63:0] merged = (memory[address] & ~mask) | (data & mask);

  function [63:0] stuck(input [63:0] value);
    begin
      stuck = value;
      if (faulty && address == fault_address)
        stuck[fault_bit] = fault_value[0];
    end
  endfunction

  function contains(input string text, input string part);
    integer index;
    begin
      contains = 0;
      for (index = 0; index + part.len() <= text.len(); index = index + 1)
        if (text.substr(index, index + part.len() - 1) == part)
          contains = 1;
    end
  endfunction

  initial begin : fault_setting
    string name;
    faulty = 0;
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("fault_sram=%s", name))
      faulty = contains($sformatf("%m"), name);
    if (!$value$plusargs("fault_address=%d", fault_address))
      fault_address = 0;
    if (!$value$plusargs("fault_bit=%d", fault_bit))
      fault_bit = 0;
    if (!$value$plusargs("fault_value=%d", fault_value))
      fault_value = 0;
  end

  always @(posedge clock)
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= stuck(merged);
    end else if (enable && read) begin
      read_data <= stuck(memory[address]);
    end

  assign A_DOUT = read_data;

  // The datasheet allows no access on either port at the edge that first samples a new A_BIST_EN,
  // nor at the edge before it.
  reg last_bist_en;
  reg last_enabled;
  reg armed;

  initial armed = 0;

  always @(posedge A_CLK) begin
    if (armed && A_BIST_EN !== last_bist_en && (A_MEN !== 1'b0 || A_BIST_MEN !== 1'b0 || last_enabled !== 1'b0))
      $error("%m: memory enable high within one cycle of A_BIST_EN changing to %b", A_BIST_EN);
    last_bist_en = A_BIST_EN;
    last_enabled = A_MEN | A_BIST_MEN;
    armed = 1;
  end

endmodule
