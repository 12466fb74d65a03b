// Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8: cycle-accurate, with no delay but the read data's hold.
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [8:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [8:0]  addr1,
  output logic [31:0] dout1
);

  logic [31:0] memory [512];

  logic        port0_select;
  logic        port0_write;
  logic [3:0]  port0_mask;
  logic [8:0]  port0_addr;
  logic [31:0] port0_data;
  logic        port1_select;
  logic [8:0]  port1_addr;

  // Inputs are registered at the rising edge and the access is made at the falling edge, as in the macro.
  // Read data turn unknown 1 ns after each rising edge, the kit model's hold time, and stay so until a read at
  // the falling edge, so only the next rising edge of the same clock can capture them.

  // port 0: write or read
  always @(posedge clk0 or negedge clk0) begin
    if (clk0) begin
      port0_select <= ~csb0;
      port0_write <= ~web0;
      port0_mask <= wmask0;
      port0_addr <= addr0;
      port0_data <= din0;
      dout0 <= #1ns 'x;
    end else begin
      if (port0_select && port0_write) begin
        for (int byte_index = 0; byte_index < 4; byte_index++) begin
          if (port0_mask[byte_index]) begin
            memory[port0_addr][byte_index*8 +: 8] <= port0_data[byte_index*8 +: 8];
          end
        end
      end
      if (port0_select && !port0_write) begin
        dout0 <= memory[port0_addr];
      end
    end
  end

  // port 1: read
  always @(posedge clk1 or negedge clk1) begin
    if (clk1) begin
      port1_select <= ~csb1;
      port1_addr <= addr1;
      dout1 <= #1ns 'x;
      assert (csb1 || csb0 || web0 || addr0 != addr1)
      else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr1);
    end else if (port1_select) begin
      dout1 <= memory[port1_addr];
    end
  end

endmodule
