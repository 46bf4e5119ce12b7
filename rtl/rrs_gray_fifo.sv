// Eight-word flop FIFO of ingress words with Gray-coded pointers between two clocks.
module rrs_gray_fifo (
  input  logic        write_clk,
  input  logic        write_hold,
  input  logic        write,       // never asserted while full
  input  logic [65:0] write_data,
  output logic        full,
  input  logic        read_clk,
  input  logic        read_hold,
  input  logic        read,        // never asserted while empty
  output logic [65:0] read_data,
  output logic        empty
);

  logic [65:0] storage [8];
  logic [3:0]  write_count;
  logic [3:0]  write_gray;
  logic [3:0]  read_count;
  logic [3:0]  read_gray;

  // WRITE SIDE
  logic [3:0] write_count_next;
  logic [3:0] read_gray_seen;

  // The pointer synchronizers have no reset. They are flushed instead, because
  // either hold clears the other side's pointer for longer than two cycles of
  // each clock.
  rrs_sync #(.WIDTH(4)) u_read_gray_sync (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_seen)
  );

  assign write_count_next = write_count + 4'd1;
  assign full = write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]};

  always_ff @(posedge write_clk) begin
    if (write_hold) begin
      write_count <= '0;
      write_gray <= '0;
    end else if (write) begin
      write_count <= write_count_next;
      write_gray <= write_count_next ^ (write_count_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write) begin
      storage[write_count[2:0]] <= write_data;
    end
  end

  // READ SIDE
  logic [3:0] read_count_next;
  logic [3:0] write_gray_seen;

  rrs_sync #(.WIDTH(4)) u_write_gray_sync (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_seen)
  );

  assign read_count_next = read_count + 4'd1;
  assign empty = read_gray == write_gray_seen;
  assign read_data = storage[read_count[2:0]];

  always_ff @(posedge read_clk) begin
    if (read_hold) begin
      read_count <= '0;
      read_gray <= '0;
    end else if (read) begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

endmodule
