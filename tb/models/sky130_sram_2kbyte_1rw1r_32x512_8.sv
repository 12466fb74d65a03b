// Simulation model of sky130_sram_2kbyte_1rw1r_32x512_8: zero-delay, cycle-accurate.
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

  // inputs registered at the rising edge, as in the macro
  always @(posedge clk0) begin
    port0_select <= ~csb0;
    port0_write <= ~web0;
    port0_mask <= wmask0;
    port0_addr <= addr0;
    port0_data <= din0;
  end

  always @(posedge clk1) begin
    port1_select <= ~csb1;
    port1_addr <= addr1;
    assert (csb1 || csb0 || web0 || addr0 != addr1)
    else $error("%m: port 0 writes and port 1 reads address %0d in one cycle", addr1);
  end

  // port 0 write or read at the falling edge
  always @(negedge clk0) begin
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

  // port 1 read at the falling edge; dout1 holds until the next read
  always @(negedge clk1) begin
    if (port1_select) begin
      dout1 <= memory[port1_addr];
    end
  end

endmodule
