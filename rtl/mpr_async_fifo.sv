// Asynchronous FIFO between two unrelated clocks.
// Words sit in a flop array written on the write clock. Each side's pointer
// crosses to the other as Gray code through two-flop synchronisers, so the
// full and empty flags seen there are late, never early. The read side loads
// one output register from the array, so read_valid and read_data are flops.
module mpr_async_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 16
) (
  input  logic                   write_clk,
  input  logic                   write_rst_n,
  input  logic                   write_valid,
  input  logic [WIDTH-1:0]       write_data,
  output logic                   write_ready,
  output logic [$clog2(DEPTH):0] write_free,
  input  logic                   read_clk,
  input  logic                   read_rst_n,
  output logic                   read_valid,
  output logic [WIDTH-1:0]       read_data,
  input  logic                   read_ready
);
  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam logic [ADDRESS_BITS:0] LAP = {2'b11, {(ADDRESS_BITS - 1){1'b0}}};

  logic [WIDTH-1:0] memory [DEPTH];

  logic [ADDRESS_BITS:0] write_binary;
  logic [ADDRESS_BITS:0] write_binary_plus;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_plus;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] write_free_hold;
  logic                  write_push;
  logic                  write_full_if_push;
  logic                  write_full_if_hold;

  logic [ADDRESS_BITS:0] read_binary;
  logic [ADDRESS_BITS:0] read_binary_plus;
  logic [ADDRESS_BITS:0] read_binary_synced;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_plus;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  read_empty;
  logic                  read_empty_if_load;
  logic                  read_empty_if_hold;
  logic                  read_load;

  function automatic logic [ADDRESS_BITS:0] gray_to_binary(input logic [ADDRESS_BITS:0] gray);
    logic [ADDRESS_BITS:0] binary;
    binary[ADDRESS_BITS] = gray[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // pointer synchronisers
  mpr_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_synced)
  );

  mpr_sync #(
    .WIDTH (ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_synced)
  );

  // write side
  // Flags and free count are computed for both outcomes from registers alone, so the
  // push from the port or the parser only selects between them.
  assign write_push = write_valid & write_ready;
  assign write_binary_plus = write_binary + 1'b1;
  assign write_gray_plus = (write_binary_plus >> 1) ^ write_binary_plus;
  assign write_full_if_push = write_gray_plus == (read_gray_synced ^ LAP);
  assign write_full_if_hold = write_gray == (read_gray_synced ^ LAP);
  assign read_binary_synced = gray_to_binary(read_gray_synced);
  assign write_free_hold = (ADDRESS_BITS + 1)'(DEPTH) - (write_binary - read_binary_synced);

  // write_ready is 0 in reset and rises one cycle after it
  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
      write_ready <= 1'b0;
      write_free <= '0;
    end else begin
      if (write_push) begin
        write_binary <= write_binary_plus;
        write_gray <= write_gray_plus;
        write_ready <= !write_full_if_push;
        write_free <= write_free_hold - 1'b1;
      end else begin
        write_ready <= !write_full_if_hold;
        write_free <= write_free_hold;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_push) begin
      memory[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  // read side
  assign read_load = !read_empty && (!read_valid || read_ready);
  assign read_binary_plus = read_binary + 1'b1;
  assign read_gray_plus = (read_binary_plus >> 1) ^ read_binary_plus;
  assign read_empty_if_load = read_gray_plus == write_gray_synced;
  assign read_empty_if_hold = read_gray == write_gray_synced;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
      read_empty <= 1'b1;
      read_valid <= 1'b0;
      read_data <= '0;
    end else begin
      if (read_load) begin
        read_binary <= read_binary_plus;
        read_gray <= read_gray_plus;
        read_empty <= read_empty_if_load;
        read_valid <= 1'b1;
        read_data <= memory[read_binary[ADDRESS_BITS-1:0]];
      end else begin
        read_empty <= read_empty_if_hold;
        if (read_ready) begin
          read_valid <= 1'b0;
        end
      end
    end
  end
endmodule
